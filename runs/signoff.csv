name,figure,value
frm_part,bench_acquisition_bits,16431
frm_part,bench_channels_per_partition,9
frm_part,bench_egress_load_pct,42.388
frm_part,cell_area_um2,452816
frm_part,core_area_um2,1.26538e+06
frm_part,die_area_um2,1.30055e+06
frm_part,excepted_endpoints,0
frm_part,exceptions,2
frm_part,hold_slack_ns,0.083232
frm_part,period_ns,7.5188
frm_part,power_mw,49.2673
frm_part,setup_slack_ns,0.142023
frm_part,synth_cells,19613
frm_part,timed_endpoints,35789
frm_part,wire_length_um,1.50209e+06
