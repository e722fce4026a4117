run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place-1,placement,2.5,0.0,-14.1,not measured,not run,8255.8,47184,first placement of the full RTL; no setup repair
place-2,placement,-49.6,-148.0,-14.1,0,not run,8273.7,47329,later RTL; no setup repair; worst path u_reseq.third_index to u_reseq.next_held
place-3,placement,2.5,0.0,-14.1,0,not run,8296.2,47574,place-2 netlist with repair_timing -setup at placement
place-4,placement,32.6,0.0,-13.7,0,not run,8573.3,49444,later RTL; worst path u_reseq.main_item to u_pi_engine.u_crc64.crc
place-5,placement,10.3,0.0,-14.0,0,not run,8391.9,48199,later RTL from a clean build; worst path u_walker.cmd_md_words to u_walker.meta_left_cap
route-1,detailed route,not measured,not measured,not measured,0,1411,8970.3,55489,earlier RTL; markers on two pin columns of the staging macros; extraction refused the shorts
cts-1,clock tree,51.8,0.0,10.0,not routed,not routed,8903.0,54164,trunk and H-tree to four taps with the tree builder below them; hold repaired at both corners; estimated wires
groute-1,global route,42.9,0.0,10.0,0,not routed,9010.1,56038,a tenth of the tracks held back; a quarter left 50 edges over the reduced capacity
route-2,detailed route,48.0,0.0,5.0,0,0,9010.1,56038,M5 blocked over the macro pin columns while the router runs; flow extraction
eco-1,routed ECO,47.5,0.0,10.0,0,0,9052.5,56780,repair on extracted wires and incremental routing; 742 hold buffers
final-1,final,47.5,0.0,10.0,0,0,9052.5,56780,fillers and GDS; cells without fillers and taps; sign-off figures in the sign-off record
signoff-2,sign-off,32.2,0.0,8.1,0,0,9058.6,56865,whole sign-off run at the RTL freeze; electrical failed on 3 port buffers, IR open at 4.26%
final-2,final,20.9,0.0,8.9,0,0,9030.7,56481,grid with M8 and M9 straps every 5.4 um and an own macro grid; port buffers kept out of repair; flow figures
signoff-try1,sign-off (ir slack electrical clocks),27.8,0.0,7.7,0,0,9030.7,56481,static drop 1.58% VDD and 1.37% VSS; no port without its buffer
respin-1,routed ECO (respin),20.8,0.0,8.9,0,0,9030.7,56481,both late changes from 17 spare cells on the base's final database; 56 nets routed again; flow timing
signoff-3,sign-off (release; base),27.8,0.0,7.7,0,0,9044.4,56795,make signoff on a clean checkout of 9d9b43c; SIGNOFF PASS for the base
signoff-respin-1,sign-off (release; respin),27.7,0.0,7.7,0,0,9044.4,56795,same run; SIGNOFF PASS for the respin; 17 spares; front-end XOR clean
final-3,final,57.6,0.0,10.1,0,0,9170.2,57618,release 1.1 RTL with the guard_take provision; flow figures; the respin found check_last_next merged by remapping
final-4,final,27.3,0.0,not recorded,0,0,not recorded,not recorded,respin nets kept out of repair after global placement; respin margin check FAIL on the command stop (101.2 ps against 120 ps)
final-5,final,53.8,0.0,not recorded,0,0,not recorded,not recorded,result register gated; nets kept from before global placement; respin margin check FAIL on the guard compare (118.2 ps)
final-6,final,42.1,0.0,10.0,0,0,not recorded,57207,120 ps reserve given to repair; revision tie cells kept whole; the respin proved equal to its RTL
final-7,final,43.2,0.0,10.3,0,0,not recorded,57304,guard_take paths held to 160 ps; the respin then took 184.5 ps of their 322.0 ps
final-8,final,36.6,0.0,10.0,0,0,9103.5,56879,guard_take paths held to 200 ps; margin groups 172.1 303.9 264.8 ps; release candidate
respin-2,routed ECO (respin),36.6,0.0,10.0,0,0,9103.5,56879,the three late changes from 12 spare cells on final-8; every changed path 152.2 ps setup and 46.4 ps hold or more; flow timing
fast-1,placement,5.2,0.0,-14.1,0,not run,8346.6,47479,1.2 GHz grade: the base's flow with core_clk at 833 ps and synthesis at 833 ps; ideal clocks
fast-1,final,13.6,0.0,10.1,0,0,9248.8,58497,1.2 GHz grade; core_clk +15.4 ps; the layout-only scan enable paths +13.6 ps; whole sign-off run so-fast-1: setup +22.3 ps and hold +9.6 ps
release-1.2 base,final,36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.2 on a clean checkout of 7008f90; the same final DEF as final-8; SIGNOFF PASS (setup +42.3 ps; hold +9.7 ps)
release-1.2 respin,routed ECO (respin),36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.2; the same final DEF as release 1.1; SIGNOFF OPEN on the cells_added tool row alone
release-1.2 fast,final,13.6,0.0,10.1,0,0,9248.8,58497,release run of release 1.2; the same final DEF as fast-1; SIGNOFF PASS pembroke_sgl_fast (setup +22.3 ps; hold +9.6 ps; 138.2 mW)
compact-1,placement,45.1,0.0,-14.0,0,not run,8320.8,47619,compact derivative at 65.1% in 179.712 x 112.32 um; density 0.70; 1566 spares in 10 um squares after the spare count took the growth
compact-1,global route,35.3,0.0,10.0,0,not run,9081.8,56457,compact derivative; usage 29.8% of tracks; 2.6% of the die above 100% of what detailed routing fills
compact-1,final,39.5,0.0,10.0,0,0,9122.8,57162,compact derivative; 76.5% at the end; one quadrant pad; skew 24.0 ps and insertion 294.1 ps at SS
fast-2,final,7.1,0.0,10.2,0,0,9274.2,58478,1.2 GHz grade again with the quadrant balance (two pads behind the northeast tap); skew 20.0 ps at SS against 46.6 ps; the worst setup is the layout-only scan enable paths
compact-2,final,39.5,0.0,10.0,0,0,9122.8,57162,compact-1 with slew repaired again after hold repair on the routed database (one hold buffer resized); timing-only sign-off run: electrical passes; setup +52.3 ps and hold +9.5 ps
release-1.3 base,final,36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.3 on a clean checkout of 04f14a2; the same final DEF as release 1.2; SIGNOFF PASS (setup +42.3 ps; hold +9.7 ps)
release-1.3 respin,routed ECO (respin),36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.3; the same final DEF as release 1.2; SIGNOFF OPEN on the cells_added tool row alone
release-1.3 fast,final,7.1,0.0,10.2,0,0,9274.2,58478,release run of release 1.3; the same final DEF as fast-2; SIGNOFF PASS pembroke_sgl_fast (setup +53.8 ps; hold +9.7 ps; 138.2 mW)
release-1.3 compact,final,39.5,0.0,10.0,0,0,9122.8,57162,release run of release 1.3; the same final DEF as compact-2; SIGNOFF PASS pembroke_sgl_compact (setup +52.3 ps; hold +9.5 ps; die 20185 um2; IR 1.28% and 1.29%)
lp-1,final,60.5,0.0,10.0,0,0,9087.0,56313,first layout of the low-power derivative (macro clock gates); power 82.70 mW at the workload against 125.99 mW for the base; so-lp-1: setup +75.3 ps; hold +9.4 ps; every check but drc and lvs (no GDS yet) and record (no row) passed; drc and lvs passed on the GDS afterwards
release-1.4 base,final,36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.4 on a clean checkout of 17d36ff; the same final DEF as release 1.3; SIGNOFF PASS (setup +42.3 ps; hold +9.7 ps)
release-1.4 respin,routed ECO (respin),36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.4; the same final DEF as release 1.3; SIGNOFF OPEN on the cells_added tool row alone
release-1.4 fast,final,7.1,0.0,10.2,0,0,9274.2,58478,release run of release 1.4; the same final DEF as release 1.3; SIGNOFF PASS pembroke_sgl_fast (setup +53.8 ps; hold +9.7 ps; 138.2 mW)
release-1.4 compact,final,39.5,0.0,10.0,0,0,9122.8,57162,release run of release 1.4; the same final DEF as release 1.3; SIGNOFF PASS pembroke_sgl_compact (setup +52.3 ps; hold +9.5 ps; die 20185 um2)
release-1.4 lp,final,60.5,0.0,10.0,0,0,9087.0,56313,release run of release 1.4; the same final DEF as lp-1; SIGNOFF PASS pembroke_sgl_lp (setup +75.3 ps; hold +9.4 ps; 82.70 mW against 125.99 mW for the base)
release-1.5 base,final,36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.5 on a clean checkout of 641717b; the same final DEF as release 1.4; SIGNOFF PASS (setup +42.3 ps; hold +9.7 ps)
release-1.5 respin,routed ECO (respin),36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.5; the same final DEF as release 1.4 from the ECO that now writes its own exception list (42 cells); SIGNOFF OPEN on the cells_added tool row alone
release-1.5 fast,final,7.1,0.0,10.2,0,0,9274.2,58478,release run of release 1.5; the same final DEF as release 1.4; SIGNOFF PASS pembroke_sgl_fast (setup +53.8 ps; hold +9.7 ps)
release-1.5 fast respin,routed ECO (respin),7.1,0.0,10.2,0,0,9274.2,58478,first respin of the 1.2 GHz grade; 8+2+2 spares; 34 cells change connections; 32 nets routed again; changed nets +176.3 ps setup and +41.7 ps hold; SIGNOFF OPEN on its cells_added tool row alone
release-1.5 compact,final,39.5,0.0,10.0,0,0,9122.8,57162,release run of release 1.5; the same final DEF as release 1.4; SIGNOFF PASS pembroke_sgl_compact (setup +52.3 ps; hold +9.5 ps)
release-1.5 compact respin,routed ECO (respin),39.5,0.0,10.0,0,0,9122.8,57162,first respin of the compact derivative; 9+2+2 spares (one INV more for two scan-serving inverters); 36 cells change connections; 33 nets routed again; changed nets +162.4 ps setup and +38.5 ps hold; SIGNOFF OPEN on its cells_added tool row alone
release-1.5 lp,final,60.5,0.0,10.0,0,0,9087.0,56313,release run of release 1.5; the same final DEF as release 1.4; SIGNOFF PASS pembroke_sgl_lp (setup +75.3 ps; hold +9.4 ps; 82.70 mW), from a second whole run after the first was stopped out of memory
release-1.5 lp respin,routed ECO (respin),60.5,0.0,10.0,0,0,9087.0,56313,first respin of the low-power derivative; 8+2+2 spares; 37 cells change connections; 30 nets routed again; changed nets +199.9 ps setup and +46.9 ps hold; SIGNOFF OPEN on its cells_added tool row alone
release-1.6 base,final,36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.6 on a clean checkout of fc6f7a7; the same final DEF as release 1.5; SIGNOFF PASS pembroke_sgl (125.93 mW at the workload with the new bench; mutants 30/30 and 20/20)
release-1.6 respin,routed ECO (respin),36.6,0.0,10.0,0,0,9103.5,56879,release run of release 1.6; the same final DEF as release 1.5; SIGNOFF OPEN on its cells_added tool row alone
release-1.6 fast,final,7.1,0.0,10.2,0,0,9274.2,58478,release run of release 1.6; the same final DEF as release 1.5; SIGNOFF PASS pembroke_sgl_fast (138.11 mW; mutants 30/30 and 20/20)
release-1.6 fast respin,routed ECO (respin),7.1,0.0,10.2,0,0,9274.2,58478,release run of release 1.6; the same final DEF as release 1.5; control mutant 97 caught by random seed 1; SIGNOFF OPEN on its cells_added tool row alone
release-1.6 compact,final,39.5,0.0,10.0,0,0,9122.8,57162,release run of release 1.6; the same final DEF as release 1.5; SIGNOFF PASS pembroke_sgl_compact (125.92 mW; mutants 30/30 and 20/20)
release-1.6 compact respin,routed ECO (respin),39.5,0.0,10.0,0,0,9122.8,57162,release run of release 1.6; the same final DEF as release 1.5; SIGNOFF OPEN on its cells_added tool row alone
release-1.6 lp,final,60.5,0.0,10.0,0,0,9087.0,56313,release run of release 1.6; the same final DEF as release 1.5; SIGNOFF PASS pembroke_sgl_lp (82.56 mW; mutants 30/30 and 20/20)
release-1.6 lp respin,routed ECO (respin),60.5,0.0,10.0,0,0,9087.0,56313,release run of release 1.6; the same final DEF as release 1.5; SIGNOFF OPEN on its cells_added tool row alone
hol-1 base,placement,53.0,0.0,-13.9,0,not run,8071.8,45370,RTL of the metadata head-of-line path and metadata read pace; synthesis 41661 cells against 43444; starting utilization 52.32% at the outline set at RTL freeze
hol-1 base,final,59.6,0.0,10.0,1,0,8889.4,54675,first layout of the changed RTL at eight threads; overflow 1 on one M6 gcell edge in the last global route table (with free tracks) and no marker after detailed routing; the same final DEF as the release build of release 1.7
hol-1 fast,final,15.6,0.0,10.3,0,0,9029.4,56159,1.2 GHz grade on the changed RTL at four threads and again at eight; both gave the same final DEF
hol-1 fast respin,routed ECO (respin),15.6,0.0,10.3,0,0,9029.4,56159,make respin-paths failed: respin_guard_take_n and its inverse -26.7 ps and respin_guard_poisoned -11.4 ps of setup at SS behind two scan-serving inverters on guard_take
hol-2 fast respin,routed ECO (respin),15.6,0.0,10.3,0,0,9029.4,56159,the select's inverse from a spare AO22 beside the AOI22; changed nets +70.2 ps setup or more; every respin check passed
hol-1 lp,final,46.2,0.0,10.0,0,0,8995.1,55534,low-power derivative on the changed RTL at six threads; the same final DEF as at eight
hol-1 compact,final,35.1,0.0,9.9,0,0,8909.9,54862,compact derivative on the base's changed netlist at six threads; the same final DEF as at eight; starting utilization 64.17%
release-1.7 base,final,64.7,0.0,6.5,1,0,8903.3,54994,release run of release 1.7 on a clean checkout of b0da75e; SIGNOFF PASS pembroke_sgl (127.01 mW; mutants 30/30 and 20/20)
release-1.7 respin,routed ECO (respin),62.9,0.0,6.6,1,0,8903.3,54994,release run of release 1.7; 8+2+2 spares; 26 cells change connections; SIGNOFF OPEN on its cells_added tool row alone
release-1.7 fast,final,41.2,0.0,9.9,0,0,9043.9,56491,release run of release 1.7; SIGNOFF PASS pembroke_sgl_fast (139.37 mW; mutants 30/30 and 20/20)
release-1.7 fast respin,routed ECO (respin),40.1,0.0,9.9,0,0,9043.9,56491,release run of release 1.7; 9+2+2 spares with the AO22 inverse; 36 cells change connections; changed nets +70.2 ps setup; SIGNOFF OPEN on its cells_added tool row alone
release-1.7 compact,final,39.8,0.0,8.9,0,0,8927.1,55255,release run of release 1.7; starting utilization 64.17% (open); SIGNOFF PASS pembroke_sgl_compact (126.76 mW; mutants 30/30 and 20/20)
release-1.7 compact respin,routed ECO (respin),39.8,0.0,8.9,0,0,8927.1,55255,release run of release 1.7; 8+2+2 spares; 28 cells change connections; SIGNOFF OPEN on its cells_added tool row alone
release-1.7 lp,final,65.9,0.0,9.5,0,0,9010.7,55891,release run of release 1.7; SIGNOFF PASS pembroke_sgl_lp (85.20 mW; mutants 30/30 and 20/20)
release-1.7 lp respin,routed ECO (respin),67.5,0.0,9.5,0,0,9010.7,55891,release run of release 1.7; 8+2+2 spares; 33 cells change connections; SIGNOFF OPEN on its cells_added tool row alone
release-1.8 base,final,62.3,0.0,9.6,0,0,9038,56109,release run of release 1.8; SIGNOFF PASS pembroke_sgl (127.27 mW; mutants 29/30 and 20/20)
release-1.8 fast,final,26.8,0.0,9.7,0,0,9064,56023,release run of release 1.8; SIGNOFF PASS pembroke_sgl_fast (139.62 mW; mutants 29/30 and 20/20)
release-1.8 compact,final,23.4,0.0,9.7,0,0,9125.4,57080,release run of release 1.8; SIGNOFF PASS pembroke_sgl_compact (127.52 mW; mutants 29/30 and 20/20)
release-1.8 lp,final,57.5,0.0,9.4,0,0,9042.5,55959,release run of release 1.8; SIGNOFF PASS pembroke_sgl_lp (85.96 mW; mutants 29/30 and 20/20)
release-1.8 base respin,routed ECO (respin),62.3,0.0,9.6,0,0,9038,56109,release run of release 1.8; SIGNOFF OPEN on its cells_added tool row alone
release-1.8 fast respin,routed ECO (respin),26.4,0.0,9.7,0,0,9064,56023,release run of release 1.8; SIGNOFF OPEN on its cells_added tool row alone
release-1.8 compact respin,routed ECO (respin),24.8,0.0,9.7,0,0,9125.4,57080,release run of release 1.8; SIGNOFF OPEN on its cells_added tool row alone
release-1.8 lp respin,routed ECO (respin),57.2,0.0,9.4,0,0,9042.5,55959,release run of release 1.8; SIGNOFF OPEN on its cells_added tool row alone
release-1.9 base,final,46.8,0.0,9.3,0,0,9149.1,57253,release run of release 1.9; SIGNOFF PASS pembroke_sgl (127.23 mW; mutants 30/30 and 20/20)
release-1.9 fast,final,35.0,0.0,7.6,0,0,9264.7,58398,release run of release 1.9; SIGNOFF PASS pembroke_sgl_fast (139.19 mW; mutants 30/30 and 20/20)
release-1.9 compact,final,42.0,0.0,9.6,0,0,9018.3,56616,release run of release 1.9; SIGNOFF PASS pembroke_sgl_compact (127.08 mW; mutants 30/30 and 20/20)
release-1.9 lp,final,60.2,0.0,9.2,0,0,9050.7,55740,release run of release 1.9; SIGNOFF PASS pembroke_sgl_lp (85.51 mW; mutants 30/30 and 20/20)
release-1.9 base respin,routed ECO (respin),46.9,0.0,9.3,0,0,9149.1,57253,release run of release 1.9; SIGNOFF OPEN on its cells_added tool row alone
release-1.9 fast respin,routed ECO (respin),35.0,0.0,7.6,0,0,9264.7,58398,release run of release 1.9; SIGNOFF OPEN on its cells_added tool row alone
release-1.9 compact respin,routed ECO (respin),42.4,0.0,9.6,0,0,9018.3,56616,release run of release 1.9; SIGNOFF OPEN on its cells_added tool row alone
release-1.9 lp respin,routed ECO (respin),59.7,0.0,7.1,0,0,9050.7,55740,release run of release 1.9; SIGNOFF OPEN on its cells_added tool row alone
release-1.10 base,final,70.5,0.0,8.4,0,0,9097.5,56943,release run of release 1.10; SIGNOFF PASS pembroke_sgl (127.87 mW; mutants 30/30 and 20/20)
release-1.10 fast,final,41.7,0.0,9.7,0,0,9215.4,57624,release run of release 1.10; SIGNOFF PASS pembroke_sgl_fast (139.24 mW; mutants 30/30 and 20/20)
release-1.10 compact,final,28.3,0.0,8.4,0,0,8965.5,55748,release run of release 1.10; SIGNOFF PASS pembroke_sgl_compact (126.72 mW; mutants 30/30 and 20/20)
release-1.10 lp,final,86.8,0.0,10.1,0,0,9094.1,56517,release run of release 1.10; SIGNOFF PASS pembroke_sgl_lp (86.18 mW; mutants 30/30 and 20/20)
release-1.10 base respin,routed ECO (respin),70.5,0.0,8.4,0,0,9097.5,56943,release run of release 1.10; SIGNOFF OPEN on its cells_added tool row alone
release-1.10 fast respin,routed ECO (respin),41.7,0.0,9.7,0,0,9215.4,57624,release run of release 1.10; SIGNOFF OPEN on its cells_added tool row alone
release-1.10 compact respin,routed ECO (respin),28.3,0.0,8.5,0,0,8965.5,55748,release run of release 1.10; SIGNOFF OPEN on its cells_added tool row alone
release-1.10 lp respin,routed ECO (respin),85.3,0.0,10.1,0,0,9094.1,56517,release run of release 1.10; SIGNOFF OPEN on its cells_added tool row alone
