Clock trees and hold in every mode
==================================

We built the two trees on the repaired placement (``make cts``): hclk from the
OR3 of the clock mux (``u_clock_mux/u_or_hclk/Y``) and fclk from the OR2 of the
fclk mux (``u_fclk_mux/u_or_fclk/Y``), in SLVT buffers, with clock nets on M5 and
M6 under a rule of twice the width and spacing, and the estimate of clock wires
taken from M5. The SRAM clock pins were taken off before the tree and joined
after it. The constraints were then read again, so that the port budgets follow
the tree, and setup and hold were repaired in gen5 at the slow and fast
corners. Hold was repaired again in shift and in gen4, each in a session of its
own.

The tree builder reports::

  hclk  21,291 sinks, 781 buffers, latency 185.1 - 195.7 ps, skew 10.6 ps
  fclk   3,516 sinks, 115 buffers, latency 138.6 - 148.4 ps, skew  9.8 ps

Its root buffers stand 45 um (hclk) and 42 um (fclk) from the centres of
their sinks, towards the muxes, not at the centres (19 um and 12 um in the
first run).

SRAM clocks
-----------

Hung on the nearest leaf net, each macro was the latest sink of hclk (327 ps
against about 270 ps for the registers beside it), because its clock pin is
25 fF. A buffer of its own beside the pin, fed from the level above the
leaves, brought it back into the registers' spread: with a BUFx4f the macros
were still 60 ps late, with a BUFx12f they are no longer the latest sinks.

Insertion and skew
------------------

Measured by ``checks/clock_tree_check.py`` on the DEF, at the slow corner with
5% derates, from the pclk and fclk ports, skew between registers that share a
path, CRPR counted:

=========================  =======  =====  ===========  =========  =========
figure                     limit    trial  first tree   first run  final run
=========================  =======  =====  ===========  =========  =========
hclk insertion, gen5 (ps)  380      343    327          300.3      332.3
hclk insertion, gen4 (ps)  380                          300.8      333.2
hclk skew (ps)             80       58                  43.2       43.3
fclk insertion (ps)        350      224    289          270.9      326.2
fclk skew (ps)             80       39                  28.0       27.9
=========================  =======  =====  ===========  =========  =========

The trial column is the earlier trial tree on the 98,000-cell netlist, and the
final run is the one whose placement no longer keeps the placer's buffers. The check
was seen to fail with the limits tightened to 290 ps and 40 ps.

Timing after the tree
---------------------

Each mode and corner was timed in a session of its own, on estimated wires.

=====  ======  =========  =========  ========
mode   corner  setup WNS  hold WNS   hold TNS
=====  ======  =========  =========  ========
gen5   slow    -265.5     +18.5      0
gen5   fast    -14.6      +5.3       0
gen4   slow    -15.5      +18.5      0
gen4   fast    +235.4     +5.3       0
shift  slow    +564.3     +18.5      0
shift  fast    +632.8     +5.3       0
=====  ======  =========  =========  ========

These are the final run's figures, each mode and corner in a session of its
own, on estimated wires. Hold repair added 963 buffers in gen5, 1,185 in shift
(scan paths between the two trees, which share tclk there) and 167 in gen4.

All setup misses are one path. Apart from it, gen5 meets setup with +29.1 ps on
hclk and +48.7 ps on fclk. The path runs from the port ``pf_flush_req`` into
``u_flush/u_sync_request/stage1`` (unit cmb_flush: the port buffer, the
repair's inverters, two hold buffers and the synchronizer's reset AND). Its
input delay of 625 ps is counted from the mean fclk arrival, which adds about
300 ps through the reference pin, so the signal reaches the pin at about
940 ps against a crossing bound of 1,000 ps (1,250 ps in gen4). No placement
can meet that. Hold in shift, where the path is timed against tclk, asks for
the two hold buffers on it. It needs a change of the constraints or of
cmb_flush (a register on fclk at the east pins ahead of the synchronizer).
After routing it still misses (-92.0 ps in gen5 at the slow corner), with the
hold buffers that shift asks for on it.

Not checked
-----------

These figures use estimated wires. Signoff's own clock checks (clock slew,
port skew) were not run at this stage.
