name,figure,value
pampas_mie,bench_lines_per_kcycle,500
pampas_mie,bench_mac_lanes,4
pampas_mie,bench_read_verify_cycles,7
pampas_mie,cell_area_um2,26932.2
pampas_mie,core_area_um2,90575.4
pampas_mie,die_area_um2,92034.9
pampas_mie,die_aspect_ratio,1.24995
pampas_mie,excepted_endpoints,2904
pampas_mie,exceptions,24
pampas_mie,hold_slack_ns,0.001321
pampas_mie,line_rate_per_lane_share,1
pampas_mie,max_delays_ns,5.833
pampas_mie,period_ns,0.833
pampas_mie,power_mw,175.123
pampas_mie,setup_slack_ns,0.024805
pampas_mie,synth_cells,138558
pampas_mie,timed_endpoints,154848
pampas_mie,wire_length_um,2.13609e+06
