# BUFFER SIZES OF THE THIRD SLOW SESSION
# Run 19: the second slow session's repair_design built its fanout repairs
# from sg13g2_buf_1, sized on wire load models since the new nets have no
# extraction (EST-0027). One of them (fanout21195) drove 317.7 fF at sign-off
# against the 300 fF limit, and two more sat on the worst setup path at 0.5
# to 0.85 ns of slew. The third slow session builds no buffer smaller than
# sg13g2_buf_2; the existing buf_1 cells may still be sized up.
set_dont_use sg13g2_buf_1
puts "eco sizes: no sg13g2_buf_1 for new buffers"
