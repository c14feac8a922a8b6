name,figure,value
engine,bench_latency_cycles,834
engine,bench_symbols_per_cycle,7
engine,cell_area_um2,8792.57
engine,core_area_um2,24165.7
engine,die_area_um2,24855.7
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.012317
engine,period_ns,0.741
engine,power_mw,50.675
engine,setup_slack_ns,0.023721
engine,synth_cells,52255
engine,timed_endpoints,56859
engine,wire_length_um,410908
