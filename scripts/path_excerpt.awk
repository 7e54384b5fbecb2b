# Generator of the excerpts in runs/run21_worst_paths.rst.
# Usage: awk -v SLACK=0.1846 -f scripts/path_excerpt.awk setup.rpt
# Prints a short excerpt of the first path in a timing report whose slack
# matches SLACK: its start, end, the data path from the launching clock pin,
# and the required-time summary, without the clock tree buffers.
/^Startpoint/ { n = 0; delete blk }
{ blk[++n] = $0 }
/slack \(/ && !done && index($1, SLACK) == 1 {
  done = 1
  phase = 0
  # A path launched at a block's pin has no clock tree of its own: all of it.
  whole = 1
  for (i = 1; i <= n; i++) if (blk[i] ~ /\/CLK \(/) whole = 0
  if (whole) { for (i = 1; i <= n; i++) print blk[i]; next }
  for (i = 1; i <= n; i++) {
    line = blk[i]
    if (line ~ /^(Startpoint|Endpoint|Path Group|Path Type)/ || line ~ /^ +\(/) { print line; continue }
    if (line ~ /Fanout +Cap/) { print line; continue }
    if (phase == 0 && line ~ /\/CLK \(/) { phase = 1 }
    if (phase == 1) { print line; if (line ~ /data arrival time/) phase = 2; continue }
    if (phase == 2 && line ~ /(uncertainty|pessimism|library|external delay|data required time|data arrival time|slack|^-+$)/) { print line }
    if (phase == 2 && line ~ /\/CLK \(/ ) { print line }
  }
}
END { if (!done) { print "path_excerpt: no path with slack " SLACK > "/dev/stderr"; exit 1 } }
