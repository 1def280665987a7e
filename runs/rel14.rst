Runs of release 1.4
===================

frame-rel14-1
-------------

Commit 9128b0c, a trial of the 1.4 frame before the repaired RTL existed. The
netlist of 1.3 (``build/eco2/synth``) went through the 1.x flow with
LAYOUT_CORE_HEIGHT at 180.8 um (670 rows) and LAYOUT_PIN_PLACES taken from the
routed DEF of 1.3. A first floorplan with the pin order alone had moved 959 of
the 1,809 signal pins, because the pin placer picks other slots for another
netlist. With the pin places every pin came back to its 1.3 layer and box.

=====  ==============  ==============
mode   setup at SS     hold at FF
=====  ==============  ==============
gen5   +27.9 ps        +10.1 ps
gen4   +34.5 ps        +10.1 ps
shift  +569.5 ps       +8.7 ps
=====  ==============  ==============

A sign-off of frozen, slack and electrical on it passed all three: ports, pins,
pin order and outline equal to 1.3, setup +43.4 ps and hold +5.4 ps. The
layout took 17 minutes to route on 4 and 8 threads.

synth-rel14-1
-------------

Commit 6eaf3dc (``rel14/rtl.patch`` and ``rel14/revision.patch`` on the 1.3
RTL). Synthesis gave 80,327 cells with 25,090 registers (83,318 and 24,856 for
1.3), and estimated the 1,000 ps clock met with 4 ps to spare. The registers
that the repairs add are the four flush-time doorbell entries, the flush base
copy, the three synchronous reset copies, the split head and skid valids and a
few flags. The sign-off counts 80,319 cells. After the stray file was taken
out of the RTL patch (commit 4c529cc), synthesis of the RTL made from the
committed patches gave the same netlist byte for byte (SHA-256 7f8f604e).

route-rel14-1
-------------

The same commit, ``make rel14-gds``, 12 minutes to GDS.

=====  ==============  ==============
mode   setup at SS     hold at FF
=====  ==============  ==============
gen5   +20.2 ps        +7.8 ps
gen4   +35.8 ps        +7.8 ps
shift  +565.8 ps       +6.1 ps
=====  ==============  ==============

- Detailed routing ended with no violation, and global routing with no
  overflow. Placed utilization is 56.3%.
- 16 chains of 1,565 or 1,566 flops, one of them mixed through the lockup
  latch.
- Clock tree check with routing parasitics: hclk insertion up to 285.1 ps and
  skew 45.4 ps, fclk 209.1 and 28.6 ps, port registers at most 10.9 ps from
  their mean, mux clock pins at most 18.6 ps at TT. A first run of this check
  failed on a SPEF that a second run of the same check was writing in the same
  folder, because two make calls had started it. Run alone, it passed.
- Scan shift through all 16 chains, cells (SLVT 2.01% of 96,145), clock mux,
  commit latency (4 and 5 cycles), four-state and doorbell order (2,385 write
  beats checked) passed.
- The routed netlist is EQUIVALENT to the 1.4 RTL, with scan_en held at 0.

The picture of this layout, reduced to 640 pixels, is
``doc/images/layout.png``.

fn-rel14-1
----------

The function checks of durban_cmb-rel14 (lock, design, bench, coverage,
mutants) on commit 6ce40f6 passed. The mutant check caught 26 of 30 and all of
the control draw, and left 14, 25, 28 and 29. Two cases were then added to the
bench (commit a927780): 25 and 28 fail there, and the verdicts on 14 and 29
rest on proofs (Durban-CMB plan, section Mutants). ``make
rel14-check-mutant-proofs`` ran the proofs and both bench kills as expected
but for the fifo_miter task, which found no file for the read-hold mutant
that its job lists. With an unchanged copy in that place, now made by the
script, the task failed at step 22 as expected. The whole script was not run
again then; rel14-mutant-proofs-3 below ran it whole.

signoff-rel14-1
---------------

``signoff run signoff/durban_cmb_rel14.toml`` without the release bars, on
route-rel14-1, 8 jobs, 90 minutes. SIGNOFF FAIL with 31 checks passed. The one
failure is the record check, since runs/signoff.csv had no row for
durban_cmb-rel14 yet.

==========================  ===============
figure                      signoff-rel14-1
==========================  ===============
setup, gen5 / gen4 / shift  +33.9 / +41.9 / +567.0 ps at SS
hold                        +6.0 ps (shift, FF), +7.4 ps (gen5, FF)
power of the workload       95.37 mW (clock 10.72, registers 23.83)
IR drop                     2.72% (17.2 mV)
cell area                   16,707 um2 in 96,145 cells
full_beat_gbps              32.0
read_latency_cycles         7
frozen                      4 of 4 against the routed DEF of 1.3
faults                      6 of 6 caught
==========================  ===============

The bench of this run is that of commit 6ce40f6, without the two mutant cases.

rel14-record-1
--------------

``signoff run signoff/durban_cmb_rel14.toml --only bench,size,placement,slack,power,exceptions,constrained,routing --record``
on route-rel14-1 with the bench of commit a927780, 6 jobs, 62 minutes. The
eight checks passed and 20 figures went into runs/signoff.csv (power 95.1 mW
with the longer workload of this bench, setup +33.9 ps, hold +6.0 ps).

Hand-off views of route-rel14-1
-------------------------------

``make check-views`` against signoff-rel14-1 fails by 0.067 ps over its own
bar. The view constraints give every endpoint the sign-off's slack within
1.067 ps, and the worst setup of gen4 at SS 42.931 ps against the sign-off's
41.864 ps, where the check allows 1 ps:

=====  =====  ================  ================  ==========
mode   corner setup, sign-off   setup, hand-off   difference
=====  =====  ================  ================  ==========
gen5   SS     33.887 ps         33.377 ps         -0.510
gen4   SS     41.864 ps         42.931 ps         +1.067
shift  FF     hold 6.006 ps     hold 6.198 ps     +0.192
=====  =====  ================  ================  ==========

The endpoints that differ most are fed by the fclk input ports (axm_wready,
axs_wvalid) and differ by the same 1.067 ps, so the two port budgets stand on
different reference registers. The view constraints are written in one session
with both corners loaded, and the reference register is the one nearest the
mean clock arrival over both, while the sign-off picks it at each corner.
Changing flow/views.tcl would also change the views of 1.1 to 1.3, so it was
left as it is and the miss is listed. The model arc check passed.

signoff-rel14-2
---------------

``signoff run signoff/durban_cmb_rel14.toml --release`` on route-rel14-1 with
the bench of commit a927780, 8 jobs, beside rel14-record-1. SIGNOFF FAIL with
31 checks passed under the release bars, frozen 4 of 4 and faults 6 of 6
among them. The record check failed because the run started before the rows
of rel14-record-1 were in runs/signoff.csv. Those rows are now committed, and
the release run was not repeated in this session.


signoff-rel14-3
---------------

``make rel14-signoff`` (``signoff run signoff/durban_cmb_rel14.toml --release``,
8 jobs) on route-rel14-1 at commit 1e7530c, on 2026-12-23 from 13:05 to 14:15,
beside signoff-4. SIGNOFF FAIL: 31 checks passed and the record check passed
22 of its 23 items. The failing item was signoff/pending itself: the row
``durban_cmb-rel14:record`` named a check that no longer failed, and the
release bars refuse such a row. The row was removed (commit 356355c) and the
run repeated as signoff-rel14-4. The make stopped there, so the project's
checks of this run were not reached.

signoff-rel14-4
---------------

``make rel14-signoff`` at commit 356355c on route-rel14-1, from 14:15 to
15:28 (the sign-off itself 58 minutes with 8 jobs), beside signoff-4 and then
signoff-eco1-2. The layout, netlist and views were those of route-rel14-1:
synthesis netlist SHA-256 7f8f604e, routed DEF a9954588, routed netlist
ce2fed38, GDS f3a22323 (first 8 hex digits), and the committed views in
``views/`` equal to the ones built (rebuilt 8 of 8).

::

  SIGNOFF PASS durban_cmb-rel14: 32 passed; not applicable: antenna, levels

The report says release true and lists no check that was not run. lock 2 of
2, rebuilt 8 of 8, frozen 4 of 4 against the routed DEF of 1.3, faults 6 of
6, record 22 of 22 against the rows of rel14-record-1, slack 72 of 72.

==========================  ===============
figure                      signoff-rel14-4
==========================  ===============
setup, gen5 / gen4 / shift  +33.9 / +41.9 / +567.0 ps at SS
hold                        +6.0 ps (shift, FF), +7.4 ps (gen5 and gen4, FF),
                            +14.4 ps at TT, +21.8 ps at SS
power of the workload       95.10 mW (clock 10.73, registers 23.83, macros
                            55.07)
IR drop                     2.72% (17.2 mV)
register clock pin slew     29.7 ps at TT
cell area                   16,707 um2 in 96,145 cells
bench                       full beat 32.0 GB/s at random lines and in turn,
                            read latency edge 7, doorbell 9.221 / 12.236 ns,
                            flush 1,324.9 / 2,124.9 ns (Gen5 / Gen4)
mutants                     90% of the draw, 100% of its control mutants
==========================  ===============

The project's checks that the same make ran after the sign-off: route check
(floorplan and scan, 16 chains of 1,565 or 1,566 flops, and the clock tree),
commit latency, four-state, doorbell order, scan shift, cells and the clock
mux bench passed. The view check failed as listed above (VIEWS SLACK FAIL,
the same 1.067 ps at gen4 SS), which stopped the make before the model arc
check and the equivalence of the routed netlist. Both were then run on their
own: ``python3 checks/model_arcs.py`` on build/rel14/pnr/views (the command
of ``make check-model-arcs``) gave MODEL ARCS PASS, and ``make
rel14-equivalence NETLIST=build/rel14/pnr/final.v`` gave EQUIVALENT (exit 0)
with scan_en held at 0.

rel14-mutant-proofs-2 and -3
----------------------------

``make rel14-check-mutant-proofs`` at commit 356355c. The first run failed on
every proof and bench: the script took the relative output folder that make
passes and then changed folder, so no log could be opened ("Directory
nonexistent") and each verdict read "no status". With the folder made
absolute (commit f821143), the second run took 12 minutes and printed
MUTANTS PASS: the reset_copies, reset_order and address_fifo proofs passed
their design and reach tasks and failed their fault tasks, the FIFO miter
failed as expected, and the mutated copies failed the bench runs named:
mutant 25 in flush_gen5 and flush_gen4 (doorbells held over two flushes) and
mutant 28 in workload (256 full beats to bank 3 took 260.0 ns).

Sign-offs of 1.1 to 1.3 again: signoff-4, signoff-eco1-2, signoff-eco2-2
-------------------------------------------------------------------------

The configurations of 1.1 to 1.3 had taken their own reset crossing and
flush-state coverage entries out of the common file during the 1.4 work, and
had not been signed off since. On 2026-12-23 the three layouts were built
again by make from the committed files and compared with the SHA-256 in
``runs/release-1.3b.rst``: the DEF, netlist and GDS of each (base 6114465c,
3b3607a8, 8591b6a0; fix 553d8769, e93a9938, ec1fb7b4; ECO 7f7577a5,
990a4b76, 412bc476) are the same byte for byte. Each was then signed off with
the release bars and its project checks, by ``make signoff-base``, ``make
eco1-signoff`` and ``make eco2-signoff`` with 7 jobs each, two at a time beside
the 1.4 runs above (least available memory about 2 GB, at 14:53, with the
sign-offs of 1.1 and 1.4 and a clock tree check side by side; no process was
killed).

::

  SIGNOFF PASS durban_cmb: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS durban_cmb-eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS durban_cmb-eco2: 32 passed; not applicable: antenna, levels

Each report says release true and lists no check that was not run; lock,
rebuilt 8 of 8 and record 21 of 21 passed in all three, frozen 14 of 14 (fix)
and 13 of 13 (ECO), faults 5, 6 and 6 of their number. The figures equal
those of release-1.3b: setup +37.8 ps and hold +7.4 ps in all three, IR drop
2.64%, power 94.71, 94.71 and 94.77 mW, 100,449, 100,449 and 100,545 cells.

Project checks after each sign-off: for the base, route check, commit
latency, four-state, doorbell order, scan shift, cells, clock mux bench, VIEWS
SLACK PASS and MODEL ARCS PASS; for the fix, the same with its own route
check, EQUIVALENT to the patched RTL, INCONCLUSIVE against the base RTL (as
the check expects) and ECO BENCH PASS (the patched bench fails on the base
RTL).
For the ECO: ECO LAYOUT PASS (the layer and cell check), floorplan and scan,
clock tree, commit latency, four-state, doorbell order, scan shift, cells,
clock mux bench, VIEWS SLACK PASS and MODEL ARCS PASS against signoff-eco2-2,
EQUIVALENT to the patched RTL, INCONCLUSIVE against the RTL of 1.2 (as the
check expects) and ECO BENCH PASS (errors_config fails on the RTL of 1.2).
The three makes exited 0. Not run again in this session: make model, make
check-mutant-proofs (the 1.x proofs), make eco1-timing, make eco1-shortage
and make eco2-timing.
