name,figure,value
dpp_tile,cell_area_um2,524394
dpp_tile,core_area_um2,913955
dpp_tile,die_area_um2,955367
dpp_tile,excepted_endpoints,105
dpp_tile,exceptions,5
dpp_tile,hold_slack_ns,0.063722
dpp_tile,max_delays_ns,1.5
dpp_tile,period_ns,7.142
dpp_tile,power_mw,41.4671
dpp_tile,setup_slack_ns,0.509085
dpp_tile,synth_cells,21125
dpp_tile,timed_endpoints,43839
dpp_tile,wire_length_um,1.21624e+06
dpp_tile_metal,cell_area_um2,524394
dpp_tile_metal,core_area_um2,913955
dpp_tile_metal,die_area_um2,955367
dpp_tile_metal,excepted_endpoints,105
dpp_tile_metal,exceptions,5
dpp_tile_metal,hold_slack_ns,0.063719
dpp_tile_metal,max_delays_ns,1.5
dpp_tile_metal,period_ns,7.142
dpp_tile_metal,power_mw,41.4673
dpp_tile_metal,setup_slack_ns,0.509087
dpp_tile_metal,synth_cells,21125
dpp_tile_metal,timed_endpoints,43839
dpp_tile_metal,wire_length_um,1.21625e+06
dpp_tile_power,cell_area_um2,523465
dpp_tile_power,core_area_um2,913955
dpp_tile_power,die_area_um2,955367
dpp_tile_power,excepted_endpoints,105
dpp_tile_power,exceptions,5
dpp_tile_power,hold_slack_ns,0.032862
dpp_tile_power,max_delays_ns,1.5
dpp_tile_power,period_ns,7.142
dpp_tile_power,power_mw,36.6268
dpp_tile_power,setup_slack_ns,0.454556
dpp_tile_power,synth_cells,21452
dpp_tile_power,timed_endpoints,43851
dpp_tile_power,wire_length_um,1.2317e+06
dpp_tile_rounding,cell_area_um2,524989
dpp_tile_rounding,core_area_um2,913955
dpp_tile_rounding,die_area_um2,955367
dpp_tile_rounding,excepted_endpoints,105
dpp_tile_rounding,exceptions,5
dpp_tile_rounding,hold_slack_ns,0.066723
dpp_tile_rounding,max_delays_ns,1.5
dpp_tile_rounding,period_ns,7.142
dpp_tile_rounding,power_mw,41.5099
dpp_tile_rounding,setup_slack_ns,0.508925
dpp_tile_rounding,synth_cells,21280
dpp_tile_rounding,timed_endpoints,43839
dpp_tile_rounding,wire_length_um,1.21807e+06
dpp_top,bench_words_per_ready_cycle,1
dpp_top,cell_area_um2,334428
dpp_top,core_area_um2,5.81986e+06
dpp_top,die_area_um2,5.84986e+06
dpp_top,excepted_endpoints,1576
dpp_top,exceptions,8
dpp_top,hold_slack_ns,0.020797
dpp_top,max_delays_ns,7.142
dpp_top,period_ns,7.142
dpp_top,power_mw,178.295
dpp_top,setup_slack_ns,0.120857
dpp_top,synth_cells,7768
dpp_top,timed_endpoints,19692
dpp_top,wire_length_um,2.40121e+06
dpp_top_metal,bench_words_per_ready_cycle,1
dpp_top_metal,cell_area_um2,334428
dpp_top_metal,core_area_um2,5.81986e+06
dpp_top_metal,die_area_um2,5.84986e+06
dpp_top_metal,excepted_endpoints,1576
dpp_top_metal,exceptions,8
dpp_top_metal,hold_slack_ns,0.020853
dpp_top_metal,max_delays_ns,7.142
dpp_top_metal,period_ns,7.142
dpp_top_metal,power_mw,178.296
dpp_top_metal,setup_slack_ns,0.120857
dpp_top_metal,synth_cells,7768
dpp_top_metal,timed_endpoints,19692
dpp_top_metal,wire_length_um,2.40123e+06
dpp_top_power,bench_words_per_ready_cycle,1
dpp_top_power,cell_area_um2,334428
dpp_top_power,core_area_um2,5.81986e+06
dpp_top_power,die_area_um2,5.84986e+06
dpp_top_power,excepted_endpoints,1576
dpp_top_power,exceptions,8
dpp_top_power,hold_slack_ns,0.041902
dpp_top_power,max_delays_ns,7.142
dpp_top_power,period_ns,7.142
dpp_top_power,power_mw,158.935
dpp_top_power,setup_slack_ns,0.120857
dpp_top_power,synth_cells,7768
dpp_top_power,timed_endpoints,19692
dpp_top_power,wire_length_um,2.40123e+06
dpp_top_rounding,bench_words_per_ready_cycle,1
dpp_top_rounding,cell_area_um2,334428
dpp_top_rounding,core_area_um2,5.81986e+06
dpp_top_rounding,die_area_um2,5.84986e+06
dpp_top_rounding,excepted_endpoints,1576
dpp_top_rounding,exceptions,8
dpp_top_rounding,hold_slack_ns,0.023533
dpp_top_rounding,max_delays_ns,7.142
dpp_top_rounding,period_ns,7.142
dpp_top_rounding,power_mw,178.466
dpp_top_rounding,setup_slack_ns,0.120857
dpp_top_rounding,synth_cells,7768
dpp_top_rounding,timed_endpoints,19692
dpp_top_rounding,wire_length_um,2.40121e+06
