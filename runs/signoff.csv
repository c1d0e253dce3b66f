name,figure,value
dfe_lane,bench_symbols_per_cycle,64
dfe_lane,cell_area_um2,4249.06
dfe_lane,core_area_um2,7311.78
dfe_lane,die_area_um2,7685.85
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,1
dfe_lane,hold_slack_ns,0.012983
dfe_lane,period_ns,0.903
dfe_lane,power_mw,18.0756
dfe_lane,setup_slack_ns,0.010966
dfe_lane,synth_cells,33491
dfe_lane,timed_endpoints,9698
dfe_lane,wire_length_um,189968
