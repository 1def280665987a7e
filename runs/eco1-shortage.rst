Metal fix 1 with a cluster short of a kind
==========================================

eco1-shortage is metal fix 1 made again on final-6 with the AO21 and AND2
spares of cluster 01_04 marked taken (``make eco1-shortage``), so that the
choice of spares moves on to the next clusters. The patch list is that of
eco1-1. The layout in ``build/eco1/shortage`` dates from 22:27 on
2026-12-21. It was routed again on 2026-12-22 from commit b834b1e, with four
router threads in place of the eight of the settings, and the DEF and
netlist came out byte for byte the same. Its timing was then read by the
timing step that the target now has.

The steps were run from the commands that ``make -n`` prints. make itself
would have derived the patch list of eco1-1 again first, because
``flow/eco_derive.py`` has changed since that list was made.

Spares and wires
----------------

::

  spare_00_04_ao21x1_1 AO21x1_ASAP7_75t_R as eco_gate_1, 27.1 um from the middle of its pins
  spare_01_04_invx2_1 INVx2_ASAP7_75t_R as eco_gate_2, 11.9 um from the middle of its pins
  spare_01_03_and2x2_0 AND2x2_ASAP7_75t_R as eco_gate_3, 27.1 um from the middle of its pins

The inverter still comes from cluster 01_04, but it is another one than in
eco1-1 (11.9 um against 0.5 um). The detailed route left 3 violations on M2
after its first pass and none after the second, and no antenna violation.
``flow/eco_compare.py`` against final-6::

  cells added 0, removed 0, resized 0, moved 0
  nets changed: 17 (16 with changed pins, 1 with wires only)
  layers and vias with changed shapes: M1 M2 M3 M4 M5 M6 via:RECT via:VIA12 via:VIA23 via:VIA34 via:VIA45 via:VIA56

The longer connections leave the lower layers. Four nets gain a horizontal
M6 wire with a V5 cut at each end:

======================================  ==========
net                                     M6 wire
======================================  ==========
_07242_ (reg_be[0] QN)                  24.1 um
_07243_ (reg_be[1] QN)                  26.5 um
_08275_ (reg_wr QN)                     21.1 um
eco1_spare_00_04_ao21x1_1 (AO21 out)    13.1 um
======================================  ==========

The neighbour whose wire moved is _08561_, on M2 to M5. This layout breaks
two rules of the configuration durban_cmb-eco1: its [frozen] table keeps V5
to M9 as in final-6, and its goal allows 14 rerouted nets, not 17. With a
short cluster the fix would need new masks for V5 and M6.

Timing
------

``flow/report_timing.tcl`` timed the shortage layout in each mode at both
corners with the flow's own extraction, and ``flow/eco_timing.tcl`` read
the 34 changed registers on final-6 and on the shortage layout. The whole
layout has the worst slack of eco1-1, and of final-6, in every mode and
corner:

======  ======  ===============  ===============  =============  =============
mode    corner  setup eco1-1     setup shortage   hold eco1-1    hold shortage
======  ======  ===============  ===============  =============  =============
gen5    slow    +14.2 ps         +14.2 ps         +23.2 ps       +23.2 ps
gen5    fast    +293.4 ps        +293.4 ps        +7.4 ps        +7.4 ps
gen4    slow    +63.5 ps         +63.5 ps         +23.2 ps       +23.2 ps
gen4    fast    +293.4 ps        +293.4 ps        +7.4 ps        +7.4 ps
shift   slow    +290.0 ps        +290.0 ps        +23.2 ps       +23.2 ps
shift   fast    +638.6 ps        +638.6 ps        +7.4 ps        +7.4 ps
======  ======  ===============  ===============  =============  =============

Setup of the changed registers, worst over the 34:

======  ======  ===========  ============  ========
mode    corner  eco1-1       shortage      change
======  ======  ===========  ============  ========
gen5    slow    +206.2 ps    +189.6 ps     -16.6 ps
gen5    fast    +605.9 ps    +585.4 ps     -20.5 ps
gen4    slow    +1176.2 ps   +1159.6 ps    -16.6 ps
gen4    fast    +1575.9 ps   +1555.4 ps    -20.5 ps
shift   slow    +8936.2 ps   +8919.6 ps    -16.6 ps
shift   fast    +9335.9 ps   +9315.4 ps    -20.5 ps
======  ======  ===========  ============  ========

The worst hold of the changed registers is that of eco1-1 in every mode,
+110.4 ps at the slow corner and +43.6 ps at the fast one. The worst setup
is now at reg_rdata[1], the BLOCK_ID bit behind the AND2, whose data arrive
64.1 ps later than in eco1-1 (gen5, slow corner)::

  eco1-1    u_regs/reg_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1183.9  930.2  253.8 (MET)
  shortage  u_regs/reg_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1183.9  994.3  189.6 (MET)

Every other changed register moved by 2.2 ps at most, in setup or hold.
Paths through the three new nets have +189.6 ps of setup at the slow corner
in gen5 (eco1-1 +253.8 ps) and +114.6 ps of hold at the fast corner in every
mode (eco1-1 +89.0 ps). The changed registers of final-6, read again in this
run, gave reports byte for byte those of the eco1-1 timing. The timing step
took 2 min 42 s.

Not checked
-----------

- Sign-off was not run on this layout. Its frozen check and goals would fail
  as shown above.
- No GDS, picture or views were made, and neither the equivalence check nor
  the bench ran on its netlist.
