Release run of 1.4
==================

The runs that took release 1.4 to one ``make signoff`` of its own: the 1.3
layout rebuilt once for the outline reference, the hand-off constraints
written again, CI with the 1.4 lanes, and the release run.

rebuild-1.3
-----------

A clean clone of commit 379871b, ``make eco2`` on an empty build folder (the
base flow, metal fix 1 and the ECO of 1.3, about 16 minutes). The files came
out as release-1.3b recorded them (SHA-256, first 16 digits):

======================  ================  ==============
file                    SHA-256           release-1.3b
======================  ================  ==============
base final.def          6114465cf70b6cdb  equal
base final.v            3b3607a8068f3a33  equal
eco1 final.def          553d876976a972b5  equal
eco1 final.v            e93a99387d0a4617  equal
eco2 final.def          7f7577a5bd989b8f  equal
eco2 final.v            990a4b76776f29b3  equal
eco2 final.gds          412bc4769cfbd60a  equal
======================  ================  ==============

The GDS of the base and of the fix were not built (``make eco2`` does not
need them). From the 1.3 DEF, ``flow/outline_def.py`` wrote
``rel14/outline_1.3.def`` (``make rel14-outline-reference``): the header,
die area, 2,566 rows, tracks, 1,811 pins and the 8 macros. A first form
without any component failed the sign-off's frozen check with "start.v
holds no cell"; with the macros the frozen check of durban_cmb-rel14 on
route-rel14-1 passed 4 of 4 (ports, pins, pin order, outline). Apart from
its first line, the same script on the 1.4 DEF writes the same file.

views-rel14-1
-------------

The 1.4 layout built again in the working folder at commit 695f2de (``make
rel14-gds``): routed DEF a9954588 and synthesis netlist 7f8f604e, as
route-rel14-1. A sign-off run of the slack check alone on it
(``--only slack``, 8 jobs, 19 minutes) gave the reference of the view check.

First attempt: the constraints written in the place-and-route tool, one
session for each mode and corner with that corner's libraries alone (the
typical libraries read by the view script). The view check failed as
before: gen4 at SS 42.931 ps against the sign-off's 41.864 ps, and the
largest endpoint difference 1.067 ps in gen4 and gen5 at SS and 1.049 ps in
shift at SS. Every other corner was within 0.3 ps. The session at SS took
u_flush/axm_wdata[115] as fclk's reference register, where the sign-off
took u_fifo_ew/storage[6][220], so loading both corners was not the cause
at SS: the arrival helper of the SDC works from reported arrivals in the
place-and-route tool and from the timer's own in OpenROAD.

views-rel14-2
-------------

Commits 98c4ff1 and 8ac0cc8: the constraints written in OpenROAD from the
routed DEF, one session for each mode and corner with that corner alone
loaded (about 2.3 minutes a session); the models, abstract and netlist as
before. Every file took the sign-off's reference registers at its corner,
and ``make check-views`` against the slack run passed with every endpoint
of every mode and corner equal:

=====  ======  ===========================  ==========================
mode   corner  setup, sign-off = hand-off   hold, sign-off = hand-off
=====  ======  ===========================  ==========================
gen5   SS      33.887 ps                    21.756 ps
gen5   TT      194.818 ps                   14.426 ps
gen5   FF      280.025 ps                   7.370 ps
gen4   SS      41.864 ps                    21.756 ps
gen4   TT      199.513 ps                   14.426 ps
gen4   FF      288.043 ps                   7.370 ps
shift  SS      567.009 ps                   21.757 ps
shift  TT      613.076 ps                   14.426 ps
shift  FF      638.326 ps                   6.006 ps
=====  ======  ===========================  ==========================

151,289 endpoints in gen5 and gen4 and 104,798 in shift, the largest
difference 0.000 ps. The model arc check passed. The four models and the
LEF equal the committed ones byte for byte; the nine constraints files
replace the three of one file a mode in ``views/``.

ci-rel14-1
----------

A clean clone of commit 6f2ab12 beside the lock, empty HOME, ``bash
.ci/run``: 23 passed, 0 failed, 752 s. The function lane's mutant check on
the 1.4 copy caught 27 of 30 of the draw (one other proved equivalent) and
20 of 20 of the control draw; coverage passed 4 of 4.

release-1.4
-----------

``make signoff`` from a clean clone of commit 6f2ab12, beside the lock,
with an empty HOME and an empty build folder, started 21:22 and ended with
exit 0 after 3 h 9 min (11,315 s). It built the
1.4 copy, synthesis, the layout to GDS and the hand-off views, then ran
``signoff run signoff/durban_cmb_rel14.toml -j 8 --release`` and ``make
rel14-checks``.

- The layout equals route-rel14-1 byte for byte: synthesis netlist
  7f8f604e, routed DEF a9954588, routed netlist ce2fed38, GDS f3a22323
  (SHA-256, first 8 hex digits), and the same picture.
- Layout to GDS about 16 minutes, views 49 minutes (the twelve timing
  sessions one after the other), sign-off 104 minutes (the exceptions
  check alone 83 minutes).

Verdict::

  SIGNOFF PASS durban_cmb-rel14: 32 passed; not applicable: antenna, levels

The report says release true and names no check that was not run. Among the
checks: lock 2 of 2, rebuilt 14 of 14 (the committed LEF, models and nine
constraints files equal to those built), frozen 4 of 4 against
``rel14/outline_1.3.def``, faults 6 of 6, record 22 of 22 against
runs/signoff.csv, mutants 27 of 30 (one other proved equivalent) and 20 of
20. Its figures equal those of signoff-rel14-4: setup +33.887 / +41.864 /
+567.009 ps at SS in gen5 / gen4 / shift, hold +6.006 ps (shift at FF) and
+7.370 ps (gen5 and gen4 at FF), power 95.10 mW, IR drop 2.72% (17.2 mV),
96,145 cells in the layout and 80,319 after synthesis, clock pin slew 29.7
ps at TT. Bench: 32.0 GB/s full-beat throughput (random lines and lines in
turn), read latency edge 7, doorbell 9.221 / 12.236 ns, flush 1,324.9 /
2,124.9 ns (Gen5 / Gen4).

``make rel14-checks`` then passed whole: route and clock tree (hclk
insertion up to 285.1 ps and skew 45.4 ps, fclk 209.1 and 28.6 ps), commit
latency, four-state, doorbell order, scan shift, cells, clock mux, the view
check (every endpoint of every mode and corner equal to this sign-off, the
table of views-rel14-2 again, 0.000 ps apart), the model arc check, and the
routed netlist EQUIVALENT to the 1.4 RTL with scan_en held at 0.

The least available memory was not logged. The 1.x layouts, their
sign-offs and the mutant proofs of 1.4 (``make rel14-check-mutant-proofs``)
are not part of this run.
