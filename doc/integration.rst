Durban-CMB integration notes
============================

Durban-CMB is one flat hard block that sits between the PCIe controller's
transaction layer on its west edge and the command processor, fabric router and
back end on its east edge. These notes list what the chip has to provide and set
around it. Port tables and the behaviour at the ports are given in Durban-CMB
interface.

Edges
-----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - ports
     - neighbour
   * - west
     - tl_rq_*, tl_cpl_*, pclk5, pclk4, rate_gen5, hrst_n
     - PCIe controller, abutting. The request pins are at the north of the edge,
       the completion pins at the south and the clocks in the middle
   * - east
     - axs_*, db_*, axm_*, pf_flush_req, pf_flush_done, pf_flush_err, fclk,
       frst_n
     - fabric router. The subordinate's AW, W, AR and the doorbell stream are at
       the north of the edge, R, B and the write manager at the south
   * - north
     - por_n, tclk, test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - chip reset and test controller
   * - south
     - none
     - the SRAM macros stand along this edge

Pins are on M4 and M6 on the west and east edges and on M5 on the north edge.
The die is 293.76 x 185.22 um (place-1). The block routes signals on M2 to M7,
and its supply pins are the M8 and M9 mesh, which expects bumps on a 40 um grid.

Clocks
------

- pclk5 (1.0 GHz) and pclk4 (500 MHz) come from the PCIe controller and must run
  together whenever the block is out of reset. The block selects one with
  rate_gen5 and makes hclk from it inside.
- fclk (800 MHz) comes from the fabric and is asynchronous to both.
- tclk (100 MHz) comes from the tester and is used only in scan shift.
- Clock insertion inside the block is at most 380 ps for hclk from the pclk pins
  and 350 ps for fclk, to match the PCIe controller and the fabric. The west
  ports are timed at 40% of the hclk period outside the block and the east ports
  at 625 ps against fclk, both counted from the mean clock arrival at the port
  registers. After the clock tree the block measures 333.2 ps on hclk and
  326.2 ps on fclk (cts-1, estimated wires). The routed figures come with the
  sign-off run.
- rate_gen5 may change only with the west streams paused. hclk runs again within
  8 pclk4 cycles, and the PCIe controller resumes on the new clock after that.

Reset sequencing
----------------

- por_n resets the whole block and must be released with pclk5, pclk4 and fclk
  running. After release the block clears its memory, with every ready low,
  and then opens its ports. STATUS bit 0 tells software that the clear is done.
- hrst_n follows the PCIe controller's reset of the function (hot reset, link
  down). It resets only the west interface. Writes already accepted are kept and
  a flush in progress goes on, because the memory is a persistent memory region.
- frst_n follows the reset of the command processor and fabric. It resets the
  east interface, and a flush that it interrupts reports an error.
- The three resets are independent and may come in any order. The back end
  should be reset with frst_n, since a burst in progress is cut by it.

PCIe controller settings
------------------------

- The block's BAR is 64 KB. The controller forwards only requests that hit it,
  and no locked requests. Poisoned, prefixed and malformed requests are dropped
  or answered with UR by the block itself, as are requests that cross a 4 KB
  boundary.
- Max_Payload_Size and Max_Read_Request_Size must be 256 bytes or less. A larger
  read gets UR and a larger write is dropped.
- The controller advertises at most 8 non-posted header credits for the block
  and returns one each time the last beat of a completion leaves the block. The
  block counts the completed request as outstanding at the edge of that last
  beat, so the returned credit may be used from the next edge on.
  Posted credits are not limited by the block, because tl_rq_ready paces the
  posted stream and never waits on non-posted requests.
- Payload on both west streams is address aligned. The byte at address A sits in
  byte lane A mod 32 of the 256-bit bus, and a TLP sends one beat for each
  32-byte line that it touches. Configuration data is in bits 31:0.
- Configuration requests reach the block's own registers (CfgRd0, CfgWr0), and
  software sets COMPLETER_ID, the queue table and the flush base through them.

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
- A fully dirty memory flushes within 2.5 us in either rate mode, in 2,124.9 ns
  in Gen4 and 1,324.9 ns in Gen5 with a back end that is always ready (bench
  runs flush_gen4 and flush_gen5). The hold-up time of the supply must cover
  this, plus the back end's own commit.
- The back end must accept 16-beat INCR bursts of 32 bytes at a 4 KB aligned
  base and answer OKAY only for data it has made persistent. The block reads
  only BRESP, so the back end may return any BID.

Scan
----

- test_mode and scan_en are 1 in shift and 0 in functional modes. In shift only
  tclk clocks the registers, the functional clocks are gated off inside and the
  SRAMs are not written. The tester raises test_mode first and scan_en at
  least 8 pclk4 cycles later, and lowers them in the reverse order.
- There are 16 chains, scan_in[n] to scan_out[n]. A chain never mixes hclk and
  fclk registers, so 14 chains hold 1,520 hclk flops and 2 hold 1,749 fclk
  flops (final-2). A load of the longest chain takes 17.5 us at tclk.
- The clock mux, reset synchronizer and crossing FIFO handshake flops are not
  on a chain, and the SRAM macros are not reached through the chains.
