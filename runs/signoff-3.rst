Sign-off of final-5
===================

The whole sign-off run on final-5 (``signoff run signoff/durban_cmb.toml -D
synthesis=build/final5/synth -D layout=build/final5/pnr -j 8 --record``) was
made from a clean checkout of commit 1620403, beside the lock, into
``build/signoff/full-4``. It took 144 minutes on 8 jobs and ended in::

  SIGNOFF PASS durban_cmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` was empty. ``runs/signoff.csv`` holds the figures it
recorded.

What changed since signoff-2
----------------------------

signoff-2 failed one check, clocks, on the slew at the clock pins of the fclk
mux's two synchronizer flops (164.2 ps at TT against 60). The tree builder
builds from the mux's OR gate and leaves the port wire ahead of it alone, so
those flops hung on 220 um of wire from the fclk port buffer. The fix sits in
the tree stage rather than in an ECO on the routed database. The tree stage is
the one that owns the clock nets, so the buffer is placed, legalized and routed
with everything else, and no second detailed route is needed. The pclk5 and
pclk4 mux flops had the same cause at 100 um (40.3 and 39.9 ps on final-2),
and the same rule now buffers them. final-3 and final-4 record the two
faults that this change first brought into the port nets, and how each was
mended.

The scan chains were rebalanced in the same layout (final-3), with one mixed
chain through a lockup latch, and the latch is listed for the structure
check.

Result
------

=====================================  ===================  ===================
check                                  signoff-2 (final-2)  signoff-3 (final-5)
=====================================  ===================  ===================
clocks, worst register clock slew, TT  164.2 ps, 2 over     30.0 ps, 0 over
setup, gen5 / gen4 / shift at SS       +29.7 / +29.7 /      +37.6 / +62.8 /
                                       +490.5 ps            +587.1 ps
hold, every mode, FF                   +6.5 ps              +7.1 ps
IR drop at SS, VDD / VSS               2.60% / 2.03%        2.61% / 2.26%
power, workload at SS                  94.2 mW              93.9 mW
drc                                    pass, 114 of 570     pass, 114 of 570
                                       windows              windows
routing, lvs                           pass                 pass
gatesim                                24 of 24             24 of 24
mutants, all / control                 28/30, 17/20         28/30, 18/20
structure                              pass                 pass, 1 latch listed
faults                                 5 of 5               5 of 5
verdict                                FAIL (clocks)        PASS
=====================================  ===================  ===================

The worst items::

  slew/gen5/TT 29.959 ps (at most 60), u_fifo_ew/storage[4][293]$_DFFE_PP_/CLK; 0 of 24827 pins over
  setup/gen5/SS 0.037619 ns (at least 0), u_fifo_ew/rd_pointer[1]$_DFF_P_/QN to u_merge/gen_slice[3].u_slice/data[3][17]$_DFFE...
  hold/gen5/FF 0.007134 ns (at least 0), u_merge/u_bank1/partial_q$_SDFF_PP0_/QN to u_merge/gen_slice[1].u_slice/order_head[2...
  drop/VDD pass 2.6063 % (at most 3), 16.4 mV at clkbuf_5_13__f__08306_ (102.546, 16.47)

Both margins named at the start of closure grew (gen5 setup +29.7 to +37.6 ps,
hold at FF +6.5 to +7.1 ps), with the uncertainties, derates and port budgets
unchanged.

Runs after it
-------------

One bench change landed after commit 1620403, the missing-WLAST case in
errors_config (commit 1a5fbc6). The function
checks were run again from a clean checkout of commit 4f56691 on the same
layout (``--only gatesim,faults,bench,coverage,mutants,design``, into
``build/signoff/func-4``) and all passed: design 14 of 14, bench 18 of 18,
coverage 4 of 4, gatesim 24 of 24, faults 5 of 5, mutants 28 of 30 and 19 of
20 (survivors 14, 28 and 94). The bench figures are unchanged.

The hand-off views of final-5 were built by ``make views`` and held against
this run: the hand-off SDCs give the run's worst setup and hold within 0.63 ps
in every mode and corner (``checks/views_slack.py``, VIEWS SLACK PASS), and
every port arc of the models fits its budget (MODEL ARCS PASS). With the
committed copies in ``views/`` (commit 06dd963), ``--only rebuilt`` passed 8
of 8 on final-5.

Not judged
----------

- DRC ran on 114 of the die's 570 windows, as the sign-off draws them, and
  17 rules that stock blocks break are not judged.
- The SRAMs are black boxes with typical views only, so the paths through
  them, their power and the IR figures that rest on it are estimates.
- The crossings check searches no scan path, so the lockup latch's crossing is
  held by the shift-mode timing and the scan shift simulation, not by it.
