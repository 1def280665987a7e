First synthesis
===============

We synthesized the whole block flat at the mission's 1.0 ns (``make synth``,
gen5 constraints, slow corner SS 0.63 V 100 C, RVT, LVT and SLVT allowed) with
the tracker at its planned depth of 32. The RTL was that of commit acbc2af with
the top and the AXI subordinate from the working tree, which had not been
committed yet. The tool versions are listed in ``tools/README.rst``.

Result
------

The netlist has 96,704 cells, twice the planned 50,000, and 29,813 flops. Every
inferred flop is a DFFHQNx1 to x3, so each has a scan twin. The 16 flops of the
clock muxes and reset synchronizers are the instantiated DFFASRHQNx1.

From ``build/synth/units.rpt``::

  flops 29813
  setup_wns_ps -125.5577392578125
  setup_tns_ps -1796.3908081054688

Synthesis rates the 1,000 ps clock as met with 1 ps to spare, by its estimate of
the layout. That estimate counts the buffering that placement adds. Timed with
ideal clocks and wires by fan-out alone, before any repair, the worst path is
the east input ``axs_wlast`` (625 ps input delay) through about 700 ps of the AXI
subordinate's write-line logic to ``u_axi_sub/w_line[4]``. The next are the
ingress header decode to ``read_line`` (-79 ps) and the east FIFO read pointer to
``u_merge/east_slot_clear`` (-78 ps).

========================  =========  ===========
unit                      cells      area (um2)
========================  =========  ===========
u_merge (tracker)         27,158
u_merge (4 banks, SRAMs)  13,658
u_merge (control)         4,028
u_merge total             44,844     19,247.4
u_cpl                     12,788     2,549.2
u_flush                   11,860     2,215.8
u_ingress                 7,681      1,190.4
u_fifo_ew                 7,412      1,126.8
u_fifo_r                  4,919      1,031.6
u_axi_sub                 2,237      350.8
u_regs                    1,575      246.4
other FIFOs               1,263      221.1
top level and the rest    2,125      120.5
total                     96,704     28,299.7
========================  =========  ===========

The area includes 12,383.5 um2 of the eight SRAMs, so the standard cells take
15,916 um2.

=========  =======  ==========  =====
threshold  cells    area (um2)  share
=========  =======  ==========  =====
RVT        95,002   15,694.9    98.2%
LVT        1,409    148.6       1.5%
SLVT       285      72.8        0.3%
=========  =======  ==========  =====

Tracker depth
-------------

The same script at other depths, on the RTL of about ten minutes earlier, gave:

=====  =======  ==========
depth  cells    area (um2)
=====  =======  ==========
16     81,374   25,663.0
24     89,570   26,954.0
32     98,043   28,294.4
48     118,433  30,898.4
=====  =======  ==========

Each tracker entry costs about 1,040 cells, against the planned 550. Even the
shallowest accepted depth (16) leaves the block at 81,000 cells, so the depth
alone can't bring it near 50,000. The largest gaps to the plan's estimates are
the tracker, the banks (3,400 cells each against 1,400), the completion
formatter (12,800 against 2,000) and the flush engine (11,900 against 2,000).

Equivalence
-----------

The equivalence check (``make equivalence``) proved this netlist equal to the same RTL in 36 s (EQUIVALENT,
exit 0), with registers free, every clock listed and glitches on clocks and
resets not checked.

Not checked
-----------

Hold is not timed by synthesis. The netlist was not placed in this run.
