# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# Behavioural models whose writes replace the word, as the macro does
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# POWER
# Feed points are the C4 bumps: each net's bumps stand 40 um apart where its
# M9 and M8 straps cross, the two nets offset by 20 um in both directions.
# The straps start 10 um inside the core at a 40 um pitch, so the smaller
# die of release 2.0 holds the same crossings.
[power]
sources.VDD = [
  ["M9", 32.16, 32.16],
  ["M9", 32.16, 72.16],
  ["M9", 32.16, 112.16],
  ["M9", 32.16, 152.16],
  ["M9", 72.16, 32.16],
  ["M9", 72.16, 72.16],
  ["M9", 72.16, 112.16],
  ["M9", 72.16, 152.16],
  ["M9", 112.16, 32.16],
  ["M9", 112.16, 72.16],
  ["M9", 112.16, 112.16],
  ["M9", 112.16, 152.16],
  ["M9", 152.16, 32.16],
  ["M9", 152.16, 72.16],
  ["M9", 152.16, 112.16],
  ["M9", 152.16, 152.16],
  ["M9", 192.16, 32.16],
  ["M9", 192.16, 72.16],
  ["M9", 192.16, 112.16],
  ["M9", 192.16, 152.16],
  ["M9", 232.16, 32.16],
  ["M9", 232.16, 72.16],
  ["M9", 232.16, 112.16],
  ["M9", 232.16, 152.16],
  ["M9", 272.16, 32.16],
  ["M9", 272.16, 72.16],
  ["M9", 272.16, 112.16],
  ["M9", 272.16, 152.16]
]
sources.VSS = [
  ["M9", 12.16, 12.16],
  ["M9", 12.16, 52.16],
  ["M9", 12.16, 92.16],
  ["M9", 12.16, 132.16],
  ["M9", 12.16, 172.16],
  ["M9", 52.16, 12.16],
  ["M9", 52.16, 52.16],
  ["M9", 52.16, 92.16],
  ["M9", 52.16, 132.16],
  ["M9", 52.16, 172.16],
  ["M9", 92.16, 12.16],
  ["M9", 92.16, 52.16],
  ["M9", 92.16, 92.16],
  ["M9", 92.16, 132.16],
  ["M9", 92.16, 172.16],
  ["M9", 132.16, 12.16],
  ["M9", 132.16, 52.16],
  ["M9", 132.16, 92.16],
  ["M9", 132.16, 132.16],
  ["M9", 132.16, 172.16],
  ["M9", 172.16, 12.16],
  ["M9", 172.16, 52.16],
  ["M9", 172.16, 92.16],
  ["M9", 172.16, 132.16],
  ["M9", 172.16, 172.16],
  ["M9", 212.16, 12.16],
  ["M9", 212.16, 52.16],
  ["M9", 212.16, 92.16],
  ["M9", 212.16, 132.16],
  ["M9", 212.16, 172.16],
  ["M9", 252.16, 12.16],
  ["M9", 252.16, 52.16],
  ["M9", 252.16, 92.16],
  ["M9", 252.16, 132.16],
  ["M9", 252.16, 172.16]
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axm_awid", "axm_awlen", "axm_awsize", "axm_awburst"]
reason = "the write manager sends only 16-beat INCR bursts of 32 bytes with ID 0"

[[allow]]
what = "unread_input"
names = ["axm_bid", "axs_araddr[0]", "axs_araddr[1]", "axs_araddr[2]", "axs_araddr[3]", "axs_araddr[4]", "axs_awaddr[0]", "axs_awaddr[1]", "axs_awaddr[2]", "axs_awaddr[3]", "axs_awaddr[4]", "tl_rq_hdr[10]", "tl_rq_hdr[11]", "tl_rq_hdr[15]", "tl_rq_hdr[16]", "tl_rq_hdr[17]", "tl_rq_hdr[64]", "tl_rq_hdr[65]", "tl_rq_hdr[80]", "tl_rq_hdr[81]", "tl_rq_hdr[82]", "tl_rq_hdr[83]", "tl_rq_hdr[84]", "tl_rq_hdr[85]", "tl_rq_hdr[86]", "tl_rq_hdr[87]", "tl_rq_hdr[88]", "tl_rq_hdr[89]", "tl_rq_hdr[90]", "tl_rq_hdr[91]", "tl_rq_hdr[92]", "tl_rq_hdr[93]", "tl_rq_hdr[94]", "tl_rq_hdr[95]", "tl_rq_hdr[96]", "tl_rq_hdr[97]", "tl_rq_hdr[112]", "tl_rq_hdr[113]", "tl_rq_hdr[114]", "tl_rq_hdr[115]", "tl_rq_hdr[116]", "tl_rq_hdr[117]", "tl_rq_hdr[118]", "tl_rq_hdr[119]", "tl_rq_hdr[120]", "tl_rq_hdr[121]", "tl_rq_hdr[122]", "tl_rq_hdr[123]", "tl_rq_hdr[124]", "tl_rq_hdr[125]", "tl_rq_hdr[126]", "tl_rq_hdr[127]"]
reason = "the write manager's response ID (every burst uses ID 0, so only bresp is judged), AXI address bits below the 32-byte beat, the reserved low bits of the address DWs, the address bits above the 64 KB BAR offset that the controller has already matched, and the header fields LN, TH, TD and AT, which the block does not act on"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch of the one scan chain that runs from the fclk tree into the hclk tree, transparent while its fclk leaf is low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# CROSSINGS
# The fclk chains end on whichever register the stitching by location puts
# last, so the entry names the ports and takes any register into them.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the ends of the fabric-side scan chains, which only shift mode uses, where every register runs on tclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.wr_gray", "u_fifo_*.rd_gray", "u_fifo_*.u_wr_request", "u_fifo_*.u_rd_request", "u_fifo_*.u_wr_ack", "u_fifo_*.u_rd_ack", "u_flush.u_fifo_*.wr_gray", "u_flush.u_fifo_*.rd_gray", "u_flush.u_fifo_*.u_wr_request", "u_flush.u_fifo_*.u_rd_request", "u_flush.u_fifo_*.u_wr_ack", "u_flush.u_fifo_*.u_rd_ack"]
reason = "Gray pointers and the reset handshake of the crossing FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.request_fabric", "u_flush.release_toggle", "u_flush.flush_done", "u_flush.flush_error", "u_flush.init_done", "u_flush.write_block"]
gated_by = ["east_reads_held"]
reason = "flush request, release, done and error levels and the zeroing and write-block status, each held long enough for the other clock; the release synchronizer is cleared by the hclk east reset, which is held while east reads drain"

[[crossing]]
scheme = "reset"
from = ["u_reset_h_por.u_stage2"]
reason = "the hclk power-on reset holds the zeroing status low on its way to fclk"

[[crossing]]
scheme = "synchroniser"
from = ["rate_gen5", "u_clock_mux.u_pclk4_stage2", "u_clock_mux.u_pclk5_stage2"]
gated_by = ["rate_gen5", "u_clock_mux.u_pclk4_stage2", "u_clock_mux.u_pclk5_stage2", "test_mode"]
reason = "glitch-free clock mux: each side's enable is the rate select held off by the other side's enable, synchronized in its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_*.storage", "u_flush.u_fifo_*.storage"]
reason = "FIFO words, read only from slots that the synchronized write pointer shows written"
