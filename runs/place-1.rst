Placement with repair and scan chains
=====================================

We placed the netlist of the 16-entry tracker (82,809 cells, 24,813 flops, of
which 24,797 become scan flops) on the outline derived from it: a die of
293.76 x 185.22 um, a core of 289.44 x 180.90 um at 53.3% starting utilization,
with the eight macros in the south row (``make place``). The step places
globally with timing, stitches the scan chains, buffers the ports, repairs
slew, capacitance and fanout (which builds the scan_en tree) and then repairs
setup against the gen5 constraints at the slow corner, with ideal clocks.

Scan chains
-----------

The chains are cut by location after the first global placement. Each chain
stays on one clock tree, so the hclk tree (21,285 flops) gets 14 chains and the
fclk tree (3,512 flops) gets 2, in proportion to their flops. The chains of one
tree differ by at most one flop (1,520 to 1,521 and 1,756), but the two trees'
chains are 15.5% apart, which is the closest that 16 chains can come while
each stays on one tree. No chain ends on a synchronizer's first stage, and the
clock mux and reset synchronizer flops are left out. The list is in
``build/pnr/scan_chains.txt``; the floorplan check traces every chain through
the placed netlist and holds it to that list.

Congestion
----------

The first placement left 158 tracks of overflow on 154 gcell edges in the
global route, at the west (pin) edges of the macros and above the byte-valid
column of banks 2 and 3, where the routes to bank 3's byte-valid pins turn
round the column::

  [INFO GRT-9010] 154 gcell edges exceed the adjusted capacity by 158 tracks; all have free tracks.

Timing-driven placement with routability on gave the same result. Soft
blockages 2.16 um deep in front of every macro's pins and 4.32 um above every
macro, with the layer adjustment lowered from 0.25 to 0.10, took it to none::

  Total          7772649       1836791           23.63%             0 /  0 /  0

Cell count
----------

The layout has a ceiling of 100,000 cells, and the first routed layout reached
99,192 at global route. Timed global placement had kept 11,478 buffers of its
own, and setup repair left gen5 with 86.5 ps to spare. Placing without keeping
those buffers, and letting setup repair give slack beyond the target back as
area, took the placed layout from 96,391 cells to 91,916.

Result
------

========================================  ==========  ==========
ideal clocks, estimated wires             first run   final run
========================================  ==========  ==========
gen5 setup WNS, slow corner (ps)          +86.5       +34.6
gen4 setup WNS, slow corner (ps)          +115.2      +54.3
hold WNS, gen5 and gen4, fast corner (ps) +3.4        +3.6
global route overflow (tracks)            0           1
cells (no taps, fill or decap)            96,391      91,916
cell area (um2)                           16,373.5    16,015.4
placed utilization                        55.4%       55.0%
========================================  ==========  ==========

The earlier 98,000-cell netlist had placed at -59.5 ps in gen5 and +63 ps in
gen4 without repair. The one track of overflow of the final run is in the
placement's own estimate at 0.10 layer adjustment. The global route stage, at
0.05 and with a second route without timing or reserve where one is left,
ends with none. Setup repair rebuilt several hundred cones of logic, so the
placed netlist needs its own equivalence proof. In the first run the worst
hclk path ran from the east write FIFO's read pointer
(``u_fifo_ew/rd_pointer[1]``) to the merge unit's ``east_slot_clear``, 859 ps of
the 945 ps allowed.

Not checked
-----------

The placement figures use estimated wires and ideal clocks. Hold at the fast
corner is judged after the clock tree.
