name,figure,value
pampas_mie,cell_area_um2,26932.2
pampas_mie,core_area_um2,90575.4
pampas_mie,die_area_um2,92034.9
pampas_mie,hold_slack_ns,0.001321
pampas_mie,period_ns,0.833
pampas_mie,power_mw,175.123
pampas_mie,setup_slack_ns,0.024805
pampas_mie,synth_cells,138558
