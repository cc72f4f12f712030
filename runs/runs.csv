run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_01,synthesis,,,,,,31652
