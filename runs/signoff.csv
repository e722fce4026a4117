name,figure,value
pembroke_sgl,bench_block_cycles,130
pembroke_sgl,bench_hol_cycles,10
pembroke_sgl,cell_area_um2,9058.6
pembroke_sgl,core_area_um2,23988.2
pembroke_sgl,die_area_um2,24681
pembroke_sgl,excepted_endpoints,624
pembroke_sgl,exceptions,14
pembroke_sgl,hold_slack_ns,0.00814
pembroke_sgl,max_delays_ns,10.909
pembroke_sgl,period_ns,0.909
pembroke_sgl,power_mw,125.877
pembroke_sgl,setup_slack_ns,0.032187
pembroke_sgl,synth_cells,43183
pembroke_sgl,timed_endpoints,52564
pembroke_sgl,wire_length_um,461494
