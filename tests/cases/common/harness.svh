// Top-level harness shared by the commit latency and four-state benches.
// The including module declares pclk5, pclk4, fclk, rate_gen5, por_n, hrst_n
// and frst_n, and drives them. This file declares the request inputs of the
// west interface (driven by the bench), the block's outputs, the three clocks
// (pclk5 at 1.0 ns, pclk4 at 2.0 ns, fclk at 1.25 ns) and the instance dut.
// Every other input is tied to an idle level here.
  logic         tl_rq_valid = 1'b0;
  logic         tl_rq_sop = 1'b0;
  logic         tl_rq_eop = 1'b0;
  logic [127:0] tl_rq_hdr = '0;
  logic [255:0] tl_rq_data = '0;
  logic         tl_rq_ready;
  logic         tl_cpl_valid;
  logic         tl_cpl_sop;
  logic         tl_cpl_eop;
  logic [95:0]  tl_cpl_hdr;
  logic [255:0] tl_cpl_data;
  logic         axs_awready;
  logic         axs_wready;
  logic         axs_bvalid;
  logic [3:0]   axs_bid;
  logic [1:0]   axs_bresp;
  logic         axs_arready;
  logic         axs_rvalid;
  logic [3:0]   axs_rid;
  logic [255:0] axs_rdata;
  logic [1:0]   axs_rresp;
  logic         axs_rlast;
  logic         db_valid;
  logic [3:0]   db_queue;
  logic [15:0]  db_tail;
  logic         axm_awvalid;
  logic [3:0]   axm_awid;
  logic [47:0]  axm_awaddr;
  logic [7:0]   axm_awlen;
  logic [2:0]   axm_awsize;
  logic [1:0]   axm_awburst;
  logic         axm_wvalid;
  logic [255:0] axm_wdata;
  logic [31:0]  axm_wstrb;
  logic         axm_wlast;
  logic         axm_bready;
  logic         pf_flush_done;
  logic         pf_flush_err;
  logic [15:0]  scan_out;

  always #0.5 pclk5 = ~pclk5;
  always #1.0 pclk4 = ~pclk4;
  always #0.625 fclk = ~fclk;

  durban_cmb dut (
    .pclk5         (pclk5),
    .pclk4         (pclk4),
    .rate_gen5     (rate_gen5),
    .hrst_n        (hrst_n),
    .tl_rq_valid   (tl_rq_valid),
    .tl_rq_ready   (tl_rq_ready),
    .tl_rq_sop     (tl_rq_sop),
    .tl_rq_eop     (tl_rq_eop),
    .tl_rq_hdr     (tl_rq_hdr),
    .tl_rq_data    (tl_rq_data),
    .tl_cpl_valid  (tl_cpl_valid),
    .tl_cpl_ready  (1'b1),
    .tl_cpl_sop    (tl_cpl_sop),
    .tl_cpl_eop    (tl_cpl_eop),
    .tl_cpl_hdr    (tl_cpl_hdr),
    .tl_cpl_data   (tl_cpl_data),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .axs_awvalid   (1'b0),
    .axs_awready   (axs_awready),
    .axs_awid      (4'd0),
    .axs_awaddr    (15'd0),
    .axs_awlen     (8'd0),
    .axs_awsize    (3'd5),
    .axs_awburst   (2'b01),
    .axs_wvalid    (1'b0),
    .axs_wready    (axs_wready),
    .axs_wdata     (256'd0),
    .axs_wstrb     (32'd0),
    .axs_wlast     (1'b0),
    .axs_bvalid    (axs_bvalid),
    .axs_bready    (1'b1),
    .axs_bid       (axs_bid),
    .axs_bresp     (axs_bresp),
    .axs_arvalid   (1'b0),
    .axs_arready   (axs_arready),
    .axs_arid      (4'd0),
    .axs_araddr    (15'd0),
    .axs_arlen     (8'd0),
    .axs_arsize    (3'd5),
    .axs_arburst   (2'b01),
    .axs_rvalid    (axs_rvalid),
    .axs_rready    (1'b1),
    .axs_rid       (axs_rid),
    .axs_rdata     (axs_rdata),
    .axs_rresp     (axs_rresp),
    .axs_rlast     (axs_rlast),
    .db_valid      (db_valid),
    .db_ready      (1'b1),
    .db_queue      (db_queue),
    .db_tail       (db_tail),
    .axm_awvalid   (axm_awvalid),
    .axm_awready   (1'b1),
    .axm_awid      (axm_awid),
    .axm_awaddr    (axm_awaddr),
    .axm_awlen     (axm_awlen),
    .axm_awsize    (axm_awsize),
    .axm_awburst   (axm_awburst),
    .axm_wvalid    (axm_wvalid),
    .axm_wready    (1'b1),
    .axm_wdata     (axm_wdata),
    .axm_wstrb     (axm_wstrb),
    .axm_wlast     (axm_wlast),
    .axm_bvalid    (1'b0),
    .axm_bready    (axm_bready),
    .axm_bid       (4'd0),
    .axm_bresp     (2'b00),
    .pf_flush_req  (1'b0),
    .pf_flush_done (pf_flush_done),
    .pf_flush_err  (pf_flush_err),
    .por_n         (por_n),
    .tclk          (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );
