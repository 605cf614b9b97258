run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
s01_first_synthesis,synthesis,-60,,,,,4516.3
f01_pdn_twice,floorplan (failed at the power grid),,,,,,
p01_l_outline,detailed placement,10.2,0.0,19.4,0.0987,,5229.0
