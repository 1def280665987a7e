run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth-1,2026-12-20,acbc2af,synthesis,-0.126,-1.796,,,,96704,28299.7,tracker depth 32; ideal clocks before repair; layout estimate +0.001 ns; SLVT 0.3%
synth-2,2026-12-20,d69dc82,synthesis,-0.118,-5.779,,,,81335,25690.9,tracker depth 16; ideal clocks before repair; layout estimate +0.001 ns; SLVT 0.3%
