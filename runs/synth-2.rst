Synthesis at tracker depth 16
=============================

The first synthesis came out at 96,704 cells with the tracker at 32 entries,
and each entry costs about 1,040 cells. The depth was therefore set to 16, the
end of the accepted range nearest the planned 50,000 cells. We synthesized the
RTL of commit d69dc82 (with a one-line change of the flush engine from the
working tree) again at 1.0 ns with the same script and constraints.

From ``build/synth/units.rpt``::

  u_merge                 27152      16596.1
  flops 24813
  setup_wns_ps -117.8978271484375
  setup_tns_ps -5778.523132324219

Synthesis rates the clock as met with 1 ps to spare, by its estimate of the
layout. Before repair, with ideal clocks, the worst path is still the east input
``axs_wlast`` through the AXI subordinate's write-line logic (-118 ps).

==============  ===========  ==========
figure          depth 32     depth 16
==============  ===========  ==========
cells           96,704       81,335
flops           29,813       24,813
area (um2)      28,299.7     25,690.9
u_merge cells   44,844       27,152
SLVT share      0.3%         0.3%
LVT share       1.5%         2.9%
WNS, no repair  -126 ps      -118 ps
==============  ===========  ==========

The block stays 63% over the planned cell count, mostly in the tracker, the
banks, the completion formatter and the flush engine, so the plan's size must be
corrected. The equivalence check proved this netlist equal to the RTL in 29 s.
Hold and placement were not part of this run.
