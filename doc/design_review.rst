Durban-CMB design review
========================

The plan was reviewed against the requirements by reading it through concrete
cases, recomputing its budgets and working the block's hazards step by step. Each
finding below has a failing case, and the plan was changed as stated. No
requirement was eased. Rows R13 to R18 come from a second reading of the plan
after the first fixes.

Runs named test=... are runs of the top-level testbench. "Planned" means the
test or run is not written yet, and "open" means it needs a routed layout and
waits for the first routed sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - West and east shared one tracker slot a cycle. With the host streaming full
       beats and the command processor reading, the west got at most 16 cycles of
       17 (30.1 GB/s), and only 16 GB/s against equal east demand.
     - high
     - The merge takes a west and an east request each cycle, each compared
       against all entries and the other, and issues up to one operation per bank
       per cycle.
     - test=workload, full_beat_gbps with east reads running (planned)
   * - R2
     - The Gen4 flush left out the 1,024 byte-valid clears on single-port macros.
       At one issue a cycle, 1,024 reads and 1,024 clears at 2 ns plus 128 ns of
       drain take about 4,250 ns against 2,500.
     - high
     - A clear goes to a bank in a cycle when the sweep does not read it (each
       bank is read one cycle in four). The budget is about 2,222 ns.
     - test=flush_gen4 and test=flush_gen5 (planned)
   * - R3
     - A whole-word clear after the flush read wiped the bits of a write that
       committed in between (line 5 read, 8-byte write, clear about 30 cycles
       later). Clears after an error response marked unsent data clean.
     - medium
     - No write is accepted on either side during a flush. Bits are cleared only
       after OKAY, and an error keeps them and raises pf_flush_err.
     - test=power_fail, error response in test=flush_gen5 (planned)
   * - R4
     - hrst_n reset the tracker, banks and flush. A flush in Gen4 stopped
       mid-burst, so wlast and pf_flush_done never came, and accepted writes were
       lost.
     - high
     - A third reset, por_n, covers the whole block. hrst_n alone resets only the
       west interface, accepted writes commit and a flush runs to done.
     - test=reset_west, in mid-traffic and during a flush (planned)
   * - R5
     - The byte-valid macros were never cleared after power-up (about half the
       bits random) or after scan shift, so a power fail wrote random data over
       the back end's copy.
     - high
     - After por_n both macros of every bank are written to zero (256 cycles)
       with every ready low. Macro chip enables are low while scan_en is high.
     - test=power_fail with no prior write, four-state simulation after reset
       (planned)
   * - R6
     - Resetting one side of a Gray-pointer FIFO made old entries look new. A
       write pointer of 13 reset to 0 against a read pointer of 13 shows 3
       entries, so 3 old doorbells went east again.
     - high
     - Every crossing FIFO resets both pointers when either side resets, through
       a reset handshake.
     - test=reset_west and test=reset_east, no repeated doorbell or old write
       (planned)
   * - R7
     - A reset of one side left east transactions without a response, and
       readies stayed high for 2 to 3 fclk edges after the logic behind them
       entered reset.
     - high
     - hrst_n alone no longer touches east traffic (R4). Every ready is gated by
       its reset synchronizer output.
     - test=reset_west and test=reset_east, with an access in the first cycle
       after release (planned)
   * - R8
     - hclk insertion through the mux could not meet 380 ps. Port buffer, ICG,
       OR2 and a test AO22 took 156 ps in SLVT ahead of a tree of about 230 ps.
     - high
     - tclk enters through an AND2 into one OR3 after the two ICGs. Mux and tree
       in SLVT from a root at the sinks' centre, split 150 ps and 230 ps.
     - trial tree after the first placement (planned), insertion after the tree
       in the first routed sign-off run (open)
   * - R9
     - Case analysis that held the selected ICG's enable at 1 left every hclk
       register untimed, because the timer passes no edge through such an ASAP7
       ICG. Setup and the 50 ps SRAM hold were then never repaired.
     - high
     - Only the deselected side is held at 0, and the selected enable stays free.
     - CI flow check, no unclocked register in gen5 and gen4 (planned)
   * - R10
     - The macro row filled the south band, so the completion pins and formatter
       faced bank 0's 10 um channel (620 to 740 um2 of logic in 840 um2), and
       buses could not cross the macros on M5 or M7, which run north to south.
     - medium
     - Byte-valid macros stacked in pairs, leaving a logic column at each end.
       Pins face logic only, and buses cross on M6 over the macros and in the
       northern band.
     - placement run with its congestion map and layout picture (planned)
   * - R11
     - The IR budget was taken as 3% of 0.70 V (21 mV). The requirement stands at
       SS, 0.63 V, so the limit is 18.9 mV, and the eight macros draw 50.8 mA
       there.
     - medium
     - The power corner is SS and the grid is sized to 18.9 mV.
     - static IR drop at SS in the first routed sign-off run (open)
   * - R12
     - A cell area of 8,500 um2 was below the plan's own 19,200 scan flops
       (7,000 um2) plus 28,000 other cells, so the outline was 5 to 15% too small.
     - medium
     - The outline is derived from the synthesized netlist with scan flops. The
       first estimate is 265 x 166 um.
     - cell and area count of the first synthesis in runs/ (planned)
   * - R13
     - hrst_n cleared the flush base address, so a flush during or after a host
       reset wrote the memory to the wrong place in the back end.
     - high
     - The flush base is reset by por_n only.
     - test=reset_west, hrst_n during a flush with a non-zero base, every write
       address checked (planned)
   * - R14
     - Writes accepted after pf_flush_done but while pf_flush_req was still high
       were in no flush and were lost at power loss.
     - high
     - Writes stay blocked until pf_flush_req falls.
     - test=power_fail, writes offered after pf_flush_done with pf_flush_req high
       (planned)
   * - R15
     - A read in flight during an interface reset answered the first read after
       the reset with its old data.
     - high
     - That interface's outstanding reads and responses are discarded on the hclk
       side, and its readies stay low until that is done.
     - test=reset_west and test=reset_east, a read stalled behind a write when
       the reset hits, then a new read (planned)
   * - R16
     - A full non-posted queue held back posted writes, which can deadlock PCIe
       peers that wait for their writes to pass.
     - high
     - The non-posted queue holds the 8 advertised non-posted credits, and
       tl_rq_ready never waits on it.
     - test=ordering, 8 reads outstanding with tl_cpl_ready low while posted
       writes continue (planned)
   * - R17
     - hrst_n discarded writes that the west port had already accepted.
     - high
     - The posted-write path is reset by por_n only. hrst_n closes tl_rq_ready
       and the accepted beats drain into the tracker.
     - test=reset_west, hrst_n in the cycle right after an accept edge and with
       the tracker full (planned)
   * - R18
     - The functional clocks were not turned off in scan shift, so pclk5, pclk4
       and fclk still reached the registers through the clock mux.
     - medium
     - The ICG enables of pclk5, pclk4 and fclk are forced low while test_mode is
       1.
     - scan shift simulation through every chain with all three functional
       clocks toggling (planned)

The review found these parts sound: the latencies (4, 5 and 7 cycles against 5,
6 and 8), the doorbell (about 9.3 ns of 11 in Gen5 and 12.3 ns of 17 in Gen4),
the partial beat path (about 400 ps of 1,000 with the derated SRAM view), the
west and east port paths, fclk insertion (about 300 ps in LVT), the rate switch
(about 11 ns of 16), the round trip of the 8-entry FIFOs and the 32 KB memory
sizing.
