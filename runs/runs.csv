run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth-1,2026-12-20,acbc2af,synthesis,-0.126,-1.796,,,,96704,28299.7,tracker depth 32; ideal clocks before repair; layout estimate +0.001 ns; SLVT 0.3%
