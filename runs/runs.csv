run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01_synth,synth,-,-,-,-,-,11894.6
r02_floorplan,floorplan (failed),-,-,-,-,-,-
r03_place,place,-3860.4,-15439.6,-,-,-,-
r04_place,place,62.0,0.0,-,0.099,-,12695
