Release 1.1
===========

Release 1.1 of durban_cmb is commit eb08794 (tag v1.1). Its release run is
``make signoff`` from a clean clone of that commit, with an empty build
folder. The target rebuilt every stage from the committed files: synthesis,
the floorplan, placement with the scan chains and the spare cells, the clock
trees with the clock roots at their ports, routing, hold repair, the GDS, the
layout picture and the hand-off views. It then ran the whole sign-off with
the release bars (``signoff run signoff/durban_cmb.toml -D
synthesis=build/synth -D layout=build/pnr -j 8 --release --out
build/signoff/durban_cmb``) and the project's own checks (``make route_check
checks check-clock-mux check-views``). The run took 2 h 8 min on 15 cores, from
17:59 to 20:07 on 2026-12-21, and exited 0. The largest resident set of a
single process was 14.7 GB.

Verdict::

  SIGNOFF PASS durban_cmb: 30 passed; not applicable: lock, frozen, antenna, levels

``signoff/pending`` was empty. The lock check had nothing to compare, because
the clone stood in a folder without the lock beside it. The same clone,
given a copy of the lock beside it afterwards, passed the lock check alone
(``signoff run ... --only lock``: 2 of 2 items), and ``signoff lock`` passed
in the working tree.

Before this run
---------------

- The first attempt ran ``make signoff SIGNOFF_FLAGS="--release --record"``
  from a clean clone of commit 682cf1d, to renew the record in the release
  run. It built the layout and the views and then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

- record-1.1 renewed ``runs/signoff.csv`` in a run of its own on ``build/``
  (the layout of final-6 from the flow of commit fb95614), with ``--only
  bench,size,placement,slack,power,exceptions,constrained,routing --record
  -j 14``, which ``make signoff-record`` now runs. It took 83 minutes from
  17:26, passed those 8 checks and wrote 19 figures. The clone of this
  release run was made before the renewed record was committed (commit
  3207c75), so this run's record check compared its figures with the record
  of release 1.0. Every figure lay within 2% of it, and the figures of
  record-1.1 equal this run's.

Times
-----

=====================================================  ==============
stage                                                  ended at
=====================================================  ==============
synthesis                                              17:59
floorplan, placement, scan chains and spare cells      18:00
clock roots, clock trees and hold repair               18:02
global route                                           18:03
detailed route, routed hold repair                     18:05
GDS                                                    18:07
hand-off views (extraction, SDCs, models, abstract)    18:11
sign-off command                                       19:52 (101 min)
project's checks and the views checks                  20:07
=====================================================  ==============

The rebuilt layout equals final-6. The netlist of synthesis and the DEFs of
placement, the clock tree stage and the final layout are identical, byte for
byte, to those of final-6 in ``build/`` (compared with cmp).

Sign-off checks
---------------

Each line gives the check, its items and the seconds from the start of the
sign-off run at which it ended::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  rebuilt      8 of 8 items passed, 10 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  design       14 of 14 items passed, 58 s
  PASS  structure    7 of 7 items passed, 67 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        18 of 18 items passed, 138 s
  PASS  coverage     4 of 4 items passed, 206 s
  PASS  crossings    11 of 11 items passed, 372 s
  PASS  lvs          7 of 7 items passed, 557 s
  PASS  equiv        6 of 6 items passed, 635 s
  PASS  rtl          6 of 6 items passed, 648 s
  PASS  gatesim      24 of 24 items passed, 1183 s
  PASS  grid         7 of 7 items passed, 1748 s
  PASS  power        6 of 6 items passed, 1756 s
  PASS  drc          3 of 3 items passed, 1887 s
  PASS  mutants      2 of 2 items passed, 1954 s
  PASS  placement    4 of 4 items passed, 2233 s
  PASS  macros       11 of 11 items passed, 2236 s
  PASS  parasitics   3 of 3 items passed, 2378 s
  PASS  electrical   19 of 19 items passed, 2378 s
  PASS  corners      14 of 14 items passed, 2388 s
  PASS  slack        72 of 72 items passed, 2390 s
  PASS  ir           2 of 2 items passed, 2544 s
  PASS  exceptions   3 of 3 items passed, 5409 s
  PASS  constrained  26 of 26 items passed, 5411 s
  PASS  clocks       24 of 24 items passed, 5411 s
  PASS  sdc          32 of 32 items passed, 5414 s
  PASS  routing      5 of 5 items passed, 5752 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       5 of 5 items passed, 330 s
  PASS  record       21 of 21 items passed, 0 s

rebuilt held the committed views in ``views/`` (abstract LEF, three SDCs,
four Liberty models), which commit 243eab4 took from final-6, equal to those
the run built.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-1.0
     - release-1.1
   * - setup at SS, gen5 / gen4 / shift
     - +37.6 / +62.8 / +587.1 ps
     - +37.8 / +65.9 / +569.2 ps
   * - hold at FF / TT / SS, every mode
     - +7.1 / +14.3 / +22.9 ps
     - +7.4 / +13.9 / +23.3 ps
   * - worst register clock pin slew at TT
     - 30.0 ps
     - 27.7 ps
   * - worst mux clock pin slew at TT (clock tree check)
     - 152.8 ps (final-5)
     - 18.1 ps
   * - hclk insertion and skew (clock tree check)
     - 300.1 and 53.6 ps
     - 292.9 and 49.6 ps
   * - fclk insertion and skew (clock tree check)
     - 317.1 and 34.4 ps
     - 222.9 and 31.8 ps
   * - static IR drop at SS, VDD / VSS
     - 2.61% / 2.26%
     - 2.64% (16.6 mV) / 2.47% (15.5 mV)
   * - power of the workload at SS
     - 93.9 mW
     - 94.7 mW
   * - cells placed (design and spares)
     - 98,180
     - 100,449 (98,709 and 1,740)
   * - cell area
     - 16,521.8 um2
     - 16,708.7 um2
   * - routed utilization
     - 55.99%
     - 56.34%
   * - wire length
     - 1.076 m
     - 1.076 m
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - bench figures
     - 32.0 GB/s, 8 hclk, 9.221 / 12.236 ns, 1,324.9 / 2,124.9 ns
     - the same

The worst items::

  setup/gen5/SS 0.037796 ns (at least 0), u_merge/doorbell_head[0]$_SDFFE_PP0P_/QN to u_fifo_db/wr_used[3]$_DFF_P_/D
  setup/gen4/SS 0.065866 ns (at least 0), axs_rready to u_fifo_r/rd_filled$_DFF_P_/D
  hold/gen5/FF 0.007431 ns (at least 0), u_fifo_ew/rd_pointer[2]$_DFF_P_/QN to u_merge/gen_slice[3].u_slice/data[2][75]$_DFFE_PP_/SI
  slew/gen5/TT 27.703 ps (at most 60), u_flush/axm_wdata[186]$_DFFE_PP_/CLK; 0 of 24827 pins over
  drop/VDD 2.6419 % (at most 3), 16.6 mV at clkbuf_5_40__f__08306_ (208.332, 36.45)

Setup and hold kept their 1.0 margins. The IR drop on VDD rose by 0.03
points and on VSS by 0.21. Both worst points sit at an hclk tree buffer over
bank 2, and the hclk tree now has 898 buffers against 779, with 0.9 mW more
power in all. The drop stays 2.3 mV under the limit of 18.9 mV.

Project's checks
----------------

After the sign-off command, ``make signoff`` ran these on the rebuilt layout,
and each passed:

- ``make route_check``: the floorplan and scan check (16 chains, the mixed
  chain through one lockup latch, and the spare cells: 1,560 gates and 180
  tie cells, every row point within 22.1 um of a cluster) and the clock tree
  check from the routed parasitics (hclk 292.9 ps and 49.6 ps of skew, fclk
  222.9 ps and 31.8 ps, worst mux clock pin 18.1 ps at TT; 0 failed).
- ``make checks``: commit latency, four-state, doorbell order (560
  doorbells, 2,385 write beats), scan shift through every chain of the routed
  netlist, and cells (98,709 design cells and 1,740 spares, 2.79% SLVT).
- ``make check-clock-mux``: 16 rate switches, the shortest pulse 500 ps, the
  restart at most 7.542 ns to Gen4 and 6.219 ns to Gen5.
- ``make check-views``: each mode's hand-off SDC, read with the hand-off
  netlist and SPEF in a fresh timer, gave the sign-off's worst setup and hold
  exactly in every mode and corner, and no endpoint more than 1.909 ps apart
  (VIEWS SLACK PASS). Every port arc of the four models fits its budget
  (MODEL ARCS PASS). The smallest margin is 23.4 ps, on the hold arc of
  tl_rq_data[29] in the fast models.

``make cts`` is not part of ``make signoff``. Its clock tree
check passed on the same tree stage in ``build/`` (final-6).

Not run or not judged
---------------------

- The lock check was not applicable in the run, as above, and was run on its
  own afterwards.
- The ordering models (``make model``), ``make bench`` (the twelve bench
  runs and three from random starts), ``make check-mutant-proofs`` and the
  project's own equivalence proof (``make equivalence``) are not part of
  ``make signoff`` and were not run again. The sign-off's bench, coverage,
  gatesim, mutants and equiv checks ran. CI runs the project's proof on the
  placed netlist, and it passed on the placed netlist with spares (run
  root-2, and in CI on commit eb08794).
- DRC ran on 114 of the die's 570 windows, as the sign-off draws them. 15
  rules that stock blocks break are not judged (74,392 markers).
- The crossings check takes the scan inputs as 0 and does not search the
  shift mode, so the lockup latch's crossing rests on the shift-mode timing
  and the scan shift simulation.
- The SRAMs are black boxes with typical views only. The paths through them,
  their power and the IR figures that rest on it are estimates.
- frozen, antenna and levels had nothing to judge: the configuration freezes
  nothing, the kit has no antenna rules, and the block holds no hardened
  block.
