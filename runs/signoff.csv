name,figure,value
pembroke_sgl,bench_block_cycles,130
pembroke_sgl,bench_hol_cycles,10
pembroke_sgl,bench_unaligned_block_cycles,131
pembroke_sgl,cell_area_um2,8903.35
pembroke_sgl,core_area_um2,23988.2
pembroke_sgl,die_area_um2,24681
pembroke_sgl,excepted_endpoints,624
pembroke_sgl,exceptions,14
pembroke_sgl,hold_slack_ns,0.006458
pembroke_sgl,max_delays_ns,10.909
pembroke_sgl,period_ns,0.909
pembroke_sgl,power_mw,127.007
pembroke_sgl,setup_slack_ns,0.06473
pembroke_sgl,synth_cells,41649
pembroke_sgl,timed_endpoints,52220
pembroke_sgl,wire_length_um,464203
pembroke_sgl_compact,bench_block_cycles,130
pembroke_sgl_compact,bench_hol_cycles,10
pembroke_sgl_compact,bench_unaligned_block_cycles,131
pembroke_sgl_compact,cell_area_um2,8927.09
pembroke_sgl_compact,core_area_um2,19559.1
pembroke_sgl_compact,die_area_um2,20185.3
pembroke_sgl_compact,excepted_endpoints,624
pembroke_sgl_compact,exceptions,14
pembroke_sgl_compact,hold_slack_ns,0.008918
pembroke_sgl_compact,max_delays_ns,10.909
pembroke_sgl_compact,period_ns,0.909
pembroke_sgl_compact,power_mw,126.757
pembroke_sgl_compact,setup_slack_ns,0.039794
pembroke_sgl_compact,synth_cells,41649
pembroke_sgl_compact,timed_endpoints,52294
pembroke_sgl_compact,wire_length_um,442393
pembroke_sgl_compact_respin,bench_block_cycles,130
pembroke_sgl_compact_respin,bench_hol_cycles,10
pembroke_sgl_compact_respin,bench_unaligned_block_cycles,131
pembroke_sgl_compact_respin,cell_area_um2,8927.09
pembroke_sgl_compact_respin,core_area_um2,19559.1
pembroke_sgl_compact_respin,die_area_um2,20185.3
pembroke_sgl_compact_respin,excepted_endpoints,624
pembroke_sgl_compact_respin,exceptions,14
pembroke_sgl_compact_respin,hold_slack_ns,0.008918
pembroke_sgl_compact_respin,max_delays_ns,10.909
pembroke_sgl_compact_respin,period_ns,0.909
pembroke_sgl_compact_respin,power_mw,126.758
pembroke_sgl_compact_respin,setup_slack_ns,0.039778
pembroke_sgl_compact_respin,synth_cells,41490
pembroke_sgl_compact_respin,timed_endpoints,52294
pembroke_sgl_compact_respin,wire_length_um,442561
pembroke_sgl_fast,bench_block_cycles,130
pembroke_sgl_fast,bench_hol_cycles,10
pembroke_sgl_fast,bench_unaligned_block_cycles,131
pembroke_sgl_fast,cell_area_um2,9043.94
pembroke_sgl_fast,core_area_um2,23988.2
pembroke_sgl_fast,die_area_um2,24681
pembroke_sgl_fast,excepted_endpoints,624
pembroke_sgl_fast,exceptions,14
pembroke_sgl_fast,hold_slack_ns,0.009866
pembroke_sgl_fast,max_delays_ns,10.833
pembroke_sgl_fast,period_ns,0.833
pembroke_sgl_fast,power_mw,139.367
pembroke_sgl_fast,setup_slack_ns,0.041188
pembroke_sgl_fast,synth_cells,41988
pembroke_sgl_fast,timed_endpoints,52232
pembroke_sgl_fast,wire_length_um,464438
pembroke_sgl_fast_respin,bench_block_cycles,130
pembroke_sgl_fast_respin,bench_hol_cycles,10
pembroke_sgl_fast_respin,bench_unaligned_block_cycles,131
pembroke_sgl_fast_respin,cell_area_um2,9043.94
pembroke_sgl_fast_respin,core_area_um2,23988.2
pembroke_sgl_fast_respin,die_area_um2,24681
pembroke_sgl_fast_respin,excepted_endpoints,624
pembroke_sgl_fast_respin,exceptions,14
pembroke_sgl_fast_respin,hold_slack_ns,0.009866
pembroke_sgl_fast_respin,max_delays_ns,10.833
pembroke_sgl_fast_respin,period_ns,0.833
pembroke_sgl_fast_respin,power_mw,139.369
pembroke_sgl_fast_respin,setup_slack_ns,0.040141
pembroke_sgl_fast_respin,synth_cells,41997
pembroke_sgl_fast_respin,timed_endpoints,52232
pembroke_sgl_fast_respin,wire_length_um,464726
pembroke_sgl_lp,bench_block_cycles,130
pembroke_sgl_lp,bench_hol_cycles,10
pembroke_sgl_lp,bench_unaligned_block_cycles,131
pembroke_sgl_lp,cell_area_um2,9010.7
pembroke_sgl_lp,core_area_um2,23988.2
pembroke_sgl_lp,die_area_um2,24681
pembroke_sgl_lp,excepted_endpoints,624
pembroke_sgl_lp,exceptions,14
pembroke_sgl_lp,hold_slack_ns,0.009511
pembroke_sgl_lp,max_delays_ns,10.909
pembroke_sgl_lp,period_ns,0.909
pembroke_sgl_lp,power_mw,85.2041
pembroke_sgl_lp,setup_slack_ns,0.065892
pembroke_sgl_lp,synth_cells,41876
pembroke_sgl_lp,timed_endpoints,52280
pembroke_sgl_lp,wire_length_um,461584
pembroke_sgl_lp_respin,bench_block_cycles,130
pembroke_sgl_lp_respin,bench_hol_cycles,10
pembroke_sgl_lp_respin,bench_unaligned_block_cycles,131
pembroke_sgl_lp_respin,cell_area_um2,9010.7
pembroke_sgl_lp_respin,core_area_um2,23988.2
pembroke_sgl_lp_respin,die_area_um2,24681
pembroke_sgl_lp_respin,excepted_endpoints,624
pembroke_sgl_lp_respin,exceptions,14
pembroke_sgl_lp_respin,hold_slack_ns,0.009511
pembroke_sgl_lp_respin,max_delays_ns,10.909
pembroke_sgl_lp_respin,period_ns,0.909
pembroke_sgl_lp_respin,power_mw,85.2056
pembroke_sgl_lp_respin,setup_slack_ns,0.067538
pembroke_sgl_lp_respin,synth_cells,41993
pembroke_sgl_lp_respin,timed_endpoints,52280
pembroke_sgl_lp_respin,wire_length_um,461900
pembroke_sgl_respin,bench_block_cycles,130
pembroke_sgl_respin,bench_hol_cycles,10
pembroke_sgl_respin,bench_unaligned_block_cycles,131
pembroke_sgl_respin,cell_area_um2,8903.35
pembroke_sgl_respin,core_area_um2,23988.2
pembroke_sgl_respin,die_area_um2,24681
pembroke_sgl_respin,excepted_endpoints,624
pembroke_sgl_respin,exceptions,14
pembroke_sgl_respin,hold_slack_ns,0.006595
pembroke_sgl_respin,max_delays_ns,10.909
pembroke_sgl_respin,period_ns,0.909
pembroke_sgl_respin,power_mw,127.009
pembroke_sgl_respin,setup_slack_ns,0.062905
pembroke_sgl_respin,synth_cells,41490
pembroke_sgl_respin,timed_endpoints,52220
pembroke_sgl_respin,wire_length_um,464471
