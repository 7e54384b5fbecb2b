name,figure,value
shebelle_chip,bench_link_load_pct,79.5
shebelle_chip,bench_offered_mbps,534.1
shebelle_chip,cell_area_um2,511.661
shebelle_chip,core_area_um2,5.13931e+06
shebelle_chip,die_area_um2,8.83278e+06
shebelle_chip,excepted_endpoints,130
shebelle_chip,exceptions,12
shebelle_chip,hold_slack_ns,0.248604
shebelle_chip,max_delays_ns,58.695
shebelle_chip,period_ns,8.695
shebelle_chip,power_mw,71.5269
shebelle_chip,setup_slack_ns,0.370175
shebelle_chip,synth_cells,78
shebelle_chip,timed_endpoints,353
shebelle_chip,wire_length_um,6454.94
shebelle_core,bench_link_load_pct,79.5
shebelle_core,bench_offered_mbps,534.1
shebelle_core,cell_area_um2,1.04363e+06
shebelle_core,core_area_um2,5.00005e+06
shebelle_core,die_area_um2,5.0963e+06
shebelle_core,excepted_endpoints,21854
shebelle_core,exceptions,19
shebelle_core,hold_slack_ns,0.058736
shebelle_core,max_delays_ns,58.695
shebelle_core,period_ns,8.695
shebelle_core,power_mw,37.6756
shebelle_core,setup_slack_ns,0.228539
shebelle_core,synth_cells,34201
shebelle_core,timed_endpoints,106289
shebelle_core,wire_length_um,3.47673e+06
