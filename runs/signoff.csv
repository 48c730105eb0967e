name,figure,value
nbf_array,bench_import_atoms_per_kcycle,1000
nbf_array,bench_pair_forces_per_kcycle,8000
nbf_array,cell_area_um2,6636.57
nbf_array,core_area_um2,257369
nbf_array,die_area_um2,259617
nbf_array,excepted_endpoints,932
nbf_array,exceptions,12
nbf_array,hold_slack_ns,0.011137
nbf_array,max_delays_ns,0.68
nbf_array,period_ns,0.68
nbf_array,power_mw,127.514
nbf_array,setup_slack_ns,0.042972
nbf_array,synth_cells,23147
nbf_array,timed_endpoints,51506
nbf_array,wire_length_um,1.20226e+06
nbf_array_eco1,bench_import_atoms_per_kcycle,1000
nbf_array_eco1,bench_pair_forces_per_kcycle,8000
nbf_array_eco1,cell_area_um2,7055.6
nbf_array_eco1,core_area_um2,257369
nbf_array_eco1,die_area_um2,259617
nbf_array_eco1,excepted_endpoints,932
nbf_array_eco1,exceptions,12
nbf_array_eco1,hold_slack_ns,0.009078
nbf_array_eco1,max_delays_ns,0.68
nbf_array_eco1,period_ns,0.68
nbf_array_eco1,power_mw,126.787
nbf_array_eco1,setup_slack_ns,0.027173
nbf_array_eco1,synth_cells,23150
nbf_array_eco1,timed_endpoints,51506
nbf_array_eco1,wire_length_um,1.28896e+06
nbf_tile,bench_import_atoms_per_kcycle,1000
nbf_tile,bench_pair_forces_per_kcycle,8000
nbf_tile,cell_area_um2,8464.59
nbf_tile,core_area_um2,11880
nbf_tile,die_area_um2,12214.4
nbf_tile,excepted_endpoints,0
nbf_tile,exceptions,4
nbf_tile,hold_slack_ns,0.010524
nbf_tile,period_ns,0.68
nbf_tile,power_mw,6.99947
nbf_tile,setup_slack_ns,0.018772
nbf_tile,synth_cells,40878
nbf_tile,timed_endpoints,50340
nbf_tile,wire_length_um,267123
