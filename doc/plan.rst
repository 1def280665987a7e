Durban-CMB plan
===============

Durban-CMB is the controller memory buffer and persistent memory region of a PCIe
Gen5 x8 NVMe SSD controller. Hosts and peer devices write submission queue
entries and small data into 32 KB of on-chip SRAM through the PCIe controller's
transaction layer on the west edge. The command processor reads them over an AXI4
subordinate and learns of new entries from a doorbell stream on the east edge.
On power fail the block writes every dirty byte to the back end through an AXI4
write manager, also on the east edge. We build it as one flat block in ASAP7 with
about 50,000 cells and 8 SRAM macros, at 1.0 GHz in Gen5, and one layout serves
the gen5, gen4 and shift modes.

What is seen at the ports and registers, with every ordering outcome, is in
doc/interface.rst. This note gives how the block is built and why its sizes are
what they are.

Data flow and units
-------------------

The west request stream enters the ingress parser, which decodes each TLP, finds
its window and cuts it into line-sized beats with a byte mask per beat. Posted
writes and doorbells go to the merge-and-order unit. Reads wait in the
non-posted queue until every earlier posted write has entered the tracker, and
then go to the merge for the hazard check. Configuration requests go to the
register file. The merge holds each posted write in its in-flight tracker until
it commits to its bank. Read data returns west through the completion formatter
and east through the AXI subordinate's read channel. Each east channel crosses
between fclk and hclk through an asynchronous FIFO.

.. list-table::
   :header-rows: 1
   :widths: 20 10 56 14

   * - module
     - clock
     - job
     - cells (estimate)
   * - cmb_ingress
     - hclk
     - header and window decode, byte masks, queue lookup over 16 range compares,
       non-posted queue of 8 so that posted writes pass waiting reads
     - 2,500
   * - cmb_regs
     - hclk
     - register file, queue table, flush base, completer ID, error counters
     - 1,200
   * - cmb_merge
     - hclk
     - tracker of 32 entries (line, byte mask, data, queue, source, age),
       same-line order, read stall on hit, doorbell hold, a west and an east
       request port, bank scheduler
     - 24,000
   * - cmb_bank x4
     - hclk
     - SRAM wrappers, issue registers at the macro, read-modify-write merge,
       byte-valid update, read data register
     - 5,600
   * - cmb_cpl
     - hclk
     - CplD, Cpl and UR completions, completion buffer of 16 lines
     - 2,000
   * - cmb_axi_sub
     - fclk
     - AXI4 subordinate, INCR bursts up to 16 beats, responses in request order
     - 2,000
   * - cmb_flush
     - hclk, fclk
     - tracker drain, sweep of dirty groups, 16-beat bursts east, byte-valid
       clear after OKAY, zeroing of both macros after power-on
     - 2,000
   * - cmb_async_fifo
     - both
     - Gray-pointer FIFOs of 8 entries for east writes, east reads, B, R,
       doorbells and flush data (about 8,000 flops of storage)
     - 10,000
   * - cmb_clock_mux, cmb_clock_gate, cmb_sync, cmb_reset_sync
     - raw
     - wrappers around instantiated cells (clock mux, ICG, two-flop
       synchronizer, reset synchronizer)
     - 100
   * - cmb_sram_256x256, cmb_sram_256x32
     - hclk
     - wrappers around fakeram7_256x256 and fakeram7_256x32
     - macros

The estimates add up to about 49,400 cells. The tracker depth (parameter
TRACKER_DEPTH, 16 to 48, about 550 cells an entry) moves the size most. It
starts at 32, and after the first synthesis we set it within its range to bring
the cell count nearest 50,000.

The flow of commands follows the usual NVMe pattern of 64-byte submission queue
entries and a tail doorbell written after them (A High-Speed Storage System of
NVMe Based on FPGA, NVMe queues and NVMe commands), so an entry is two lines and
a doorbell must never overtake the entries it announces.

Memory organisation
-------------------

A line is 32 bytes. Address bits [6:5] select the bank and bits [14:7] the word,
so consecutive lines visit the four banks in turn. Each bank has a 256x256 data
macro and a 256x32 byte-valid macro with one bit a byte. Any write of a byte sets
its bit, and the flush clears it once the back end has answered OKAY, so the bit
marks a dirty byte. Both macros are single-port with one cycle of read latency
and no write mask.

- A full beat writes the data macro and sets all 32 byte-valid bits in one cycle.
- A partial beat reads both macros in one cycle and writes the merged words in
  the next. Read data goes from rd_out through the byte merge to wd_in within
  that second cycle without a register, so the bank is held for two cycles.
- After por_n the flush engine writes zero to every word of both macros, all
  four banks at once (256 cycles), with every ready low.
- Macro chip enables are held low while scan_en is high, so shift never writes a
  macro.

As a check, 4 banks x 256 words x 32 bytes = 32 KB, and 1,024 lines of 32
bytes. A full-beat stream keeps each bank busy one cycle in four, which leaves
three slots a bank for east reads at the fclk rate and for flush clears.

Ordering
--------

The merge takes one west and one east request each cycle. Each is compared
against every pending tracker entry and against the other, and a west request
never waits for an east one. The scheduler issues at most one operation per bank
per cycle, four in all. The rules below produce the outcomes listed under "Where
requests meet" in doc/interface.rst.

- Writes to one line commit in arrival order. West and east requests to one line
  in the same cycle are ordered west first.
- A read takes a snapshot of the older writes to its lines when it first meets
  the tracker and waits until they have committed. A later write to the same line
  can commit first.
- A doorbell for queue q takes a snapshot of the pending west writes of queue q
  and is sent east once they have been issued to their banks. Bank operations
  execute in issue order, so a later read sees them. Later writes never hold it
  back, and doorbells leave in arrival order.
- East writes belong to no queue.
- From pf_flush_req rising until it falls no write is accepted on either side.
  Writes already accepted commit before the sweep.

The interaction of posted writes, partial merges, stalled reads, doorbell
snapshots and the flush drain is the ordering protocol of this block. It is
model-checked with Murphi before cmb_merge is written, at two lines, one queue
and a tracker of three entries. doc/ordering_model.rst describes the two models,
what they leave out and what they found.

Pipeline and latency
--------------------

Edges of hclk are counted from the accept edge (0), at which the input register
at the west pins takes the beat.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 9 9 11 10 10 11 10

   * - path
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - planned
     - limit
   * - full write
     - parse
     - tracker compare and allocate
     - bank issue register
     - SRAM write (commit)
     -
     -
     -
     - 4
     - 5
   * - partial write
     - parse
     - tracker
     - bank issue
     - SRAM read
     - SRAM write (commit)
     -
     -
     - 5
     - 6
   * - read
     - parse
     - tracker check
     - bank issue
     - SRAM read
     - read data register
     - completion register
     - beat transferred
     - 7
     - 8
   * - doorbell
     - parse
     - snapshot
     - doorbell FIFO write
     -
     -
     -
     -
     - 3 hclk + 4 fclk
     - 6 hclk + 4 fclk

The doorbell's 4 fclk cycles are at most one cycle of phase, two synchronizer
stages and the output register. In Gen5 the planned doorbell takes 3 x 1.0 +
4 x 1.25 = 8.0 ns against 11.0 ns, and in Gen4 3 x 2.0 + 5.0 = 11.0 ns against
17.0 ns.

The tracker compare against all entries and the stall decision take one cycle
and fan out to every bank. We keep each entry's line address in flops beside its
comparator and give each bank its own registered copy of the issue. The partial
beat path (macro read, byte merge, macro write) takes about 400 ps of the
1,000 ps cycle with the derated SRAM view.

Flush time
----------

The flush writes only dirty 512-byte groups. A 64-bit dirty-group register holds
one bit per 16 lines, set when a write to the group enters the tracker and
cleared with the byte-valid words after OKAY. The bench figure has every group
dirty, so the skip does not shorten it. It only makes an empty flush short.

The sweep reads one line (data and byte-valid word) each hclk cycle, visiting the
banks in turn. Each byte-valid clear goes to its bank in a cycle when the sweep
is not reading that bank, which it reads one cycle in four, so the clears cost
no sweep cycles.

.. list-table:: Flush time of a fully dirty 32 KB
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - Gen4 (hclk 2 ns)
     - Gen5 (hclk 1 ns)
   * - synchronize pf_flush_req
     - 3 cycles, 6 ns
     - 3 cycles, 3 ns
   * - drain a full tracker of partial writes (2 cycles each)
     - 64 cycles, 128 ns
     - 64 cycles, 64 ns
   * - sweep, 1,024 lines
     - 1,024 x 2 ns = 2,048 ns (hclk binds)
     - 1,024 x 1.25 ns = 1,280 ns (east binds)
   * - tail (last clears, done flag)
     - about 10 cycles, 20 ns
     - about 10 cycles, 10 ns
   * - crossing and last write response (4 fclk)
     - about 20 ns
     - about 20 ns
   * - total
     - about 2,222 ns
     - about 1,377 ns
   * - margin to 2,500 ns
     - about 278 ns (11%)
     - about 1,120 ns

In Gen4 the east side could take a beat every 1.25 ns, so the hclk sweep binds.
In Gen5 the sweep would run at 1 ns a line, so the 8-entry flush FIFO fills and
the east side binds at one beat per fclk cycle. A response other than OKAY
leaves its group dirty and raises pf_flush_err.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so clock
insertion does not eat them.

- West in Gen5: 1,000 ps - 400 ps outside (40%) - 30 ps uncertainty = 570 ps
  inside. Every west input goes straight into a register at the pins (the accept
  register above), and every west output leaves a register with no logic after
  it. In Gen4 the same paths have 1,140 ps.
- East: 1,250 ps - 625 ps outside - 37.5 ps uncertainty = 587.5 ps inside. The
  AXI, doorbell and flush ports are registered at the east edge the same way.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - source and use
   * - pclk5
     - 1.0 ns
     - west port, Gen5 rate clock
   * - pclk4
     - 2.0 ns
     - west port, Gen4 rate clock, runs beside pclk5 and is logically exclusive
   * - hclk
     - 1.0 ns or 2.0 ns
     - generated clock on the OR3 output in cmb_clock_mux, pclk5 or pclk4, tclk in
       shift. Host side, tracker and banks
   * - fclk
     - 1.25 ns
     - east port, asynchronous to hclk
   * - tclk
     - 10 ns
     - north port, scan shift

Clock mux
~~~~~~~~~

cmb_clock_mux has an ICG on pclk5 (u_icg_pclk5) and one on pclk4 (u_icg_pclk4),
an AND2 of tclk and test_mode (u_and_tclk) and one OR3 (u_or_hclk) joining the
three. hclk is u_or_hclk/Y. Only one gate stage and the OR3 stand before the
tree, both in SLVT, because the insertion budget is tight.

- Each ICG's enable comes from a two-flop synchronizer of rate_gen5 in its own
  clock. The two are cross-coupled. Each side's enable is synchronized into the
  other, and one side turns on only after the other's enable is seen low, so the
  two clocks never overlap on the OR3.
- Both enables are forced low while test_mode is 1, in the D input logic of the
  synchronizers and not on the clock path.
- The mux flops are reset by por_n asynchronously and are not scanned.
- fclk has the same structure with one ICG (u_icg_fclk, enable from the
  synchronized inverse of test_mode) and an OR2 (u_or_fclk) with its own AND2 of
  tclk and test_mode.

A rate switch takes traffic paused. The running side's enable falls within 3 of
its cycles and the ICG stops the clock after a whole pulse. The other side sees
that within 3 of its cycles and starts. Gen5 to Gen4 takes about 3 ns + 6 ns + 2
ns = 11 ns against 8 pclk4 cycles (16 ns). Every hclk pulse is a whole pulse of
pclk5 (500 ps high) or pclk4, so none is under 450 ps. A unit bench of
cmb_clock_mux measures the shortest pulse and the restart time both ways.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - mode
     - pins
     - case analysis
   * - gen5
     - rate_gen5 = 1, test_mode = 0
     - pclk4 ICG enable held at 0, test_mode at 0
   * - gen4
     - rate_gen5 = 0, test_mode = 0
     - pclk5 ICG enable held at 0, test_mode at 0
   * - shift
     - test_mode = 1, scan_en = 1
     - test_mode and scan_en at 1, every register on tclk

Only the deselected side is held by case analysis. The selected ICG's enable
stays free, because the timer passes no rising edge through an ASAP7 ICG whose
enable is held at 1 and would leave every hclk register untimed. hclk is a
generated clock on u_or_hclk/Y in each mode. A set_min_pulse_width of 0.45 ns on
hclk states the pulse requirement. Each mode has its own SDC, built from shared
files arranged by clock and interface.

hclk and fclk are asynchronous. Every crossing is an async FIFO, a two-flop
synchronizer of a level or a reset synchronizer, and each crossing path gets a
set_max_delay -ignore_clock_latency of the smaller period (1.0 ns in Gen5, 1.25
ns in Gen4) with set_false_path -hold.

Insertion and skew
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - domain
     - to the tree root
     - tree
     - insertion limit
   * - hclk
     - 150 ps, pclk pin to the OR3 output
     - 230 ps
     - 380 ps
   * - fclk
     - pin to the OR2 output
     - the rest
     - 350 ps

The skew limit is 80 ps in each domain. The pclk pins sit at the middle of the
west edge, and the mux cells are placed where the buffered route from the pins
ends, at the centre of the hclk sinks, so the tree grows from there. The 150 ps
covers the input buffer, that route, the ICG and the OR3. A trial tree after the
first placement checks the split, and the insertion script measures it after the
tree is built. The fclk path is estimated at about 300 ps in LVT, so it has about
50 ps in hand.

Resets
------

por_n, hrst_n and frst_n are active low and asserted asynchronously.
cmb_reset_sync (DFFASRHQNx1 cells, asynchronous assertion, synchronous release,
not scanned) brings each into every domain that it resets. Every other register
uses a synchronous active-high reset from these synchronizers, because no ASAP7
scan flop has an asynchronous one. A ready output is gated by the synchronizer
output, so it is low from the moment the logic behind it enters reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - net
     - from
     - resets
   * - h_rst_por
     - por_n into hclk
     - tracker, banks, flush engine, posted-write path of the ingress, flush base
   * - h_rst_west
     - por_n or hrst_n into hclk, held while west reads issued before the reset
       are still in the bank pipeline
     - ingress header and non-posted path, register file except flush base,
       completion formatter, west read slot of the merge
   * - h_rst_east
     - por_n or frst_n into hclk, held while east reads are in flight
     - hclk side of the east crossings, east read slot of the merge
   * - f_rst_por
     - por_n into fclk
     - fclk registers that frst_n must leave alone
   * - f_rst_east
     - por_n or frst_n into fclk
     - AXI subordinate, doorbell output, fclk side of the write manager

- por_n alone resets everything, the clock mux included, and the memory is then
  zeroed.
- hrst_n alone resets only the west interface. Accepted writes still commit, a
  flush runs on to pf_flush_done at the same base, and the memory, the
  byte-valid bits and east traffic are untouched, as a persistent memory region
  needs (NVM Express Base Specification, Persistent Memory Region).
- frst_n alone resets the AXI subordinate, the doorbell output and the write
  manager, and a flush that it interrupts ends with pf_flush_err.
- Every crossing FIFO resets both its pointers when either side resets, through
  a handshake, so neither side leaves reset before both have entered it. A reset
  of one side alone would otherwise make old entries look new.

The outcome of each reset for traffic in flight is given in doc/interface.rst.

Floorplan
---------

Core area
~~~~~~~~~

Core area = (netlist area with scan flops + 12,576 um2 of macros) / 0.53, with a
width of 1.6 times the height.

- Macros: 4 x 33.25 x 84 um = 11,172 um2 of data macros and 4 x 8.36 x 42 um =
  1,404 um2 of byte-valid macros, 12,576 um2 in all.
- Cells (first estimate): about 23,000 flops at about 0.365 um2 as scan flops
  make 8,400 um2, and about 30,000 other cells make 2,600 um2, so 11,000 um2.
- Core: (11,000 + 12,576) / 0.53 = 44,480 um2. Height = sqrt(44,480 / 1.6) =
  167 um, width = 1.6 x 167 = 267 um. We start from 265 x 166 um.

This outline is an estimate. The first synthesis replaces the cell area, and the
outline is frozen with the RTL.

Macros
~~~~~~

The macros stand in one row along the south edge, flush with the core so that no
short rows form below them, in bank order from west to east. The byte-valid
macros stand beside their data macros, stacked in pairs in one 84 um column
(2 x 42 um), one column between banks 0 and 1 and one between banks 2 and 3.
Every macro pin is on its west edge on M4, so each macro faces a channel of its
bank logic at least 10 um wide. Macros may be mirrored about the vertical axis,
never rotated, where that lets two macros share a channel.

- Row width: 4 x 33.25 + 2 x 8.36 + 6 channels x 10 um = 210 um. Of 265 um this
  leaves about 55 um for a logic column at each end of the south band.
- Northern band: 166 - 84 = 82 um over the full width, which holds the parser,
  tracker and register file.
- The completion formatter sits in the west column of the south band and the
  east FIFOs and flush engine in the east column.

Pins
~~~~

Pins face logic, never a macro. West and east pins use M4 and M6, which run west
to east. North-edge pins (por_n, tclk, test_mode, scan_en, scan_in, scan_out)
use M5.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - edge
     - order, north to south
     - count
   * - west
     - tl_rq_* at the north beside the parser, pclk5, pclk4, rate_gen5 and hrst_n
       in the middle, tl_cpl_* below beside the completion formatter
     - 388 request, 356 completion, 4 others
   * - east
     - AXI AW, W, AR and doorbell at the north, fclk, frst_n and pf_* in the
       middle, R, B and the write manager at the south beside the east column
     - about 380 north, 5 middle, about 640 south

At one pin every four tracks an edge of 166 um has 166 / 0.192 = 864 places on
M4 and 166 / 0.256 = 648 on M6, about 1,500. The west edge uses about half. The
east edge's southern group is the tightest, 640 pins in about 765 places of its
84 um, so the pin script may move the write manager's address pins to the
middle group if that band fills.

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4. Over them only M6 runs west to east (M5 and M7 run
north to south), 84 / 0.064 = 1,312 tracks. All 256-bit data crosses from west
to east past the four macros, so those buses cross mainly in the northern band on
M2, M4 and M6 (82 um gives about 1,700 M4 and 1,280 M6 tracks) and use M6 over
the macros for the rest. Signals use M1 to M7.

Power grid
----------

- M1 rails with M2 followpins, M5 and M6 straps, and an M8 and M9 mesh that
  forms the supply pins.
- A macro grid on M5 ties into each macro's M4 rails.
- Feed points are a C4 grid of 40 um pitch on M9, so no point of the core is
  more than 28 um (half the diagonal of a 40 um cell) from one.

The static drop limit is 3% of 0.63 V = 18.9 mV per rail, at SS, 0.63 V and
100 C, with the workload run's activity for the logic. The block is one level,
so it takes the whole limit measured from its feed points. The macros draw
4 x 6 mW + 4 x 2 mW = 32 mW, which is 32 / 0.63 = 50.8 mA. They sit at the
south edge, so the straps over the macro row carry their current to the nearest
feed points without passing through the logic rows. We plan about 6 mV for the
mesh, 6 mV for the straps and 6.9 mV for rails and followpins, and the first IR
run at SS checks that split.

Clock trees
-----------

Both trees are built on M5 and M6 with a double-width, double-spacing rule, in
SLVT cells. SRAM clock pins hang on the register tree, with the bank issue
registers beside them. Registers on port paths are kept close to the mean
arrival so that the port budgets above hold.

Threshold voltages
------------------

Cells use RVT and LVT. SLVT is used on clock cells and on the critical paths only
(the tracker compare and stall, the partial beat merge), at most 32% of cells.

Scan
----

- 16 chains of plain muxed scan flops, about 23,000 / 16 = 1,440 flops each,
  balanced within 5% (about 72 flops). Shifting one chain load takes 1,440 x
  10 ns = 14.4 us.
- No chain crosses from the hclk tree to the fclk tree. The chains are shared out
  between the domains in proportion to their flops, so that both stay within the
  5%.
- No chain ends on a synchronizer's first stage.
- The clock mux flops and the reset synchronizer flops are not scanned.
- scan_en gets a buffer tree, because it reaches every scan flop.
- In shift the ICG enables of pclk5, pclk4 and fclk are low, so only tclk clocks
  the registers, and macro chip enables are low.

Verification plan
-----------------

- The specification (doc/) and a transaction-level reference model in
  SystemVerilog come first, then the Murphi models (doc/ordering_model.rst), then
  the RTL with cmb_merge first. Each counterexample of the models becomes a test.
- The self-checking top-level testbench is written from doc/interface.rst by
  another author than the RTL's. It has at most 12 runs, under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - test=workload
     - Gen5 full-beat throughput with east reads, power activity
   * - test=latency_gen5
     - read and doorbell latency in Gen5
   * - test=latency_gen4
     - read and doorbell latency in Gen4
   * - test=flush_gen5
     - flush of a fully dirty memory in Gen5, error response, empty flush
   * - test=flush_gen4
     - flush of a fully dirty memory in Gen4
   * - test=rate_switch
     - rate switch each way with traffic paused, order kept across it
   * - test=reset_west
     - hrst_n alone in mid-traffic, during a flush, access right after release
   * - test=reset_east
     - frst_n alone in mid-traffic, during a flush, access right after release
   * - test=power_fail
     - power fail during traffic, writes after pf_flush_done, no prior write
   * - test=ordering
     - same-line collisions, doorbell snapshots, read stalls, NP credits
   * - test=errors_config
     - unsupported and malformed requests, registers, AXI SLVERR

The project's own checks cover what the ports cannot show or the sign-off command
does not measure:

- write-to-commit latency, a simulation that watches the SRAM wrappers
- the clock mux unit bench (shortest pulse, restart time)
- a scan shift simulation through every chain, with the functional clocks
  toggling
- a four-state simulation in which no control output is unknown after reset
- insertion, skew, utilization and SLVT share
- the floorplan and scan target check in CI (utilization, keep-outs, pin sides,
  macro orientation, chains, routing layers)
