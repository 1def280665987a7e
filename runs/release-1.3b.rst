Release run of version 1.3
==========================

release-1.3b is ``make signoff`` from a clean clone of commit 25090c1 (tag
v1.3), with the lock beside the clone, an empty HOME and 15 cores. It ran
from 08:00 to 11:27 on 2026-12-22 (3 h 27 min) and exited 0. It
replaces release-1.3 (``runs/release-1.3.rst``), which ran out of memory with
three sign-offs side by side; since commit 20a35a9 ``make signoff`` signs off
the base and the metal fix side by side and the ECO after them.

What it did
-----------

- 08:00 to 08:19: synthesis, the base layout to GDS and its views, metal fix
  1 and the ECO of 1.3 with their views, from an empty build folder.
- 08:19 to 09:35: the sign-offs of durban_cmb and durban_cmb-eco1 side by
  side with the release bars, 7 jobs each, then their project checks, which
  ended at 09:58.
- 09:58 to 11:03: the sign-off of durban_cmb-eco2 with the release bars and
  14 jobs, then its project checks, which ended at 11:27.

Available memory, sampled every 30 s beside the run, fell to 8.1 GB with the
two sign-offs side by side (their main processes held 12.4 and 10.1 GB at
09:30, with a routing session of 6.8 GB beside them) and to 20.0 GB during
the ECO's sign-off alone.

The three layouts were built again from the committed files. This run had no
earlier build beside it, so its DEFs, netlists and GDS were not compared byte
for byte with those of final-6, eco1-1 and eco2-1. What holds them equal: the
sign-off's rebuilt check found the committed views equal to those built, 8 of
8 in each configuration (views/1.1 against the base layout, views/1.2
against the fix layout, views/ against the ECO layout, LEF and constraints
byte for byte, timing models entry for entry), every recorded figure is
within its bar of runs/signoff.csv and equals those of release-1.2 and
signoff-eco2, and the ECO's layer check lists the same 219 nets, 24
neighbours and M5 nets as eco2-1. The SHA-256 of each file, so that a later
run can compare:

======================  ================
file                    SHA-256, first 16
======================  ================
base final.def          6114465cf70b6cdb
base final.v            3b3607a8068f3a33
base final.gds          8591b6a053442b47
eco1 final.def          553d876976a972b5
eco1 final.v            e93a99387d0a4617
eco1 final.gds          ec1fb7b4e7e2f093
eco2 final.def          7f7577a5bd989b8f
eco2 final.v            990a4b76776f29b3
eco2 final.gds          412bc4769cfbd60a
======================  ================

Verdicts
--------

::

  SIGNOFF PASS durban_cmb-eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS durban_cmb: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS durban_cmb-eco2: 32 passed; not applicable: antenna, levels

All three ran with the release bars (the report says release true and names
no check that was not run). The lock check passed in each, and the record
check passed 21 of 21 in each, against record-1.1, signoff-eco1 and
signoff-eco2. The frozen checks passed 14 of 14 (eco1: nets rerouted 14,
nothing added, removed, resized or moved) and 13 of 13 (eco2: cells added 96
of 132, nets rerouted 243 of 280, nothing removed, resized or moved); the
faults passed 5 of 5, 6 of 6 and 6 of 6. signoff/pending is empty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - durban_cmb (1.1)
     - durban_cmb-eco1 (1.2)
     - durban_cmb-eco2 (1.3)
   * - setup at SS, gen5 / gen4 / shift
     - +37.8 / +65.9 / +569.2 ps
     - the same
     - the same
   * - hold at FF / TT / SS
     - +7.4 / +13.9 / +23.3 ps
     - the same
     - the same
   * - register clock pin slew at TT
     - 27.7 ps
     - 27.7 ps
     - 27.7 ps
   * - IR drop, VDD / VSS
     - 2.64% / 2.47%
     - 2.64% / 2.47%
     - 2.64% / 2.47%
   * - power of the workload at SS
     - 94.71 mW
     - 94.71 mW
     - 94.77 mW
   * - cells in the layout, cell area
     - 100,449, 16,709 um2
     - 100,449, 16,709 um2
     - 100,545, 16,727 um2
   * - registers after synthesis
     - 24,826
     - 24,826
     - 24,856
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - the same
     - the same
   * - bench: full beat, read latency, doorbell gen5 / gen4, flush gen5 / gen4
     - 32.0 GB/s, 8 hclk, 9.221 / 12.236 ns, 1,324.9 / 2,124.9 ns
     - the same
     - the same

The bench figures of durban_cmb-eco2 come from the patched bench, with tags
drawn over 0 to 1023.

Project checks
--------------

Every project check passed on all three layouts, as printed in the run's
log:

- base (1.1): route_check (floorplan and scan, 16 chains of 1,548 or 1,549
  flops, all 1,560 spare gates left; clock tree), checks (commit latency,
  four-state, doorbell order 560 of 560, scan shift, cells), check-clock-mux
  and check-views (VIEWS SLACK PASS, MODEL ARCS PASS against this run's
  sign-off of durban_cmb).
- fix (1.2): eco1-route-check (3 spares used; clock tree), eco1-checks with
  the patched register file, eco1-check-views, eco1-equivalence (EQUIVALENT
  to the patched RTL, INCONCLUSIVE against the base RTL) and eco1-bench-base
  (errors_config fails on the base RTL).
- ECO (1.3): eco2-route-check: the layer and cell check (ECO LAYOUT PASS:
  141 cells added, 45 of them fillers, 652 fillers removed, 0 cells moved or
  resized; 219 listed nets and 24 neighbours; M5 changed on 2 clock leaf
  nets and the 7 named signal nets, and removed from 2 nets that lost a
  pin), the floorplan and scan check (placed utilization 56.4%, 16 chains of
  1,548 to 1,578 flops, 1.9% apart; 8 spare gates used by both changes and
  1,552 left) and the clock tree check (hclk 292.9 ps of insertion and 49.6
  ps of skew, fclk 222.9 and 31.8 ps, worst mux clock pin 18.1 ps at TT);
  eco2-checks (commit latency 4 and 5 hclk, four-state, doorbell order 560
  of 560, scan shift through all 16 chains, cells with 2.79% SLVT, the clock
  mux bench with restarts of 7.542 and 6.219 ns and no pulse under 0.500
  ns); eco2-check-views (VIEWS SLACK PASS and MODEL ARCS PASS against this
  run's sign-off of durban_cmb-eco2); eco2-equivalence (EQUIVALENT to the
  patched RTL with scan_en held at 0; INCONCLUSIVE against the RTL of 1.2,
  exit 2, no counterexample); eco2-bench-base (errors_config fails on the
  RTL of 1.2 from all six starts, 21 failures each: BLOCK_ID and the
  completion headers of the directed tag tests).

Not run here: make model, make bench, make eco1-bench and make eco2-bench
(the sign-offs' bench and gate-level checks ran each configuration's bench),
make check-mutant-proofs, make eco1-timing, make eco1-shortage and make
eco2-timing. The DRC deck ran on the sign-off's sample of the die's windows.
