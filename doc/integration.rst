Durban-CMB integration notes
============================

Durban-CMB is one flat hard block in ASAP7 that sits between the PCIe
controller's transaction layer on its west edge and the command processor,
fabric router and back end on its east edge. The PCIe controller abuts the west
edge. Eight SRAM macros stand along the south edge, and the test and power-on
reset pins are on the north edge. These notes give what the chip has to provide
and set around the block. The ports and the behaviour at them are specified in
Durban-CMB interface, which we do not repeat here.

Figures name the run they come from. final-6 is the routed layout of the
frozen RTL with spare cells and the clock muxes at their ports. eco1-1 is
metal fix 1 on final-6, which changes the error counters' clear and BLOCK_ID
(Durban-CMB interface, section Registers) in M1 to M5 only. eco2-1 is the
ECO on eco1-1 that returns the whole 10-bit tag in every completion. It adds
30 registers and their logic at free sites, moves no cell of eco1-1 and
leaves the outline, pins and clock tree as they were. route-rel14-1 is the
new layout of release 1.4 in the same outline and pin places, and its views
are in the views folder (see Release 1.4). Release 1.3 (commit 25090c1, tag
v1.3) is the ECO layout, and its views are in views/1.3.
Its release run, release-1.3b, rebuilt all three layouts from a clean clone
and ended SIGNOFF PASS for all three configurations with the release bars. Release 1.2
(commit 3321ecf, tag v1.2) is the fix layout. Its release run, release-1.2,
rebuilt final-6 and the fix from a clean clone and ended SIGNOFF PASS for
both. Its views are in views/1.2, and those of release 1.1 in
views/1.1. The two sets have the same abstract and constraints, and their
timing models differ only in the last digits. Release 1.1 (commit eb08794,
tag v1.1) is final-6. Its release run, release-1.1, rebuilt every stage from
a clean clone to a layout identical to final-6 and ended SIGNOFF PASS with
the release bars. Release 1.0 (commit 032807c, layout final-5) had the same
pins, outline and ports. Its fclk registers were clocked about 90 ps later
(see Clocks). The figures below are those of final-6 unless a row names
eco1-1 or eco2-1, because neither change moves a cell, and the clock tree
check gives the same insertion and skew on all three layouts.

Outline and pins
----------------

The die is 293.76 x 185.22 um and the core 289.44 x 180.90 um, 2.16 um inside
the die on all four sides (final-5 and final-6). The origin is the lower left corner of the
die, and the positions below count from it. Signal pins are on the west, east
and north edges. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - edge
     - pins
     - neighbour
   * - west
     - tl_rq_*, tl_cpl_*, pclk5, pclk4, rate_gen5, hrst_n, on M4 and M6
     - PCIe controller, abutting
   * - east
     - axs_*, db_*, axm_*, pf_*, fclk, frst_n, on M4 and M6
     - fabric router, command processor and back end
   * - north
     - por_n, tclk, test_mode, scan_en, scan_in[15:0], scan_out[15:0], on M5
     - chip reset and test controller
   * - south
     - none
     - the SRAM macros stand along this edge

Each pin is one rectangle on the die edge: 0.084 x 0.024 um on M4, 0.069 x
0.032 um on M6 and 0.024 x 0.084 um on M5. The table below sums the pins up by
group. Positions are pin centres along the edge, y for the west and east edges
and x for the north edge. Groups that share a stretch of edge are interleaved
there. The four axm_bid pins, which the block does not read, stand alone near
the south end of the east edge.

The table and the full list of 1,809 signal pins with the supply straps
(``doc/pins.csv``) are written by ``flow/pin_table.py`` from the routed DEF of
final-5 (``make pin-table``). They are the same as those of final-2, and
final-6 gives the same table.

.. list-table::
   :header-rows: 1
   :widths: 8 22 20 7 15 28

   * - edge
     - group
     - ports
     - pins
     - layers
     - centres along the edge (um)
   * - west
     - request stream
     - tl_rq_*
     - 388
     - M4 227, M6 161
     - 107.436 to 181.452
   * - west
     - rate clocks, rate select, host reset
     - pclk5, pclk4, rate_gen5, hrst_n
     - 4
     - M4 2, M6 2
     - 107.244 to 107.408
   * - west
     - completion stream
     - tl_cpl_*
     - 356
     - M4 202, M6 154
     - 61.644 to 92.560
   * - north
     - power-on reset and test control
     - por_n, tclk, test_mode, scan_en
     - 4
     - M5 4
     - 88.140 to 132.108
   * - north
     - scan inputs
     - scan_in*
     - 16
     - M5 16
     - 88.332 to 89.772
   * - north
     - scan outputs
     - scan_out*
     - 16
     - M5 16
     - 203.820 to 205.548
   * - east
     - subordinate write address
     - axs_aw*
     - 34
     - M4 22, M6 12
     - 137.388 to 181.452
   * - east
     - subordinate read address
     - axs_ar*
     - 34
     - M4 20, M6 14
     - 144.588 to 181.068
   * - east
     - doorbell stream
     - db_*
     - 22
     - M4 13, M6 9
     - 148.428 to 156.176
   * - east
     - subordinate write data
     - axs_w*
     - 291
     - M4 174, M6 117
     - 114.924 to 148.620
   * - east
     - fabric clock and reset
     - fclk, frst_n
     - 2
     - M4 1, M6 1
     - 114.828 to 114.832
   * - east
     - manager write address
     - axm_aw*
     - 67
     - M4 37, M6 30
     - 61.164 to 107.408
   * - east
     - manager write response
     - axm_b*
     - 8
     - M4 5, M6 3
     - 3.728 to 105.132
   * - east
     - manager write data
     - axm_w*
     - 291
     - M4 168, M6 123
     - 47.436 to 105.036
   * - east
     - subordinate write response
     - axs_b*
     - 8
     - M4 5, M6 3
     - 95.504 to 96.108
   * - east
     - subordinate read data
     - axs_r*
     - 265
     - M4 158, M6 107
     - 62.412 to 95.436
   * - east
     - power-fail handshake
     - pf_*
     - 3
     - M4 1, M6 2
     - 88.464 to 88.592

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 16 12 20

   * - clock
     - source
     - period
     - modes
     - insertion, largest (final-6)
     - skew (final-6)
     - mean arrival at the port registers, SS / TT / FF (release-1.1)
   * - hclk
     - pclk5 pin through the clock mux
     - 1.0 ns
     - gen5
     - 292.9 ps
     - 49.6 ps
     - 252.7 / 194.7 / 164.7 ps
   * - hclk
     - pclk4 pin through the clock mux
     - 2.0 ns
     - gen4
     - 290.6 ps
     - 49.6 ps
     - 250.7 / 193.4 / 163.9 ps
   * - fclk
     - fclk pin through the fclk mux
     - 1.25 ns
     - gen5, gen4
     - 222.9 ps
     - 31.8 ps
     - 196.6 / 150.7 / 126.9 ps
   * - tclk
     - tclk pin, through both muxes
     - 10 ns
     - shift
     - not measured
     - not measured
     - 368.6 ps (hclk tree), 350.7 ps (fclk tree), SS

The limits are 380 ps of insertion for hclk from the pclk pins, 350 ps for fclk,
and 80 ps of skew in each domain, so that the block's clock arrival matches the
PCIe controller and the fabric. Insertion and skew come from the clock tree
check on the routed layout at the slow corner, in gen5 and gen4 only. The mean
arrival at the port registers is the sign-off's figure, and the port budgets
below count from it. No port register lies more than 19.3 ps from the mean on
hclk, or 12.1 ps on fclk (release-1.1, worst of SS, TT and FF). In release
1.0 the fclk registers' mean arrival was 288.4 / 230.7 / 201.4 ps, about 90 ps
later, so a fabric that was balanced to the 1.0 views must be balanced again
to these.

- pclk5 (1.0 GHz) and pclk4 (500 MHz) come from the PCIe controller and must run
  together whenever the block is out of reset. rate_gen5 selects one of them,
  and the block makes hclk from it inside.
- fclk (800 MHz) comes from the fabric and is asynchronous to both.
- tclk (100 MHz) comes from the tester and is used only in scan shift.
- Each of pclk5, pclk4 and fclk drives one clock buffer at its pin.

Each clock mux stands 40 um from its port buffers, on the way to the middle of
its registers, and the tree starts there (final-6). Every clock pin of the
muxes and their gates reads at most 18.1 ps at TT, and no register clock pin
more than 60 ps. The tclk pin also drives a clock buffer, with clock wires to
a buffer beside each mux's test clock gate, 113 um (hclk) and 216 um (fclk)
away. In release 1.0 the fclk mux stood 219 um from the fclk pin under the
test pins, its clock gate read 152.8 ps at TT, and the fclk insertion was
317.1 ps.

Port budgets, drivers and loads
-------------------------------

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's port registers rather than from the clock pin. A neighbour whose
clock insertion matches the block's therefore has the whole budget from its
clock edge. The minimum is 0 ps throughout. A neighbour's output must not change
before that mean arrival, and the block's outputs do not change before it
either. The figures are those of the constraints and of the limits of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 24 12 24 20 20

   * - ports
     - clock
     - budget, gen5 / gen4 / shift
     - driver assumed
     - load assumed
   * - tl_* (inputs and outputs)
     - hclk
     - 400 ps / 800 ps / 4.0 ns (40% of the period)
     - BUFx4_ASAP7_75t_R
     - 5 fF (10 fF in shift)
   * - axs_*, axm_*, db_*, pf_*
     - fclk (tclk in shift)
     - 625 ps / 625 ps / 4.0 ns
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - scan_in*, scan_en, test_mode, scan_out*
     - hclk
     - 200 ps / 400 ps / 4.0 ns (20%, 20%, 40%)
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - rate_gen5, hrst_n, frst_n, por_n
     - none
     - 1,000 ps of wire from the pin, hold not checked
     - BUFx4_ASAP7_75t_R
     -
   * - pclk5, pclk4, fclk, tclk
     - clock pins
     -
     - BUFx4_ASAP7_75t_R
     -

Inside the block this leaves 570 ps on the west paths in Gen5 (1,000 ps less 400
ps outside and 30 ps of uncertainty) and 587.5 ps on the east paths. The west
and east ports are all registered at the pins, pf_flush_req included.
pf_flush_req is timed as an fclk input like the other east inputs, although the
power monitor may drive it asynchronously. In sign-off timing at SS the worst
setup path of the block in gen4 starts at axs_rready, with +65.9 ps, and in
gen5 the worst path lies inside the block, at a slack of +37.8 ps
(release-1.1). The fabric must keep axs_rready within its 625 ps. In the
flow's timing of final-6 the worst east port path starts at axm_awready,
with +63.5 ps at SS in gen4.

Resets and mode changes
-----------------------

The three resets are active low, asserted asynchronously and released through
synchronizers on the clocks, which must be running at release. They are
independent and may come in any order. The outcome of each reset for traffic in
flight is given in Durban-CMB interface, section Resets.

Power-on:

#. Hold por_n low for at least 16 cycles of pclk4 and of fclk, with pclk5, pclk4
   and fclk running.
#. Release por_n. The block writes zero to all lines and dirty bits (256 hclk
   cycles) with all ready and valid outputs low.
#. All readies are high within 1,000 ns after the release, and STATUS bit 0
   reads 1. Software then sets COMPLETER_ID, the queue table and the flush
   base.

hrst_n follows the PCIe controller's reset of the function (hot reset, link
down) and resets only the west interface. Writes already accepted are kept and
a flush in progress goes on, because the memory is a persistent memory region.
tl_rq_ready rises within 100 hclk cycles after the release when the east side is
idle and no flush is running.

frst_n follows the reset of the command processor and fabric and resets the east
interface. A flush that it interrupts reports an error. The back end should be
reset with frst_n, since a burst in progress is cut by it. The east readies rise
within 200 fclk cycles after the release when the west side is idle.

For a rate switch, rate_gen5 may change only with the west streams paused
(tl_rq_valid and tl_cpl_ready low). hclk runs again on the new clock within 8
pclk4 cycles (16 ns) with no pulse under 450 ps, and the PCIe controller resumes
after that.
The clock mux bench measured 7.54 ns to Gen4 and 6.22 ns to Gen5, with no pulse
under 500 ps. East traffic may go on during a switch.

Shift entry, in this order:

#. With tclk held low and pclk5, pclk4 and fclk still running, raise test_mode.
   The functional clock gates close through synchronizers on those clocks.
#. Raise scan_en at least 8 pclk4 cycles later. A functional edge while scan_en
   is high would shift the chains.
#. Shift on tclk. The SRAMs are not written while scan_en is high.
#. Leave in the reverse order, scan_en low before test_mode.

After the chains have been shifted the registers hold test data, so por_n is
applied before the block is used again.

Power
-----

The supply nets are VDD and VSS. Their pins are the block's M8 and M9 mesh, 1.6
um straps at a 40 um pitch, and no other layer carries a supply pin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 24 34

   * - net
     - layer
     - straps
     - centres (um)
     - feed points in sign-off
   * - VDD
     - M9
     - 7, north-south
     - x = 32.16 to 272.16
     - 28, at x = 32.16 to 272.16 and y = 32.16 to 152.16, at a 40 um pitch
   * - VDD
     - M8
     - 4, west-east
     - y = 32.16 to 152.16
     -
   * - VSS
     - M9
     - 7, north-south
     - x = 12.16 to 252.16
     - 35, at x = 12.16 to 252.16 and y = 12.16 to 172.16, at a 40 um pitch
   * - VSS
     - M8
     - 5, west-east
     - y = 12.16 to 172.16
     -

The feed points are the C4 bumps, where each net's M9 and M8 straps cross, and
the two nets are offset by 20 um in both directions. The sign-off takes them as
ideal supplies, so the drop below holds only with the chip's bumps on these
points.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - power of the Gen5 workload at SS
     - 94.7 mW, 54.8 mW of it in the macros
     - release-1.1
   * - supply current at 0.63 V
     - about 150 mA
     - from the power above
   * - static drop, VDD
     - 16.6 mV (2.64%)
     - release-1.1
   * - static drop, VSS
     - 15.5 mV (2.47%)
     - release-1.1

The limit is 3% of 0.63 V, 18.9 mV per rail, at SS, 0.63 V and 100 C. The block
is signed off as one level and takes the whole limit from its feed points. Any
drop in the chip's supply path up to those points adds to the block's, so the
chip's share is the rest, about 2.3 mV on VDD and 3.4 mV on VSS (release-1.1).
The power figure and the drop rest on the SRAM models and are
estimates (see SRAM macros).

Routing layers and keep-outs
----------------------------

- Signals are held to M1 to M7. The router used M2 to M7 and left M1 to the
  cells, with only vias to the cell pins there, and no signal wire is on M1,
  M8 or M9 (final-6).
- Clock nets run on M5 and M6 at twice the width and spacing.
- The supply grid has M1 rails with M2 followpins, M5, M6 and M7 straps and the
  M8 and M9 mesh. A macro grid on M5 ties into each macro's M4 rails.
- The block routes its signals over the whole die on M2 to M7 and its supply
  mesh on M8 and M9, so chip wires must not cross the block.
- Chip wires meet the pins at the die edge on the pin's layer.
- Inside the block cells are kept 1.08 um off each macro. Soft blockages keep
  the placer 2.16 um off each macro's pin edge and 4.32 um off its top, so that
  the macro pins find tracks.

SRAM macros
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 20 14

   * - macro
     - instance
     - master
     - lower left (um)
     - orientation
   * - D0
     - u_merge/u_bank0/u_data/u_macro
     - fakeram7_256x256
     - 38.448, 2.160
     - N
   * - V0
     - u_merge/u_bank0/u_valid/u_macro
     - fakeram7_256x32
     - 82.512, 2.160
     - N
   * - V1
     - u_merge/u_bank1/u_valid/u_macro
     - fakeram7_256x32
     - 82.512, 44.232
     - FS
   * - D1
     - u_merge/u_bank1/u_data/u_macro
     - fakeram7_256x256
     - 105.840, 2.160
     - N
   * - D2
     - u_merge/u_bank2/u_data/u_macro
     - fakeram7_256x256
     - 154.224, 2.160
     - N
   * - V2
     - u_merge/u_bank2/u_valid/u_macro
     - fakeram7_256x32
     - 198.288, 2.160
     - N
   * - V3
     - u_merge/u_bank3/u_valid/u_macro
     - fakeram7_256x32
     - 198.288, 44.232
     - FS
   * - D3
     - u_merge/u_bank3/u_data/u_macro
     - fakeram7_256x256
     - 221.616, 2.160
     - N

The data macros are 33.25 x 84 um and the byte-valid macros 8.36 x 42 um, with
their pins on the west edge on M4 (final-5). The models that the platform gives
for them are black boxes:

- Their timing views have one typical corner, so the constraints take twice the
  cell derate on them (0.90 early, 1.10 late). The slack of the paths that
  touch a macro is an estimate.
- Their power is the specification's figure, 6 mW for each 256x256 and 2 mW for
  each 256x32 macro, with what their Liberty states. The power and IR figures
  above are estimates.
- The GDS holds them as empty cells named after their masters, because the
  platform has no layout for them. DRC and LVS took them as black boxes by their
  LEF pins (release-1.1).

These figures must be made again with the views of the real memories.

PCIe controller
---------------

- The controller gives pclk5 and pclk4 together, and its clock arrival at its
  registers should match the block's (see Clocks), since the tl_* budgets
  count from the block's mean arrival.
- The block's BAR is 64 KB. The controller forwards only requests that hit it,
  and no locked requests. Poisoned, prefixed and malformed requests are dropped
  or answered with UR by the block itself, as are requests that cross a 4 KB
  boundary.
- Max_Payload_Size and Max_Read_Request_Size must be 256 bytes or less. A larger
  read gets UR and a larger write is dropped.
- The controller advertises at most 8 non-posted header credits for the block
  and returns one each time the last beat of a completion leaves the block. The
  block counts the completed request as outstanding at the edge of that last
  beat, so the returned credit may be used from the next edge on. Posted credits
  are not limited by the block, because tl_rq_ready paces the posted stream and
  does not wait on non-posted requests.
- Payload on both west streams is address aligned. The byte at address A sits in
  byte lane A mod 32 of the 256-bit bus, and a TLP sends one beat for each
  32-byte line that it touches. Configuration data is in bits 31:0.
- Configuration requests reach the block's registers (CfgRd0, CfgWr0), and
  software sets COMPLETER_ID, the queue table and the flush base through them.
- From release 1.3 the block returns the whole 10-bit tag of every non-posted
  request in its completion, so the function may report 10-Bit Tag Completer
  Supported in its Device Capabilities 2 register, which the controller holds.
  Releases 1.0 to 1.2 return Tag[7:0] only, and with them the controller must
  leave that bit clear, so that no host enables 10-Bit Tag Requester towards
  the block.

Fabric and back end
-------------------

- fclk comes from the fabric, and the fabric's clock arrival should match the
  block's mean fclk arrival, as for the PCIe controller.
- The command processor reaches the memory through the AXI4 subordinate with
  INCR bursts of 1 to 16 beats of 32 bytes (axs_awsize and axs_arsize 5). Other
  bursts get SLVERR. B responses leave in the order of the write addresses and R
  bursts in the order of the read addresses, whatever the IDs.
- Doorbells leave on db_valid and db_ready, one transfer for each doorbell in
  the order they were accepted at the west.
- The back end must accept 16-beat INCR bursts of 32 bytes with ID 0 at the
  flush base, which is 4 KB aligned, and answer OKAY only for data it has made
  persistent. The block reads only BRESP, so the back end may return any BID.

Power-fail handshake
--------------------

The power monitor drives pf_flush_req and reads pf_flush_done and pf_flush_err.

- pf_flush_req is asynchronous, and the block registers it on fclk at its pin.
  The monitor raises it and holds it until pf_flush_done rises.
- From pf_flush_req rising until it falls the block accepts no write on either
  side, then writes every dirty byte to the back end at the flush base address.
- pf_flush_done rises when the back end has answered every burst, with
  pf_flush_err if any burst was refused or frst_n cut the flush. Both fall after
  pf_flush_req falls.
- A fully dirty memory flushes within 2.5 us in either rate mode, with a back
  end that is always ready. The bench measured 2,124.9 ns in Gen4 and 1,324.9
  ns in Gen5 (release-1.1). The hold-up time of the supply must cover this, plus
  the back end's commit.

Scan
----

- test_mode and scan_en are 1 in shift and 0 in the functional modes. In shift
  only tclk clocks the registers, the functional clocks are gated off inside and
  the SRAMs are not written.
- There are 16 chains, scan_in[n] to scan_out[n], of 1,548 or 1,549 flops
  each (final-5 and final-6). In release 1.3 (eco2-1) chain 9 holds the 30
  new registers, 1,578 flops, and a load of that chain takes 15.8 us at tclk
  against 15.5 us for the others.
- 13 chains hold hclk flops only and 2 hold fclk flops only. One chain is mixed:
  it starts with 401 fclk flops and ends with 1,148 hclk flops (chain 2 in
  final-5 and final-6), and a lockup latch (scan_lockup_latch, transparent while its clock
  is low) sits between the two segments. The latch is clocked from the leaf of
  the last fclk flop, so the first hclk flop keeps half a tclk period of hold in
  shift. The test program needs no change for it, because the latch adds no
  shift stage.
- The chain of each port pair, with its flops in shift order, is written by the
  flow to scan_chains.txt beside the layout.
- The clock mux, reset synchronizer and crossing FIFO handshake flops are not
  on a chain, and the SRAM macros are not reached through the chains.

Timing models
-------------

``make rel14-views`` writes the hand-off views of the 1.4 layout, and
``views/`` holds the committed copies of its abstract, constraints and
models. ``views/1.1``, ``views/1.2`` and ``views/1.3`` hold those of the
earlier releases, written at commit 379871b with one constraints file for
each mode. The abstract of 1.4 has the size and pins of 1.3.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - contents
   * - durban_cmb.lef
     - abstract with the pins and the obstructions on M1 to M7
   * - durban_cmb_MODE_CORNER.sdc (gen5, gen4, shift at slow, typical, fast)
     - one stand-alone constraints file for each mode and corner, in ps,
       written by the timer with that corner alone loaded
   * - durban_cmb_gen5_slow.lib, _fast.lib, gen4 alike
     - one Liberty model per rate mode at SS and FF
   * - durban_cmb.v, durban_cmb_slow.spef, _fast.spef, durban_cmb.gds
     - netlist without fillers, parasitics and layout, built by make and not
       committed

Each Liberty model is one cell, durban_cmb, timed from the routed layout with
its extracted parasitics, for one rate mode at SS or FF. It carries setup and
hold arcs from every input to the clock port that times it (pclk5 in gen5 and
pclk4 in gen4 for the west and test ports, because hclk is made inside the
block, and fclk for the east ports), late and early clock-to-output arcs for
every output, the insertion delay of each clock port, the minimum period and
pulse width, and the pin capacitances and limits. Each model is written from
the constraints of its mode and corner. Shift mode has no model. It is timed
from durban_cmb_shift_CORNER.sdc with the netlist and SPEF.

The port budgets count from the mean clock arrival at the block's registers,
and the arcs count from the clock pin. Each constraints file gives each clock
one reference register, the one nearest the mean arrival at its corner, as
the sign-off picks it. In the views of route-rel14-1 they are, in gen5 and
gen4:

============  ==========================================  ==================================
corner        hclk                                        fclk
============  ==========================================  ==================================
slow (SS)     u_merge/gen_slice[3].u_slice/data[0][115]   u_fifo_ew/storage[6][220]
typical (TT)  u_merge/doorbell_wait[6][14]                u_fifo_ew/storage[4][50]
fast (FF)     u_merge/u_bank1/data_q[192]                 u_flush/axm_awaddr[5]
============  ==========================================  ==================================

Shift mode takes the same hclk registers. The model has no clock
reconvergence credit between a port register and that reference, so port
paths timed from it can come out a few ps worse than in the block's
sign-off.

The models do not carry these:

- The crossing bounds. The set_max_delay -ignore_clock_latency and
  set_false_path -hold exceptions between hclk and fclk and between pclk5 and
  pclk4 use -to, which the model writer leaves out. These paths are closed
  inside the block. At the ports they touch scan_en and the scan ports of the
  chains that start or end on fclk flops (scan_in[2], scan_in[10],
  scan_in[13], scan_out[10] and scan_out[13] on final-5 and final-6). These are timed on
  hclk in gen5 and gen4, and the model gives them setup and hold arcs to fclk.
  The chip should set those arcs false in the functional modes, where scan_en
  is 0.
- The rate select. Each model is one rate, with the other gate held off. The
  switch itself, through rate_gen5 and the clock mux, is in neither model, and
  rate_gen5 carries only setup arcs to pclk5 and pclk4.
- The resets. por_n, hrst_n and frst_n carry setup arcs to the clocks of their
  synchronizers' first stages and no hold, recovery or removal arcs. The chip
  should bound rate_gen5 and the three resets as the block does, with 1 ns of
  wire delay and no hold check, rather than time them against these arcs.

OCV analysis, recovery and removal checks and gated-clock checks must be
switched on in the reader's timer, since an SDC does not set them.

Two checks hold the views to the block's sign-off. ``make check-view-slack``
reads the hand-off constraints of each mode and corner with the hand-off
netlist and SPEF in a fresh timer session, and must match the sign-off's worst
setup and hold slack, and the slack of every endpoint, within 1 ps.
``make check-model-arcs`` holds every port arc of the models to the port
budgets (west 40% of the hclk period, east 625 ps on fclk).

Release 1.4
-----------

Release 1.4 is a new layout of the 1.3 function with the repairs listed in
Durban-CMB interface, section Releases before 1.4. It replaces 1.3 at the top
without change: the outline, every pin's layer and place, the macro row, the
power grid's straps and the C4 points are those of 1.3, and the sign-off's
[frozen] table of durban_cmb-rel14 holds ports, pins, pin order and outline to
the die, rows, pins and macros of the routed layout of 1.3 (kept in
rel14/outline_1.3.def; release-1.4). The LEF in the views folder has the size and the 1,811 pins of 1.3. For
chip integration these things change, and nothing else:

- BLOCK_ID reads 0x434D_4205.
- The timing models and constraints, which ``make rel14-views`` writes from
  the 1.4 layout. Their port budgets are those of 1.3, and ``make check-views``
  holds their slack to the sign-off's. The constraints come as one file for
  each mode and corner (see Timing models), where 1.3 had one for each mode.
- A flush ends within 2,500 ns whatever db_ready and axs_rready do, and the
  controller may hold db_ready low through a flush.
- A bank serves a waiting west write before an east read, so an east read of a
  bank that the west streams into waits until the stream leaves it.

Clock gating trial (2.0)
------------------------

The clock-gated layout of the 1.3 function was not released, and its work
stopped. It holds the RTL of 1.3 without the repairs of 1.4. Its views are
not in the views folder.
For chip integration these things change, and nothing else:

- The outline. The die is 289.062 x 182.250 um and the core 284.742 x
  177.930 um, 2.16 um inside the die as before (route-rev2-3), against
  293.76 x 185.22 um for 1.3. The SRAM macros keep their order along the
  south edge.
- The pin positions. Every port keeps its edge and its place in the order
  along that edge, which the sign-off's [frozen] table of durban_cmb-rev2
  holds against the routed layout of 1.3. The positions move with the
  shorter edges, and a pin may change between M4 and M6.
  ``doc/pins-2.0.csv`` lists every pin of route-rev2-3, written by
  ``flow/pin_table.py`` (``make pin-table PNR_DIR=build/rev2/pnr``).
- The timing models and constraints, which ``make rev2-views`` writes from
  the 2.0 layout. Their port budgets are those of 1.3.
- The power. Most stored bits are clocked only when they load, so register
  power falls from 23.25 mW to about 6.4 mW in the sign-off's workload
  (signoff-rev2-2, ``runs/signoff-rev2.rst``).

The ports, their sides and their order, the clocks, resets, modes, the
power grid's straps and the C4 points stay as in 1.3. BLOCK_ID reads
0x434D_4204.
