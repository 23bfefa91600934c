name,figure,value
molasse_evm,bench_deskew_cycles,7
molasse_evm,bench_symbol_cycles,1371
molasse_evm,cell_area_um2,706082
molasse_evm,core_area_um2,5.53802e+06
molasse_evm,die_area_um2,5.63802e+06
molasse_evm,die_aspect_ratio,1.59288
molasse_evm,excepted_endpoints,1263
molasse_evm,exceptions,14
molasse_evm,hold_slack_ns,0.079292
molasse_evm,max_delays_ns,11.5
molasse_evm,period_ns,13.0208
molasse_evm,power_mw,130.012
molasse_evm,setup_slack_ns,0.451376
molasse_evm,synth_cells,46877
molasse_evm,timed_endpoints,52664
molasse_evm,wire_length_um,3.77875e+06
molasse_evm-eco,bench_deskew_cycles,7
molasse_evm-eco,bench_symbol_cycles,1371
molasse_evm-eco,cell_area_um2,707948
molasse_evm-eco,core_area_um2,5.53802e+06
molasse_evm-eco,die_area_um2,5.63802e+06
molasse_evm-eco,die_aspect_ratio,1.59288
molasse_evm-eco,excepted_endpoints,1263
molasse_evm-eco,exceptions,14
molasse_evm-eco,hold_slack_ns,0.079945
molasse_evm-eco,max_delays_ns,11.5
molasse_evm-eco,period_ns,13.0208
molasse_evm-eco,power_mw,130.057
molasse_evm-eco,setup_slack_ns,0.355124
molasse_evm-eco,synth_cells,46916
molasse_evm-eco,timed_endpoints,52664
molasse_evm-eco,wire_length_um,3.82126e+06
