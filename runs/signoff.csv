name,figure,value
dpp_tile,cell_area_um2,524897
dpp_tile,core_area_um2,959126
dpp_tile,die_area_um2,1.00154e+06
dpp_tile,excepted_endpoints,105
dpp_tile,exceptions,5
dpp_tile,hold_slack_ns,0.063795
dpp_tile,max_delays_ns,1.5
dpp_tile,period_ns,7.142
dpp_tile,power_mw,41.4855
dpp_tile,setup_slack_ns,0.429866
dpp_tile,synth_cells,21125
dpp_tile,timed_endpoints,43839
dpp_tile,wire_length_um,1.21456e+06
