name,figure,value
pampas_mie,bench_lines_per_kcycle,500
pampas_mie,bench_mac_lanes,4
pampas_mie,bench_read_verify_cycles,7
pampas_mie,cell_area_um2,27761.9
pampas_mie,core_area_um2,90575.4
pampas_mie,die_area_um2,92034.9
pampas_mie,die_aspect_ratio,1.24995
pampas_mie,excepted_endpoints,2904
pampas_mie,exceptions,24
pampas_mie,hold_slack_ns,0.004574
pampas_mie,line_rate_per_lane_share,1
pampas_mie,max_delays_ns,5.833
pampas_mie,period_ns,0.833
pampas_mie,power_mw,184.166
pampas_mie,setup_slack_ns,0.0305
pampas_mie,synth_cells,140941
pampas_mie,timed_endpoints,157900
pampas_mie,wire_length_um,2.12484e+06
pampas_mie_eco,bench_lines_per_kcycle,500
pampas_mie_eco,bench_mac_lanes,4
pampas_mie_eco,bench_read_verify_cycles,7
pampas_mie_eco,cell_area_um2,27794.5
pampas_mie_eco,core_area_um2,90575.4
pampas_mie_eco,die_area_um2,92034.9
pampas_mie_eco,die_aspect_ratio,1.24995
pampas_mie_eco,eco_cells_added_or_moved,170
pampas_mie_eco,excepted_endpoints,2908
pampas_mie_eco,exceptions,24
pampas_mie_eco,hold_slack_ns,0.00021
pampas_mie_eco,line_rate_per_lane_share,1
pampas_mie_eco,max_delays_ns,5.833
pampas_mie_eco,period_ns,0.833
pampas_mie_eco,power_mw,184.226
pampas_mie_eco,setup_slack_ns,0.011314
pampas_mie_eco,synth_cells,141441
pampas_mie_eco,timed_endpoints,158100
pampas_mie_eco,wire_length_um,2.12719e+06
