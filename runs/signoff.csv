name,figure,value
frm_part,bench_acquisition_bits,16431
frm_part,bench_channels_per_partition,9
frm_part,bench_egress_load_pct,42.388
frm_part,cell_area_um2,463585
frm_part,core_area_um2,1.26538e+06
frm_part,die_area_um2,1.30055e+06
frm_part,excepted_endpoints,0
frm_part,exceptions,2
frm_part,hold_slack_ns,0.082021
frm_part,period_ns,7.5188
frm_part,power_mw,49.9346
frm_part,setup_slack_ns,0.251529
frm_part,synth_cells,20609
frm_part,timed_endpoints,36041
frm_part,wire_length_um,1.48034e+06
frm_top,bench_acquisition_bits,16431
frm_top,bench_channels_per_partition,9
frm_top,bench_egress_load_pct,42.388
frm_top,cell_area_um2,762612
frm_top,core_area_um2,6.79879e+06
frm_top,die_area_um2,7.23481e+06
frm_top,egress_load_per_channel_pct,4.70978
frm_top,excepted_endpoints,12764
frm_top,exceptions,4
frm_top,hold_slack_ns,0.048853
frm_top,max_delays_ns,27.5188
frm_top,period_ns,7.5188
frm_top,power_mw,243.624
frm_top,setup_slack_ns,0.295549
frm_top,synth_cells,23809
frm_top,timed_endpoints,59710
frm_top,wire_length_um,3.28833e+06
