name,figure,value
pembroke_sgl,bench_block_cycles,130
pembroke_sgl,bench_hol_cycles,10
pembroke_sgl,cell_area_um2,9044.41
pembroke_sgl,core_area_um2,23988.2
pembroke_sgl,die_area_um2,24681
pembroke_sgl,excepted_endpoints,624
pembroke_sgl,exceptions,14
pembroke_sgl,hold_slack_ns,0.007677
pembroke_sgl,max_delays_ns,10.909
pembroke_sgl,period_ns,0.909
pembroke_sgl,power_mw,126.019
pembroke_sgl,setup_slack_ns,0.027762
pembroke_sgl,synth_cells,43183
pembroke_sgl,timed_endpoints,52564
pembroke_sgl,wire_length_um,461494
pembroke_sgl_respin,bench_block_cycles,130
pembroke_sgl_respin,bench_hol_cycles,10
pembroke_sgl_respin,cell_area_um2,9044.41
pembroke_sgl_respin,core_area_um2,23988.2
pembroke_sgl_respin,die_area_um2,24681
pembroke_sgl_respin,excepted_endpoints,624
pembroke_sgl_respin,exceptions,14
pembroke_sgl_respin,hold_slack_ns,0.00768
pembroke_sgl_respin,max_delays_ns,10.909
pembroke_sgl_respin,period_ns,0.909
pembroke_sgl_respin,power_mw,126.021
pembroke_sgl_respin,setup_slack_ns,0.027729
pembroke_sgl_respin,synth_cells,42879
pembroke_sgl_respin,timed_endpoints,52564
pembroke_sgl_respin,wire_length_um,462047
