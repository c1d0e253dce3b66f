name,figure,value
dfe_lane,bench_symbols_per_cycle,64
dfe_lane,cell_area_um2,4919.1
dfe_lane,core_area_um2,7311.78
dfe_lane,die_area_um2,7685.85
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,1
dfe_lane,hold_slack_ns,0.01019
dfe_lane,period_ns,0.903
dfe_lane,power_mw,20.4408
dfe_lane,setup_slack_ns,0.012733
dfe_lane,synth_cells,38300
dfe_lane,timed_endpoints,14155
dfe_lane,wire_length_um,201187
veranda_dfe,bench_symbols_per_cycle,64
veranda_dfe,cell_area_um2,2382.07
veranda_dfe,core_area_um2,99072.8
veranda_dfe,die_area_um2,100973
veranda_dfe,excepted_endpoints,6782
veranda_dfe,exceptions,24
veranda_dfe,hold_slack_ns,0.010215
veranda_dfe,max_delays_ns,13.403
veranda_dfe,multicycles,21
veranda_dfe,period_ns,0.903
veranda_dfe,power_mw,249.177
veranda_dfe,setup_slack_ns,0.010139
veranda_dfe,synth_cells,11005
veranda_dfe,timed_endpoints,18037
veranda_dfe,wire_length_um,214784
veranda_dfe_eco1,bench_symbols_per_cycle,64
veranda_dfe_eco1,cell_area_um2,2268.9
veranda_dfe_eco1,core_area_um2,99072.8
veranda_dfe_eco1,die_area_um2,100973
veranda_dfe_eco1,eco_nets_rerouted,1732
veranda_dfe_eco1,excepted_endpoints,992
veranda_dfe_eco1,exceptions,20
veranda_dfe_eco1,hold_slack_ns,0.003892
veranda_dfe_eco1,max_delays_ns,13.403
veranda_dfe_eco1,multicycles,21
veranda_dfe_eco1,period_ns,0.903
veranda_dfe_eco1,power_mw,230.796
veranda_dfe_eco1,setup_slack_ns,0.002325
veranda_dfe_eco1,synth_cells,11039
veranda_dfe_eco1,timed_endpoints,14998
veranda_dfe_eco1,wire_length_um,195428
veranda_dfe_eco2,bench_symbols_per_cycle,64
veranda_dfe_eco2,cell_area_um2,2418.05
veranda_dfe_eco2,core_area_um2,99072.8
veranda_dfe_eco2,die_area_um2,100973
veranda_dfe_eco2,excepted_endpoints,992
veranda_dfe_eco2,exceptions,20
veranda_dfe_eco2,hold_slack_ns,0.000883
veranda_dfe_eco2,max_delays_ns,13.403
veranda_dfe_eco2,multicycles,21
veranda_dfe_eco2,period_ns,0.903
veranda_dfe_eco2,power_mw,231.811
veranda_dfe_eco2,setup_slack_ns,0.003335
veranda_dfe_eco2,synth_cells,11022
veranda_dfe_eco2,timed_endpoints,15140
veranda_dfe_eco2,wire_length_um,207839
