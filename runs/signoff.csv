name,figure,value
ppe,bench_block_cycles,834
ppe,bench_cycles,361050
ppe,bench_highway_latency,4
ppe,cell_area_um2,1.46554e+06
ppe,core_area_um2,8.22737e+06
ppe,die_area_um2,8.38058e+06
ppe,excepted_endpoints,10
ppe,exceptions,6
ppe,hold_slack_ns,0.114973
ppe,max_delays_ns,9.259
ppe,period_ns,9.259
ppe,power_mw,346.247
ppe,setup_slack_ns,0.160896
ppe,synth_cells,80011
ppe,timed_endpoints,107900
ppe,wire_length_um,9.23075e+06
