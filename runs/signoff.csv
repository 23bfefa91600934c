name,figure,value
molasse_evm,bench_deskew_cycles,7
molasse_evm,bench_symbol_cycles,1371
molasse_evm,cell_area_um2,676933
molasse_evm,core_area_um2,5.33034e+06
molasse_evm,die_area_um2,5.42846e+06
molasse_evm,excepted_endpoints,1247
molasse_evm,exceptions,14
molasse_evm,hold_slack_ns,0.082407
molasse_evm,max_delays_ns,11.5
molasse_evm,period_ns,13.0208
molasse_evm,power_mw,125.733
molasse_evm,setup_slack_ns,-0.487651
molasse_evm,synth_cells,45023
molasse_evm,timed_endpoints,52522
molasse_evm,wire_length_um,3.54948e+06
