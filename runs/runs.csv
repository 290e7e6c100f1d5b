run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01_synth,synth,-,-,-,-,-,11894.6
r02_floorplan,floorplan (failed),-,-,-,-,-,-
r03_place,place,-3860.4,-15439.6,-,-,-,-
r04_place,place,62.0,0.0,-,0.099,-,12695
r05_cts,cts,26.0,0.0,9.6,-,-,13123
r06_grt,global route,-26.7,-195.5,10.0,0,-,13372
r07_route,detailed route (stopped),-,-,-,0,-,13372
r08_place,place,46.6,0.0,-,0.153,-,13107
r09_cts,cts,4.2,0.0,9.8,-,-,13544
r10_grt,global route,-56.2,-7025.4,7.8,0,-,13782
r11_route,detailed route (stopped),-,-,-,0,883 router markers,13782
r12_grt,global route,-8.4,-16.7,9.4,0,-,13718
r13_route,detailed route (stopped),-,-,-,0,198 router markers,13782
r14_cts,clock tree (trial; stopped),-41.1,-13355.0,-,-,-,-
r15_route,detailed route and sign-off,-60.1,-2968.5,2.5,0,119 router markers,13718
r16_cts,clock tree and global route (trial),0.1,0.0,7.4,0,-,-
r17_grt,global route,-8.9,-9.6,14.6,0,-,13661
r17_route,detailed route ECO and sign-off,-11.2,-44.0,7.8,0,0 router markers,-
r18_grt,global route (denser grid),0.0,0.0,14.6,0,-,13692
r18_route,detailed route (drop and clock judged; no ECO),-82.2,-18102.8,-5.1,0,0 router markers,13692
r19_grt,global route (leaf moves; fanout repair),0.6,0.0,13.7,0,-,13751
r19_route,detailed route (no ECO),-87.5,-11858.9,4.3,0,0 router markers,13751
r20_grt,global route (leaf-net and gate splits),-3.7,-11.3,8.0,0,-,13736
r20_route,detailed route (ECO round did not complete),-81.6,-21472.2,9.1,0,1 router marker,13736
r21_eco,ECO round routed from global route (r20 base),-197.9,-65916.7,-15.0,0,0 router markers,13758
r22_eco,ECO round with unchanged nets' guides kept (r20 base),-57.7,-10141.1,-9.0,0,0 router markers,13758
r23_eco,ECO round with old guides beside new ones (r20 base),-47.8,-2706.7,-19.7,0,0 router markers,13766
r24_eco,ECO round with gate-buffer twins in place (r20 base),-49.3,-4644.6,-12.2,0,0 router markers,13766
r25_eco,second ECO round on r24 (outside sign-off),-43.2,-1860.6,-32.0,0,0 router markers,13780
r26_vt,Vt swap on the ECO round of r24 (no new route),4.3,0.0,5.3,0,0 router markers,13766
r27_spare,spare-cell layout: ECO round and Vt swap (not signed off),3.1,0.0,-9.7,0,0 router markers,-
r28_vt,mended RTL: base flow and ECO round and Vt swap (not signed off),1.1,0.0,4.5,0,0 router markers,13710
r28_hold,hold fix on the Vt swap of r28: 11 delay cells and an incremental route,2.2,0.0,8.0,0,0 router markers,13711
r29_hold,hold fix first pass with clock leaves on the Vt swap of r28 (12 flops moved; 15 leaves split; 11 delay cells),1.0,0.0,0.0,0,0 router markers,13714
r29_hold2,second pass of the hold fix on r29 (5 flops moved; 10 delay cells),0.8,0.0,8.2,0,0 router markers,13715
r30_pins,pin stage on r29's second hold-fix pass: 575 of 588 signal pins back at release 1.1's positions (no cell moved),1.0,0.0,8.2,0,0 router markers,13715
