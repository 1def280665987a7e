Release run of version 1.2
==========================

release-1.2 is ``make signoff`` from a clean clone of commit 3321ecf (tag
v1.2), with the lock beside the clone, an empty HOME and 15 cores. It ran
from 23:40 on 2026-12-21 to 01:32 on 2026-12-22 (1 h 52 min) and exited 0.
The largest process was not measured.

What it did
-----------

- Synthesis, the base layout to GDS and its views, from an empty build
  folder. The base DEF and netlist are byte for byte those of final-6. The
  GDS has the same size, and 1,524 of its bytes differ from byte 18 on,
  where the library and cell records carry the date of writing. This was
  not traced further.
- Metal fix 1: the patched copy and its synthesis, the patch list, the fix
  layout, its GDS and its views. The patch list, the fix DEF and netlist are
  byte for byte those of eco1-1, and the fix views equal the committed ones
  in ``views/``.
- Both sign-offs side by side with the release bars, 7 jobs each, then each
  configuration's project checks.

Verdicts
--------

::

  SIGNOFF PASS durban_cmb: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS durban_cmb-eco1: 32 passed; not applicable: antenna, levels

The lock check ran in both (1 and 2 items), and the record check passed 21
of 21 in both, against the figures of record-1.1 and signoff-eco1. rebuilt
passed 8 of 8 in both: views/1.1 against the base layout and views/ against
the fix layout. The fix's frozen check passed 14 of 14, with nets rerouted
14 and no cell added, removed, resized or moved, and its faults 6 of 6.
signoff/pending is empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - durban_cmb (final-6)
     - durban_cmb-eco1 (eco1-1)
   * - setup at SS, gen5 / gen4 / shift
     - +37.8 / +65.9 / +569.2 ps
     - +37.8 / +65.9 / +569.2 ps
   * - hold at FF
     - +7.4 ps
     - +7.4 ps
   * - register clock pin slew at TT
     - 27.7 ps
     - 27.7 ps
   * - IR drop, VDD / VSS
     - 2.64% / 2.47%
     - 2.64% / 2.47%
   * - power of the workload at SS
     - 94.71 mW
     - 94.71 mW
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench: full beat, read latency, doorbell gen5 / gen4, flush gen5 / gen4
     - 32.0 GB/s, 8, 9.221 / 12.236 ns, 1,324.9 / 2,124.9 ns
     - the same

Project checks
--------------

Every project check passed on both layouts:

- base: route_check (floorplan and scan, every spare left; clock tree),
  checks (commit latency, four-state, doorbell order 560 of 560, scan shift,
  cells), check-clock-mux (shortest pulse 0.500 ns, restart 7.54 and 6.22
  ns) and check-views;
- fix: eco1-route-check (3 spares used and 1,557 left; clock tree with hclk
  292.9 ps and fclk 222.9 ps of insertion, skew 49.6 and 31.8 ps, worst mux
  pin 18.1 ps at TT), eco1-checks with the patched register file,
  eco1-check-views, eco1-equivalence (EQUIVALENT to the patched RTL,
  INCONCLUSIVE against the base RTL) and eco1-bench-base (errors_config fails
  on the base RTL).

Not run here: make model, make bench, make eco1-bench (the sign-off's bench
and gate-level checks ran the patched bench), make check-mutant-proofs,
make eco1-timing and make eco1-shortage. The DRC deck ran on the sign-off's
sample of the die's windows.
