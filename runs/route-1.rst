Routing to GDS
==============

We routed the layout of the clock tree stage (``make layout``). The global
route puts signals on M2 to M7 and the upper tree on M5 and M6; the supply mesh
alone uses M8 and M9. The global route stage repairs setup and hold on the
routes in gen5 at both corners, stops on any gcell edge over capacity, and
hands a route without overflow to the detailed router. Fillers and decap cells
fill every row before detailed routing, so the router sees their metal. The DEF
is written before any extraction, and KLayout streams it to GDS with the kit's
cell layouts; the SRAMs have no layout in the kit and stay instances of their
pin views.

Detailed route faults
---------------------

The first detailed route closed with 6 violations, all at the joint of the
stacked byte-valid macros of banks 0/1 and 2/3::

  violation type: Short
  srcs: net:u_merge\/u_bank1\/_0570_ inst:u_merge\/u_bank1\/u_valid\/u_macro
  bbox = (82.5120, 44.2080) - (82.5850, 44.2320) on Layer M4

The upper macro's lowest pin (``rd_out[0]``) lies 48 nm above its bottom edge,
against the lower macro's M4 obstruction. We mirrored the upper macro of each
pair about its x axis, which puts that pin at the top of the column. The
mirrored macro then snapped 24 nm above the lower one, and the two obstructions
broke the M4 spacing (2 violations), so the floorplan now moves it to abut.

Hold at the fast corner
-----------------------

Timed on an extraction kept in the session, the fast corner missed hold at
the SRAM address, data and enable pins (worst -17.9 ps, against the macro's
50 ps hold time) and at the east write FIFO's storage. We added a repair on the
routed layout, at the fast corner in gen5 and then in shift, with the router's
own repair on extracted parasitics, which routes what it changes. That repair
reads the SRAM pins about 17 ps better (-0.6 ps before it), and so did
sign-off, which writes its extraction to a parasitics file and reads it back.
The timing reports now do the same, and agree with sign-off within 3 ps.

Result
------

Each mode and corner was timed in a session of its own on the final database,
extracted and read back from a parasitics file:

=====  ======  =========  =========  ========
mode   corner  setup WNS  setup TNS  hold WNS
=====  ======  =========  =========  ========
gen5   slow    -92.0      -92.0      +25.5
gen5   fast    +83.3      0          +8.6
gen4   slow    +86.8      0          +25.5
gen4   fast    +308.9     0          +8.6
shift  slow    +550.9     0          +21.5
shift  fast    +628.2     0          +6.9
=====  ======  =========  =========  ========

No hold TNS is left in any mode. In gen5 at the slow corner hclk has +37.3 ps
and fclk +86.8 ps. The one setup miss is again ``pf_flush_req`` into
``u_flush/u_sync_request/stage1`` (max_delay 1,000 ps from fclk to hclk),
where the repair in shift put eight hold buffers (about 115 ps): the input
reaches the pin at 874 ps, and the synchronizer's D at 1,082 ps. Without those
buffers the path would meet by about 25 ps, but shift then misses hold on it.
Sign-off reads -94.1 ps for it.

==========================================  =================
figure                                      final
==========================================  =================
global route overflow (after repair)        0
router violations (last detailed route)     0
antenna violations                          0 (no rules in the kit)
cells (no taps, fill or decap)              96,812
cell area (um2)                             16,473.1
SLVT share of cells                         4.3%
==========================================  =================

Clock ports
-----------

Sign-off failed the clock ports pclk5, pclk4 and fclk for meeting logic with no
buffer (see the layout check record). Placement now puts a BUFx12f at each of
them, and the chain was run again from placement:

==============================  ==========  ==========
figure                          before      after
==============================  ==========  ==========
gen5 setup WNS, slow (ps)       -92.0       -152.5
gen5 hclk / fclk, slow (ps)     +37.3/+86.8 +101.7/+67.6
gen4 setup WNS, slow (ps)       +86.8       +67.6
hold WNS, fast, worst mode (ps) +6.9        +10.0
hold WNS, slow, worst mode (ps) +21.5       +23.4
hclk insertion / skew (ps)      295 / 51    310 / 67
fclk insertion / skew (ps)      261 / 25    245 / 24
router violations               0           0
cells                           96,812      97,472
cell area (um2)                 16,473.1    16,524.7
==============================  ==========  ==========

The insertion and skew are from the clock tree check on the routed DEF,
extracted and read back. The setup miss is still only ``pf_flush_req``, now
with more hold buffers from shift. This layout is the final one: the database
and DEF in ``build/pnr/final.odb`` and ``final.def``, the GDS in
``build/pnr/final.gds`` and a picture in ``build/pnr/final.png``.

Not checked
-----------

The scan shift simulation over ``build/pnr/scan_chains.txt`` was not run here,
and the routed netlist, whose cones setup repair rebuilt, has no equivalence
proof yet. Power, IR drop and the DRC and LVS decks were not run. The clock
tree roots stand 42 to 45 um from the centres of their sinks, not at them.
