Durban-CMB design review
========================

The plan was reviewed against the requirements by reading it through concrete
cases, recomputing its budgets and working the block's hazards step by step. Each
finding below has a failing case, and the plan was changed as stated. No
requirement was eased. Rows R13 to R18 come from a second reading of the plan
after the first fixes, rows R19 and R20 are the two counterexamples of the
ordering models (Durban-CMB ordering model, section Rules forced by the models),
row R21 comes from the gate-level bench of the first sign-off run, rows
R22 to R24 from the layout work for release 1.1, rows R25 to R28 from the
metal fix of release 1.2, rows R29 to R34 from the ECO of release 1.3,
and rows R35 to R39 from the plan of release 2.0, whose layout is not finished.

Runs named test=... are runs of the top-level testbench, and make targets are the
project's own checks. "Pass" means the run or check was made on commit db890f6,
whose RTL is the frozen RTL of commit 2687233, and passed. The bench runs also
passed the sign-off's bench check on the same RTL (signoff-3). Layout figures
come from final-5, on which the project's own checks were run again. The block
is signed off by signoff-3, the whole sign-off run on final-5 from a clean
checkout of commit 1620403, which ended SIGNOFF PASS. Sign-off figures come from
that run and are marked as such. The release run of release 1.0
(release-1.0, commit 032807c) rebuilt every stage from a clean clone to a
layout identical to final-5, ended SIGNOFF PASS with the release bars, and
gave the same figures, with the control mutants at 19 of 20. Rows R22 to R24
rest on final-6 and the release run of release 1.1 (release-1.1, commit
eb08794), which rebuilt final-6 from a clean clone and ended SIGNOFF PASS
with the release bars. Rows R25 to R28 rest on eco1-1, the metal fix of
commit 9d81890 on final-6, and on the release run of release 1.2
(release-1.2, commit 3321ecf), which made the fix again from a clean clone,
identical to eco1-1, and ended SIGNOFF PASS for both configurations with the
release bars. Rows R29 to R34 rest on eco2-1, the ECO of commit 3e40105 on
eco1-1, on signoff-eco2, its whole sign-off run, and on the release run of
release 1.3 (release-1.3b, commit 25090c1), which made the ECO again from a
clean clone and ended SIGNOFF PASS for all three configurations with the
release bars, every project check passing on all three layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - R1
     - West and east shared one tracker slot a cycle. With the host streaming full
       beats and the command processor reading, the west got at most 16 cycles of
       17 (30.1 GB/s), and only 16 GB/s against equal east demand.
     - high
     - The merge takes a west and an east request each cycle, each with its own
       entries in every bank's tracker slice, and issues up to one operation per
       bank per cycle.
     - test=workload with east reads running, pass, full_beat_gbps 32.000
   * - R2
     - The Gen4 flush left out the 1,024 byte-valid clears on single-port macros.
       At one issue a cycle, 1,024 reads and 1,024 clears at 2 ns plus 128 ns of
       drain take about 4,250 ns against 2,500.
     - high
     - A clear goes to a bank in a cycle when the sweep does not read it (each
       bank is read one cycle in four). The budget was about 2,222 ns.
     - test=flush_gen4 and test=flush_gen5, pass, 2,124.9 ns and 1,324.9 ns
   * - R3
     - A whole-word clear after the flush read wiped the bits of a write that
       committed in between (line 5 read, 8-byte write, clear about 30 cycles
       later). Clears after an error response marked unsent data clean.
     - medium
     - No write is accepted on either side during a flush. Bits are cleared only
       after OKAY, and an error keeps them and raises pf_flush_err.
     - test=power_fail (writes blocked through the flush), error response and
       resend of its group in test=flush_gen5 and test=flush_gen4, pass
   * - R4
     - hrst_n reset the tracker, banks and flush. A flush in Gen4 stopped
       mid-burst, so wlast and pf_flush_done never came, and accepted writes were
       lost.
     - high
     - A third reset, por_n, covers the whole block. hrst_n alone resets only the
       west interface, accepted writes commit and a flush runs to done.
     - test=reset_west, hrst_n in mid-traffic and during a flush, pass
   * - R5
     - The byte-valid macros were never cleared after power-up (about half the
       bits random) or after scan shift, so a power fail wrote random data over
       the back end's copy.
     - high
     - After por_n both macros of every bank are written to zero (256 cycles)
       with every ready low. Macro chip enables are low while scan_en is high.
     - empty flush after power-on in test=flush_gen5 and test=flush_gen4 sends no
       burst, pass. make check-four-state finds every macro word zero after
       power-on, pass
   * - R6
     - Resetting one side of a Gray-pointer FIFO made old entries look new. A
       write pointer of 13 reset to 0 against a read pointer of 13 shows 3
       entries, so 3 old doorbells went east again.
     - high
     - Every crossing FIFO resets both pointers when either side resets, through
       a reset handshake.
     - test=reset_east with doorbells held in the crossing by db_ready low when
       frst_n asserts, and test=reset_west, no repeated doorbell, pass
   * - R7
     - A reset of one side left east transactions without a response, and
       readies stayed high for 2 to 3 fclk edges after the logic behind them
       entered reset.
     - high
     - hrst_n alone no longer touches east traffic (R4). Every ready is gated by
       its reset synchronizer output.
     - test=reset_west and test=reset_east, readies and valids checked low at
       every edge in reset, an access right after release, pass
   * - R8
     - hclk insertion through the mux could not meet 380 ps. Port buffer, ICG,
       OR2 and a test AO22 took 156 ps in SLVT ahead of a tree of about 230 ps.
     - high
     - tclk enters through an AND2 into one OR3 after the two ICGs. Mux and tree
       in SLVT.
     - trial tree 343 ps after the first placement. Routed and extracted
       (final-5, clock tree check of make route_check) 300.1 ps in gen5 and
       300.5 ps in gen4, pass
   * - R9
     - Case analysis that held the selected ICG's enable at 1 left every hclk
       register untimed, because the timer passes no edge through such an ASAP7
       ICG. Setup and the 50 ps SRAM hold were then never repaired.
     - high
     - Only the deselected side is held at 0, and the selected enable stays free.
     - gen5 and gen4 timed at both corners on the routed and extracted layout
       (final-5), with the SRAM pins among the timed hold endpoints. Setup
       +21.2 ps in gen5 and +47.7 ps in gen4 at the slow corner, hold +7.4 ps
       at the fast corner. make place-check, run in CI, fails on an unclocked
       register or an unconstrained endpoint in gen5 and gen4, pass
   * - R10
     - The macro row filled the south band, so the completion pins and formatter
       faced bank 0's 10 um channel (620 to 740 um2 of logic in 840 um2), and
       buses could not cross the macros on M5 or M7, which run north to south.
     - medium
     - Byte-valid macros stacked in pairs, leaving a logic column at each end.
       Pins face logic only, and buses cross on M6 over the macros and in the
       northern band.
     - floorplan and scan check of final-5 at the route stage, pass. Its
       global route leaves one gcell edge one track over the adjusted capacity,
       with tracks free, and its detailed route ends with no violation. The
       run keeps a congestion map of the placement and a layout picture
   * - R11
     - The IR budget was taken as 3% of 0.70 V (21 mV). The requirement stands at
       SS, 0.63 V, so the limit is 18.9 mV, and the eight macros draw 50.8 mA
       there.
     - medium
     - The power corner is SS and the grid is sized to 18.9 mV.
     - static IR drop at SS of 16.4 mV (2.61%) on VDD and 14.3 mV (2.26%) on
       VSS against 18.9 mV (signoff-3), pass
   * - R12
     - A cell area of 8,500 um2 was below the plan's own 19,200 scan flops
       (7,000 um2) plus 28,000 other cells, so the outline was 5 to 15% too small.
     - medium
     - The outline is derived from the synthesized netlist with scan flops.
     - synth-1 and synth-2 give the first counts, and the frozen RTL
       synthesizes to 83,313 cells (final-5). The floorplan of final-5 derives
       a core of 289.44 x 180.90 um at 53.3% from that netlist, done
   * - R13
     - hrst_n cleared the flush base address, so a flush during or after a host
       reset wrote the memory to the wrong place in the back end.
     - high
     - The flush base is reset by por_n only.
     - test=reset_west, hrst_n during a flush with a non-zero base, every burst
       address checked, pass
   * - R14
     - Writes accepted after pf_flush_done but while pf_flush_req was still high
       were in no flush and were lost at power loss.
     - high
     - Writes stay blocked until pf_flush_req falls.
     - test=power_fail, pf_flush_req held 200 cycles after pf_flush_done with the
       blocked-write checks armed, pass
   * - R15
     - A read in flight during an interface reset answered the first read after
       the reset with its old data.
     - high
     - That interface's outstanding reads and responses are discarded on the hclk
       side, and its readies stay low until that is done.
     - test=reset_west and test=reset_east, reads in flight at the reset and a
       new read right after release, pass. A read stalled behind a write at the
       reset is not forced
   * - R16
     - A full non-posted queue held back posted writes, which can deadlock PCIe
       peers that wait for their writes to pass.
     - high
     - The non-posted queue holds the 8 advertised non-posted credits, and
       tl_rq_ready never waits on it.
     - test=ordering, 8 reads outstanding with tl_cpl_ready low while posted
       writes continue, pass
   * - R17
     - hrst_n discarded writes that the west port had already accepted.
     - high
     - The posted-write path is reset by por_n only. hrst_n closes tl_rq_ready
       and the accepted beats drain into the tracker.
     - test=reset_west, hrst_n right after an accept edge, pass. A full tracker
       at the reset is not forced
   * - R18
     - The functional clocks were not turned off in scan shift, so pclk5, pclk4
       and fclk still reached the registers through the clock mux.
     - medium
     - The ICG enables of pclk5, pclk4 and fclk are forced low while test_mode is
       1.
     - make check-scan-shift on the routed layout of final-5, all 16 chains
       shifted with the three functional clocks running, pass. make
       check-clock-mux, clocks off in test mode, pass (final-5)
   * - R19
     - A write, read or doorbell that met the tracker on the edge that issued an
       older entry kept that entry in its wait set. A later write then held it
       back, or nothing ever freed it (pipeline model).
     - high
     - No wait set keeps an entry that issues on the edge it is taken. As built,
       writes issue from each bank's arrival-order queue and need no wait set,
       and a read or doorbell snapshot drops an entry a cycle after it issues,
       so a snapshot taken on an issue edge still empties.
     - test=ordering, a second east write to a line around the edge that issues
       the first, with a doorbell and reads on the same edges, pass
   * - R20
     - A flush that ended with an error was followed at once by a second
       pf_flush_req. The merge took the first flush's fences as the drain of the
       second, so writes sent after the release could enter the tracker after the
       sweep had begun (message model).
     - high
     - A new flush drains only after both write paths have reopened after the
       last release, and a drain counts only the block of its own flush. As
       built, the flush engine reopens writes when pf_flush_req falls, and a new
       request starts a new drain of twelve idle cycles.
     - test=power_fail, pf_flush_req dropped and raised within two fclk cycles
       after an error, in Gen5 and Gen4, a west write in that window that must
       appear in the second flush, pass. The Gen4 case first failed (a low pulse
       shorter than an hclk cycle left the flush engine in its done state) and
       was fixed by a release flag toggled on the fabric side
   * - R21
     - The gate-level bench of the sign-off run on final-1 started its registers
       from random values. In Gen4 hclk is stopped through power-on reset, so the
       hclk side of a crossing FIFO kept its power-up handshake state, and a
       random acknowledge there ended the fabric side's handshake early. One
       stale doorbell and one read beat left the east port 9 ns after por_n.
     - high
     - The handshake flops are set and cleared asynchronously by each side's
       east reset synchronizer, and a side also holds while it sees the other
       side's request.
     - make bench runs por, latency_gen4 and flush_gen4 from four random starts
       and all ones, pass (the former FIFO fails test=por from 4 of 10 random
       starts). Gate-level bench of the sign-off run from three random starts
       and all ones, 24 of 24, pass (signoff-3)
   * - R22
     - The layout of release 1.0 held no spare cells. A logic fix found after
       the base layers are fixed would have needed new base layers.
     - medium
     - 60 clusters of 26 spare gates and three tie cells on a 10 x 6 grid over
       the core, placed after global placement, inputs tied low, held from
       repair (Durban-CMB plan, section Spare cells).
     - Floorplan and scan check on final-6, pass: every row point within 22.1
       um of a cluster, 50 spare gates within 30 um at 96.5% of row points.
       Fails with two columns of clusters removed (46.5 um, 348 cells missing)
   * - R23
     - The placer drew both clock muxes under the test pins on the north edge.
       The fclk clock gate then hung on 219 um of port wire and read 152.8 ps
       of clock slew at TT on final-5, against the 60 ps that every register
       clock pin is held to, and the fclk tree ran back east to its registers.
     - medium
     - The tree stage moves each mux 40 um from its port buffers toward its
       registers, and the clock tree check holds every mux clock pin to 60 ps
       at TT.
     - Clock tree check on final-6, pass: worst mux clock pin 18.1 ps, fclk
       insertion 222.9 ps of 350. Fails on final-5 at 152.8 ps
   * - R24
     - With the fclk mux at the east edge, tclk reached it over 216 um of
       signal wire from a BUFx2, and reached the fclk registers at up to
       292 ps at FF in shift. Shift hold buffers on the east input paths then
       cost gen5 20.4 ps of setup (run root-1).
     - high
     - The tclk pin's buffer is a clock buffer, its wires are clock nets on
       the clock rule, and each test clock gate gets a buffer beside it.
     - root-2 and final-6, pass: gen5 setup +14.2 ps in the flow and +37.8 ps
       in the sign-off's timing (slack-6)
   * - R25
     - The counters' clear shares its terms with other registers in the base
       netlist. Net _08275_, the QN of reg_wr, also feeds the write decodes of
       COMPLETER_ID, FLUSH_BASE and the queue table, and the ERR_DROP address
       decode u_regs/_0515_ also selects the counter for CfgRd0. Gating either
       net as a whole for the byte enables would change those registers.
     - high
     - The patch moves only the three load pins of _08275_ and its inverter's
       net that lead to the 32 counter registers onto an AO21 of the strobe
       and the two byte-enable QNs (one pin through an INV), and leaves the
       other loads on the plain strobe.
     - The solver proves all 452 registers of u_regs equal to the patched
       synthesis after the patch, and finds the 34 differences before it
       (eco1-1). The equivalence checker proves the fix netlist equal to the
       patched RTL.
       test=errors_config with the COMPLETER_ID, FLUSH_BASE and queue table
       writes, pass on the patched RTL (make eco1-bench)
   * - R26
     - The byte enables reach the 32 counter registers over a path that did
       not exist, through a spare gate placed away from the logic. A short
       path there could miss hold at the fast corner, where the base layout
       has 7.4 ps of hold margin.
     - medium
     - Hold is read on the paths through the new nets in every mode. A miss
       would be mended with a spare buffer only.
     - make eco1-timing on eco1-1: paths through the new nets +89.0 ps of hold
       at the fast corner and +253.8 ps of setup at the slow corner in gen5;
       the worst slack of the 34 changed registers moved by 0.6 ps at most
   * - R27
     - A cluster holds two spares of most kinds. A fix that needs more, or a
       later fix after this one, finds the nearest cluster short of a kind.
     - medium
     - The stage takes the nearest free spare of each master over all
       clusters, by query of the database, not the nearest cluster alone. The
       floorplan and scan check lists each kind that a cluster has used up.
     - make eco1-shortage, with the AO21 and AND2 spares of cluster 01_04
       marked taken: they come from clusters 00_04 and 01_03, 27.1 um away,
       and the route closes with no violation. Its timing, read since (eco1-shortage), leaves the flow's worst slacks
       unchanged and the changed registers 16.6 ps short of eco1-1's setup
   * - R28
     - The router may take a new wire onto the upper layers or reroute
       neighbours there, which would change masks that the fix does not need.
     - medium
     - New guides keep to M2-M4, and the router keeps the base's layers so
       that it routes no other net anew. The [frozen] table of the fix's
       sign-off holds V5 to M9 unchanged against final-6.
     - eco1-1: 14 nets changed, all on M1 to M4 but one 2.2 um step of the
       AO21 output on M5 with two V4 cuts. V5 to M9 unchanged
   * - R29
     - Widening the tag field of beat_t, request_t or command_t shifts the
       flat bit index of about 1,190 registers of head, skid, np_entries and
       commands, so every comparison by name would take them as changed.
     - high
     - Tag[9:8] is held in 30 new registers beside the structs, with new
       signals between the units. The derivation stops unless every register
       of 1.2 is in the patched netlist under its name and only
       tl_cpl_hdr[23], tl_cpl_hdr[19] and reg_rdata[0] get a new next state.
     - make eco2-patch: 24,826 of the 24,827 registers of 1.2 kept by name
       (the lockup latch is the layout's), 30 new, 3 of 26,160 sinks unequal
       over 32,768 patterns, and the patched 1.2 netlist equal at every sink
       on 32,768 other patterns
   * - R30
     - A path that carries the tag is missed: the bypass from the parse stage,
       the skid entry, or a request that gets UR.
     - high
     - Every non-posted kind draws tags over 0 to 1023 in the random traffic,
       and errors_config sends tags 0x0FF, 0x100, 0x155, 0x2AA and 0x3FF
       through an uncontended MRd (the bypass), a request held in the skid
       entry for one edge and for many, and a UR request.
     - test=errors_config passes on the patched RTL and on the ECO netlist,
       and fails on the 1.2 RTL (make eco2-bench-base)
   * - R31
     - A new hold mux takes another select than its neighbours', so that a
       Tag[9:8] entry is written at another time than the rest of its entry.
     - high
     - The derivation prefers the nets of the neighbour's own next-state
       cone among equal nets, and stops unless each new register reads one
       of them or a copy of equal value.
     - make eco2-patch: each of the 30 registers reads its neighbour's
       select. errors_config holds eight requests outstanding with different
       Tag[9:8] in the non-posted queue and the command queue at once
   * - R32
     - tl_rq_hdr[23] and tl_rq_hdr[19] are unread in 1.2 and have no port
       buffer, and the new paths from the west pins may miss hold.
     - medium
     - The patch gives each port a BUFx2 at its pin, and the stage repairs
       hold on the new paths only, mode by mode, with a margin of 10 ps on
       global routes.
     - eco2-1: 4 new delay cells and one spare on the paths into
       head_tag_high and skid_tag_high (-7.2 ps before repair). The
       sign-off's electrical check finds a buffer at every port
   * - R33
     - The new clock pins branch off their leaf nets on M5 and M6, and the
       router may move other nets onto the clock layers or higher.
     - medium
     - Each new register takes its neighbour's leaf. Signal nets keep to M2
       and their own top layer, at least M4, and the layer check holds M5,
       V5 and M6 to the leaf nets, new nets and the named list.
     - eco2-1: V5 and M6 to M9 unchanged. M5 changed on two leaf nets and on
       the seven signal nets of eco/eco2_m5_nets.txt, which the aim did not
       allow (make eco2-route-check)
   * - R34
     - The new registers join the scan chains, which can unbalance the chains
       or break the shift order.
     - medium
     - Each new register joins its neighbour's chain right after it, and the
       chain list is written again.
     - eco2-1: all 30 join chain 9, which holds 1,578 flops against 1,548 or
       1,549 (1.9%). The scan shift simulation shifts every chain
   * - R35
     - Shift holds scan_en at 1 and every inferred gate's test enable is on
       scan_en. The layout tool's timer passes no clock edge through an ICG
       whose ENA or SE is held at 1 (row R9), so the flow's shift sessions
       would leave every gated register untimed and its hold unrepaired,
       while sign-off times them.
     - high
     - The flow's shift sessions of 2.0 read rev2/shift_flow.sdc, which holds
       scan_en high at the scan flops' SE pins only. The 1.x constraints and
       the sign-off's shift mode are unchanged. The placement constraint check
       of 2.0 runs in shift too.
     - place-rev2-1: make rev2-place-check clean in gen5, gen4 and shift (no
       unclocked register). signoff-rev2-1 missed hold in shift at FF by
       0.014 ps on a FIFO pointer into its synchronizer, where the flow saw
       +5.4 ps, so the 2.0 shift sessions repair to 10 ps. signoff-rev2-2
       (route-rev2-3): hold met in every mode and corner
   * - R36
     - An ICG output meets 60 ps at TT for only about 30 to 37 clock pins,
       and the tree builder balances the branches behind gates coarsely. A
       gate adds 41 to 60 ps at SS, so skew would rise past 80 ps, and gated
       port registers beside ungated ones would spread past 30 ps.
     - high
     - At most 32 bits a gate (ICGx5, derived in the plan), every gated net
       listed to the tree builder, the port registers excluded from gating,
       and the balance judged on a trial tree.
     - cts-rev2-trial: with the gated nets listed in the roots' call, gated
       registers came about 80 ps after ungated ones at SS. The tree step
       now builds the gated trees in a call of their own first, and gate
       clock pins over the limit get a driver or buffer of their own.
       route-rev2-3: the clock tree check passes with routing parasitics
       (make rev2-route-check): skew 63.3 ps (hclk) and 29.1 ps (fclk)
       across gated and ungated registers, gate clock pins 52.5 ps at TT,
       port registers within 20.2 ps of their mean at SS, TT and FF
   * - R37
     - The floorplan script sizes the core from the netlist's cell area at
       53%, so the outline shrinks and keeping the 1.3 outline would leave
       the starting utilization under 53%.
     - high
     - The outline is derived again at 53% and 1.6 to 1 from the gated
       netlist. Ports and pin order are held against the 1.3 layout by the
       [frozen] table of durban_cmb-rev2.
     - place-rev2-1: die 289.926 x 182.790 um (52,995.6 um2, 1.3: 54,410.2),
       floorplan check passed. The [frozen] keeps run with the first routed
       2.0 layout
   * - R38
     - The four-state check simulates the RTL, and the inferred gates exist
       only in netlists, so their latch values after reset are checked
       nowhere.
     - medium
     - A four-state run of the 2.0 synthesized and routed netlists with the
       kit's cell models, in gen5 and gen4.
     - make rev2-check-four-state-synth passes (196 gates, no latch unknown
       after reset), and make rev2-check-four-state-netlist-fault fails the
       copy whose gate enable comes from a register without reset. The routed
       netlist is not built yet
   * - R39
     - The 2.0 bench rests on the revision patch, which the lock does not
       hold, so a weakened check in it would pass the lock.
     - low
     - A check holds the patch to the layout revision in cmb_regs.sv and
       BLOCK_ID in the reference model, one line each.
     - make rev2-revision-check passes and refuses
       tests/cases/revision_patch/one_more_line.patch

Apart from the rows, the review found these parts sound. They hold as built.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - estimate
     - as built
     - source
   * - full and partial write commit
     - 4 and 5 cycles
     - 4 and 5 of 5 and 6
     - make check-commit-latency (final-5)
   * - read latency
     - 7 cycles
     - 8 of 8
     - test=latency_gen5, latency_gen4
   * - doorbell, Gen5 and Gen4
     - 9.3 ns, 12.3 ns
     - 9.221 ns of 11, 12.236 ns of 17
     - test=latency_gen5, latency_gen4
   * - rate switch
     - about 11 ns
     - 7.542 ns of 16
     - make check-clock-mux (final-5)
   * - fclk insertion
     - about 300 ps
     - 222.9 ps of 350 (317.1 on final-5)
     - final-6, clock tree check
   * - partial beat and port paths, gen5
     - met
     - setup +401.3 ps or more from every macro output, +21.2 ps for the
       block
     - final-5, extracted, slow corner

The read takes its whole limit as built. The fclk insertion kept 32.9 ps
rather than the estimated 50 ps on final-5, and 127.1 ps on final-6, whose
fclk mux stands at its port (row R23). The first timing of the routed layout in
route-1 missed hold at the fast corner at the SRAM pins. A hold repair on the
routed layout mended that in the same run, and every layout since meets hold.
final-5 meets it at every endpoint in every mode, with +7.4 ps at the fast
corner on a path from bank 1 into its tracker slice.
