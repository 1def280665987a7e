Sign-off runs of release 2.0
============================

Both runs are ``signoff run signoff/durban_cmb_rev2.toml -j 14`` without the
release bars, on the layout in ``build/rev2/pnr``, with the gated synthesis
synth-rev2-2 as ``files.synth``.

signoff-rev2-1 (route-rev2-2)
-----------------------------

2026-12-22, 16:57 to 17:43, from the work tree of commit c492957. Stopped by
hand during the routing check, once its results had shown what the next
layout needed. Passed before it stopped: lock, size, structure, bench (18),
design, coverage, crossings (11), frozen (ports and pin order against 1.3),
equiv, mutants, grid, rtl, placement, gatesim (24), lvs, macros, drc, power,
parasitics, electrical (19 of 19), corners and ir. Failed::

  FAIL  slack        71 of 72 items passed, 1060 s
        fail hold/shift/FF: -1.4e-05 ns (at least 0),
        u_flush/u_fifo_address/wr_gray[0]$_DFF_P_/QN to
        u_flush/u_fifo_address/u_sync_wr_gray/stage1[0]$_DFF_P_/D

In shift the pointer launches on the hclk tree and its synchronizer captures
on the fclk tree, both from tclk, so hold is timed between the two trees. The
flow saw +5.4 ps there. The 2.0 shift sessions now repair hold to 10 ps
(route-rev2-3).

The power check gave these instance sums (``power/instances.tsv``, mW; the
limits add 32.0 mW of active macro power to the total):

==============  ================  ==============
kind            1.3 (baseline)    signoff-rev2-1
==============  ================  ==============
registers       23.25             6.45
clock gates                       1.79
clock buffers   11.13             9.16
other logic     5.59              5.38
macros          22.79             22.76
total           94.77             77.53
==============  ==============  ==============

Register power falls by 16.8 mW. The clock tree above the gates still
switches in every cycle, so tree buffers and gates together draw 10.95 mW,
against 11.13 mW in 1.3, and the goal of 6.69 mW for clock power is far off.

signoff-rev2-2 (route-rev2-3)
-----------------------------

2026-12-22, 18:15 to 19:20, work tree of commit 12f27d6. It ended::

  SIGNOFF FAIL durban_cmb-rev2 (not signed off): 28 passed; failed:
  electrical, goals, record; not applicable: antenna, rebuilt, levels

Passed: lock, size, structure, bench (18), design, coverage, mutants, frozen
(ports and pin order against 1.3), rtl, equiv, macros, placement, gatesim
(24), crossings (11), lvs, drc, parasitics, slack (72 of 72), corners, power,
ir, exceptions, constrained, clocks (24), sdc, routing and faults (8 of 8).

=============================  ================  ================  ==========
figure                         1.3 (signoff-eco2) signoff-rev2-2   goal
=============================  ================  ================  ==========
power_mw                       94.77             77.54             84.0
clock_power_mw                 11.15             10.99             6.69
sequential_power_mw            23.25             6.44
cell_area_um2                  16,727            17,387            15,900
die_area_um2                   54,410.2          52,681.6          52,700
setup at SS, gen5              +37.8 ps          +31 ps
hold at FF                     +7.4 ps           +12 ps
IR drop                        2.64%             2.26%             3%
=============================  ================  ================  ==========

The bench figures are those of 1.3: 32.0 GB/s, 8 hclk, 9.221 and 12.236 ns
doorbell, 1,324.9 and 2,124.9 ns flush. Mutants 93.3% (control 95.0%).

Failed::

  FAIL  electrical   16 of 19 items passed, 1092 s
        fail slew/gen5/SS: 3 pins over; worst u_merge/u_bank1/u_data/_0693_/A
        0.3339 ns (at most 0.32), u_merge/gen_slice[1].u_slice/data[2][252]$_DFFE_PP_/SI
        0.33 ns (at most 0.32)

The net is u_merge/u_bank1/_0132_, the QN of the x1 scan flop
u_merge/u_bank1/data_q[106], which drives an inverter beside it and, as a
scan link, the scan input of a tracker entry flop far away. The first 2.0
layout passed the same check. The fix is a buffer on such scan links, made
as an ECO on the routed database, and is not done yet. The other two
failures::

  FAIL  goals        9 of 11 items passed
        fail clock_power_mw: 10.986 (at most 6.69)
        fail cell_area_um2: 17387 (at most 15900)
  ERROR record       runs/signoff.csv has no row for durban_cmb-rev2

- Power meets its goal with 6.5 mW to spare, nearly all from the registers.
  Clock power hardly moves, because the gates sit at the leaves: the tree
  above them, with its 2.19 fF gate clock pins, switches in every cycle.
  Gating larger groups higher in the tree is the next attempt.
- Cell area grew by 660 um2 over 1.3. Synthesis left hold muxes on 15,983
  gated bits (the terms of their enables that it can't prove known), the
  trees behind 738 gates add buffers, and the 10 ps hold margin in shift
  added about 3,200 hold buffers against route-rev2-2.
- The record check needs rows of the final 2.0 layout in runs/signoff.csv,
  written by a run with --record.

The open items stand in signoff/pending.
