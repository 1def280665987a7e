Layout for sign-off
===================

final-5 is the frozen RTL of commit 2687233 laid out by the flow of commit
55218ab. Synthesis and placement are those of final-3, which ran from a clean
checkout of commit 65677ee. Their inputs have not changed since, and final-3's
placement repeated the trial placement exactly (same DEF checksum at the tree
stage). The tree stage and everything after it were rebuilt from a clean
checkout of 55218ab (``make layout`` into ``build/final5``).

The tree stage now does three things that final-2 did not:

- It hangs the lockup latch of the mixed scan chain on the leaf of the last
  fclk flop ahead of it (``clknet_leaf_1__08302_``).
- It gives each clock mux's synchronizer flops a BUFx4f beside them, fed from
  the port wire, wherever they stand more than 50 um from their port buffer
  (all three muxes: 100 um for pclk5 and pclk4, 219 um for fclk).
- It marks the port nets as clock nets that later repair leaves alone
  (see final-3 and final-4 for what happened without that).

Result
------

=====================================  ========  ========
figure (ps, slow corner unless fast)   final-2   final-5
=====================================  ========  ========
gen5 setup WNS                         +12.1     +21.2
gen4 setup WNS                         +33.6     +47.7
shift setup WNS                        +477.7    +433.6
hold WNS, fast corner                  +6.4      +7.4
=====================================  ========  ========

=========================================  ==============================
figure                                     final-5
=========================================  ==============================
cells after synthesis                      83,313
cells in the layout (no taps or fill)      98,180
SLVT share of the layout's cells           2.96%
utilization (cells, taps, macros)          55.99% (53.3% at the floorplan)
die                                        293.76 x 185.22 um
core                                       289.44 x 180.90 um (52,360 um2)
hclk insertion and skew (gen5)             300.1 ps and 53.6 ps
fclk insertion and skew                    317.1 ps and 34.4 ps
router violations, antenna violations      0, 0
scan chains                                16 of 1,548 or 1,549 flops,
                                           13 hclk, 2 fclk, 1 mixed
=========================================  ==============================

The insertion and skew come from the clock tree check on the routed layout,
the cells from ``make check-cells``, and the chains from the floorplan and scan
check at the route stage (0 failed). ``make checks check-clock-mux``, run from
a clean checkout of commit 1620403 on this layout, passed every check: commit
latency, four-state, doorbell order, scan shift through all 16 chains, cells
and the clock mux.

Clock pins at TT
----------------

A scratch timing session (TT libraries, the flow's extracted parasitics, not
part of the flow) read these slews at the clock muxes' pins:

=======================================  ========  ========
pin                                      final-2   final-5
=======================================  ========  ========
u_fclk_mux/u_fclk_stage1, stage2 CLK     164.2     12.5
u_clock_mux/u_pclk5_stage1, stage2 CLK   40.3      7.7
u_clock_mux/u_pclk4_stage1, stage2 CLK   39.9      7.8
u_fclk_mux/u_icg_fclk CLK                164.3     135.1
=======================================  ========  ========

The worst register clock pin elsewhere read 30.7 ps. The fclk clock gate is
still at the end of the 220 um port wire. A buffer ahead of it would add about
50 ps to the fclk insertion, and no limit binds the slew at a clock gate's
pin, so it stays there.

Shift across the lockup latch
-----------------------------

In shift at the fast corner (same scratch session, fast libraries), the latch
takes its data with 26.6 ps of hold to spare, and the first hclk flop after it
has 5,020 ps, half the tclk period::

  Startpoint: u_fifo_ew/storage[2][25]$_DFFE_PP_
  Endpoint: scan_lockup_latch (negative level-sensitive latch clocked by tclk)
           26.6   slack (MET)
  Startpoint: scan_lockup_latch (negative level-sensitive latch clocked by tclk)
  Endpoint: u_merge/gen_slice[3].u_slice/data[1][34]$_DFFE_PP_
         5020.0   slack (MET)

The sign-off's slack check times the same paths in every mode and corner
(signoff-3).

Pictures of the placement and of the routed layout, drawn by
``flow/picture.tcl`` from final-5's ``3_place.def`` and ``final.def`` and
reduced to 640 pixels, are committed as ``doc/images/placement.png`` and
``doc/images/layout.png``.
