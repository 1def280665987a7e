Durban-CMB interface
====================

Durban-CMB holds 32 KB of controller memory buffer for a PCIe Gen5 x8 NVMe
controller. Hosts and peer devices write submission queue entries and small data
into it through the PCIe controller's transaction layer on the west edge. The
command processor reads that memory and receives submission queue tail doorbells
on the east edge, and on power fail the block writes every dirty byte to the back
end through an AXI4 write manager, also on the east edge.

This note gives what is seen at the ports and registers. The testbench is written
from it, so every outcome that a test can observe is stated here, and where the
outcome is free we say so.

Clocks and modes
----------------

The west ports are synchronous to the rate clock that the PCIe controller selects
(pclk5 in Gen5, pclk4 in Gen4), as seen at the pins. Inside the block that clock
becomes hclk after a glitch-free mux. The east ports are synchronous to fclk.
hclk and fclk are asynchronous to each other, and pclk4 may have any phase
against pclk5.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - clock
     - period
     - port
     - use
   * - pclk5
     - 1.0 ns
     - west
     - Gen5 rate clock, selected when rate_gen5 is 1
   * - pclk4
     - 2.0 ns
     - west
     - Gen4 rate clock, selected when rate_gen5 is 0, runs beside pclk5
   * - fclk
     - 1.25 ns
     - east
     - fabric clock for the AXI ports, the doorbell stream and the flush handshake
   * - tclk
     - 10 ns
     - north
     - scan shift clock, used only while test_mode is 1

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - mode
     - rate_gen5
     - test_mode
     - behaviour
   * - gen5
     - 1
     - 0
     - hclk is pclk5, 32 GB/s of full-beat writes at the west
   * - gen4
     - 0
     - 0
     - hclk is pclk4
   * - shift
     - any
     - 1
     - scan_en is 1 and every register runs on tclk, the functional clocks are gated off and no macro is written

rate_gen5 is asynchronous. It may change only while the west streams are paused
(tl_rq_valid and tl_cpl_ready low). hclk runs on the new clock within 8 pclk4
cycles of the change and has no pulse shorter than 450 ps during it, and the
controller resumes the streams on the new clock after that. Posted writes, reads
and doorbells that were inside the block when the streams paused keep their
order across the switch. East traffic may continue during a switch.

Shift is entered by raising test_mode with tclk held low, and scan_en only after
the functional clocks are gated off, 8 pclk4 cycles later as for a rate switch.
A functional edge while scan_en is high would shift the chains. Shift is left in
the reverse order, scan_en low before test_mode.

Ports
-----

Every stream uses valid and ready. A beat is transferred only at a rising edge
of its clock at which both are high. Once the sender raises valid, it must keep
valid high and the payload stable until that edge. A beat offered while ready is
low is not taken, and the block neither answers nor counts it. tl_rq_ready is
registered and never depends on tl_rq_valid in the same cycle.

West edge (hclk)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - pclk5
     - in
     - 1
     - Gen5 rate clock
   * - pclk4
     - in
     - 1
     - Gen4 rate clock
   * - rate_gen5
     - in
     - 1
     - 1 selects pclk5, 0 selects pclk4
   * - hrst_n
     - in
     - 1
     - west interface reset, active low, asserted asynchronously
   * - tl_rq_valid
     - in
     - 1
     - request beat valid
   * - tl_rq_ready
     - out
     - 1
     - the block takes the beat, low whenever the logic behind it is in reset
   * - tl_rq_sop
     - in
     - 1
     - first beat of a TLP, tl_rq_hdr is valid with it
   * - tl_rq_eop
     - in
     - 1
     - last beat of a TLP
   * - tl_rq_hdr
     - in
     - 128
     - TLP header, DW n in bits [32n+31:32n]
   * - tl_rq_data
     - in
     - 256
     - payload, address aligned (CfgWr0 data in [31:0])
   * - tl_cpl_valid
     - out
     - 1
     - completion beat valid
   * - tl_cpl_ready
     - in
     - 1
     - the controller takes the beat
   * - tl_cpl_sop
     - out
     - 1
     - first beat of a completion, tl_cpl_hdr is valid with it
   * - tl_cpl_eop
     - out
     - 1
     - last beat of a completion
   * - tl_cpl_hdr
     - out
     - 96
     - 3DW completion header, DW n in bits [32n+31:32n]
   * - tl_cpl_data
     - out
     - 256
     - completion payload, address aligned (register reads in [31:0])

East edge (fclk)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - fclk
     - in
     - 1
     - fabric clock
   * - frst_n
     - in
     - 1
     - east interface reset, active low, asserted asynchronously
   * - axs_awvalid, axs_awready
     - in, out
     - 1, 1
     - subordinate write address handshake
   * - axs_awid
     - in
     - 4
     - write ID
   * - axs_awaddr
     - in
     - 15
     - byte address in the CMB, bits [4:0] ignored
   * - axs_awlen
     - in
     - 8
     - beats minus one, at most 15
   * - axs_awsize
     - in
     - 3
     - must be 5 (32 bytes)
   * - axs_awburst
     - in
     - 2
     - must be INCR (01)
   * - axs_wvalid, axs_wready
     - in, out
     - 1, 1
     - subordinate write data handshake
   * - axs_wdata
     - in
     - 256
     - one line, address aligned
   * - axs_wstrb
     - in
     - 32
     - byte strobes
   * - axs_wlast
     - in
     - 1
     - last beat of the burst
   * - axs_bvalid, axs_bready
     - out, in
     - 1, 1
     - subordinate write response handshake
   * - axs_bid
     - out
     - 4
     - write ID
   * - axs_bresp
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - axs_arvalid, axs_arready
     - in, out
     - 1, 1
     - subordinate read address handshake
   * - axs_arid
     - in
     - 4
     - read ID
   * - axs_araddr
     - in
     - 15
     - byte address in the CMB, bits [4:0] ignored
   * - axs_arlen
     - in
     - 8
     - beats minus one, at most 15
   * - axs_arsize
     - in
     - 3
     - must be 5
   * - axs_arburst
     - in
     - 2
     - must be INCR (01)
   * - axs_rvalid, axs_rready
     - out, in
     - 1, 1
     - subordinate read data handshake
   * - axs_rid
     - out
     - 4
     - read ID
   * - axs_rdata
     - out
     - 256
     - one line, address aligned
   * - axs_rresp
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - axs_rlast
     - out
     - 1
     - last beat of the burst
   * - db_valid, db_ready
     - out, in
     - 1, 1
     - doorbell handshake
   * - db_queue
     - out
     - 4
     - submission queue rung
   * - db_tail
     - out
     - 16
     - new tail written by the host
   * - axm_awvalid, axm_awready
     - out, in
     - 1, 1
     - manager write address handshake
   * - axm_awid
     - out
     - 4
     - always 0
   * - axm_awaddr
     - out
     - 48
     - back end byte address of a 512-byte group
   * - axm_awlen
     - out
     - 8
     - always 15 (16 beats)
   * - axm_awsize
     - out
     - 3
     - always 5
   * - axm_awburst
     - out
     - 2
     - always INCR (01)
   * - axm_wvalid, axm_wready
     - out, in
     - 1, 1
     - manager write data handshake
   * - axm_wdata
     - out
     - 256
     - one line, address aligned
   * - axm_wstrb
     - out
     - 32
     - the line's byte-valid bits
   * - axm_wlast
     - out
     - 1
     - last beat of the burst
   * - axm_bvalid, axm_bready
     - in, out
     - 1, 1
     - manager write response handshake
   * - axm_bid
     - in
     - 4
     - ignored
   * - axm_bresp
     - in
     - 2
     - OKAY clears the group, anything else leaves it dirty
   * - pf_flush_req
     - in
     - 1
     - power fail, start a flush (asynchronous, four-phase)
   * - pf_flush_done
     - out
     - 1
     - flush finished
   * - pf_flush_err
     - out
     - 1
     - the flush left dirty data, valid while pf_flush_done is high

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - por_n
     - in
     - 1
     - power-on reset of the whole block, active low, asserted asynchronously
   * - tclk
     - in
     - 1
     - scan shift clock
   * - test_mode
     - in
     - 1
     - 1 in scan shift, 0 in functional modes
   * - scan_en
     - in
     - 1
     - scan shift enable, 0 in functional modes
   * - scan_in
     - in
     - 16
     - chain inputs
   * - scan_out
     - out
     - 16
     - chain outputs

West requests
-------------

A TLP arrives as one or more beats from tl_rq_sop to tl_rq_eop. The header is
taken from tl_rq_hdr on the first beat. Each header DW is laid out as in the
header figures of the PCI Express Base Specification (Transaction Layer
Specification, Transaction Layer Protocol Packet Definition), with bit 31 of the
figure at bit 31 of the DW.

.. list-table:: Request header fields used
   :header-rows: 1
   :widths: 30 30 40

   * - field
     - bits
     - use
   * - Fmt, Type
     - DW0[31:29], DW0[28:24]
     - request kind
   * - TC
     - DW0[22:20]
     - copied into the completion
   * - Tag[9], Tag[8]
     - DW0[23], DW0[19]
     - copied into the completion
   * - EP
     - DW0[14]
     - poisoned request, treated as malformed
   * - Attr[2], Attr[1:0]
     - DW0[18], DW0[13:12]
     - copied into the completion
   * - Length
     - DW0[9:0]
     - payload or read length in DW, 0 means 1,024
   * - Requester ID, Tag[7:0]
     - DW1[31:16], DW1[15:8]
     - copied into the completion
   * - Last DW BE, First DW BE
     - DW1[7:4], DW1[3:0]
     - byte enables
   * - address (3DW)
     - DW2[31:2]
     - address bits [31:2]
   * - address (4DW)
     - DW2 = addr[63:32], DW3[31:2]
     - address bits [63:2]
   * - Extended Register Number, Register Number
     - DW2[11:8], DW2[7:2]
     - configuration DW index {DW2[11:8], DW2[7:2]}

All other header fields are ignored, and the completion carries 0 in them.
The PCIe controller must not forward locked requests, which would get a Cpl
rather than a CplLk.

Payload is address aligned. The byte at address A sits at
tl_rq_data[8*(A%32)+7 : 8*(A%32)], and a memory write sends one beat for every
32-byte line that it touches, in address order. A write of Length L DW at
address A therefore takes floor((A+4L-1)/32) - floor(A/32) + 1 beats. Bytes
outside the write, and bytes whose byte enable is 0, are ignored. A write with
no enabled byte (Length 1 with First DW BE 0000) changes nothing and leaves its
group clean. Requests without payload take one beat.

.. list-table:: Requests handled
   :header-rows: 1
   :widths: 16 12 12 60

   * - request
     - Fmt
     - Type
     - handling
   * - MWr
     - 010, 011
     - 00000
     - memory write or doorbell, posted
   * - MRd
     - 000, 001
     - 00000
     - memory read, answered by one CplD
   * - CfgRd0
     - 000
     - 00100
     - register read, answered by a CplD of one DW
   * - CfgWr0
     - 010
     - 00100
     - register write, answered by a Cpl with status SC
   * - Msg, MsgD
     - 001, 011
     - 10rrr
     - dropped and counted in ERR_DROP
   * - any other
     -
     -
     - non-posted, answered by a Cpl with status UR and counted in ERR_UR

Address map
~~~~~~~~~~~

The PCIe controller forwards only requests that hit this function's 64 KB BAR,
and the block decodes address bits [15:0]. A request must lie wholly in one
window.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - address [15:0]
     - window
   * - 0x0000 to 0x7FFF
     - CMB, 32 KB, 1,024 lines of 32 bytes, read and write
   * - 0x8000 + 8q, q = 0 to 15
     - submission queue tail doorbell of queue q, write only
   * - any other
     - unsupported

The doorbells are spaced as submission queue tail doorbells with a stride of 4
bytes (NVM Express Base Specification, Controller Registers, Submission Queue y
Tail Doorbell), so the completion queue head position 0x8004 + 8q is unsupported.

Memory writes
~~~~~~~~~~~~~

An MWr of at most 64 DW that lies wholly in the CMB window writes its enabled
bytes. Every byte written is marked dirty for the flush. A line is addressed by
address bits [14:5], and each beat of a write belongs to the queue found by the
queue lookup for its line (see Registers). A write is posted and passes any
non-posted request that is waiting.

Doorbell writes
~~~~~~~~~~~~~~~

A doorbell is an MWr of Length 1 at 0x8000 + 8q whose First DW BE enables at
least bytes 0 and 1. The new tail is bits [15:0] of that DW, which sits at
tl_rq_data[64*(q%4)+15 : 64*(q%4)]. The block sends q and the tail east on the
doorbell stream once every write to queue q that was accepted before the
doorbell has been issued to its bank. Doorbells go east in the order they were
accepted, one transfer each. A doorbell is sent whether or not queue q is
enabled in the queue table. Any other write to the doorbell window is dropped
and counted.

Memory reads and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An MRd of at most 64 DW (256 bytes) that lies wholly in the CMB window is
answered by one CplD with Length equal to the request's Length. It has one beat
for every line that the request touches, in address order, address aligned like
the request payload. Bytes of a beat outside the requested DWs are free, and so
are disabled bytes inside them. Byte Count and Lower Address follow the PCI
Express Base Specification (Transaction Layer Specification, Completion Rules and
Data Return for Read Requests). A read never passes a posted write that was
accepted before it.

A CfgRd0 is answered by a CplD of Length 1, Byte Count 4 and Lower Address 0,
with all four bytes of the register in tl_cpl_data[31:0] whatever its First DW
BE. A CfgWr0 writes the enabled bytes of tl_rq_data[31:0] and is answered by a
Cpl with status SC, Byte Count 4 and Lower Address 0. The block does not check the target ID of configuration
requests.

A UR completion is a Cpl of Length 0 with status UR. For an MRd it carries the
Byte Count and Lower Address that a CplD of the request would carry (a Byte
Count of 4,096 is sent as 0), for any other request Byte Count 4 and Lower
Address 0. An MRd of Length over 1 with a First or Last DW BE of 0000 is
malformed and has no Byte Count in the PCIe rules, so its Byte Count and Lower
Address are free.

Completions have one header format, laid out like the request header.

.. list-table:: Completion header (tl_cpl_hdr)
   :header-rows: 1
   :widths: 20 18 62

   * - field
     - bits
     - value
   * - Fmt
     - DW0[31:29]
     - 010 (CplD) or 000 (Cpl)
   * - Type
     - DW0[28:24]
     - 01010
   * - Tag[9], Tag[8]
     - DW0[23], DW0[19]
     - from the request
   * - TC
     - DW0[22:20]
     - from the request
   * - Attr[2], Attr[1:0]
     - DW0[18], DW0[13:12]
     - from the request
   * - Length
     - DW0[9:0]
     - as above
   * - Completer ID
     - DW1[31:16]
     - register COMPLETER_ID
   * - Status
     - DW1[15:13]
     - 000 (SC) or 001 (UR)
   * - BCM
     - DW1[12]
     - 0
   * - Byte Count
     - DW1[11:0]
     - as above
   * - Requester ID
     - DW2[31:16]
     - from the request
   * - Tag[7:0]
     - DW2[15:8]
     - from the request
   * - Lower Address
     - DW2[6:0]
     - as above

Every bit not listed is 0. The tag is the whole 10-bit tag of the request
(PCI Express Base Specification, Transaction Descriptor, Tag), so a host that
enables 10-Bit Tag Requester gets its own tag back in every completion, and
every beat of a completion carries the same header. Tag[9:8] of a posted write
is ignored. Releases 1.0 to 1.2 read Tag[7:0] only and return 0 in DW0[23]
and DW0[19], so a request with a tag of 256 or above gets a completion whose
tag does not match.

A Cpl and a configuration CplD take one beat with
tl_cpl_sop and tl_cpl_eop both high. Completions leave in the order in which
their non-posted requests were accepted, whatever their kind.

Unsupported and malformed requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - request
     - outcome
   * - MWr of more than 64 DW (Length 0 included)
     - dropped, ERR_DROP counts it
   * - MWr not wholly inside the CMB window and not a doorbell
     - dropped, ERR_DROP counts it
   * - MWr or MRd that crosses a 4 KB address boundary
     - malformed. The whole MWr is dropped, none of its beats commits, and
       ERR_DROP counts it. An MRd gets Cpl UR and ERR_UR counts it
   * - MWr or MRd with byte enables against the PCIe rules (Length 1 with a
       non-zero Last DW BE, or Length over 1 with a zero First or Last DW BE)
     - MWr dropped, MRd Cpl UR, counted
   * - request with EP set
     - MWr dropped, non-posted Cpl UR, counted
   * - Msg, MsgD, a completion, or a TLP with a prefix (Fmt[2] set)
     - dropped, ERR_DROP counts it
   * - MRd of more than 64 DW (Length 0 included)
     - Cpl UR, ERR_UR counts it
   * - MRd not wholly inside the CMB window
     - Cpl UR, ERR_UR counts it
   * - CfgRd0 or CfgWr0 with a Length other than 1 or a non-zero Last DW BE
     - Cpl UR, ERR_UR counts it
   * - any other non-posted request
     - Cpl UR, ERR_UR counts it
   * - non-posted request accepted while 8 are outstanding
     - dropped without completion, ERR_DROP counts it
   * - beat without tl_rq_sop outside a TLP, or tl_rq_eop on another beat than
       the write's last line
     - the rest of that TLP is dropped, ERR_DROP counts it. Beats of the write
       before the fault may commit (free)
   * - tl_rq_sop inside a write
     - the write ends there and ERR_DROP counts one. Its earlier beats may
       commit (free). The TLP that the new beat starts is handled as usual

A dropped request counts in ERR_DROP and a UR completion in ERR_UR. A dropped or
unsupported request still takes all its beats up to tl_rq_eop and changes no
memory.

Non-posted credits
~~~~~~~~~~~~~~~~~~

The block holds 8 non-posted requests (reads and configuration requests). The
PCIe controller must advertise at most 8 non-posted header credits for the block
and return one when the last beat of a completion is transferred. A non-posted
request is outstanding from the edge that accepts its first beat to the edge
that transfers its completion's last beat, that edge included. A request accepted
at the same edge as the last beat of a completion therefore still finds the
completed request outstanding, and its credit counts only for requests accepted
at later edges. tl_rq_ready never depends on the non-posted queue, so a full
queue never holds back posted writes.

Registers
---------

Registers are reached by CfgRd0 and CfgWr0 at a DW index of 10 bits. Other
indices read 0 and ignore writes, and such requests still complete with SC.
Writes to read-only registers are ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 14 10 16

   * - DW
     - name
     - bits
     - reset by
     - value
     - access
   * - 0x000
     - BLOCK_ID
     - [31:8] block code 0x434D42, [7:0] layout revision 0x05
     - none
     - fixed
     - RO
   * - 0x001
     - COMPLETER_ID
     - [15:0] Completer ID
     - hrst_n, por_n
     - 0
     - RW
   * - 0x002
     - STATUS
     - [0] init done, [1] flush active, [2] last flush error
     - por_n
     - 0
     - RO
   * - 0x004
     - FLUSH_BASE_LO
     - [31:12] flush base [31:12]
     - por_n only
     - 0
     - RW
   * - 0x005
     - FLUSH_BASE_HI
     - [15:0] flush base [47:32]
     - por_n only
     - 0
     - RW
   * - 0x008
     - ERR_UR
     - [15:0] count, saturates at 0xFFFF
     - hrst_n, por_n
     - 0
     - RW, cleared by a write to byte 0 or 1
   * - 0x009
     - ERR_DROP
     - [15:0] count, saturates at 0xFFFF
     - hrst_n, por_n
     - 0
     - RW, cleared by a write to byte 0 or 1
   * - 0x010 + 2q
     - QUEUE_START(q)
     - [9:0] first line of queue q
     - hrst_n, por_n
     - 0
     - RW
   * - 0x011 + 2q
     - QUEUE_LINES(q)
     - [10:0] lines of queue q, 0 turns it off
     - hrst_n, por_n
     - 0
     - RW

STATUS[0] is set when the memory has been cleared after por_n. STATUS[1] is set
from the start of a flush until the block has seen pf_flush_req fall, so a CfgRd0
that leaves the non-posted queue after pf_flush_done rose but before
pf_flush_req fell reads 1. STATUS[2] is cleared when a flush starts and set as
soon as that flush meets an error (a group refused, or frst_n), so it can read 1
before pf_flush_done rises. It then holds the error until the next flush
starts.

BLOCK_ID[31:8] is the block code ("CMB" in ASCII). BLOCK_ID[7:0] is the layout
revision: 0x01 for the layout of release 1.1, 0x02 after the first metal fix
(release 1.2), 0x03 after the ECO that carries 10-bit tags (release 1.3) and
0x05 for the new layout of release 1.4. 0x04 belongs to a clock-gated layout
that is not released.

ERR_UR and ERR_DROP count one for each request of the table of unsupported and
malformed requests, and hold at 0xFFFF. A CfgWr0 to a counter clears it when its
First DW BE enables byte 0 or byte 1, which hold the count, and the written data
is ignored. A CfgWr0 that enables neither (First DW BE 0000, 0100, 1000 or 1100)
leaves the count as it is. With First DW BE 0000 the write has no effect at all,
as the PCI Express Base Specification requires (Transaction Layer Specification,
First/Last DW Byte Enables Rules), and bytes 2 and 3 hold no bit of either
counter. Each CfgWr0 still completes with SC.

An error is counted in the hclk cycle after its request's header is parsed. A
CfgWr0 takes effect later, when it leaves the non-posted queue, so an error in a
request accepted after a clearing CfgWr0 may be counted before or after the clear
(free) until the CfgWr0's Cpl has been transferred. Errors in requests accepted
after that edge always count after the clear. An error counted in the same hclk
cycle as a clear is lost, because the clear wins. A CfgWr0 that does not clear
never loses an error. A CfgRd0 of ERR_UR or ERR_DROP reads the count when it
leaves the non-posted queue, so it holds every error of the requests accepted
before it, and errors of requests accepted after it are free.

Releases 1.0 and 1.1 differ from this behaviour in two ways. Their BLOCK_ID reads
0x434D_4201, and every CfgWr0 to ERR_UR or ERR_DROP clears the count, First DW BE
0000 included. Release 1.2 behaves as described here, and its BLOCK_ID reads
0x434D_4202.

Queue lookup
~~~~~~~~~~~~

A write to line L belongs to the lowest q for which QUEUE_START(q) <= L <
QUEUE_START(q) + QUEUE_LINES(q). A line that no queue covers belongs to none,
and no doorbell waits for it. The lookup is made for every beat when it is
accepted. A queue table usually covers submission queues of 64-byte entries,
two lines each (A High-Speed Storage System of NVMe Based on FPGA, NVMe queues).

East side
---------

AXI4 subordinate
~~~~~~~~~~~~~~~~

The subordinate gives the command processor the CMB window (AMBA AXI Protocol
Specification, Transaction Structure). Supported bursts are INCR, 1 to 16 beats
of 32 bytes (axs_awsize or axs_arsize 5). The low 5 address bits are ignored,
each beat addresses the next line, and line numbers wrap at 1,024. A write beat
writes the bytes whose strobe is set and marks them dirty. A beat with no strobe
set changes nothing and leaves its group clean, so a flush sends no burst for it.

- A burst of another type or size, or longer than 16 beats, gets SLVERR. A write
  then takes all its beats, drops them and sends one B with SLVERR. A read
  returns axs_arlen + 1 beats of zero data with SLVERR.
- B responses leave in the order of the write addresses, and R bursts in the
  order of the read addresses, whatever the IDs. B and R are independent of each
  other.
- A write burst ends on the beat that carries axs_wlast or on beat
  axs_awlen + 1, whichever comes first, and its B is sent once that beat has
  entered the tracker. After an early axs_wlast the burst's remaining lines are
  not written. A burst whose axs_wlast is still low on beat axs_awlen + 1 ends
  there all the same, and the beat after it belongs to the next write address.
  Either way the B carries the response that the burst's address decides.
- The subordinate may hold axs_wready low until the burst's address has been
  accepted.
- axs_awready and axs_wready stay low during a flush, as given below. Reads are
  accepted during a flush.
- With axs_rready high, reads are served at up to 0.83 beat per fclk cycle in
  Gen5 (two beats every three hclk cycles) for bursts of two or more beats, and
  at 0.5 for single-beat bursts, since one AR is accepted every two fclk
  cycles. In Gen4 every burst length is served at 0.5 beat per fclk cycle.
- A bank serves a waiting west write before an east read. An east read of a
  bank therefore waits while west writes to that bank arrive back to back, and
  it is served once they stop or move to other banks. The wait has no bound.

Doorbell stream
~~~~~~~~~~~~~~~

One transfer carries db_queue and db_tail for every doorbell accepted at the
west, in the order they were accepted. When the command processor reads queue q
through the subordinate after the doorbell's transfer, it sees every write to
queue q that was accepted before that doorbell.

Flush and the AXI4 write manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush is a four-phase handshake on fclk. pf_flush_req is asynchronous.

#. pf_flush_req rises. From then until it falls the block accepts no write on
   either side. On the west no beat is taken after the 5th hclk edge that
   follows the rise in Gen5, or the 4th in Gen4, and tl_rq_ready then stays low
   for every request. On the east axs_awready and axs_wready fall within 4 fclk
   cycles. Beats
   accepted before the ready fell commit first and are part of the flush, also
   when this splits a TLP or a burst. The rest of a split TLP or burst is taken
   after pf_flush_req falls.
#. The block writes every dirty 512-byte group (16 lines, group g holds lines
   16g to 16g+15) to the back end as one burst at flush base + 512g, groups in
   ascending order, beats in line order, axm_wstrb set to the line's dirty bytes.
   A flush uses one flush base throughout, the value at its start. A CfgWr0 to
   FLUSH_BASE_LO or FLUSH_BASE_HI that takes effect during a flush applies to
   the next one.
   A line of the group with no dirty byte is sent with axm_wstrb 0. Groups with
   no dirty byte are skipped, so a memory with no write since the last flush
   sends no burst.
#. A response is judged by axm_bresp alone, and axm_bid is ignored. An OKAY
   response clears the dirty bytes of its group. Any other response leaves them
   dirty and sets pf_flush_err. The flush goes on with the other groups either
   way.
#. After the last response pf_flush_done rises, together with pf_flush_err when
   any group was not cleared. Both stay high until pf_flush_req falls and drop
   one or two fclk edges after it.
#. Writes are accepted again after pf_flush_req falls. pf_flush_req may rise
   again once pf_flush_done has fallen.

A pf_flush_req that is high when por_n is released, or that rises during the
zeroing, starts a flush once the zeroing ends. With nothing dirty it sends no
burst and raises pf_flush_done without pf_flush_err, and the write readies stay
low until pf_flush_req falls.

pf_flush_req must stay high until pf_flush_done rises. axm_wvalid may rise
before the burst's address is accepted, and the number of bursts in flight is
free, both as the AMBA AXI Protocol Specification allows.

Resets
------

Every reset is asserted asynchronously and released on the clocks, which must be
running at release. No port accepts a transfer, and no valid output is high,
while the logic behind it is in reset, so a ready or valid output is low at every
edge at which its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - reset
     - effect of this reset alone
   * - por_n
     - Resets the whole block, the clock mux and flush base included. por_n must be
       low for at least 16 cycles of pclk4 and of fclk. After release the block
       writes zero to every line and every dirty bit (256 hclk cycles), with every
       ready and valid output low. Every ready but axs_wready is high within
       1,000 ns after release, memory then reads zero, no byte is dirty, and
       STATUS[0] reads 1. axs_wready may wait for a write address, as the AXI4
       subordinate section allows, and while pf_flush_req is high the write
       readies stay low (see Flush).
   * - hrst_n
     - Resets the west interface. tl_rq_ready and tl_cpl_valid fall at once.
       Write beats and doorbells already accepted still commit and go east, also
       while hrst_n is still low. Reads
       and configuration requests not yet completed are discarded, no completion
       is sent for them, and none of their data reaches a later request. A TLP cut
       by the reset is ended there, and the first beat after the reset must carry
       tl_rq_sop. COMPLETER_ID, ERR_UR, ERR_DROP and the queue table are cleared.
       Memory, dirty bytes, flush base, a flush in progress and all east traffic are
       untouched. tl_rq_ready rises within 100 hclk cycles after release when the
       east side is idle and no flush is in progress.
   * - frst_n
     - Resets the AXI subordinate, the doorbell output and the write manager, with
       both pointers of every east crossing. East reads in flight are discarded.
       Beats of an unfinished write burst that reached the tracker commit, the rest
       are dropped, and no B is sent for it. Responses not yet transferred are lost.
       Doorbells already crossing to fclk are lost, and those still waiting for
       their writes are sent after the reset. A flush in progress ends with an
       error: after release pf_flush_done and pf_flush_err rise together within
       2,500 ns while pf_flush_req is high. Groups without an OKAY stay dirty, and
       so may a group whose OKAY was transferred in the 100 fclk cycles before
       frst_n fell (free), which the next flush sends again. A flush whose
       pf_flush_done was already high keeps its result, and pf_flush_done rises
       again after release with the pf_flush_err that it had. A pf_flush_req that
       rises while frst_n is low either runs its flush after the release, or ends
       with pf_flush_done and pf_flush_err after the release without a burst, its
       groups left dirty (free). Memory and west traffic are untouched.
       The east readies rise within 200 fclk cycles after release when the west
       side is idle.

Where requests meet
-------------------

This table gives the outcome wherever requests can meet on one address or
resource. "Free" means that either outcome listed is correct and the testbench
must accept both.

Memory
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two west writes to one line
     - commit in the order accepted, the later write's bytes win
   * - two east writes to one line
     - commit in the order of their write addresses, beats in burst order
   * - west and east write to one line, meeting the tracker in one cycle
     - west commits first, the east bytes win
   * - west and east write to one line otherwise
     - free, either order, whole beats, until the west write has committed
       (without contention at most 5 hclk cycles after its accept edge for a full
       beat, 6 for a partial one). East writes accepted after that follow it. An
       east write whose B was transferred before an MWr was accepted commits
       before it. A west write whose doorbell was transferred before an AW was
       accepted commits before that burst
   * - west read behind a pending earlier write to its lines (either side)
     - the read waits and returns the write's data
   * - west read after west writes
     - sees every west write accepted before it
   * - west read and an east write
     - sees the burst if its B was transferred before the MRd was accepted,
       otherwise free
   * - east read and a west write
     - sees the write if it committed before the AR was accepted (see the row on
       west and east writes), or if it belongs to queue q and a doorbell of q
       accepted after it was transferred before the AR was accepted, otherwise
       free
   * - east read after east writes
     - sees every burst whose B was transferred before the AR was accepted
   * - read and a write to the same line accepted after the read
     - free. Each line returned holds every older write and may hold later
       ones, whole beats only
   * - byte with no enable or strobe
     - unchanged and not marked dirty. A beat with none leaves its group clean

Doorbells
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - doorbell behind writes of its queue accepted before it
     - sent east once they are issued to their banks (snapshot at arrival)
   * - doorbell and later writes of its queue
     - never held back by them
   * - doorbell and writes of another queue or of no queue
     - free
   * - doorbell and east writes
     - free (east writes belong to no queue)
   * - two doorbells
     - sent in the order accepted, even when they are for different queues
   * - west request accepted after a doorbell
     - may wait until that doorbell has been sent (free), so while db_ready stays
       low with the doorbell queue full the west takes no request. A flush still
       commits and sends every write accepted before its ready fell, whatever
       db_ready does
   * - CfgWr0 to the queue table and a write or doorbell
     - the new table applies to requests accepted after the CfgWr0's Cpl has been
       transferred. For requests accepted between the CfgWr0 and its Cpl it is
       free

Completions and responses
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - completions
     - in the order their non-posted requests were accepted
   * - posted write behind waiting non-posted requests
     - passes them, tl_rq_ready does not wait for them
   * - 9th outstanding non-posted request
     - dropped without completion, counted in ERR_DROP
   * - MRd of more than 256 bytes
     - Cpl UR
   * - CfgWr0 to COMPLETER_ID and completions
     - its own Cpl, and completions of requests accepted before it, carry the old
       or the new value (free). Completions of requests accepted after it carry
       the new value
   * - B and R responses
     - in request order per channel, which keeps order per ID
   * - B and the burst's beats
     - B after the last beat entered the tracker
   * - an output held back with its queue full (tl_cpl_ready, axs_bready,
       axs_rready or db_ready low)
     - only the requests whose answers wait for it stop. Doorbells waiting for
       db_ready also hold back the west requests behind them (see Doorbells)

Flush
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - writes from pf_flush_req rising until it falls
     - not accepted on either side, also after pf_flush_done
   * - writes accepted before the ready fell
     - committed and included in the flush
   * - east reads during a flush
     - accepted and answered, they may slow the flush
   * - doorbells accepted before the flush
     - still sent east
   * - error response from the back end
     - its group stays dirty, pf_flush_err with pf_flush_done, a later flush sends it
       again
   * - hrst_n during a flush
     - the flush runs to pf_flush_done unchanged, at the same flush base

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - hrst_n alone in mid-traffic
     - as in the reset table, accepted writes commit, west reads are discarded
   * - hrst_n in the cycle after an accept edge
     - that beat commits
   * - frst_n alone in mid-traffic
     - as in the reset table
   * - read in flight (either side) during its interface's reset
     - discarded on the hclk side, it never answers a later request
   * - first access after a reset ends
     - served normally, with the data of every committed write
   * - doorbells across frst_n
     - keep their order and none is sent twice, some accepted before the release
       may be lost, every doorbell accepted after it is sent

Latency and bench figures
-------------------------

Latencies hold without contention. Edges are counted from the hclk edge that
accepts the request (edge 0). Write-to-commit latency is not visible at the ports
and is measured inside the block.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - path
     - as built
     - limit
   * - full-beat write, accept to commit
     - 4 hclk
     - 5 hclk
   * - partial-beat write, accept to commit
     - 5 hclk
     - 6 hclk
   * - read, accept to first completion beat
     - edge 7
     - edge 8
   * - doorbell, accept to east transfer
     - 9.221 ns in Gen5, 12.236 ns in Gen4
     - 6 hclk + 4 fclk (11.0 ns, 17.0 ns)

The as-built column is taken from the write-to-commit check and the latency runs
of the testbench on the RTL and bench of release 1.4 (make
rel14-check-commit-latency and the bench check of signoff-rel14-1).

The top-level testbench prints each figure as ``FIGURE name value``. A latency
figure is printed only where it was measured without contention.

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - figure
     - definition
     - bound
   * - full_beat_gbps
     - Gen5, 32 x full beats accepted / elapsed ns, over at least 2,000
       back-to-back full beats of MWr to random aligned lines (half of them of
       one line, half of two to eight lines), while the east keeps four 16-beat
       reads of random lines queued and takes every beat as it is served.
       tl_cpl_ready, db_ready and every east ready are high
     - at least 32.0
   * - full_beat_in_turn_gbps
     - as full_beat_gbps, with MWr of one line to lines in turn, so that
       consecutive beats never meet in one bank
     - none
   * - read_latency_cycles
     - the number of the hclk edge that transfers the first completion beat of
       a read, counting the edge that accepts the read as edge 0, tl_cpl_ready
       held high
     - at most 8
   * - doorbell_gen5_ns
     - Gen5, from the hclk edge that accepts a doorbell to the fclk edge that
       transfers it east, db_ready held high, worst over at least 16 fclk phases
     - at most 11.0
   * - doorbell_gen4_ns
     - as doorbell_gen5_ns, in Gen4
     - at most 17.0
   * - flush_gen5_ns
     - Gen5, pf_flush_req rising to pf_flush_done rising, all 1,024 lines fully
       dirty, back end always ready, B 4 fclk cycles after the last beat
     - at most 2,500
   * - flush_gen4_ns
     - as flush_gen5_ns, in Gen4
     - at most 2,500

Releases before 1.4
-------------------

Release 1.3 (BLOCK_ID 0x434D_4203) differs from this note in the following
ways. Releases 1.1 and 1.2 share them, besides the differences given under
Registers and Completions.

- A flush can wait for db_ready when doorbells fill the doorbell queue, and
  for axs_rready when east reads are held, so pf_flush_done may not rise within
  2,500 ns.
- A B can wait for the R data of an earlier read.
- A CfgWr0 to FLUSH_BASE that takes effect during a flush moves the bursts
  after it to the new base.
- After hrst_n cuts a TLP, the next request counts one in ERR_DROP.
- frst_n asserted during a flush, or pf_flush_req falling, close enough to a
  clock edge that the flops reading it take different values can end a flush
  without pf_flush_err, zero the memory, or leave a new request without a
  flush.
- full_beat_gbps is 31.96 under the load given above, and 32.0 with lines in
  turn.
