run,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,e243355,synthesis,-334.4,,,,,42259.6,152899,QUEUE_PAIRS 128; unbuffered slack at zero margin; gatesyn estimate misses the 12% margin
002,f7a80e9,synthesis,+8.0,,,,,34764.8,100631,QUEUE_PAIRS 48; gatesyn layout estimate against the 12% margin
