name,figure,value
shebelle_core,bench_link_load_pct,79.5
shebelle_core,bench_offered_mbps,532.8
shebelle_core,cell_area_um2,985268
shebelle_core,core_area_um2,4.9512e+06
shebelle_core,die_area_um2,5.04698e+06
shebelle_core,excepted_endpoints,20312
shebelle_core,exceptions,18
shebelle_core,hold_slack_ns,0.032391
shebelle_core,max_delays_ns,18.695
shebelle_core,period_ns,8.695
shebelle_core,power_mw,37.0993
shebelle_core,setup_slack_ns,0.032362
shebelle_core,synth_cells,32095
shebelle_core,timed_endpoints,92738
shebelle_core,wire_length_um,3.33085e+06
