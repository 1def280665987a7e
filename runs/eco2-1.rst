ECO of the 10-bit tags on the routed layout of 1.2
==================================================

eco2-1 is the ECO of release 1.3, made by ``make eco2 eco2-views`` of commit
3e40105 on eco1-1, the routed layout of release 1.2. Every non-posted request
now carries its whole 10-bit tag to its completion, which returns Tag[9] in
DW0[23] and Tag[8] in DW0[19], and BLOCK_ID reads 0x434D_4203 (Durban-CMB
interface, sections Memory reads and completions, and Registers). The RTL change is
``eco/eco2_rtl.patch``, applied after the metal fix's patches to a copy of
rtl/ under ``build/eco2/src``. The same make run built the metal fix again,
byte for byte equal to eco1-1 (patch list, DEF and netlist).

Patch
-----

``flow/eco2_derive.py`` read the routed netlist of eco1-1 and the patched
synthesis, simulated both from the same register states and inputs, and then
derived the cones of the new registers::

  registers: 24827 in the base, 24856 in the patched netlist, 24826 of the base kept by name, 30 new
    added by the layout: scan_lockup_latch
  sinks compared by simulation over 32768 patterns: 26160, unequal 3 (20 s)
    next u_cpl/tl_cpl_hdr[19]$_DFFE_PP_ QN
    next u_cpl/tl_cpl_hdr[23]$_DFFE_PP_ QN
    next u_regs/reg_rdata[0]$_DFFE_PP_ QN
  patch: 30 registers, 64 logic cells, 2 port buffers, 3 load pins moved, 52 nets of the base read
  check over 32768 other patterns: 26190 sinks of the patched base compared, unequal 0

Each new register reads a net of its neighbour's own next-state cone, the
select of its hold mux. Three of them (commands_tag_high[7],
head_tag_high[1] and skid_tag_high[1]) read a net of equal value that the
other new register of the same entry takes from its neighbour. The 64 logic
cells make the hold muxes, the read muxes of the non-posted queue and the
command queue, the command source mux of the bypass and the new next states
of tl_cpl_hdr[23], tl_cpl_hdr[19] and reg_rdata[0].

Layout
------

The stage (``flow/eco2.tcl``, ``flow/eco2_hold.tcl``, ``flow/eco2_route.tcl``)
ran in five sessions of 41 s together. Cells added, from
``build/eco2/pnr/eco_cells.txt``:

========================  ======  =========================================
role                      cells   masters
========================  ======  =========================================
register                  30      SDFHx1
logic                     60      OAI22x1 17, INVx1 13, AO32x1 8, OA332x1 8,
                                  AO21x1 5, NOR2x1 2, OA22x2 2, OA331x1 2,
                                  AND2x4, OR2x2, OR2x4
port buffer               2       BUFx2
hold delay                4       BUFx2
filler                    45      FILLER, FILLERxp5
========================  ======  =========================================

Five spares stand in for cells of the patch: two OAI22x1 of cluster 00_02,
an INVx2 and a BUFx2 (as a delay cell) of 00_03, and an AO22x1 of 01_04.
1,552 of the 1,560 spares are left, and cluster 00_02 has used up its
OAI22x1 and 00_03 its BUFx2. No cell of 1.2 moved, was removed or was
resized, and 652 fillers gave way. The new cells landed at most 9.7 um from
their targets (skid_tag_high[0] and head_tag_high[0] in the crowded west
corner), all others within 5.9 um.

Every new register hangs on its neighbour's hclk leaf. Ten leaves gained one
to six sinks and hold 27 to 31 (64 allowed), with a leaf slew of 40.5 ps at
most on global routes, so no leaf was split. The clock tree check gives the
insertion and skew of 1.2: hclk 292.9 ps and 49.6 ps, fclk 222.9 ps and 31.8
ps. All 30 registers joined chain 9 after their neighbours, which now holds
1,578 flops against 1,548 or 1,549 in the others (1.9%).

Hold was repaired mode by mode at the fast corner on global routes:

======  ==================================  ======  ======  ===========
mode    pin                                 before  after   delay cells
======  ==================================  ======  ======  ===========
gen5    skid_tag_high[0]/D                  -7.2    15.8    2
gen5    skid_tag_high[1]/D                  -0.7    16.8    1
gen5    head_tag_high[0]/D                  1.6     12.9    1
shift   head_tag_high[0]/D                  7.7     19.5    1
======  ==================================  ======  ======  ===========

All four are paths from the tl_rq_hdr pins. The detailed route of the 219
changed nets went from 95 violations to 0 in three passes and took 2.6 s. 24
neighbours got new wires without a change of pins.

Masks
-----

``flow/eco_compare.py`` against eco1-1 gives changed shapes on M1 to M5 and
V1 to V4 only. V5 and M6 to M9 are unchanged, so no clock branch needed M6.
``flow/eco2_check.py`` sorts the M5 changes:

- two leaf nets that gained sinks (clknet_leaf_159 and clknet_leaf_63),
- two nets that lost the M5 branch to a moved scan input (_06776_, _06777_),
- seven signal nets that gain loads in the west corner and gained M5 wire
  (``eco/eco2_m5_nets.txt``). Held to M4, the router moved their existing
  M5 trunks down instead, which changes M5 as much. These seven are outside
  the aim that M5 changes only on leaf nets.

Timing
------

The flow's worst slacks equal those of eco1-1 in every mode and corner, TNS
0: setup +14.2 / +63.5 / +290.0 ps at the slow corner in gen5 / gen4 /
shift, hold +7.4 ps at the fast corner. ``make eco2-timing`` times the 33
endpoints that are changed or stand beside a new register on both layouts,
and every path through the new nets on eco2-1. Rows from
``build/eco2/pnr/eco_timing.rpt`` (ps)::

  mode   corner check       base        fix     change endpoints
  gen5   slow  setup      136.2       68.0      -68.2        33
  gen5   fast  hold        19.8       18.8       -1.0        33
  gen4   slow  setup      797.6      638.4     -159.2        33
  shift  fast  hold        13.2       12.2       -1.0        33

  paths through the new nets of the fix layout
  gen5   slow  setup       63.1        40
  gen5   fast  hold        14.8        40
  shift  fast  hold         8.2        40

The setup of the changed endpoints falls because tl_cpl_hdr[23] and [19]
had a constant next state in 1.2 and now take the command queue's read mux
(+68.0 ps in gen5). Hold of the neighbours moved by 1.0 ps. The worst hold
through the new nets is the shift path into a new register's scan input,
+8.2 ps at the fast corner.

Checks
------

On eco2-1, each passed: the layer and cell check, the floorplan and scan
check with the new chain list and the spares used (utilization 56.4%), the
clock tree check, the scan shift simulation through all 16 chains, four-state,
commit latency and doorbell order on the patched RTL, cells (SLVT 0.29% after
synthesis) and the clock mux bench. The equivalence checker proved the ECO
netlist EQUIVALENT to the patched RTL with scan_en held at 0 (20 s), and
against the RTL of 1.2 gave no proof and no counterexample (INCONCLUSIVE,
exit 2, after 14 min), which the make target takes as not equal.

The sign-off of the ECO layout is run signoff-eco2. The hold sessions load
the fast corner alone, so the setup of the new delay cells is read only in
the final reports at the slow corner.
