Release run of version 1.3
==========================

release-1.3 is ``make signoff`` from a clean clone of commit 342f162 (then
tagged v1.3; the tag now names the commit of release-1.3b), with the lock
beside the clone, an empty HOME and 15 cores. It started at 05:19 on
2026-12-22. It did not complete: the metal fix's sign-off was killed for
lack of memory, so this run gave no verdict for all three configurations. It
was made again as release-1.3b (``runs/release-1.3b.rst``), from commit
25090c1, and completed.

What it did
-----------

- Synthesis, the base layout to GDS and its views, from an empty build
  folder, in 13 minutes. The base DEF and netlist are byte for byte those of
  final-6, and its GDS is byte for byte the undated merge of final-6's DEF,
  now that the merge writes no record dates.
- Metal fix 1 and the ECO of 1.3 with their views. The patch lists, DEFs,
  netlists and GDS of both are byte for byte those of eco1-1 and eco2-1,
  and the views equal the committed ones (rebuilt passed 8 of 8 in each of
  the three sign-offs).
- The three sign-offs side by side with the release bars, 5 jobs each, from
  05:41.

The failure
-----------

About seven minutes into the sign-offs, available memory fell to 5.5 GB and
the kernel killed the main process of the durban_cmb-eco1 sign-off::

  Out of memory: Killed process 8788 (python3) total-vm:15285444kB, anon-rss:10689220kB
  make[1]: *** [eco/eco.mk:202: eco1-signoff] Killed

Its lock, rebuilt, size, design, structure and placement checks had passed.
Each sign-off of this block holds up to about 14 GB in its main process,
besides its timing sessions, and three of them do not fit in 47 GB. The two
side by side of release 1.2 did.

The fix is in ``make signoff`` since commit 20a35a9: the base and the fix
are signed off side by side, and the ECO after them. That makes the run
about an hour longer, so the release run of 1.3 is to be made again from a
clean clone of a commit that carries the fix.

The other two sign-offs ran on to their verdicts:

::

  SIGNOFF PASS durban_cmb-eco2: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS durban_cmb: 31 passed; not applicable: frozen, antenna, levels

Both ran with the release bars, and their record checks passed 21 of 21,
against signoff-eco2 and record-1.1. The ECO's frozen check, goals (cells
added 96, nets rerouted 243) and faults (6 of 6) passed as in signoff-eco2,
and its timing equals that run's. The base configuration, whose layout is
final-6, passed as in release-1.2.

The project checks that follow each sign-off in ``make signoff`` were still
running when this record was written at 07:41, and the run was stopped
there, before the session ended. By then these had passed, as printed in the
run's log: commit latency, four-state, doorbell order, scan shift, cells and
the clock mux bench on both layouts, the ECO's layer and cell check, one
views slack check and both model arc checks, the ECO's bench on the 1.2 RTL
(where it must fail, and did), and the ECO netlist's proof against the
patched RTL (EQUIVALENT). Not ended: the run against the RTL of 1.2, the
second views slack check and the clock tree checks. No check had failed.
