name,figure,value
frm_part,bench_acquisition_bits,16431
frm_part,bench_channels_per_partition,9
frm_part,bench_egress_load_pct,42.388
frm_part,cell_area_um2,456873
frm_part,core_area_um2,1.26538e+06
frm_part,die_area_um2,1.30055e+06
frm_part,excepted_endpoints,0
frm_part,exceptions,2
frm_part,hold_slack_ns,0.061294
frm_part,period_ns,7.5188
frm_part,power_mw,49.8921
frm_part,setup_slack_ns,0.237289
frm_part,synth_cells,19939
frm_part,timed_endpoints,35987
frm_part,wire_length_um,1.52052e+06
frm_top,bench_acquisition_bits,16431
frm_top,bench_channels_per_partition,9
frm_top,bench_egress_load_pct,42.388
frm_top,cell_area_um2,757020
frm_top,core_area_um2,6.79879e+06
frm_top,die_area_um2,7.23481e+06
frm_top,egress_load_per_channel_pct,4.70978
frm_top,excepted_endpoints,12746
frm_top,exceptions,4
frm_top,hold_slack_ns,0.047174
frm_top,max_delays_ns,27.5188
frm_top,period_ns,7.5188
frm_top,power_mw,244.835
frm_top,setup_slack_ns,0.303848
frm_top,synth_cells,22353
frm_top,timed_endpoints,59597
frm_top,wire_length_um,3.34797e+06
