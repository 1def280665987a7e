Sign-off of metal fix 1
=======================

signoff-eco1 is the whole sign-off run of the fix layout eco1-1 with its own
configuration, ``signoff run signoff/durban_cmb_eco1.toml --record -j 10``,
on the work tree of commit 1f932bf with the lock beside it. It took 72 minutes
(22:23 to 23:34 on 2026-12-21) and ended::

  SIGNOFF PASS durban_cmb-eco1: 31 passed; not applicable: antenna, levels, record

The record check had nothing to compare, since the configuration had no
record yet, and the run wrote its 19 figures to ``runs/signoff.csv`` beside
those of the base configuration. signoff/pending is empty.

What it judged
--------------

- frozen, 14 items: the fix layout against final-6, with ports, pins, pin
  order, outline, base layers and clock tree kept and V5 to M9 unchanged.
  Goals: cells added, removed, resized and moved 0, nets rerouted 14 of at
  most 14.
- bench, gatesim and rtl on the patched copy of the RTL and bench. The bench
  passed its 18 items, and the gate-level runs 24 of 24 on the patched
  synthesis and on the fix netlist. equiv proved the fix netlist against the
  patched synthesis, and rtl against the patched RTL.
- mutants, drawn from the patched RTL: 28 of 30 and 19 of 20. Mutant 94 of
  this draw lies in the new clear decode and is caught by test=errors_config.
  The survivors are those of release 1.1, renumbered after it: 14, 28, and 95
  (numbered 94 in the base draw), each with its proof in
  ``make check-mutant-proofs``.
- faults, 6 of 6: the base's five, run on the patched copy, and the fix built
  without its RTL patch, which fails test=errors_config.
- rebuilt, 8 of 8: the views in ``views/`` equal the fix layout's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-eco1
     - record-1.1 (final-6)
   * - setup at SS, gen5 / gen4 / shift
     - +37.8 / +65.9 / +569.2 ps
     - +37.8 / +65.9 / +569.2 ps
   * - hold at FF
     - +7.4 ps
     - +7.4 ps
   * - register clock pin slew at TT
     - 27.7 ps
     - 27.7 ps (release-1.1)
   * - IR drop, VDD
     - 2.64% (16.6 mV)
     - 2.64% (release-1.1)
   * - power of the workload at SS
     - 94.71 mW
     - 94.71 mW
   * - wire
     - 1,076,009 um
     - 1,075,986 um

The worst paths are those of final-6. None of them runs through the fix.

Project checks on the fix layout
--------------------------------

Run after the sign-off on the same layout, all passed:

- ``make eco1-route-check``: the floorplan and scan check with the list of
  used spares (3 used, 1,557 left, no kind used up in any cluster) and the
  clock tree check (hclk insertion 292.9 ps, fclk 222.9 ps, skew 49.6 and
  31.8 ps, worst mux pin 18.1 ps at TT).
- ``make eco1-checks``: commit latency, four-state and doorbell order with the
  patched register file, scan shift through the 16 chains of the fix netlist,
  cells (98,709 design cells and 1,740 spares, SLVT 2.79%) and the clock mux
  bench.
- ``make eco1-check-views``: the hand-off constraints give the sign-off's
  worst slack within 0.6 ps in every mode and corner (largest endpoint
  difference 1.909 ps), and every model arc fits its budget.
- ``make eco1-equivalence``: equal to the patched RTL; no proof against the
  base RTL.

Not run here: the release run of version 1.2, which signs off both
configurations with the release bars from a clean clone.
