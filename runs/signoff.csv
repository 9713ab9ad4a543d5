name,figure,value
pls_part,cell_area_um2,1839.66
pls_part,core_area_um2,8297.3
pls_part,die_area_um2,9107.25
pls_part,excepted_endpoints,0
pls_part,exceptions,3
pls_part,hold_slack_ns,0.013055
pls_part,period_ns,0.943
pls_part,power_mw,27.6215
pls_part,setup_slack_ns,0.035704
pls_part,synth_cells,10054
pls_part,timed_endpoints,15498
pls_part,wire_length_um,99564.1
