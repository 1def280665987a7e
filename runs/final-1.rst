Full flow on the frozen RTL
===========================

We rebuilt the block from the RTL of commit c188433 (``make layout
SYNTH_DIR=build/final/synth PNR_DIR=build/final/pnr``): synthesis, floorplan,
placement with repair and 16 scan chains, both clock trees, global and detailed
routing, hold repair on the routed layout, GDS and picture. The RTL differs from
the one that route-2 used in two places, both in the flush engine:
``pf_flush_req`` is registered on fclk before it crosses to hclk, and a finished
flush also ends on a release toggled by the fabric side. The whole chain took
about 14 minutes on 4 threads (8 for detailed routing).

The one setup miss of route-1 and route-2 (``pf_flush_req`` into its hclk
synchronizer, -94 to -153 ps) is gone. The register at the pin takes the port
budget on fclk, and the crossing starts from a register::

  final_gen5_slow.rpt   worst slack max 27.6   tns max 0.0
  final_gen4_slow.rpt   worst slack max 34.4   tns max 0.0
  final_gen5_fast.rpt   worst slack min 8.6    tns min 0.0

Result
------

Each mode and corner was timed in a session of its own, the routed layout from
its extraction written to a parasitics file and read back.

=====================================  ========  ========  ========  ========
figure (ps, slow corner unless fast)   place     tree      groute    final
=====================================  ========  ========  ========  ========
gen5 setup WNS                         +30.5     +19.0     +26.5     +27.6
gen4 setup WNS                         +51.7     +19.0     +27.0     +34.4
shift setup WNS                                                      +585.2
hold WNS, fast corner                  +4.0      +6.9      +6.8      +8.6
=====================================  ========  ========  ========  ========

=========================================  ==============================
figure                                     final
=========================================  ==============================
cells after synthesis                      82,825 (24,826 flops)
cells in the layout (no taps or fill)      96,226
SLVT share of the layout's cells           2.8%
utilization (cells, taps, macros)          55.8% (53.3% at the floorplan)
die                                        293.76 x 185.22 um
hclk insertion and skew (gen5)             296.8 ps and 51.0 ps
fclk insertion and skew                    307.3 ps and 21.4 ps
router violations, antenna violations      0, 0
scan chains                                14 on hclk (1,521 to 1,522),
                                           2 on fclk (1,757)
=========================================  ==============================

The insertion and skew come from ``checks/clock_tree_check.py`` on the routed
layout, the chain figures from the floorplan check, which traces every chain in
the routed netlist, and the scan shift simulation shifted every chain with
pclk5, pclk4 and fclk running (``make check-scan-shift``, pass).

Pictures of the placement and of the routed layout, drawn by
``flow/picture.tcl`` from ``build/final/pnr/3_place.def`` and ``final.def`` and
reduced to 640 pixels, are committed as ``doc/images/placement.png`` and
``doc/images/layout.png``.

Not met or not checked
----------------------

- The chains of the two trees are 15.5% apart (1,521 against 1,757 flops),
  against 5%. The fclk tree holds 3,514 of 24,814 scan flops, 2.27 chains'
  worth, so no allotment of 16 chains that keeps each chain on one tree comes
  within 5%.
- The cell count is 82,825 after synthesis against the planned 50,000.
- The hold margin at the fast corner is 8.6 ps, at the SRAM inputs.
