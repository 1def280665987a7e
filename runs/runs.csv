run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth-1,2026-12-20,acbc2af,synthesis,-0.126,-1.796,,,,96704,28299.7,tracker depth 32; ideal clocks before repair; layout estimate +0.001 ns; SLVT 0.3%
synth-2,2026-12-20,d69dc82,synthesis,-0.118,-5.779,,,,81335,25690.9,tracker depth 16; ideal clocks before repair; layout estimate +0.001 ns; SLVT 0.3%
place-1,2026-12-20,37f0f80,placement,0.035,0.000,0.004,1,,91916,16015.4,gen5 slow with ideal clocks and estimated wires; gen4 +0.054; hold at the fast corner; overflow in the placement's own estimate; 16 scan chains stitched
cts-1,2026-12-20,37f0f80,clock tree,-0.266,-0.266,0.005,,,95187,16308.8,gen5 slow; the one miss is pf_flush_req into its hclk synchronizer; hclk +0.029 and fclk +0.049; insertion hclk 332 ps and fclk 326 ps; skew 43 and 28 ps
grt-1,2026-12-20,37f0f80,global route,-0.115,-0.115,-0.002,0,,96246,16429.5,gen5 slow; the same pf_flush_req path; hold -0.002 in shift at the fast corner; gen4 +0.085
route-1,2026-12-20,37f0f80,detailed route,-0.092,-0.092,0.007,0,0,96812,16473.1,gen5 slow extracted; the one miss is pf_flush_req with 8 hold buffers from shift; hclk +0.037 and fclk +0.087; hold met in every mode and corner; GDS merged
place-2,2026-12-20,1e3414f,placement,0.035,0.000,0.004,,,91999,15978.4,gen5 slow with ideal clocks; gen4 +0.043; clock ports buffered at their pins
cts-2,2026-12-20,1e3414f,clock tree,-0.253,-0.253,0.006,,,95906,16301.6,gen5 slow; the one miss is pf_flush_req; hclk +0.034 and fclk +0.043; insertion hclk 327 ps and fclk 305 ps; skew 40 and 24 ps
grt-2,2026-12-20,1e3414f,global route,-0.074,-0.074,-0.017,0,,96748,16468.2,gen5 slow; pf_flush_req; hclk +0.094 and fclk +0.053; shift hold -0.017 on pf_flush_req mended after routing
route-2,2026-12-20,1e3414f,detailed route,-0.153,-0.153,0.010,0,0,97472,16524.7,gen5 slow extracted and read back; the one miss is pf_flush_req; hclk +0.102 and fclk +0.068; hold met in every mode and corner; insertion hclk 310 ps and fclk 245 ps; skew 67 and 24 ps
final-1,2026-12-20,c188433,detailed route,0.028,0.000,0.009,0,0,96226,16851.5,gen5 slow extracted and read back; gen4 +0.034; hold +0.0086 at the fast corner; insertion hclk 297 ps and fclk 307 ps; skew 51 and 21 ps; area with taps; pf_flush_req registered on fclk
signoff-1,2026-12-20,c188433,sign-off,0.121,0.000,0.013,0,,96226,16851.5,whole run stopped unfinished: 17 checks pass incl. ir (VDD 2.59%); structure and crossings pass after configuration entries; drc routing clocks gatesim not judged
final-2,2026-12-21,2687233,detailed route,0.012,0.000,0.006,0,0,97289,16728,gen5 slow extracted; gen4 +0.034; hold +0.0064 in shift at the fast corner; insertion hclk 288 ps and fclk 322 ps; skew 46 and 27 ps; crossing FIFO handshake flops reset asynchronously; SRAMs empty in the GDS
signoff-2,2026-12-21,2687233,sign-off,0.030,0.000,0.006,0,0,97289,16513.1,whole run on final-2 (build/signoff/full-3): 28 checks pass incl. drc lvs routing gatesim crossings slack ir faults; clocks fails on the slew at the two fclk mux synchronizer flops (164.2 ps at TT against 60); mended by the clock ECO stage; whole run on the ECO layout still to be made
final-3,2026-12-21,65677ee,detailed route,0.018,0.000,0.010,0,0,98664,,gen5 slow extracted; gen4 +0.031; shift +0.440; 16 chains of 1548 or 1549 flops with one mixed chain through a lockup latch; mux flops buffered in the tree stage; fclk insertion 432 ps over the 350 target (a BUFx3 put into the fclk port wire by global-route repair); replaced by final-4
final-4,2026-12-21,0df9267,detailed route,0.009,0.000,0.010,0,0,,,tree stage rebuilt on final-3's placement; port nets kept from repair but written as signal nets and routed off the clock layers; fclk insertion 373 ps over the 350 target; replaced by final-5
final-5,2026-12-21,55218ab,detailed route,0.021,0.000,0.007,0,0,98180,,gen5 slow extracted; gen4 +0.048; shift +0.434; hold +0.0074 at the fast corner; insertion hclk 300 ps and fclk 317 ps; skew 54 and 34 ps; 16 chains of 1548 or 1549 flops with one mixed chain through a lockup latch; mux flops buffered in the tree stage; SLVT 2.96%
signoff-3,2026-12-21,1620403,sign-off,0.038,0.000,0.007,0,0,98180,16522,whole run on final-5 (build/signoff/full-4): SIGNOFF PASS with 29 checks; clock slew 30.0 ps at TT; IR VDD 2.61% VSS 2.26%; power 93.9 mW; mutants 28/30 and 18/20 (19/20 in func-4 at 4f56691); views held equal by rebuilt (8 of 8) after commit 06dd963
release-1.0,2026-12-21,032807c,release,0.038,0.000,0.007,0,0,98180,16522,make signoff from a clean clone (3 h 2 min): every stage rebuilt and identical to final-5; SIGNOFF PASS with 31 checks under --release (rebuilt 8 of 8 and record 21 of 21 judged); mutants 28/30 and 19/20; make route_check checks check-clock-mux check-views passed
spare-1,2026-12-21,ddd0b28,detailed route,0.022,0.000,0.005,0,0,,,spare clusters of 16 gates with the muxes where the placer put them; gen4 +0.033; shift +0.490; insertion hclk 291 ps and fclk 316 ps; fclk clock gate 221 ps of slew at TT on placement estimates
root-1,2026-12-21,83fb386,detailed route,-0.020,-0.220,0.008,0,0,,,muxes moved 40 um from their port buffers without the tclk clock buffer; every mux clock pin at most 28.6 ps at TT on the tree stage; fclk insertion 229 ps at the tree stage and 220 ps routed; gen5 and gen4 missed by 20.4 ps on axm_awready to u_flush/axm_wdata through four shift hold buffers
root-2,2026-12-21,83fb386,detailed route,0.028,0.000,0.009,0,0,98659,,root-1 with the tclk pin buffer a clock buffer and its nets clock nets; gen4 +0.032; shift +0.334; 1080 spare cells; tclk at the fclk registers 198 to 238 ps at FF against 247 to 292
final-6,2026-12-21,fb95614,detailed route,0.014,0.000,0.007,0,0,100449,,spare clusters of 26 gates (1740 cells) and clock roots at their ports; gen4 +0.064; shift +0.290; 98709 design cells; insertion hclk 293 ps and fclk 223 ps; skew 50 and 32 ps; worst mux clock pin 18.1 ps at TT; SLVT 2.79%; utilization 56.34%
slack-6,2026-12-21,fb95614,sign-off timing,0.038,0.000,0.007,,,100449,,signoff run --only slack and electrical on final-6 (72 and 19 items passed): setup +0.0378 ns and hold +0.0074 ns
record-1.1,2026-12-21,fb95614,sign-off record,0.038,0.000,0.007,,,100449,16709,signoff run --only bench size placement slack power exceptions constrained routing --record on final-6 (83 min): 8 checks passed; 19 figures written to runs/signoff.csv; power 94.71 mW
release-1.1,2026-12-21,eb08794,release,0.038,0.000,0.007,0,0,100449,16709,make signoff from a clean clone (2 h 8 min): every stage rebuilt and identical to final-6; SIGNOFF PASS with 30 checks under --release (lock not applicable without the lock beside the clone and passed alone afterwards; record 21 of 21 against the 1.0 record); IR VDD 2.64% VSS 2.47%; clock slew 27.7 ps at TT; mutants 28/30 and 19/20; make route_check checks check-clock-mux check-views passed
eco1-1,2026-12-21,9d81890,metal fix,0.014,0.000,0.007,0,0,100449,16709,metal fix 1 on final-6: 3 spare gates (AO21 INV AND2 of cluster 01_04) and 5 moved pins; 34 registers changed and proved by the solver; 14 nets rerouted; M1-M4 and one M5/V4 step changed; flow timing unchanged
signoff-eco1,2026-12-21,1f932bf,sign-off,0.038,0.000,0.007,0,0,100449,16709,signoff run durban_cmb_eco1 --record on eco1-1 (72 min): SIGNOFF PASS with 31 checks; frozen 14 of 14; nets rerouted 14; mutants 28/30 and 19/20; IR VDD 2.64%; 19 figures written to runs/signoff.csv
release-1.2,2026-12-22,3321ecf,release,0.038,0.000,0.007,0,0,100449,16709,make signoff from a clean clone (1 h 52 min): base identical to final-6 and fix identical to eco1-1; SIGNOFF PASS durban_cmb (31 checks) and durban_cmb-eco1 (32 checks) under --release with the lock beside the clone; record 21 of 21 in both; every project check passed on both layouts
eco1-shortage,2026-12-22,b834b1e,metal fix,0.014,0.000,0.007,0,0,100449,16709,metal fix 1 on final-6 with the AO21 and AND2 spares of cluster 01_04 taken: spares from clusters 00_04 and 01_03 at 27.1 um; 17 nets changed and M6/V5 wires on 4 of them; changed registers' setup 16.6 ps below eco1-1 (reg_rdata[1] +189.6 ps in gen5 slow); their hold and the flow timing unchanged
eco2-1,2026-12-22,3e40105,ECO,0.014,0.000,0.007,0,0,100545,16727,ECO of the 10-bit tags on eco1-1: 30 registers and 66 other cells added with 5 spares; no cell of 1.2 moved; 219 nets with changed pins and 24 neighbours; masks M1-M5 and V1-V4 (M5 on 2 leaf nets and 7 named signal nets); flow slacks equal eco1-1; new paths +63.1 ps setup and +8.2 ps hold
signoff-eco2,2026-12-22,5e78dc9,sign-off,0.038,0.000,0.007,0,0,100545,16727,signoff run durban_cmb_eco2 --record on eco2-1 (76 min): SIGNOFF PASS with 31 checks; frozen 13 of 13; cells added 96 of 132 and nets rerouted 243 of 280; mutants 28/30 and 19/20; IR VDD 2.64%; 19 figures written to runs/signoff.csv
release-1.3,2026-12-22,342f162,release,0.038,0.000,0.007,0,0,100545,16727,make signoff from a clean clone: all three layouts rebuilt byte for byte; three sign-offs side by side ran out of memory and the durban_cmb-eco1 sign-off was killed; durban_cmb-eco2 SIGNOFF PASS (32 checks) and durban_cmb SIGNOFF PASS (31) under --release with record 21 of 21; stopped during the project checks; to be made again with make signoff of 20a35a9
release-1.3b,2026-12-22,25090c1,release,0.038,0.000,0.007,0,0,100545,16727,make signoff from a clean clone (3 h 27 min): base and fix signed off side by side and the ECO after them; SIGNOFF PASS durban_cmb (31 checks) durban_cmb-eco1 (32) and durban_cmb-eco2 (32) under --release with the lock beside the clone; record 21 of 21 and rebuilt 8 of 8 in all three; every project check passed on all three layouts; least available memory 8.1 GB
synth-rev2-1,2026-12-22,5712230,synthesis,-0.152,-27.133,,,,74295,24974.3,2.0 gated synthesis: 196 ICGx5 gates for 5637 of 23946 enabled bits; 16034 bits refused as late or untimed enables
synth-rev2-2,2026-12-22,4b2cd7c,synthesis,-0.182,-9.436,,,,74927,24841.5,2.0 gated synthesis built aggressively: 738 gates for 21620 bits (15983 keep a mux for unproved terms); hold mux area 2288.8 um2 against 3527.1 in 1.3
place-rev2-1,2026-12-22,915d3cf,placement,0.028,0.000,,,,,15395,first 2.0 placement (synth-rev2-1): die 289.926 x 182.790 um at 53%; constraint check clean in gen5 gen4 and shift; gates at their registers' middle
cts-rev2-trial,2026-12-22,915d3cf,clock tree,-0.118,-21.550,-0.136,,,,,trial trees on place-rev2-1: gated registers 80 ps after ungated ones with the gated nets in the roots' call; balanced (307 against 300 ps) with the gated trees built first
route-rev2-1,2026-12-22,7f7685d,route,0.022,0.000,0.008,0,0,,,first routed 2.0 layout (synth-rev2-2): clock tree check passed on routing parasitics; pins on their 1.3 sides but in another order along every edge; not signed off
route-rev2-2,2026-12-22,c492957,route,0.035,0.000,0.005,0,0,97791,,2.0 layout with the pin order of 1.3: setup +35.1/+66.8/+574.7 ps in gen5/gen4/shift at SS and hold +7.2/+7.2/+5.4 ps at FF in the flow; fclk port registers 32.7 ps from their mean (bar 62.5)
route-rev2-3,2026-12-22,12f27d6,route,0.021,0.000,0.011,0,0,100954,17387,2.0 layout with 10 ps hold margin in shift: setup +21.1/+30.2/+573.3 ps and hold +12.9/+12.9/+10.9 ps in the flow; every project check passed; about 3200 more hold buffers than route-rev2-2
signoff-rev2-1,2026-12-22,c492957,sign-off,0.035,0.000,0.000,0,0,97791,,signoff run durban_cmb_rev2 on route-rev2-2 stopped by hand in the routing check; hold in shift at FF missed by 0.014 ps on a FIFO pointer into its synchronizer; 22 checks passed before it stopped (electrical among them)
signoff-rev2-2,2026-12-22,12f27d6,sign-off,0.031,0.000,0.012,0,0,100946,17387,signoff run durban_cmb_rev2 on route-rev2-3 (65 min): SIGNOFF FAIL with 28 passed; electrical 3 pins at 0.334 ns slew on scan links; goals clock_power 10.99 mW (6.69) and cell_area 17387 (15900) missed; no record rows; power 77.54 mW; frozen ports and pin order pass
frame-rel14-1,2026-12-23,9128b0c,route,0.028,0.000,0.009,0,0,,,netlist of 1.3 in the 1.4 frame (670 rows and the 1.3 pin places): every pin at its 1.3 place; sign-off frozen slack and electrical passed with setup +43.4 ps and hold +5.4 ps
synth-rel14-1,2026-12-23,6eaf3dc,synthesis,0.004,0.000,,,,80327,25822.2,repaired 1.4 RTL: 25090 registers against 24856 for 1.3; layout estimate +4 ps; the netlist made again from the committed patches at 4c529cc is the same byte for byte
route-rel14-1,2026-12-23,6ce40f6,route,0.020,0.000,0.006,0,0,96145,16707,1.4 layout in the 1.3 outline and pin places: setup +20.2/+35.8/+565.8 ps and hold +7.8/+7.8/+6.1 ps in the flow; every project check passed; routed netlist equivalent to the 1.4 RTL
signoff-rel14-1,2026-12-23,6ce40f6,sign-off,0.034,0.000,0.006,0,0,96145,16707,signoff run durban_cmb_rel14 on route-rel14-1 without the release bars (90 min): SIGNOFF FAIL with 31 passed and only the record check failed for want of rows; power 95.37 mW; IR 2.72%; frozen 4 of 4 against 1.3
rel14-record-1,2026-12-23,a927780,sign-off,0.034,0.000,0.006,0,0,96145,16707,record run of durban_cmb_rel14 (8 checks) that wrote 20 figures into runs/signoff.csv; power 95.1 mW with the longer workload
signoff-rel14-2,2026-12-23,a927780,sign-off,0.034,0.000,0.006,0,0,96145,16707,signoff run durban_cmb_rel14 --release on route-rel14-1: SIGNOFF FAIL with 31 passed; only the record check failed because the run started before the record rows were written
signoff-rel14-3,2026-12-23,1e7530c,sign-off,0.034,0.000,0.006,0,0,96145,16707,make rel14-signoff with the release bars on route-rel14-1: SIGNOFF FAIL with 31 passed; the record check failed only on its pending row durban_cmb-rel14:record which had nothing left under it
signoff-rel14-4,2026-12-23,356355c,sign-off,0.034,0.000,0.006,0,0,96145,16707,make rel14-signoff with the release bars on route-rel14-1 (58 min): SIGNOFF PASS with 32 checks; record 22 of 22; frozen 4 of 4; faults 6 of 6; power 95.10 mW; IR 2.72%; then every project check but the listed view-check miss (gen4 SS 1.067 ps over 1 ps); routed netlist EQUIVALENT
rel14-mutant-proofs-3,2026-12-23,f821143,check,,,,,,,,make rel14-check-mutant-proofs (12 min): MUTANTS PASS; proofs of reset_copies reset_order address_fifo and the FIFO miter as expected; mutants 25 and 28 fail the bench runs named (rel14-mutant-proofs-2 at 356355c failed every item on a relative output folder)
signoff-4,2026-12-23,1e7530c,sign-off,0.038,0.000,0.007,0,0,100449,16709,make signoff-base with the release bars on the 1.1 layout rebuilt byte for byte against release-1.3b: SIGNOFF PASS with 31 checks; record 21 of 21; rebuilt 8 of 8; faults 5 of 5; then every project check passed
signoff-eco1-2,2026-12-23,356355c,sign-off,0.038,0.000,0.007,0,0,100449,16709,make eco1-signoff with the release bars on the 1.2 layout rebuilt byte for byte against release-1.3b: SIGNOFF PASS with 32 checks; frozen 14 of 14; record 21 of 21; faults 6 of 6; then every project check passed (EQUIVALENT to the patched RTL; INCONCLUSIVE against the base RTL as before)
signoff-eco2-2,2026-12-23,356355c,sign-off,0.038,0.000,0.007,0,0,100545,16727,make eco2-signoff with the release bars on the 1.3 layout rebuilt byte for byte against release-1.3b: SIGNOFF PASS with 32 checks; frozen 13 of 13; record 21 of 21; faults 6 of 6; then every project check passed (ECO LAYOUT PASS; EQUIVALENT to the patched RTL)
rebuild-1.3,2026-12-23,379871b,route,,,,,,,,make eco2 from a clean clone: base eco1 and eco2 routed DEF and netlists and the eco2 GDS equal to release-1.3b by SHA-256; the 1.3 DEF gave rel14/outline_1.3.def (1811 pins 2566 rows 8 macros); frozen of durban_cmb-rel14 4 of 4 on route-rel14-1
views-rel14-1,2026-12-23,695f2de,views,,,,,,,,hand-off constraints one session per mode and corner in the place-and-route tool: view check still FAIL (gen4 SS 42.931 against 41.864 ps; fclk reference u_flush/axm_wdata[115] against the sign-off's u_fifo_ew/storage[6][220])
views-rel14-2,2026-12-23,8ac0cc8,views,,,,,,,,hand-off constraints one session per mode and corner in OpenROAD from the routed DEF: view check PASS with every endpoint of every mode and corner equal to the sign-off (0.000 ps); models and LEF unchanged
ci-rel14-1,2026-12-23,6f2ab12,CI,,,,,,,,clean clone with empty HOME: bash .ci/run 23 passed 0 failed in 752 s; the 1.4 function lane caught 27 of 30 mutants (1 proved equivalent) and 20 of 20 of the control draw
release-1.4,2026-12-24,6f2ab12,release,0.034,0.000,0.006,0,0,96145,16707,make signoff from a clean clone with an empty HOME (3 h 9 min): 1.4 layout equal to route-rel14-1 byte for byte; SIGNOFF PASS durban_cmb-rel14 with 32 checks under --release; rebuilt 14 of 14; frozen 4 of 4 against rel14/outline_1.3.def; record 22 of 22; faults 6 of 6; every project check passed with the view check at 0.000 ps; routed netlist EQUIVALENT
