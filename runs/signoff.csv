name,figure,value
ppe,bench_block_cycles,834
ppe,bench_cycles,361050
ppe,bench_highway_latency,4
ppe,block_interval_cycles,834
ppe,cell_area_um2,1.42009e+06
ppe,core_area_um2,8.22737e+06
ppe,die_area_um2,8.38058e+06
ppe,excepted_endpoints,20
ppe,exceptions,6
ppe,hold_slack_ns,0.126481
ppe,logic_energy_nj,474418
ppe,logic_power_mw,157.686
ppe,max_delays_ns,17.592
ppe,period_ns,8.333
ppe,power_mw,235.688
ppe,routed_cell_area_um2,1.42009e+06
ppe,setup_slack_ns,0.246799
ppe,synth_cells,82921
ppe,timed_endpoints,148073
ppe,wire_length_um,8.85907e+06
ppe_eco1,bench_block_cycles,834
ppe_eco1,bench_cycles,361050
ppe_eco1,bench_highway_latency,4
ppe_eco1,block_interval_cycles,834
ppe_eco1,cell_area_um2,1.35489e+06
ppe_eco1,core_area_um2,8.22737e+06
ppe_eco1,die_area_um2,8.38058e+06
ppe_eco1,excepted_endpoints,12
ppe_eco1,exceptions,6
ppe_eco1,hold_change_ns,-0.000281
ppe_eco1,hold_slack_ns,0.13617
ppe_eco1,logic_energy_nj,458502
ppe_eco1,logic_power_mw,137.154
ppe_eco1,max_delays_ns,9.259
ppe_eco1,period_ns,9.259
ppe_eco1,power_mw,215.156
ppe_eco1,routed_cell_area_um2,1.35489e+06
ppe_eco1,setup_change_ns,-0.000621
ppe_eco1,setup_slack_ns,0.04723
ppe_eco1,synth_cells,80559
ppe_eco1,timed_endpoints,97551
ppe_eco1,wire_length_um,8.81734e+06
