run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place-1,placement,2.5,0.0,-14.1,not measured,not run,8255.8,47184,first placement of the full RTL; no setup repair
place-2,placement,-49.6,-148.0,-14.1,0,not run,8273.7,47329,later RTL; no setup repair; worst path u_reseq.third_index to u_reseq.next_held
place-3,placement,2.5,0.0,-14.1,0,not run,8296.2,47574,place-2 netlist with repair_timing -setup at placement
place-4,placement,32.6,0.0,-13.7,0,not run,8573.3,49444,later RTL; worst path u_reseq.main_item to u_pi_engine.u_crc64.crc
place-5,placement,10.3,0.0,-14.0,0,not run,8391.9,48199,later RTL from a clean build; worst path u_walker.cmd_md_words to u_walker.meta_left_cap
