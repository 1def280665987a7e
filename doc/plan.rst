Durban-CMB plan
===============

Durban-CMB is the controller memory buffer and persistent memory region of a PCIe
Gen5 x8 NVMe SSD controller. Hosts and peer devices write submission queue
entries and small data into 32 KB of on-chip SRAM through the PCIe controller's
transaction layer on the west edge. The command processor reads them over an AXI4
subordinate and learns of new entries from a doorbell stream on the east edge.
On power fail the block writes every dirty byte to the back end through an AXI4
write manager, also on the east edge. We build it as one flat block in ASAP7 with
8 SRAM macros, at 1.0 GHz in Gen5, and one layout serves the gen5, gen4 and shift
modes. We had estimated about 50,000 cells. The planned size is corrected to
83,313 cells, the synthesis of the frozen RTL (section Cell count), and the
routed layout holds 98,709 cells of the design and 1,740 spare cells (run
final-6).

What is seen at the ports and registers, with every ordering outcome, is given in
Durban-CMB interface. This note gives how the block is built and why its sizes
are what they are. Figures name the run that produced them. Runs named synth-1,
synth-2, place-1, cts-1 and route-1 are the first recorded runs of the layout
flow. final-5 is the layout of the frozen RTL that release 1.0 (commit
032807c) signed off in its release run, release-1.0, after the whole
sign-off run signoff-3. final-6 adds the spare cells and moves the clock
roots to their ports. Release 1.1 is commit eb08794, and its release run,
release-1.1, rebuilt every stage from a clean clone to a layout identical to
final-6 and ended SIGNOFF PASS with the release bars, so the figures of
final-6 and release-1.1 stand for it. Bench and
check figures come from the make targets named with them, and the section
Verification gives the commit that each was run on.

Data flow and units
-------------------

The west request stream enters the ingress parser, which decodes each TLP, finds
its window and cuts it into line-sized beats with a byte mask per beat. Posted
writes and doorbells go to the merge-and-order unit. Reads wait in the
non-posted queue until every earlier posted write has entered the tracker, and
then go to the merge for the hazard check. Configuration requests go to the
register file. The merge holds each posted write in its tracker until it commits
to its bank. Read data returns west through the completion formatter and east
through the AXI subordinate's read channel. Each east channel crosses between
fclk and hclk through an asynchronous FIFO.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - clock
     - job
   * - cmb_ingress
     - hclk
     - header and window decode, byte masks, queue lookup over 16 range
       compares, non-posted queue of 8 so that posted writes pass waiting reads
   * - cmb_regs
     - hclk
     - register file, queue table, flush base, completer ID, error counters
   * - cmb_merge
     - hclk
     - tracker of TRACKER_DEPTH entries in four bank slices
       (cmb_tracker_slice), read slots, doorbell queue, bank scheduler
   * - cmb_bank x4
     - hclk
     - SRAM wrappers, issue registers at the macro, read-modify-write merge,
       byte-valid update, read data register
   * - cmb_cpl
     - hclk
     - CplD, Cpl and UR completions, completion buffer of 16 lines
   * - cmb_axi_sub
     - fclk
     - AXI4 subordinate, INCR bursts up to 16 beats, responses in request order
   * - cmb_flush
     - hclk, fclk
     - power-on zeroing, dirty groups, drain, sweep, flush data crossing,
       write manager, byte-valid clear after OKAY
   * - cmb_async_fifo
     - both
     - Gray-pointer FIFOs of 8 entries for east writes, east reads, B, R and
       doorbells
   * - cmb_clock_mux, cmb_fclk_mux, cmb_clock_gate, cmb_sync, cmb_reset_sync
     - raw
     - wrappers around instantiated cells (clock mux, ICG, two-flop
       synchronizer, reset synchronizer)
   * - cmb_sram_256x256, cmb_sram_256x32
     - hclk
     - wrappers around fakeram7_256x256 and fakeram7_256x32

Cell count
~~~~~~~~~~

The first synthesis (synth-1) ran with the tracker at its planned 32 entries.
Its units are set against the estimates below. Run synth-2 repeats the synthesis
at 16 entries and reports the merge unit and the total only. The last column is
the synthesis of the frozen RTL that final-5 is laid out from, also at 16
entries, and final-2 gave the same counts. Its units are those of the synthesis
report, which counts the tracker and the banks together in the merge unit. No
column counts the eight macros.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - estimate
     - synth-1, depth 32
     - synth-2, depth 16
     - final-5, depth 16
   * - merge, tracker and control
     - 24,000
     - 31,186
     -
     -
   * - merge, 4 banks
     - 5,600
     - 13,658
     -
     -
   * - merge total
     - 29,600
     - 44,844
     - 27,152
     - 27,076
   * - completion formatter
     - 2,000
     - 12,788
     -
     - 14,569
   * - flush engine
     - 2,000
     - 11,860
     -
     - 14,447
   * - ingress
     - 2,500
     - 7,681
     -
     - 7,648
   * - crossing FIFOs
     - 10,000
     - 13,594
     -
     - 13,627
   * - AXI subordinate
     - 2,000
     - 2,237
     -
     - 2,243
   * - register file
     - 1,200
     - 1,575
     -
     - 1,610
   * - top level, muxes, synchronizers
     - 100
     - 2,125
     -
     - 2,093
   * - total
     - 49,400
     - 96,704
     - 81,335
     - 83,313
   * - flops
     - about 23,000
     - 29,813
     - 24,813
     - 24,826

The parameter TRACKER_DEPTH (16 to 48) moves the size most. A sweep of depths in
synth-1 gave 81,374 cells at 16, 89,570 at 24, 98,043 at 32 and 118,433 at 48,
about 1,040 cells an entry against the planned 550. Even the shallowest depth
leaves the block far above 50,000, so we set TRACKER_DEPTH to 16, the end of the
accepted range nearest the planned count. The workload run still reaches 32.0
GB/s with east reads running at that depth (see Verification).

An entry stores about 297 bits (256 of data, a 32-bit mask, an 8-bit word and a
full flag), so it costs about 3.5 cells a stored bit. The ASAP7 flops have no
enable and only a QN output, and synthesis uses only DFFHQN cells because each
has a scan twin. Every stored bit therefore takes a flop and a hold mux, the QN
output adds inverters where the true value is needed, and the bit has its share
of the compares and the head select. The same rate accounts for much of the
other gaps. The completion buffer holds 16 lines of 256 bits (about 14,000 cells
at 3.5 a bit, against 12,788) and the flush data crossing 11 beats of 288 bits
(about 11,000 cells, against 11,860 for the whole flush engine). The estimates
had counted storage at under two cells a bit.

Corrected planned size
~~~~~~~~~~~~~~~~~~~~~~

We correct the planned size to that of the synthesis of the frozen RTL
(final-5), 83,313 cells, of which 24,826 are flops, at TRACKER_DEPTH 16. This is
1.67 times the first estimate of about 50,000 and stays under the ceiling of
100,000 cells in the sign-off limits. The per-bit rate above explains the gap
unit by unit. The completion formatter (14,569 cells), the flush engine (14,447)
and the east write crossing (7,431 of the 13,627 in the crossing FIFOs) are
mostly storage, and the merge unit holds the 16 tracker entries at about 1,040
cells each. The layout adds the clock trees, hold buffers and scan, which take
final-6 to 98,709 cells without taps, fill or spares. The 1,740 spare cells
(section Spare cells) come on top, 100,449 cells in all.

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
- A macro is enabled only in a cycle in which it is accessed, either written or
  read by its bank. A bank read (a read, a flush read or the first cycle of a
  partial write) enables both macros of the bank with their write enables low.
  The power and IR figures count a macro as active only in such cycles.

As a check, 4 banks x 256 words x 32 bytes = 32 KB, and 1,024 lines of 32
bytes. A full-beat stream keeps each bank busy one cycle in four, which leaves
three slots a bank for east reads and for flush clears.

Ordering
--------

The merge takes one west and one east request each cycle. The rules below produce
the outcomes listed in Durban-CMB interface, section Where requests meet.

- Writes to one line commit in arrival order. West and east requests to one line
  in the same cycle are ordered west first.
- A read takes a snapshot of the older writes to its line when it first meets
  the tracker and waits until they have issued. A later write to the same line
  can commit first.
- A doorbell for queue q takes a snapshot of the pending west writes of queue q
  and is sent east once they have been issued to their banks. Bank operations
  execute in issue order, so a later read sees them. Later writes never hold it
  back, and doorbells leave in arrival order.
- East writes belong to no queue.
- From pf_flush_req rising until it falls no write is accepted on either side.
  Writes already accepted commit before the sweep.

Tracker as built
~~~~~~~~~~~~~~~~

The tracker is split by bank into four slices of TRACKER_DEPTH / 4 entries, four
at depth 16. Each slice gives half of its entries to west writes and half to east
writes, so every entry has a single write port, and a write waits only for room
on its own side of its own bank. A queue of source bits keeps the slice's arrival
order, and the slice issues only from its head. Writes of one bank therefore
commit in arrival order, which is stricter than the same-line rule and needs no
older-write vector per entry. A west and an east write allocated in the same
cycle are queued west first.

- Each side has one read slot. A west read snapshots the valid entries of its
  bank that hold its word. An east read adds a west write to its line allocated
  in the same cycle.
- The doorbell queue holds eight doorbells, each with a snapshot of the pending
  west entries of its queue in all four slices. Four entries serve normal
  traffic. The other four are taken only while a flush blocks writes, by the
  doorbells that can still wait in the ingress (its west request, head and skid
  registers), so the writes behind them reach the tracker whatever db_ready
  does. The ingress takes a beat only while the doorbells queued and in the
  ingress are at most six, which binds only after a flush has left more than
  four queued.
- A snapshot drops an entry one cycle after the entry issues, from a registered
  copy of the issue vector, and its empty flag is registered beside it. The
  scheduler's grants therefore never reach the snapshot registers in the same
  cycle, and a snapshot taken on an issue edge still empties a cycle later.
- The scheduler gives each bank, in order of priority, the flush engine's
  operation, the west read, the east read and the slice's head write. The head
  write goes before the east read while a west write waits at the ingress
  output for that bank or the slice's west side is full. Room is registered, so
  a west side that filled behind an east read would otherwise hold the next west
  write to that bank for a cycle and drop tl_rq_ready (31.96 GB/s at random
  lines with four east reads queued). An east read can then wait as long as west
  writes to its bank arrive back to back. The flush engine uses the banks only
  while the tracker is empty (zeroing and sweep), so its registered requests
  always issue.

The ordering protocol was model-checked before cmb_merge was written, and the
pipeline model was later brought to the tracker as built (per-bank arrival-order
queues, the scheduler's priority, the snapshot drop one edge after issue), as
given in Durban-CMB ordering model. The as-built model finds no counterexample.

Pipeline and latency
--------------------

Edges of hclk are counted from the accept edge (0), at which the input register
at the west pins takes the beat. A full write passes parse (1), tracker allocate
(2), bank issue register (3) and commits at edge 4. A partial write reads the
macros at edge 4 and commits at edge 5.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - path
     - planned
     - as built
     - limit
     - measured by
   * - full write, accept to commit
     - 4
     - 4
     - 5
     - make check-commit-latency
   * - partial write, accept to commit
     - 5
     - 5
     - 6
     - make check-commit-latency
   * - read, accept to first completion beat
     - 7
     - 7
     - 8
     - bench latency_gen5, latency_gen4
   * - doorbell, Gen5
     - 8.0 ns
     - 9.221 ns
     - 11.0 ns
     - bench latency_gen5
   * - doorbell, Gen4
     - 11.0 ns
     - 12.236 ns
     - 17.0 ns
     - bench latency_gen4

Both the commit latencies hold in Gen5 and Gen4. The read transfers its first
completion beat at edge 7, as planned, one edge inside its limit, and the
doorbell keeps 1.78 ns in Gen5 and 4.76 ns in Gen4. The doorbell figures are the
worst over the phases that the bench sweeps. Benches before 1.4 rounded the read
figure up and printed 8 for edge 7.

Flush
-----

The flush writes only dirty 512-byte groups. A 64-bit dirty-group register holds
one bit per 16 lines, set when a write with at least one enabled byte enters the
tracker and cleared with the byte-valid words after OKAY. A beat with no enabled
byte leaves its group clean. The bench figure has every group dirty, so the skip
does not shorten it. It only makes an empty flush short.

pf_flush_req is registered on fclk at the east pins and then synchronized into
hclk by two flops. That register is the only flop that samples the pin, and the
done handshake and the east write block read it, so no two flops can take the
pin differently at one edge. In Gen5 a beat can still be taken at the 5th hclk
edge after the rise (the 4th in Gen4). Its port budget is counted from the mean fclk arrival, which
put the pin's signal at about 940 ps against the 1,000 ps bound of the crossing
(cts-1), so a synchronizer stage right at the pin could not be met. Every
layout from final-1 on has this register. East writes are blocked earlier, by
pf_flush_req synchronized straight into fclk.

The engine copies the flush base into its own register while it is idle, and
every burst of the flush is addressed from that copy. A CfgWr0 that changes the
base during a flush therefore moves only the next one.

After the block the flush engine drains. It waits until the ingress posted path,
the east write FIFO and the tracker have been idle for twelve cycles in a row,
because a beat taken on the fabric side just before the block can still be
crossing. It then sweeps the dirty groups one line each hclk cycle, visiting the
banks in turn.

Flush data crossing
~~~~~~~~~~~~~~~~~~~

Each swept line (256 data bits and 32 strobes, 288 bits) goes to fclk through an
8-entry asynchronous FIFO behind a 3-entry skid buffer on hclk. The sweep counts
its reads in flight against the free places of both before it issues a read. The
FIFO's free count lags its reads by about three cycles, and the skid entries
cover that lag, so the sweep keeps one line a cycle whenever the fabric side
drains faster than it fills, which is the Gen4 case. Burst addresses cross in a
4-entry FIFO of their own and write responses return in a 4-entry FIFO, so at
most four groups are swept and not yet answered. Each byte-valid clear after OKAY
goes to its bank in a cycle when the sweep is not reading that bank, so the
clears cost no sweep cycles. A response is judged by axm_bresp alone.

.. list-table:: Flush time of a fully dirty 32 KB
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - Gen4 (hclk 2 ns)
     - Gen5 (hclk 1 ns)
   * - planned estimate
     - about 2,222 ns
     - about 1,377 ns
   * - sweep, 1,024 lines
     - 1,024 x 2 ns = 2,048 ns (hclk binds)
     - 1,024 x 1.25 ns = 1,280 ns (east binds)
   * - as built (bench flush_gen4, flush_gen5)
     - 2,124.9 ns
     - 1,324.9 ns
   * - margin to 2,500 ns
     - 375.1 ns (15%)
     - 1,175.1 ns

The sweep itself takes most of the flush in both modes, and the request
register, the drain and the last response add about 77 ns in Gen4 and 45 ns in
Gen5. A response other than OKAY leaves its group dirty and raises pf_flush_err.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so clock
insertion does not eat them.

- West in Gen5: 1,000 ps - 400 ps outside (40%) - 30 ps uncertainty = 570 ps
  inside. Every west input goes straight into a register at the pins (the accept
  register above), and every west output leaves a register with no logic after
  it. In Gen4 the same paths have 1,140 ps.
- East: 1,250 ps - 625 ps outside - 37.5 ps uncertainty = 587.5 ps inside. The
  AXI, doorbell and flush ports are registered at the east edge the same way,
  pf_flush_req included.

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
- cmb_fclk_mux has the same structure with one ICG (u_icg_fclk, enable from the
  synchronized inverse of test_mode) and an OR2 (u_or_fclk) with its own AND2 of
  tclk and test_mode.

A rate switch takes traffic paused. The running side's enable falls within 3 of
its cycles and the ICG stops the clock after a whole pulse. The other side sees
that within 3 of its cycles and starts. The estimate was about 11 ns against 8
pclk4 cycles (16 ns). The clock mux bench (make check-clock-mux, final-5)
switched 16 times and measured at most 7.542 ns to Gen4 and 6.219 ns to Gen5,
with no hclk pulse high or low for less than 0.500 ns against the 0.45 ns
requirement.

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

The plan split the hclk insertion into 150 ps from the pclk pins to the tree
root and 230 ps of tree. The clock tree check measures insertion from the ports
and skew between registers that share a path, at the slow corner with 5%
derates. The trial tree ran on estimated wires after the first placement, and
the other figures are those of the routed and extracted layouts of final-5
and final-6.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - limit
     - trial tree
     - final-5
     - as built (final-6)
   * - hclk insertion, gen5
     - 380 ps
     - 343 ps
     - 300.1 ps
     - 292.9 ps
   * - hclk insertion, gen4
     - 380 ps
     -
     - 300.5 ps
     - 290.6 ps
   * - hclk skew, gen5 and gen4
     - 80 ps
     - 58 ps
     - 53.6 and 53.7 ps
     - 49.6 and 49.6 ps
   * - fclk insertion
     - 350 ps
     - 224 ps
     - 317.1 ps
     - 222.9 ps
   * - fclk skew
     - 80 ps
     - 39 ps
     - 34.4 ps
     - 31.8 ps

The tree builder of final-6 reports 189.0 to 198.8 ps of latency inside the hclk
tree (21,302 sinks, 898 buffers) and 133.3 to 141.9 ps inside the fclk tree
(3,519 sinks, 118 buffers). On final-5 the fclk mux stood under the test pins,
about 220 um of port wire from the fclk pin, and the fclk insertion kept only
32.9 ps in hand. With the mux 40 um from its port buffer (section Clock trees)
it keeps 127.1 ps.

Resets
------

por_n, hrst_n and frst_n are active low and asserted asynchronously.
cmb_reset_sync (DFFASRHQNx1 cells, asynchronous assertion, synchronous release,
not scanned) brings each into every domain that it resets. Every other register
uses a synchronous active-high reset from these synchronizers, because no ASAP7
scan flop has an asynchronous one. A ready output is gated by the synchronizer
output, so it is low from the moment the logic behind it enters reset.

A synchronizer output asserts at any point of the hclk or fclk period. Logic
that outlives a reset must not see that edge as data, or flops whose inputs
arrive at different times take different sides of it (the flush state could
split into the zeroing or a restart). So the asynchronous outputs of the west
and east synchronizers reach only the port readies and valids, the flops that
take a beat from the pins, and the handshake flops of the crossing FIFOs, each
of them reset by that output. Everything else reads a copy made by a two-flop
synchronizer in its own clock (u_sync_west_reset, u_sync_east_reset,
u_sync_fabric_reset), which asserts and releases on a clock edge. The copies
are held asserted by the power-on reset of their clock. make
rel14-check-async-inputs holds this on the RTL. The
ingress sees a west beat only when the gated pin handshake takes it, so a beat
offered while tl_rq_ready is held low by a reset, the zeroing or a flush is
never taken.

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
     - por_n or hrst_n into hclk, then its synchronous copy, held while west
       reads issued before the reset are still in the bank pipeline
     - ingress header and non-posted path, register file except flush base,
       completion formatter, west read slot of the merge
   * - h_rst_east
     - por_n or frst_n into hclk, then its synchronous copy, held while east
       reads are in flight
     - hclk side of the east crossings, east read slot of the merge
   * - f_rst_por
     - por_n into fclk
     - fclk registers that frst_n must leave alone
   * - f_rst_east
     - por_n or frst_n into fclk, then its synchronous copy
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
- The handshake's request and acknowledge flops are set and cleared
  asynchronously by their side's east reset synchronizer. In Gen4 hclk is
  stopped through power-on reset, and a power-up acknowledge left on the hclk
  side would otherwise end the fabric side's handshake early.

The outcome of each reset for traffic in flight is given in Durban-CMB interface,
section Resets.

Floorplan
---------

Core area
~~~~~~~~~

The outline is derived from the synthesized netlist, with every flop counted at
the area of its scan twin:

  core area = (cell area with scan flops + macro area) / 0.53, width = 1.6 x height

For the netlist of the frozen RTL the floorplan stage counted 15,127.6 um2 of
cells with scan flops and 12,576.5 um2 of macros (final-5), so the core needs
52,272 um2.
Rounded up to whole rows of 0.27 um and sites of 0.054 um this gives 670 rows of
5,360 sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first estimate
     - as built (final-5)
   * - core
     - 265 x 166 um
     - 289.44 x 180.90 um
   * - die (core + 2.16 um each side)
     -
     - 293.76 x 185.22 um
   * - starting utilization
     - 53%
     - 53.3%
   * - routed utilization, cells, taps and macros
     -
     - 55.99% (56.34% with spares, final-6)

Macros
~~~~~~

The macros stand in one row along the south edge, flush with the core, in bank
order from west to east: D0, V0 and V1, D1, D2, V2 and V3, D3. Each pair of
byte-valid macros is stacked in one 84 um column. The upper macro of each pair is
mirrored about its x axis, so that its lowest pin is not against the lower macro,
and stands 72 nm above it, the spacing of wide M4. Every macro pin is on its west
edge on M4, and each macro faces a channel of its bank logic, 15.12 um wide for a
data macro and 10.8 um for a stacked pair. Macros are never rotated.

- Row width: 4 x 33.25 + 2 x 8.36 = 149.72 um of macros and 66.96 um of
  channels between them. Of 289.44 um this leaves a logic column of about 36 um
  at each end of the south band, and the west one holds D0's channel.
- Northern band: 180.90 - 84 = 96.9 um over the full width, which holds the
  parser, tracker and register file.
- Soft blockages keep cells 2.16 um off each macro's pin edge and 4.32 um off
  its top (place-1), which took the global route from 158 tracks of overflow to
  none.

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

At one pin every four tracks an edge of 180.9 um has 942 places on M4 and 706 on
M6, about 1,650.

Routing
~~~~~~~

The macros block M1 to M4. Over them only M6 runs west to east (M5 and M7 run
north to south), 84 / 0.064 = 1,312 tracks. The 256-bit buses cross mainly in the
northern band (96.9 um gives about 2,000 M4 and 1,500 M6 tracks) and use M6 over
the macros for the rest. Signal wires use M2 to M7, with only vias to the cell
pins on M1, and the supply mesh alone uses M8 and M9 (final-5).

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
4 x 6 mW + 4 x 2 mW = 32 mW, which is 32 / 0.63 = 50.8 mA. We planned about 6 mV
for the mesh, 6 mV for the straps and 6.9 mV for rails and followpins. The
sign-off's IR check read a worst drop of 16.6 mV (2.64%) on VDD and 15.5 mV
(2.47%) on VSS, both at an hclk tree buffer over bank 2 (release-1.1), against
16.4 mV (2.61%) and 14.3 mV (2.26%) on final-5 (signoff-3). Its summary gives the worst drop per
rail, and the share of each layer has not been worked out, so the split itself
is unchecked.

Clock trees
-----------

Both trees are built on M5 and M6 with a double-width, double-spacing rule, in
SLVT buffers, from the OR3 of the hclk mux and the OR2 of the fclk mux (final-6).
The SRAM clock pins are taken off before the tree is built. Each is then given a
BUFx12f of its own beside the pin, fed from the level above the leaves, because
on a leaf net the macro's 25 fF clock pin made it the latest sink. Registers on
port paths are kept close to the mean arrival so that the port budgets above
hold.

The tree builder starts at the mux output and leaves the wire from each clock
pin to its mux alone, so the tree stage places the muxes and looks after
those wires itself. We hold every clock pin of the two muxes and their gates
(synchronizer flops, clock gates and the AND and OR gates) to the 60 ps of
the register clock pins at TT, because the roots are part of the trees.

- Before the tree is built, each mux moves onto the line from its port
  buffers to the mean of its registers, 40 um from the buffers. The placer
  had drawn both muxes under the tclk and test_mode pins on the north edge,
  so on final-5 the fclk clock ran 219 um of port wire west to its gate and
  the tree ran back east to its registers, which centre 67 um from the fclk
  pin. The gate read 152.8 ps at TT there.
- The tclk pin's buffer is a BUFx12f in SLVT like the other clock ports, and
  each mux's test clock gate gets a BUFx4f beside it, since it stands 113 um
  (hclk) or 216 um (fclk) from the pin. On a signal wire from the usual input
  buffer, tclk reached the fclk registers at up to 292 ps at FF, and shift
  hold repair put buffers onto east input paths that then missed gen5 setup
  by 20 ps (run root-1).
- The port nets and the tclk nets are marked as clock nets, so that later
  repair puts no buffer into them and the router keeps them on M5 and M6
  with the clock rule. The moved muxes' test_mode and por_n wires get
  repeaters from a design repair before the tree.
- With short port wires the tree stage's estimate reads the insertion 8 to
  10 ps above the routed figure (300.9 against 292.9 ps for hclk and 233.2
  against 222.9 ps for fclk on final-6), so the clock tree check passes at
  the tree stage as well as on the routed layout. On final-2 the long port
  wire had put the estimate 76 ps above.

Threshold voltages
------------------

Cells use RVT and LVT. SLVT is used on clock cells and on the paths that need it,
at most 32% of cells. Synthesis prices SLVT up and ends at 0.28% (232 of 83,313
cells), and the routed layout has 2.79% (2,804 of 100,449) after the clock trees
and repair (final-6).

Scan
----

Every one of the 24,778 functional flops of the placed netlist became a plain
muxed scan flop, in 16 chains cut by location after the first global placement
(final-5). The hclk tree holds 21,280 of them and the fclk tree 3,498, which is
2.26 chains' worth, so no split that keeps every chain on one tree comes within
5%. We therefore let one chain cross between the trees, as production blocks
do, and balance all 16 chains.

- Every chain holds 1,548 or 1,549 flops, one flop apart.
- 13 chains stay on the hclk tree and 2 on the fclk tree. The sixteenth is
  mixed: its first 401 flops are the westmost fclk flops, and its other 1,148
  are the hclk flops nearest to them.
- In the mixed chain a lockup latch (scan_lockup_latch, a DLLx1 that is
  transparent while its clock is low) follows the last fclk flop. It is placed
  beside that flop and clocked from the same fclk leaf, so the first hclk flop
  behind it keeps half a tclk period of hold in shift, whatever the skew
  between the two trees. Shift hold across it is timed at FF in the shift mode.
- At most one chain may be mixed, and a mixed chain must change tree exactly
  once, through such a latch. The floorplan and scan check holds this rule.
- Shifting the longest chain takes 1,549 x 10 ns = 15.5 us.
- No chain ends on a synchronizer's first stage, and the clock mux and reset
  synchronizer flops are not scanned.
- scan_en gets a buffer tree, built by the repair of fanout at placement.
- In shift the ICG enables of pclk5, pclk4 and fclk are low, so only tclk clocks
  the registers, and macro chip enables are low.

Spare cells
-----------

The block carries spare gates spread over its core, so that a small
functional change after the base layers are fixed can be made in metal only.
We size them for a change of about 50 gates anywhere in the standard-cell area
with every gate it needs within about 30 um.

The mix follows the combinational cells that the frozen netlist uses most
outside its storage muxes: inverters (18,097 INVx1), two-input gates (799
OR2, 520 NAND2, 480 AND2, 328 NOR2), AO21 (1,398), OAI21 (336) and OAI22.
ASAP7 has no two-input multiplexer cell, so an AO22 with a spare inverter
serves as one. A cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - count
     - inputs
   * - INVx2
     - 5
     - 5
   * - NAND2x1, NOR2x1
     - 3 each
     - 12
   * - AND2x2, OR2x2, AO21x1, AOI21x1, OAI21x1
     - 2 each
     - 26
   * - OAI22x1, AO22x1
     - 2 each
     - 16
   * - BUFx2
     - 1
     - 1
   * - TIELOx1
     - 3
     - drives 20 inputs each

- Sixty clusters stand on a grid of 10 columns by 6 rows over the core, each
  at the centre of its grid cell (28.94 x 30.15 um). A cluster whose point
  falls on a macro is moved to the nearest free point beside it.
- The clusters are placed after the first global placement and the scan
  stitching, before port buffering and repair. Every input is tied low,
  outputs are left open, and the cells and their tie nets are held from
  repair (dont_touch). Their names give the cluster and the cell, for example
  spare_03_01_nand2x1_0 and spare_03_01_tie_0.
- With 16 gates a cluster, 37% of row points found 50 spare gates within 30 um
  and the median point 48. With 26 gates the routed layout of final-6 gives at
  least 26 within 30 um (at the core's corners), 52 at the 5th percentile, 78
  at the median, and 50 or more at 96.5% of row points. No row point lies
  farther than 22.1 um from a cluster.
- The spares add 1,740 cells (1,560 gates and 180 tie cells) and 154.0 um2,
  0.29% of the core.
- We carry no spare flops. A spare flop needs a clock, and on a tree leaf it
  is a sink that the tree balances around, while an unclocked one is an
  unclocked register in every mode's constraints. It also needs a place in a
  scan chain, which moves the chains' balance. A change that needs a new
  register therefore needs new base layers in this block.

The floorplan and scan check holds the count of each kind, the master and
placement of every spare, the ties, and a largest distance of 25 um from any
row point to the nearest cluster, at placement, the tree stage and routing.
It was seen to fail with the clusters of two neighbouring columns removed
on final-6 (348 cells missing, and 46.5 um from a row point to the nearest
cluster).

A metal fix lists the spare gates that it connects, one instance a line, and
the check reads that list with --spares-used. A listed spare must drive at
least one input or port outside the spares, directly or through other listed
spares. Each of its inputs must sit on a net with one driver, which may be a
tie cell of any cluster where the fix holds the input at 0. Every spare that
is not listed stays tied off as above, and a tie cell may also hold an input
of another cell at 0. The spares that the layout shows connected must be the
listed ones. The check prints the spares used and left by kind, each cluster
that gave a spare, and each kind that a cluster has used up. It was seen to
fail on copies of final-6 with a connected NAND2 left off the list, with a
listed spare still tied off, and with a listed spare whose input was on no
net or on a net without a driver. It passed with the NAND2 connected and
listed.

Layout as built
---------------

final-6 is the frozen RTL laid out by the flow of commit fb95614 from
synthesis on. Against final-5 (the flow of commit 55218ab, release 1.0) it
adds the spare cells and moves the clock roots to their ports. Its detailed
route ends with no violation and no antenna violation. Each mode and corner
was timed on extracted wires in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - final-5
     - final-6
     - limit
   * - cells, no taps, fill or decap
     - 98,180
     - 100,449
     -
   * - of which spare cells
     - 0
     - 1,740
     -
   * - design cells
     - 98,180
     - 98,709
     - 100,000
   * - setup WNS, gen5 slow
     - +21.2 ps
     - +14.2 ps
     - 0
   * - setup WNS, gen4 slow
     - +47.7 ps
     - +63.5 ps
     - 0
   * - setup WNS, shift slow
     - +433.6 ps
     - +290.0 ps
     - 0
   * - hold WNS, fast corner, every mode
     - +7.4 ps
     - +7.4 ps
     - 0
   * - hold WNS, slow corner, every mode
     - +23.1 ps
     - +23.2 ps
     - 0

The figures are the flow's own timing. The sign-off's timing of final-6 reads
+37.8 ps of setup and +7.4 ps of hold (run slack-6), against +37.6 and +7.1 ps
on final-5. No path misses setup or hold in any mode or corner. The worst
setup path in gen5 runs from the doorbell head register of queue 0 to the
used count of the doorbell FIFO, and in gen4 from the axm_awready port into
the flush FIFO. The worst hold path at the fast corner is a scan path from
the east write FIFO's read pointer into a tracker data register. The SRAM
pins, which missed hold in the first timing of route-1, have met it in every
layout since the hold repair on the routed layout was added in that run.

Metal fix 1
-----------

Release 1.2 changes two register behaviours in the metal layers only, on the
routed layout of release 1.1 (final-6). A CfgWr0 to ERR_UR or ERR_DROP clears
the count only when its First DW BE enables byte 0 or byte 1, and BLOCK_ID
reads 0x434D_4202, its low byte being the layout revision (Durban-CMB
interface, section Registers). rtl/ stays as it is, so make still rebuilds
final-6 unchanged. The fix is built in five steps by ``eco/eco.mk``:

- The RTL and bench patches in ``eco/`` are applied to a copy of rtl/, tb/ and
  design.json under ``build/eco1/src``, and the patched RTL is synthesized as
  the base RTL is.
- ``flow/eco_derive.py`` finds, by the solver, the registers of u_regs whose
  next state differs between the routed base netlist and the patched
  synthesis, and searches the base netlist for the point and the spare gates
  that mend the most of them at once. Its patch list holds the gates and the
  load pins to move. A gate that loses all its loads would keep its inputs
  on their nets.
- ``flow/eco.tcl`` reads the routed base database, takes for each gate the
  nearest free spare of its master over all clusters, moves the pins and
  routes the touched nets again. New guides keep to M2-M4.
- The fix layout gets its own GDS, picture and hand-off views, which are the
  views of release 1.2.
- The project's checks run on the fix layout: the floorplan and scan check
  with the list of spares used, the clock tree check, scan shift, the RTL
  benches with the patched register file, cells and the clock mux bench.

The patch is three spare gates of cluster 01_04 (an AO21, an INV and an AND2)
and five moved load pins (run eco1-1). 14 nets changed: the 13 whose pins
changed and one neighbour that the router moved. No cell was added, removed,
moved or resized. M1 to M4 changed, and so did M5 and V4 for one 2.2 um step
of the AO21 output; V5 to M9 did not. The base layers are those of final-6.
Setup of the 34 changed registers moved by 0.6 ps at most, and the paths
through the new nets have +89.0 ps of hold at the fast corner.

The fix has its own sign-off configuration, durban_cmb-eco1, with the same
locked limits and the modes, macros, power feeds, structure, scan and crossing
entries that both configurations include. Its design names the patched copy
of the RTL and bench, and its [frozen] table holds the fix layout to final-6:
ports, pins, pin order, outline, base layers and clock tree, with V5 to M9
unchanged. Its goals hold cells added, removed, resized and moved at 0, and
nets rerouted at 14 at most, the 13 nets whose pins the patch changes (three
spare outputs, three nets that gain a spare input or a load, four that lose
a load and the three tie nets of the cluster) and one for the router's
repairs around them. The bound of 14 was set after run eco1-1, which rerouted
exactly those 13 nets and u_regs/_1188_, whose wire the router moved, so it
records that run and was not derived ahead of it.

10-bit tags
-----------

Release 1.3 returns the whole 10-bit tag of every non-posted request in its
completion (PCI Express Base Specification, Transaction Descriptor, Tag).
Tag[9] is DW0[23] and Tag[8] is DW0[19] of the request and of each completion
beat's header. The change needs 30 new registers, which the metal layers can't
give, so it is made as an ECO on all layers of the routed layout of release
1.2 (eco1-1). rtl/ stays as locked, and make still rebuilds the 1.1 and 1.2
layouts unchanged. The second RTL patch in ``eco/`` is applied after the
metal fix's to a copy of its own under ``build/eco2/src``.

The patch keeps every register of 1.2 under its name and function. Widening
the tag field of beat_t, request_t or command_t would shift the flat bit
index of about 1,190 registers of head, skid, np_entries and commands, so
Tag[9:8] is held in new registers beside the structs:

=================================  ==========  ===========================
Registers                          Count       Beside
=================================  ==========  ===========================
u_ingress/head_tag_high            2           head, Tag[7:6]
u_ingress/skid_tag_high            2           skid, Tag[7:6]
u_ingress/np_tag_high              16          each np_entries entry
u_ingress/cpl_cmd_tag_high         2           cpl_cmd_tag[7:6]
u_cpl/commands_tag_high            8           each commands entry
=================================  ==========  ===========================

The existing registers u_cpl/tl_cpl_hdr[23] and [19], which had a constant
next state, take Tag[9:8] of the current command, and u_regs/reg_rdata[0]
gives BLOCK_ID's new layout revision 0x03.

The ECO is built in these steps by ``eco/eco2.mk``:

- The patched RTL is synthesized as the base RTL is.
- ``flow/eco2_derive.py`` reads the routed netlist of 1.2 and the patched
  synthesis. It first shows that every register of 1.2 is in the patched
  netlist under the same name (the lockup latch aside, which the layout
  added), and that only the three registers above have a new next state,
  by simulating both netlists from the same register states and inputs over
  32,768 patterns. It then walks back from the D pins of the new and changed
  registers through the patched netlist and stops at the first net whose
  values equal a net of 1.2, preferring among equal nets those of the
  neighbour's own next-state cone. So each hold mux takes the select of its
  neighbours. The patched 1.2 netlist is simulated again on other patterns
  and must equal the patched synthesis at every register and macro pin.
- ``flow/eco2.tcl`` places the new cells into the routed database of 1.2 and
  routes the changed nets (see below).
- The ECO layout gets its own GDS, picture and hand-off views, which are the
  views of release 1.3.
- The project's checks, the equivalence check against the patched RTL and
  the patched bench run on the ECO layout.

The derivation gives 30 registers, 64 logic cells, 2 port buffers and 3
moved load pins, and its cones read 52 nets of 1.2.

The layout stage works on the routed database of 1.2 in five sessions:

- It removes the fillers within 10 um of each target, locks every cell of
  1.2, and places each new register beside its neighbour, each port buffer
  at its pin and each logic cell at the middle of the pins it joins. The
  detailed placer then moves only the new cells, and the stage stops if a
  cell of 1.2 has moved. Fillers that no new cell covers go back, and the
  gaps are filled again. A free spare of the same function within 10 um
  stands in for a logic cell.
- Each new register takes the hclk leaf net, the scan enable and the place
  in its chain of its neighbour, so it joins the chain right after it. A
  leaf that would pass 64 sinks or 50 ps of slew would get a clock buffer
  of its own.
- Hold on the new paths is repaired at the fast corner in one session for
  each mode, with delay cells on new nets and pins only and a margin of
  10 ps on global routes. Several modes in one session mix their clock
  latencies.
- The changed nets are routed in detail with their old wires kept, and
  every signal net is held between M2 and its own top layer, at least M4.

Run eco2-1 added 96 cells (30 registers, 60 logic cells, 2 port buffers
and 4 delay cells) and used 5 spares. No cell of 1.2 moved, and 652 fillers
gave way. 219 nets changed their pins and 24 neighbours their wires. Masks
M1 to M5 and V1 to V4 changed. M5 changed on two leaf nets, and also on
seven signal nets that gain loads in the crowded west corner, where the
router extends their M5 trunks (``eco/eco2_m5_nets.txt``). That misses the
aim of M5 changes on leaf nets only. V5 and M6 to M9 are unchanged. The
flow's worst slacks equal those of 1.2 in every mode and corner, and the
new paths have +63.1 ps of setup and +8.2 ps of hold.

ECO bounds
~~~~~~~~~~

The [frozen] goals of durban_cmb-eco2 are derived from the patch list before
the layout run. No cell of 1.2 may move, be removed or be resized. Cells
added are at most 132:

- 96 from the patch (30 registers, 64 logic cells, 2 port buffers), fewer
  where a spare stands in for a logic cell.
- 6 delay cells on the two new port paths. Hold from the west pins needs up
  to three delay cells after a tl_rq_hdr port buffer in 1.2 (9 of 94 read
  header bits have three, none more).
- 30 delay cells, one on each new scan link. In 1.2, 1,131 of 24,778 scan
  inputs are fed through a delay cell, so one a link is a generous bound.

Nets rerouted are at most 280:

- 96 new nets from the patch outputs (30 QN, 64 logic, 2 port buffers), and
  up to 36 for the delay cells.
- 52 nets of 1.2 that the new cones read, the 2 port nets, and the 3 D nets
  that lose a load.
- Up to 30 clock leaf nets and 30 scan enable nets that gain a pin, and 30
  scan links whose load moves to a new register.

This sums to 279, and one more is left for the router's repairs.

Repairs (release 1.4)
---------------------

Release 1.4 is a new layout of the 1.3 function with six repairs and a change
of the bank scheduler. The RTL is rtl/ with the two patches of 1.3, then
``rel14/rtl.patch`` and ``rel14/revision.patch`` (layout revision 0x05, BLOCK_ID
0x434D_4205), and the bench takes ``rel14/bench.patch`` on top of the 1.3 bench.
make writes the copy under ``build/rel14/src``. The changes touch the ingress,
the merge, the flush engine, the AXI subordinate, the crossing FIFOs and the
top, so a new layout is simpler and safer than an ECO on the routed 1.3. It is
laid out in the outline of 1.3 (670 rows), with every pin taken from the 1.3
DEF (``rel14/pin_places.txt``), so the block replaces 1.3 at the top unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - fault in 1.3
     - cause
     - repair
   * - a flush hangs while db_ready is low
     - the drain waits for the ingress, where a doorbell waits behind the full
       doorbell queue and holds the writes behind it
     - four more queue entries for doorbells still in the ingress during a
       flush (see Tracker as built)
   * - B waits for R, and a flush hangs with axs_rready low
     - the east request port turned its write preference over only when a
       request was taken, so a read held for R credit kept the port
     - the preference also turns over when the presented request is not taken
   * - a FLUSH_BASE write during a flush moves the rest of it
     - bursts were addressed from the live flush base
     - a copy of the base taken while the engine is idle (see Flush)
   * - ERR_DROP counts a TLP that hrst_n cut
     - the ingress mode is reset by por_n only, so the first beat after the
       reset was taken as tl_rq_sop inside a write
     - a flag set by the west reset keeps that first beat from counting
   * - frst_n reaches the flush state and error flops as data
     - an asynchronously asserted reset read as data by flops that it does not
       reset, in every unit (232 registers on 1.3)
     - synchronous copies of the resets for all logic but the port handshakes
       (see Resets)
   * - pf_flush_req sampled by six fclk flops
     - the done handshake and the status synchronizer read the pin
     - the pin register alone samples it

The bank scheduler change keeps full-beat throughput at 32.0 GB/s when west
writes go to random lines and the east keeps reads queued (see Tracker as
built). A deeper tracker was the other way. At 24 entries the bench still saw
up to two low ready edges, and 32 entries met the figure for about 5,000 more
flops (2,900 um2 in a quick synthesis of the merge unit), while the scheduler
change adds about 25 cells and no flop.

The bench cases of 1.4 each fail on the RTL of 1.3, and ``make
rel14-bench-base`` holds this: workload, flush_gen5, flush_gen4, ordering
and reset_west fail there, and the workload run gives 31.96 GB/s.
``checks/async_inputs.py`` covers the two faults that a zero-delay simulation
can't show. It elaborates the RTL and lists every register that reads a reset
synchronizer's asynchronous output through logic without being cleared by that
reset, and every asynchronous pin sampled by more than one flop of a clock or
through logic. It lists 232 registers on 1.3 and none on 1.4, and ``make
rel14-check-async-inputs-fault`` shows it failing on a copy of 1.4 whose flush
abort reads the asynchronous output again.

Clock gating (release 2.0)
--------------------------

Release 2.0 is a new layout of the 1.3 function in which synthesis turns the
registers' shared enables into integrated clock gates. Every stored bit of 1.x
is a flop with a hold mux and is clocked in every cycle. The function is that
of 1.3 with a third patch, ``rev2/revision.patch``, which sets the layout
revision to 0x04 (BLOCK_ID 0x434D_4204) in the RTL and the reference model. The
patch applies after the two patches of 1.3 to a copy under ``build/rev2/src``,
and ``make rev2-revision-check`` holds it to those two lines. rtl/, the 1.x
patches and the 1.x layouts stay as they are.

Baseline
~~~~~~~~

Run baseline-power (``runs/baseline-2.0.rst``) gives the power of the 1.3
layout by kind. Outside the macros, registers and the clock network take 86%
of 39.97 mW, and register power is almost all internal power, drawn on every
edge whether the register loads or not.

=============  ========  =====================================================
kind           mW        note
=============  ========  =====================================================
macros         54.79     32.0 mW of it is the limits' active macro power
registers      23.25     22.36 mW in the 23,946 bits behind an enable
clock network  11.15     tree buffers, port buffers and the clock muxes
logic          5.58
total          94.77     equal to signoff-eco2
=============  ========  =====================================================

The storage with one enable for each entry, line or beat holds most of the
enabled bits:

==================================  ======  =======  ===============  ===========
group                               bits    enables  bits per enable  register mW
==================================  ======  =======  ===============  ===========
tracker entries                     4,792   16       297 / 302        4.40
completion lines                    4,096   16       256              3.87
crossing FIFO storage (8 FIFOs)     7,336   56       1 to 304         6.34
bank issue and read registers       2,396   12       5 to 301         2.52
non-posted entries                  904     8        113              0.85
flush skid beats                    864     3        288              0.82
commands                            396     4        99               0.37
configuration registers             388     35       10 to 20         0.37
==================================  ======  =======  ===============  ===========

The hold muxes of 1.3 take 3,527.1 um2, 13.7% of the synthesized area, and
that is what gating can save in area. The power goal (84.0 mW) needs about
11 mW, which only the register and clock power of the large storage groups
can give.

Scheme
~~~~~~

- Synthesis (``tools/synth_gated.tcl``) infers ICGx5_ASAP7_75t_R gates for
  enables of 4 to 32 bits. Registers keep their names under the register
  policy keep, so the register-by-register checks still pair them.
- ICGx5 drives 30.6 fF at 60 ps output slew at TT (40 ps input slew, the
  kit's Liberty), against 25.3 fF for ICGx4 and 19.1 fF for ICGx3. A scan
  flop's clock pin is 0.48 fF, and a cluster of 32 flops adds about 0.3 fF
  of wire a pin, so 32 pins load it with about 25 fF. 32 bits also divide
  the 256-bit lines and beats evenly.
- A gate is 0.32 um2 against 0.147 um2 for the mean hold mux of 1.3, so it
  saves area from three bits on. Four is taken as the fewest.
- Each gate's enable is one entry's, line's or beat's load condition, so a
  gate never serves bits of two.
- The gate's test enable (SE) comes from scan_en, through the scan_en buffer
  tree that electrical repair builds, so every gated register shifts. The
  floorplan step connects it (``flow/clock_gates.tcl``), and the floorplan
  check holds it. The gates are not in the scan chains.

These registers keep their hold mux (``rev2/gate_exclusions.txt``):

===============================================  ===============================================
registers                                        reason
===============================================  ===============================================
clock mux and fclk mux                           their flops time the glitch-free switch
synchronizer and reset synchronizer stages       a gate would add a clock path to the crossing
crossing FIFO pointers and handshake flops       as the synchronizers, and they load every cycle
west port registers (head, skid, tl_rq_ready,    the port registers must arrive within 30 ps of
completion output) and east port registers       their mean, which a gate's delay would spread
(write manager, flush handshake)
===============================================  ===============================================

The scan lockup latch is added by the layout and is never gated.
Synthesis also keeps the hold mux of any enable that it finds late or not
timed.

Placement and tree
~~~~~~~~~~~~~~~~~~

- After global placement each gate moves to the middle of the clock pins that
  it drives, found by query, and detailed placement legalizes it there.
- The tree step builds the trees behind the gates first, with every gated net
  listed, and then the two root trees, which then see the gates' insertion.
  Built in one call, the gated registers came about 80 ps after the ungated
  ones at SS on the first gated placement.
- The flow's shift sessions read ``rev2/shift_flow.sdc``, which holds scan_en
  high at the scan flops' SE pins only. With scan_en held at the port, the
  layout tool's timer would pass no clock edge through the gates and leave
  every gated register untimed in shift. The sign-off and the hand-off views
  keep ``constraints/shift.sdc``.
- The outline is derived again at 53% and 1.6 to 1, and the pins keep the
  sides and order of 1.3.

Verification
------------

The self-checking top-level testbench is written from Durban-CMB interface and
checks every output against a transaction-level reference model. It has twelve
runs, and make bench repeats por, latency_gen4 and flush_gen4 from four random
register starts and from all ones, because a crossing whose clock is stopped
through power-on reset keeps its start state (R21). On commit db890f6, whose RTL
is that of the frozen commit 2687233, all 27 runs pass in 24.5 s together. The
sign-off's bench check runs the twelve on the RTL, and its gate-level check on
the synthesized and routed netlists from three random starts and all ones
(signoff-3, and 24 of 24 again in release-1.1 on final-6).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - covers
     - result
   * - workload
     - Gen5 full-beat throughput with east reads, power activity
     - pass, full_beat_gbps 32.000
   * - latency_gen5
     - read and doorbell latency in Gen5
     - pass, 8 cycles, 9.221 ns
   * - latency_gen4
     - read and doorbell latency in Gen4
     - pass, 8 cycles, 12.236 ns
   * - flush_gen5
     - empty flush, flush of a fully dirty memory, error response and resend
     - pass, flush_gen5_ns 1,324.9
   * - flush_gen4
     - as flush_gen5, in Gen4
     - pass, flush_gen4_ns 2,124.9
   * - rate_switch
     - rate switch each way with traffic paused, order kept across it
     - pass
   * - reset_west
     - hrst_n right after a write beat is accepted, during a flush with a
       non-zero base, first access after release
     - pass
   * - reset_east
     - frst_n with doorbells in the crossing and bursts cut, during a flush,
       first access after release
     - pass
   * - power_fail
     - flush during traffic, writes held until pf_flush_req falls, writes after,
       a second request right after an error (R20)
     - pass
   * - ordering
     - partial merges, same-line collisions of the two sides, doorbell
       snapshots, eight reads outstanding while posted writes pass, Gen4 east
       reads beside a stream of east write bursts
     - pass
   * - errors_config
     - registers, unsupported and malformed requests, ninth non-posted request,
       AXI SLVERR, beats with no strobe
     - pass
   * - por
     - por_n in mid-traffic, first access as por_n rises, readies within
       1,000 ns, shift mode entered and left with a completion and a doorbell
       held
     - pass

The metal fix's bench patch adds its tests to errors_config, since the
sign-off allows twelve runs. Each counter gets a CfgWr0 with First DW BE
0000, 0001, 0010, 0100, 1000, 1100 and 1111 over a count of three, once alone
and once with one error accepted just before the write and six after it,
each followed by a CfgRd0, and BLOCK_ID is read once more. A write that does
not clear must leave exactly the errors sent, and a clearing write with
errors around it may read any count that the interface leaves free. On the
patched RTL all 27 runs of ``make eco1-bench`` pass, in 17.1 s. On the base RTL
errors_config fails with 20 failures (``make eco1-bench-base``), and the
gate-level runs pass on the fix netlist (signoff-eco1).

Every run also checks the macro enables against the rule in section Memory
organisation. The models of the macros note each macro's chip and write enables
at every edge of its clock, and between edges the byte-valid model compares them
with those of its bank's data macro. An enable without a write must be a bank
read, which enables both macros, so either both are read or neither is. A run
fails on the first edge that breaks this, and also when the watch has judged no
edge in some bank. The bench arms the watch when por_n rises and again when shift
ends, and each bank lets four edges pass first, because its issue registers hold
start or shift values until hclk has run. The models reach the bench through a
package rather than hierarchical names, so the check runs unchanged on the
netlists. It cannot tell a bank that reads both macros in an idle cycle from a
real read, because the bank's read request is not seen at the macro pins. With
the watch all 27 runs of make bench pass, in 26.4 s together, and each judges
between 702 and 11,112 edges in every bank. The sign-off's gate-level check
passes all 24 runs with it on the synthesized and routed netlists
(signoff-3 and release-1.1).

The project's own checks cover what the ports cannot show or the sign-off does
not measure. Each is a make target, and each is planted with a fault in the
sign-off configuration ([[fault]]) that it must catch in every whole run.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - make target
     - checks
     - result
   * - check-commit-latency
     - data macro write enables, full beats within 5 and partial beats within 6
       hclk cycles, Gen5 and Gen4
     - pass, 4 and 5 cycles
   * - check-doorbell-order
     - no doorbell enters the east crossing or leaves at db_valid before every
       earlier write of its queue is in its data macro, under reads that hold
       writes back, Gen5 and Gen4
     - pass, 560 doorbells, held at most 15 hclk (Gen5) and 34 (Gen4)
   * - check-four-state
     - simulation from unknown registers and macros through the three resets,
       no unknown control output, no macro word left non-zero after zeroing
     - pass, 33 outputs
   * - check-clock-mux
     - shortest hclk pulse and restart time of each rate switch, clocks off in
       test mode
     - pass, 500 ps, 7.54 and 6.22 ns
   * - check-scan-shift
     - order, length and inversion of all 16 chains in the latest layout, then
       a shift through every chain with pclk5, pclk4 and fclk running
     - pass on the routed layout of final-6, 1,548 or 1,549 flops a chain
   * - check-cells
     - design cells against the 100,000 ceiling, with the spare cells counted
       beside them, SLVT share against 32%, utilization of the layout
     - pass on final-6, 98,709 design cells and 1,740 spares, 2.79% SLVT,
       56.34%
   * - floorplan_check (make place, make route_check)
     - utilization, keep-outs, pin sides and layers, macro orientation and
       stacking, scan swap, scan chains, their balance and the one mixed
       chain, and the spare cells (count of each kind, ties, reach of 25 um)
     - pass on final-6, 16 chains 0.1% apart, one mixed, spares within
       22.1 um
   * - clock_tree_check (make cts, make route_check)
     - insertion from the ports and skew per domain, gen5 and gen4, and the
       slew at every clock pin of the two muxes at TT in gen5, gen4 and shift
     - pass on final-6 at the tree stage and routed, 292.9 and 222.9 ps,
       49.6 and 31.8 ps, 18.1 ps at the worst mux pin; fails on final-5 at
       152.8 ps
   * - equivalence
     - the placed netlist of the flow against the RTL
     - proved in CI, and by the sign-off's equiv and rtl checks (signoff-3,
       release-1.1)
   * - model
     - the message model and the pipeline model of the tracker as built, then
       15 planted faults that must each stop on their own error
     - pass in 3 min 49 s on 4 threads, see Durban-CMB ordering model

The own checks and their figures come from ``make checks check-clock-mux`` and
``make route_check`` on the layout of final-6 in ``build/`` (commit ab15b22
for the cell check, 2a620c8 for the clock tree check), and were run again in
the release run of release 1.1. make ci runs the
sign-off's function checks, placement with its floorplan check, the constraint
check, equivalence, the early sign-off, and the commit latency, doorbell order,
four-state, clock mux and cell checks.

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench against each, from a start of all ones where
the run without a mutant passes from there. The whole run signoff-3 caught 28
of 30 and 18 of 20, against bars of 85% and 70%, and left 14, 28, 94 and 100.
Its bench had the macro enable watch but not yet the write bursts without
WLAST. With both, the function checks run again on commit 4f56691 (func-4)
catch 28 of 30 and 19 of 20 and leave 14, 28 and 94. No design change was made
to remove a mutant.

The verdicts on the survivors rest on the proofs and bench runs of
tests/cases/mutants/run.sh, which takes about 9 minutes and is not part of CI.
The patches there give each mutant as a change of the RTL, applied to a copy.
Each proof lets hclk and fclk run or stop at any step and leaves resets and
traffic free, from power-up with por_n low as the interface asks. Each is also
run on a broken input, where it must fail, and a cover run shows that the case
it rests on is reached (the power-on reset released while the west reset is
held, and traffic passing after an east reset).

.. list-table::
   :header-rows: 1
   :widths: 11 27 16 46

   * - mutant
     - change in the RTL
     - verdict
     - proof or run
   * - 104 (control)
     - cmb_bank.sv:124, valid_enable of bank 0 stuck at 1, so the byte-valid
       macro is enabled in every cycle
     - caught
     - The mutant check caught it with test=rate_switch, the first run it
       tries (384 edges with a macro enabled and no access). With valid_enable
       tied high in every bank (m104_valid_enable.patch) all 27 runs of make
       bench fail.
   * - 100 (control)
     - cmb_axi_sub.sv:138, aw_waiting_length never loaded, so every write burst
       takes the start value of the length register
     - caught
     - From all ones the length holds 255, so a burst ends on axs_wlast alone.
       Durban-CMB interface, section AXI4 subordinate, ends a burst on beat
       axs_awlen + 1 when axs_wlast is still low, and test=errors_config sends
       a 4-beat burst that way. The mutant check caught 100 there on the
       final-4 netlist, with no B for the burst after 2,000 ns. On the patched
       RTL (m100_burst_length.patch) errors_config fails from all ones, and
       ordering from a zero start, where the length is 0 and a B leaves before
       the last beat of its burst.
   * - 94 (control)
     - cmb_async_fifo.sv:120, rd_request left out of rd_hold in
       u_flush.u_fifo_result
     - equivalent
     - Proof fifo_miter, task result: the mutated FIFO and the original, side by
       side with the east reset synchronizers and the east read hold, give the
       same value on every output at every instant. Both sides of this FIFO are reset by
       por_n and frst_n together, so the read side never has its own request up
       with nothing else holding it. With the read side reset from hrst_n alone
       the proof fails at step 30.
   * - 28 (all)
     - cmb_async_fifo.sv:80, the write-side request flop of
       u_flush.u_fifo_address clocked on the falling edge of hclk
     - not equivalent cycle for cycle, no change at the ports that the
       interface constrains
     - The request falls half an hclk cycle early at the end of the reset
       handshake, and the fabric side can leave its hold one fclk edge sooner
       (counterexample of fifo_miter, task address). Durban-CMB interface,
       section Resets, gives only bounds for that time. Proof address_fifo
       holds for the FIFO and for the mutant: a side leaves its hold only after
       both sides were held at once, the FIFO holds at most four words, and
       every word read was written since both sides were last held together,
       once and in order. A FIFO whose sides clear on their own resets, without the
       handshake, fails at step 14 with a word read from an empty FIFO.
   * - 14 (all)
     - cmb_reset_sync.sv:35, u_reset_h_por.rst_out stuck inactive
     - equivalent
     - In the flat design that the mutant check changes, this net feeds only
       the 24 terms rst_por | rst_west and rst_por | rst_east (12 lines of
       cmb_merge, cmb_bank and cmb_flush). Every other use of h_rst_por reads
       the true output of the synchronizer. Proof reset_order: from power-up,
       h_rst_por is never asserted unless the hclk west and east reset
       synchronizers are too, so each term equals its other operand. With the
       west synchronizer fed from hrst_n alone the proof fails at step 0.

The draw on the 1.4 RTL (function run rel14-fn-1) caught all but four, and its
mutant check passed. Two of the four are caught by cases added to the 1.4 bench
after that run, and the verdicts on the other two rest on
tests/cases/mutants/run_rel14.sh (``make rel14-check-mutant-proofs``), which runs
on the 1.4 copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 11 27 16 46

   * - mutant
     - change in the 1.4 RTL
     - verdict
     - proof or run
   * - 28 (all)
     - cmb_merge.sv:301, the west write term of write_first stuck at 0 in bank
       3, so a waiting write of bank 3 yields to an east read until the bank's
       west side is full
     - caught
     - Durban-CMB interface, section AXI4 subordinate: a bank serves a waiting
       west write before an east read. The workload run sends 256
       back-to-back full beats to one bank with four east reads of that bank
       queued, for every bank, and asks for one beat per hclk cycle and no read
       returned before the last beat. On rel14_m28_write_first.patch it fails
       (256 beats in 260.0 ns, all four reads served during the stream), while
       full_beat_gbps stays 32.000.
   * - 25 (all)
     - cmb_merge.sv:608, doorbell_take stuck at 1 in the load of
       doorbell_queue, so the entry at the write position takes the west queue
       number in every cycle
     - caught
     - Only a full queue of eight, reached during a flush, puts the write
       position on a waiting doorbell. The flush runs hold db_ready low over two
       flushes, so that the second fills the queue, and ask for every doorbell
       once, in order, with its queue (Durban-CMB interface, Doorbell stream). On
       rel14_m25_doorbell_queue.patch flush_gen5 and flush_gen4 fail, with
       doorbell 10 sent for queue 2.
   * - 14 (all)
     - cmb_reset_sync.sv:35, u_reset_h_por.rst_out stuck inactive
     - not equivalent cycle for cycle, no change at the ports that the
       interface constrains
     - The net feeds the 24 terms rst_por | rst_west and rst_por | rst_east and
       the ingress term rst_por || rst_port (rel14_m14_por_terms.patch). Proof
       reset_order still holds for the ingress term. In 1.4 the side resets are
       registered copies, so proof reset_copies shows that they are high from
       the second hclk edge of every power-on reset. Its cover reaches the first
       edge, where the terms differ, and copies without the power-on reset fail
       at step 1. From that second edge the changed registers reset as in the
       design, the hclk FIFO write sides are held, and the zeroing rewrites the
       macros. That last step is read from the RTL and not proved. All bench
       runs pass on the patch.
   * - 29 (all)
     - cmb_async_fifo.sv:80, the write-side request flop of
       u_flush.u_fifo_address clocked on the falling edge of hclk
     - not equivalent cycle for cycle, no change at the ports that the
       interface constrains
     - As mutant 28 of 1.x, on the 1.4 FIFO (rel14_m29_request_edge.patch).
       fifo_miter, task address, fails at step 22. Proof address_fifo holds for
       the FIFO and for the mutant, and a FIFO without the handshake
       (rel14_fifo_without_handshake.patch) fails at step 14.
