Sign-off of the ECO layout of 1.3
=================================

signoff-eco2 is ``signoff run signoff/durban_cmb_eco2.toml --record -j 12``
on eco2-1, from the work tree of commit 5e78dc9 with the lock beside it. It
ran from 03:56 to 05:12 on 2026-12-22 (76 min) and ended::

  SIGNOFF PASS durban_cmb-eco2: 31 passed; not applicable: antenna, levels, record

The record check wrote the run's 19 main figures to ``runs/signoff.csv``
under durban_cmb-eco2, which is why it was not applicable here.

Frozen and goals
----------------

The frozen check passed 13 of 13 against eco1-1: ports, pins, pin order,
outline, placement and clock tree with 0 changes, V6, M7, V7, M8, V8 and M9
with 0 changes, and no except name that matched nothing. The 30 new sinks
were let through by name, and the clock tree has 24,865 clock pins against
24,835 in 1.2.

======================  =====  =====
goal                    bound  eco2
======================  =====  =====
cells_added             132    96
cells_removed           0      0
cells_resized           0      0
cells_moved             0      0
nets_rerouted           280    243
======================  =====  =====

The command counts no filler among cells added or removed. Its 243 nets
rerouted are the 219 nets of ``eco_nets.txt`` and the 24 neighbours that the
layer check lists.

Figures
-------

Every timing figure equals that of durban_cmb-eco1 in the metal fix's
sign-off, because the new paths have more slack than the worst ones:

- setup at SS +37.8 / +65.9 / +569.2 ps in gen5 / gen4 / shift, recovery
  +307.9 ps at SS (por_n into u_reset_h_east), hold +7.4 ps at FF,
- register clock pin slew 27.7 ps at TT, and port skew within its bars,
- IR drop VDD 2.64% (16.6 mV) and VSS 2.47%, power of the workload 94.77 mW
  against 94.71 mW in 1.2,
- cell area 16,727 um2, mutants 28 of 30 and 19 of 20 as in 1.2.

The bench passed 18 of 18 and gate-level simulation 24 of 24 on the ECO
netlist, equiv and rtl proved the ECO netlist against the patched synthesis
and RTL with scan_en at 0, structure passed with the 55 unread inputs that
remain listed, and faults caught 6 of 6. The fault that leaves out the RTL
patch of the tag change failed errors_config at its first CfgRd0. rebuilt
found the 8 committed views in ``views/`` equal to those built. DRC ran the
deck's 258 rules on the sampled windows and LVS traced the GDS to the cells'
pins, as for 1.2.

Not run here: ``make eco2-signoff``'s project checks, which eco2-1 ran, and
the release bars, which the release run applies.
