Metal fix 1 on the routed base layout
=====================================

eco1-1 is metal fix 1 made by ``make eco1 eco1-views`` of commit 9d81890 on
final-6, the routed layout of release 1.1. The fix changes two things in the
register file (Durban-CMB interface, section Registers). A CfgWr0 to ERR_UR or
ERR_DROP clears the count only when it enables byte 0 or byte 1, and BLOCK_ID
reads 0x434D_4202. The RTL change is ``eco/eco1_rtl.patch``, applied to a copy
of rtl/ under ``build/eco1/src``.

Patch
-----

The patched RTL was synthesized as the base RTL is. ``flow/eco_derive.py``
then compared the next state of every register of u_regs in the routed base
netlist with that of the patched synthesis, by the solver, one register at a
time. 34 of 452 differ: the 32 counter bits and reg_rdata[1:0]. The search for
a patch simulated 102,400 patterns, 69,632 of them around the solver's
differences, and tried every net and load pin in the cones of the differing
registers. It took the point that mended the most registers with the fewest
spare gates, in three rounds::

  patch 1 at 3 load pins of net _08275_: 2 gates, 3 loads moved, mends 32 sinks
    eco_gate_1 AO21x1_ASAP7_75t_R A1=_07242_ A2=_07243_ B=_08275_ -> eco_net_1
    eco_gate_2 INVx2_ASAP7_75t_R A=eco_net_1 -> eco_net_2
  patch 2 at 1 load pins of net u_regs/_0214_: 0 gates, 1 loads moved, mends 1 sinks
    loads moved to u_regs/_0520_
  patch 3 at net u_regs/_0517_: 1 gates, 1 loads moved, mends 1 sinks
    eco_gate_3 AND2x2_ASAP7_75t_R A=u_regs/_0517_ B=u_regs/_0520_ -> eco_net_3
  solver: 0 of 452 sinks still differ

Net _08275_ is the QN of the write strobe reg_wr, and _07242_ and _07243_ are
the QNs of reg_be[0] and reg_be[1]. The AO21 gives the counters' clear logic
a strobe that is low unless byte 0 or byte 1 is enabled, and its inverse
serves the one gate that took reg_wr itself. The other loads of _08275_,
among them the writes of COMPLETER_ID, FLUSH_BASE and the queue table, keep
the plain strobe. The BLOCK_ID change is one moved pin and one AND2. No gate
was freed. The same solver that ended at 0 found the 34 differences on the
unpatched netlist, so it is seen to fail on a netlist that lacks the fix.

Layout
------

``flow/eco.tcl`` took the nearest free spare of each master to the middle of
the pins it joins. All three came from cluster 01_04:

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - spare
     - as
     - from the middle of its pins
     - nets
   * - spare_01_04_ao21x1_0
     - eco_gate_1
     - 4.1 um
     - reg_be[1:0] and reg_wr QNs in, 2 loads and the INV out
   * - spare_01_04_invx2_3
     - eco_gate_2
     - 0.5 um
     - 1 load
   * - spare_01_04_and2x2_0
     - eco_gate_3
     - 4.0 um
     - 1 load

Thirteen nets changed pins: the three spare outputs, the two byte-enable QNs
and u_regs/_0520_ (which gained pins), reg_wr's QN, u_regs/_0214_, _0276_ and
_0517_ (which lost pins), and the three tie nets of cluster 01_04. The
incremental global route took the wires off the nets that lost a pin, and the
detailed route took 2.3 seconds and left no violation. It also moved the wire
of one neighbour, u_regs/_1188_. ``flow/eco_compare.py`` against final-6::

  cells added 0, removed 0, resized 0, moved 0
  nets changed: 14 (13 with changed pins, 1 with wires only)
  layers and vias with changed shapes: M1 M2 M3 M4 M5 via:RECT via:VIA12 via:VIA23 via:VIA34 via:VIA45

These lines come from the compare made again on the final DEF of eco1-1 on
2026-12-22. The report ``build/eco1/pnr/eco_compare.rpt`` was written at
22:03, before final.def (22:05), and still shows an earlier route, with M5
on three nets and M6 and V5 on u_regs/_0520_. It must be made again before
it is quoted.

M5 and V4 changed on one net only: the AO21 output, a new net, takes a
vertical step of 2.2 um on M5 (x = 45.32 um) with a V4 cut at each end,
beside its M4 wire. No shape of the base on M5 or above was touched, and V5
to M9 are unchanged. Four other ways of routing the fix were tried and
dropped (tools/README.rst, section Metal fix):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - try
     - result
   * - top routing layer M4 for the router
     - 14,812 nets with wire above M4 routed anew, and the route stopped
       because 634 port pins on M5 to M7 had no access point (DRT-0073)
   * - M2-M4 left set for the router
     - 4,261 nets routed anew, 89,452 violations left
   * - the touched nets routed first on their guides
     - u_regs/_0520_, which only gained a pin, taken up to M6
   * - the global route started after the edits
     - the nets that lost a pin kept their wire for the router to mend, and
       the AO21 output still took a step on M5

A run with the AO21 and AND2 spares of cluster 01_04 marked taken
(``make eco1-shortage``) took them from clusters 00_04 and 01_03, 27.1 um from
the middle of their pins, and routed with no violation. It changed 17 nets
and put wire on M6 and V5 for four of them, which the frozen layers of the
fix forbid. Its layout and timing are recorded in eco1-shortage.rst.

Timing
------

Slack of the 34 changed registers on final-6 and on the fix layout, from the
flow's own extraction (``make eco1-timing``), worst over the registers:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - mode
     - corner
     - check
     - final-6
     - eco1-1
     - change
   * - gen5
     - slow
     - setup
     - +206.8 ps
     - +206.2 ps
     - -0.6 ps
   * - gen5
     - fast
     - hold
     - +43.6 ps
     - +43.6 ps
     - 0
   * - gen4
     - slow
     - setup
     - +1176.8 ps
     - +1176.2 ps
     - -0.6 ps
   * - shift
     - slow
     - setup
     - +8936.8 ps
     - +8936.2 ps
     - -0.6 ps
   * - shift
     - fast
     - hold
     - +43.6 ps
     - +43.6 ps
     - 0

Paths through the three new nets have +253.8 ps of setup at the slow corner
in gen5 and +89.0 ps of hold at the fast corner in every mode, so no hold
buffer was needed. The worst slack of the whole layout in the flow's reports
is unchanged in every mode and corner (gen5 +14.2 ps setup, +7.4 ps hold).

Function
--------

- The equivalence checker proved the fix netlist, written from the routed
  fix database, equal to the patched RTL (EQUIVALENT, exit 0, 17 min with
  the base run below).
- Against the base RTL it gave no proof: INCONCLUSIVE, exit 2, "no relation
  between the registers was found". ``make eco1-equivalence`` fails if that
  run ever answers equal.
- The patched bench passed all 12 runs and the 15 random-start repeats on
  the patched RTL (``make eco1-bench``, 27 of 27, 17.1 s). errors_config made
  4,132 checks.
- On the base RTL it failed errors_config (``make eco1-bench-base``) with 20
  failures, where the bench stops: six BLOCK_ID reads (0x434D_4201), and
  ERR_UR for First DW BE 0000, 0100, 1000 and 1100 and ERR_DROP for 0000,
  0100 and 1000, each with and without errors (read 0 for 3, and 5 for 10).
  The two ERR_DROP cases for 1100 come after the stop.

Not run here: the sign-off of the fix layout, which is recorded in its own
run.
