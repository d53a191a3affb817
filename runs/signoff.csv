name,figure,value
ape,bench_segment_cycles,256
ape,cell_area_um2,10047.8
ape,core_area_um2,39435.5
ape,die_area_um2,43015
ape,excepted_endpoints,2
ape,exceptions,6
ape,hold_slack_ns,0.001679
ape,max_delays_ns,0.938
ape,period_ns,0.938
ape,power_mw,78.0533
ape,setup_slack_ns,0.021479
ape,synth_cells,66236
ape,timed_endpoints,46805
ape,wire_length_um,568451
ape-eco,bench_segment_cycles,256
ape-eco,cell_area_um2,10047.8
ape-eco,core_area_um2,39435.5
ape-eco,die_area_um2,43015
ape-eco,excepted_endpoints,2
ape-eco,exceptions,6
ape-eco,hold_slack_ns,0.001679
ape-eco,max_delays_ns,0.909
ape-eco,period_ns,0.909
ape-eco,power_mw,80.3822
ape-eco,setup_slack_ns,0.011329
ape-eco,synth_cells,73410
ape-eco,timed_endpoints,46805
ape-eco,touched_pct,0
ape-eco,wire_length_um,568451
