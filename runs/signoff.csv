name,figure,value
detector,bench_latency_cycles,834
detector,bench_symbols_per_cycle,7
detector,cell_area_um2,3658.75
detector,core_area_um2,313356
detector,die_area_um2,318346
detector,excepted_endpoints,10524
detector,exceptions,15
detector,hold_slack_ns,0.012315
detector,max_delays_ns,18.741
detector,period_ns,0.741
detector,power_mw,315.698
detector,setup_slack_ns,0.000902
detector,synth_cells,11026
detector,timed_endpoints,27253
detector,wire_length_um,907368
detector_eco,bench_latency_cycles,834
detector_eco,bench_symbols_per_cycle,7
detector_eco,cell_area_um2,3692.5
detector_eco,core_area_um2,313356
detector_eco,die_area_um2,318346
detector_eco,eco_cells,270
detector_eco,excepted_endpoints,10524
detector_eco,exceptions,15
detector_eco,hold_slack_ns,0.012315
detector_eco,max_delays_ns,18.741
detector_eco,period_ns,0.741
detector_eco,power_mw,316.015
detector_eco,setup_slack_ns,0.000902
detector_eco,synth_cells,11026
detector_eco,timed_endpoints,27253
detector_eco,wire_length_um,911824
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
feeder,bench_latency_cycles,834
feeder,bench_symbols_per_cycle,7
feeder,cell_area_um2,13091.7
feeder,core_area_um2,38902.9
feeder,die_area_um2,39811.3
feeder,excepted_endpoints,0
feeder,exceptions,1
feeder,hold_slack_ns,0.012187
feeder,period_ns,0.741
feeder,power_mw,89.5281
feeder,setup_slack_ns,0.008998
feeder,synth_cells,77246
feeder,timed_endpoints,84851
feeder,wire_length_um,701179
