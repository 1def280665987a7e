Release 1.0
===========

Release 1.0 of durban_cmb is commit 032807c (tag v1.0). Its release run is
``make signoff`` from a clean clone of that commit, beside the lock, with an
empty build folder. The target rebuilt every stage from the committed files:
synthesis, the floorplan, placement with the scan chains, the clock trees,
routing, hold repair, the GDS, the layout picture and the hand-off views.
It then ran the whole sign-off with the release bars (``signoff run
signoff/durban_cmb.toml -D synthesis=build/synth -D layout=build/pnr -j 8
--release --out build/signoff/durban_cmb``) and the project's own checks
(``make route_check checks check-clock-mux check-views``). The run took 3 h 2
min on 15 cores, from 09:54 to 12:56 on 2026-12-21, and exited 0. The largest
resident set of a single process was 15.5 GB.

Verdict::

  SIGNOFF PASS durban_cmb: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` was empty. The run passed the release bars, so nothing was
open.

Times
-----

=====================================================  ==============
stage                                                  ended at
=====================================================  ==============
synthesis                                              09:54
floorplan, placement and scan chains                   09:56
clock trees and hold repair                            10:00
global route                                           10:02
detailed route, routed hold repair                     10:04
GDS                                                    10:07
hand-off views (extraction, SDCs, models, abstract)    10:13
sign-off command                                       12:44 (151 min)
project's checks and the views checks                  12:55
=====================================================  ==============

The rebuilt layout equals final-5. The netlist of synthesis and the DEFs of
placement, the clock tree stage and the final layout are identical, byte for
byte, to those of final-5 (compared with cmp). The sign-off's figures equal
those of signoff-3 on final-5, except one: the control mutants are 19 of 20
against 18 of 20, because the missing-WLAST case was added to the bench after
signoff-3.

Sign-off checks
---------------

Each line gives the check, its items and the seconds from the start of the
sign-off run at which it ended::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 18 s
  PASS  size         2 of 2 items passed, 100 s
  PASS  structure    7 of 7 items passed, 116 s
  PASS  design       14 of 14 items passed, 118 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        18 of 18 items passed, 208 s
  PASS  placement    4 of 4 items passed, 253 s
  PASS  coverage     4 of 4 items passed, 284 s
  PASS  equiv        6 of 6 items passed, 586 s
  PASS  rtl          6 of 6 items passed, 1010 s
  PASS  gatesim      24 of 24 items passed, 1722 s
  PASS  lvs          7 of 7 items passed, 1768 s
  PASS  power        6 of 6 items passed, 2716 s
  PASS  grid         7 of 7 items passed, 2860 s
  PASS  mutants      2 of 2 items passed, 3026 s
  PASS  drc          3 of 3 items passed, 3078 s
  PASS  crossings    11 of 11 items passed, 3089 s
  PASS  macros       11 of 11 items passed, 3222 s
  PASS  parasitics   3 of 3 items passed, 3267 s
  PASS  electrical   19 of 19 items passed, 3269 s
  PASS  corners      14 of 14 items passed, 3294 s
  PASS  slack        72 of 72 items passed, 3296 s
  PASS  ir           2 of 2 items passed, 3595 s
  PASS  exceptions   3 of 3 items passed, 8078 s
  PASS  constrained  26 of 26 items passed, 8081 s
  PASS  clocks       24 of 24 items passed, 8082 s
  PASS  sdc          32 of 32 items passed, 8086 s
  PASS  routing      5 of 5 items passed, 8584 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       5 of 5 items passed, 500 s
  PASS  record       21 of 21 items passed, 0 s

Two checks were judged here for the first time in a whole run. rebuilt held
the committed views in ``views/`` (abstract LEF, three SDCs, four Liberty
models) equal to those the run built. record held the run's main figures
within 2% of ``runs/signoff.csv``, which signoff-3 recorded on final-5.

Figures of the targets table
----------------------------

=============================================  ==============================
figure                                         release-1.0
=============================================  ==============================
full-beat throughput, Gen5                     32.0 GB/s (bench)
read request to first completion beat          8 hclk (bench)
doorbell, Gen5 / Gen4                          9.221 / 12.236 ns (bench)
power-fail flush, Gen5 / Gen4                  1,324.9 / 2,124.9 ns (bench)
full / partial write to commit                 4 / 5 hclk in Gen5 and Gen4
                                               (``make check-commit-latency``)
doorbells held until their writes commit       560 of 560
                                               (``make check-doorbell-order``)
rate switch, shortest hclk pulse               500 ps (``make check-clock-mux``)
rate switch, hclk running again                7.542 ns to Gen4, 6.219 ns to
                                               Gen5 (``make check-clock-mux``)
setup at SS, gen5 / gen4 / shift               +37.6 / +62.8 / +587.1 ps
hold, every mode, at FF                        +7.1 ps (+14.3 at TT, +22.9 at
                                               SS)
worst register clock pin slew at TT            30.0 ps (at most 60)
static IR drop at SS, VDD                      2.61% (16.4 mV, at most 3%)
power of the workload at SS                    93.9 mW
cells after synthesis / in the layout          83,313 / 98,180
routed utilization                             55.99%
die                                            293.76 x 185.22 um
mutants, all / control                         28 of 30 / 19 of 20
gate-level runs                                24 of 24
faults                                         5 of 5
=============================================  ==============================

The clock tree figures come from the clock tree check of the rebuilt
layout, which passed (``make route_check``) on the same layout as final-5:
hclk 300.1 ps insertion and 53.6 ps skew, fclk 317.1 ps and 34.4 ps
(runs/final-5.rst). The SLVT share (2.96%) comes from ``make check-cells``,
which passed.

The worst items::

  slew/gen5/TT 29.959 ps (at most 60), u_fifo_ew/storage[4][293]$_DFFE_PP_/CLK; 0 of 24827 pins over
  setup/gen5/SS 0.037619 ns (at least 0), u_fifo_ew/rd_pointer[1]$_DFF_P_/QN to u_merge/gen_slice[3].u_slice/data[3][17]$_DFFE_PP_/D
  setup/shift/SS 0.58708 ns (at least 0), u_clock_mux/u_pclk5_stage1/QN to u_clock_mux/u_pclk5_stage2/D
  hold/gen5/FF 0.007134 ns (at least 0), u_merge/u_bank1/partial_q$_SDFF_PP0_/QN to u_merge/gen_slice[1].u_slice/order_head[2]$_SDFFE_PP0P_/SI

Project's checks
----------------

After the sign-off command, ``make signoff`` ran these on the rebuilt layout,
and each passed:

- ``make route_check``: the floorplan and scan check (16 chains, the mixed
  chain through one lockup latch) and the clock tree check from the routed
  parasitics (0 failed).
- ``make checks``: commit latency, four-state, doorbell order (560
  doorbells, 2,385 write beats), scan shift through every chain of the routed
  netlist, and cells.
- ``make check-clock-mux``: 16 rate switches, the shortest pulse 500 ps.
- ``make check-views``: each mode's hand-off SDC, read with the hand-off
  netlist and SPEF in a fresh timer, gave the sign-off's worst setup and hold
  within 0.63 ps in every mode and corner (VIEWS SLACK PASS). Every port arc
  of the four models fits its budget (MODEL ARCS PASS). The smallest margin is
  16.2 ps, on the hold arc of axs_wdata[226] in the gen5 fast model.

Not run or not judged
---------------------

- The ordering models (``make model``) are not part of ``make signoff`` and
  were not run again. Their last run is recorded in Durban-CMB ordering
  model, and nothing that they model has changed since.
- ``make bench`` (the twelve bench runs and three from random starts) and
  ``make check-mutant-proofs`` were not run in this release run. The
  sign-off's bench, coverage, gatesim and mutants checks ran the same bench.
- The project's own equivalence proof (``make equivalence``) is not part of
  ``make signoff``. The sign-off's equiv check passed on the routed netlist,
  compared with scan_en at 0 and without the scan outputs. CI runs the
  project's proof on the placed netlist.
- DRC ran on 114 of the die's 570 windows, as the sign-off draws them. 17
  rules that stock blocks break are not judged (73,904 markers).
- The crossings check takes the scan inputs as 0 and does not search the
  shift mode, so the lockup latch's crossing rests on the shift-mode timing
  and the scan shift simulation.
- The SRAMs are black boxes with typical views only. The paths through them,
  their power and the IR figures that rest on it are estimates.
- frozen, antenna and levels had nothing to judge: the configuration freezes
  nothing, the kit has no antenna rules, and the block holds no hardened
  block.
