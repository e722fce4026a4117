name,figure,value
pembroke_sgl,bench_block_cycles,130
pembroke_sgl,bench_hol_cycles,10
pembroke_sgl,bench_long_block_cycles,130
pembroke_sgl,cell_area_um2,9097.45
pembroke_sgl,core_area_um2,23988.2
pembroke_sgl,die_area_um2,24681
pembroke_sgl,excepted_endpoints,624
pembroke_sgl,exceptions,14
pembroke_sgl,hold_slack_ns,0.008361
pembroke_sgl,max_delays_ns,10.909
pembroke_sgl,period_ns,0.909
pembroke_sgl,power_mw,127.865
pembroke_sgl,setup_slack_ns,0.070453
pembroke_sgl,synth_cells,42283
pembroke_sgl,timed_endpoints,52726
pembroke_sgl,wire_length_um,459791
pembroke_sgl_compact,bench_block_cycles,130
pembroke_sgl_compact,bench_hol_cycles,10
pembroke_sgl_compact,bench_long_block_cycles,130
pembroke_sgl_compact,cell_area_um2,8965.52
pembroke_sgl_compact,core_area_um2,19559.1
pembroke_sgl_compact,die_area_um2,20185.3
pembroke_sgl_compact,excepted_endpoints,624
pembroke_sgl_compact,exceptions,14
pembroke_sgl_compact,hold_slack_ns,0.008437
pembroke_sgl_compact,max_delays_ns,10.909
pembroke_sgl_compact,period_ns,0.909
pembroke_sgl_compact,power_mw,126.718
pembroke_sgl_compact,setup_slack_ns,0.028273
pembroke_sgl_compact,synth_cells,42283
pembroke_sgl_compact,timed_endpoints,52788
pembroke_sgl_compact,wire_length_um,447639
pembroke_sgl_compact_respin,bench_block_cycles,130
pembroke_sgl_compact_respin,bench_hol_cycles,10
pembroke_sgl_compact_respin,bench_long_block_cycles,130
pembroke_sgl_compact_respin,cell_area_um2,8965.52
pembroke_sgl_compact_respin,core_area_um2,19559.1
pembroke_sgl_compact_respin,die_area_um2,20185.3
pembroke_sgl_compact_respin,excepted_endpoints,624
pembroke_sgl_compact_respin,exceptions,14
pembroke_sgl_compact_respin,hold_slack_ns,0.008489
pembroke_sgl_compact_respin,max_delays_ns,10.909
pembroke_sgl_compact_respin,period_ns,0.909
pembroke_sgl_compact_respin,power_mw,126.72
pembroke_sgl_compact_respin,setup_slack_ns,0.028273
pembroke_sgl_compact_respin,synth_cells,42254
pembroke_sgl_compact_respin,timed_endpoints,52788
pembroke_sgl_compact_respin,wire_length_um,447792
pembroke_sgl_fast,bench_block_cycles,130
pembroke_sgl_fast,bench_hol_cycles,10
pembroke_sgl_fast,bench_long_block_cycles,130
pembroke_sgl_fast,cell_area_um2,9215.36
pembroke_sgl_fast,core_area_um2,23988.2
pembroke_sgl_fast,die_area_um2,24681
pembroke_sgl_fast,excepted_endpoints,624
pembroke_sgl_fast,exceptions,14
pembroke_sgl_fast,hold_slack_ns,0.009655
pembroke_sgl_fast,max_delays_ns,10.833
pembroke_sgl_fast,period_ns,0.833
pembroke_sgl_fast,power_mw,139.239
pembroke_sgl_fast,setup_slack_ns,0.041708
pembroke_sgl_fast,synth_cells,42491
pembroke_sgl_fast,timed_endpoints,52728
pembroke_sgl_fast,wire_length_um,458141
pembroke_sgl_fast_respin,bench_block_cycles,130
pembroke_sgl_fast_respin,bench_hol_cycles,10
pembroke_sgl_fast_respin,bench_long_block_cycles,130
pembroke_sgl_fast_respin,cell_area_um2,9215.36
pembroke_sgl_fast_respin,core_area_um2,23988.2
pembroke_sgl_fast_respin,die_area_um2,24681
pembroke_sgl_fast_respin,excepted_endpoints,624
pembroke_sgl_fast_respin,exceptions,14
pembroke_sgl_fast_respin,hold_slack_ns,0.009655
pembroke_sgl_fast_respin,max_delays_ns,10.833
pembroke_sgl_fast_respin,period_ns,0.833
pembroke_sgl_fast_respin,power_mw,139.241
pembroke_sgl_fast_respin,setup_slack_ns,0.041709
pembroke_sgl_fast_respin,synth_cells,42312
pembroke_sgl_fast_respin,timed_endpoints,52728
pembroke_sgl_fast_respin,wire_length_um,458377
pembroke_sgl_lp,bench_block_cycles,130
pembroke_sgl_lp,bench_hol_cycles,10
pembroke_sgl_lp,bench_long_block_cycles,130
pembroke_sgl_lp,cell_area_um2,9094.14
pembroke_sgl_lp,core_area_um2,23988.2
pembroke_sgl_lp,die_area_um2,24681
pembroke_sgl_lp,excepted_endpoints,624
pembroke_sgl_lp,exceptions,14
pembroke_sgl_lp,hold_slack_ns,0.01013
pembroke_sgl_lp,max_delays_ns,10.909
pembroke_sgl_lp,period_ns,0.909
pembroke_sgl_lp,power_mw,86.1844
pembroke_sgl_lp,setup_slack_ns,0.086786
pembroke_sgl_lp,synth_cells,42342
pembroke_sgl_lp,timed_endpoints,52768
pembroke_sgl_lp,wire_length_um,471096
pembroke_sgl_lp_respin,bench_block_cycles,130
pembroke_sgl_lp_respin,bench_hol_cycles,10
pembroke_sgl_lp_respin,bench_long_block_cycles,130
pembroke_sgl_lp_respin,cell_area_um2,9094.14
pembroke_sgl_lp_respin,core_area_um2,23988.2
pembroke_sgl_lp_respin,die_area_um2,24681
pembroke_sgl_lp_respin,excepted_endpoints,624
pembroke_sgl_lp_respin,exceptions,14
pembroke_sgl_lp_respin,hold_slack_ns,0.01013
pembroke_sgl_lp_respin,max_delays_ns,10.909
pembroke_sgl_lp_respin,period_ns,0.909
pembroke_sgl_lp_respin,power_mw,86.1861
pembroke_sgl_lp_respin,setup_slack_ns,0.085344
pembroke_sgl_lp_respin,synth_cells,42221
pembroke_sgl_lp_respin,timed_endpoints,52768
pembroke_sgl_lp_respin,wire_length_um,471328
pembroke_sgl_respin,bench_block_cycles,130
pembroke_sgl_respin,bench_hol_cycles,10
pembroke_sgl_respin,bench_long_block_cycles,130
pembroke_sgl_respin,cell_area_um2,9097.45
pembroke_sgl_respin,core_area_um2,23988.2
pembroke_sgl_respin,die_area_um2,24681
pembroke_sgl_respin,excepted_endpoints,624
pembroke_sgl_respin,exceptions,14
pembroke_sgl_respin,hold_slack_ns,0.00838
pembroke_sgl_respin,max_delays_ns,10.909
pembroke_sgl_respin,period_ns,0.909
pembroke_sgl_respin,power_mw,127.867
pembroke_sgl_respin,setup_slack_ns,0.070453
pembroke_sgl_respin,synth_cells,42254
pembroke_sgl_respin,timed_endpoints,52726
pembroke_sgl_respin,wire_length_um,460049
