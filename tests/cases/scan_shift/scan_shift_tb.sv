`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 16;

  // CLOCKS
  // The port clocks run through the whole test at offsets from tclk, so that
  // a mux that lets one through in shift moves the chains off the pattern.
  // tclk stays low until shift is entered.
  localparam realtime TCLK_HALF = 5.0;

  logic pclk5 = 1'b0;
  logic pclk4 = 1'b0;
  logic fclk = 1'b0;
  logic tclk = 1'b0;
  logic tclk_run = 1'b0;
  logic por_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    #0.13;
    forever #0.5 pclk5 = ~pclk5;
  end

  initial begin
    #0.41;
    forever #1.0 pclk4 = ~pclk4;
  end

  initial begin
    #0.29;
    forever #0.625 fclk = ~fclk;
  end

  initial begin
    wait (tclk_run);
    #2.77;
    forever #TCLK_HALF tclk = ~tclk;
  end

  durban_cmb dut (
    .pclk5         (pclk5),
    .pclk4         (pclk4),
    .rate_gen5     (1'b1),
    .hrst_n        (1'b1),
    .tl_rq_valid   (1'b0),
    .tl_rq_ready   (),
    .tl_rq_sop     (1'b0),
    .tl_rq_eop     (1'b0),
    .tl_rq_hdr     (128'd0),
    .tl_rq_data    (256'd0),
    .tl_cpl_valid  (),
    .tl_cpl_ready  (1'b1),
    .tl_cpl_sop    (),
    .tl_cpl_eop    (),
    .tl_cpl_hdr    (),
    .tl_cpl_data   (),
    .fclk          (fclk),
    .frst_n        (1'b1),
    .axs_awvalid   (1'b0),
    .axs_awready   (),
    .axs_awid      (4'd0),
    .axs_awaddr    (15'd0),
    .axs_awlen     (8'd0),
    .axs_awsize    (3'd5),
    .axs_awburst   (2'b01),
    .axs_wvalid    (1'b0),
    .axs_wready    (),
    .axs_wdata     (256'd0),
    .axs_wstrb     (32'd0),
    .axs_wlast     (1'b0),
    .axs_bvalid    (),
    .axs_bready    (1'b1),
    .axs_bid       (),
    .axs_bresp     (),
    .axs_arvalid   (1'b0),
    .axs_arready   (),
    .axs_arid      (4'd0),
    .axs_araddr    (15'd0),
    .axs_arlen     (8'd0),
    .axs_arsize    (3'd5),
    .axs_arburst   (2'b01),
    .axs_rvalid    (),
    .axs_rready    (1'b1),
    .axs_rid       (),
    .axs_rdata     (),
    .axs_rresp     (),
    .axs_rlast     (),
    .db_valid      (),
    .db_ready      (1'b1),
    .db_queue      (),
    .db_tail       (),
    .axm_awvalid   (),
    .axm_awready   (1'b1),
    .axm_awid      (),
    .axm_awaddr    (),
    .axm_awlen     (),
    .axm_awsize    (),
    .axm_awburst   (),
    .axm_wvalid    (),
    .axm_wready    (1'b1),
    .axm_wdata     (),
    .axm_wstrb     (),
    .axm_wlast     (),
    .axm_bvalid    (1'b0),
    .axm_bready    (),
    .axm_bid       (4'd0),
    .axm_bresp     (2'b00),
    .pf_flush_req  (1'b0),
    .pf_flush_done (),
    .pf_flush_err  (),
    .por_n         (por_n),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS
  // Length and inversion of each chain come from the netlist as plusargs.
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  int longest = 0;
  int errors = 0;

  initial begin
    int value;
    int seed;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) || length[c] <= 0) begin
        $display("ERROR no length for chain %0d", c);
        errors++;
        length[c] = 1;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", c), value)) begin
        $display("ERROR no inversion for chain %0d", c);
        errors++;
        value = 0;
      end
      invert[c] = value[0];
      if (length[c] > longest) longest = length[c];
      mismatches[c] = 0;
      compared[c] = 0;
      first_mismatch[c] = -1;
    end
  end

  // PORT CLOCKS IN SHIFT
  bit shifting = 1'b0;
  int pclk5_edges = 0;
  int pclk4_edges = 0;
  int fclk_edges = 0;
  int tclk_edges = 0;

  always @(posedge pclk5) if (shifting) pclk5_edges++;
  always @(posedge pclk4) if (shifting) pclk4_edges++;
  always @(posedge fclk) if (shifting) fclk_edges++;
  always @(posedge tclk) if (shifting) tclk_edges++;

`ifdef LOCKUP_LATCH
  // LOCKUP LATCH
  // Halfway through each tclk phase the latch must follow D while its clock
  // is low, and while it is high hold the bit of the low phase, which the
  // flop ahead of it has replaced at the rising edge.
  int latch_checks = 0;
  int latch_errors = 0;
  logic latch_bit = 1'bx;

  always @(negedge tclk) begin
    #(TCLK_HALF / 2);
    if (shifting) begin
      latch_checks++;
      if (dut.`LOCKUP_LATCH.CLK !== 1'b0 || dut.`LOCKUP_LATCH.Q !== dut.`LOCKUP_LATCH.D) begin
        if (latch_errors < 5) $display("ERROR lockup latch at %0t, tclk low: CLK %b, D %b, Q %b", $time,
                                       dut.`LOCKUP_LATCH.CLK, dut.`LOCKUP_LATCH.D, dut.`LOCKUP_LATCH.Q);
        latch_errors++;
      end
      latch_bit = dut.`LOCKUP_LATCH.D;
    end
  end

  always @(posedge tclk) begin
    #(TCLK_HALF / 2);
    if (shifting && latch_bit !== 1'bx) begin
      latch_checks++;
      if (dut.`LOCKUP_LATCH.CLK !== 1'b1 || dut.`LOCKUP_LATCH.Q !== latch_bit) begin
        if (latch_errors < 5) $display("ERROR lockup latch at %0t, tclk high: CLK %b, Q %b, held %b", $time,
                                       dut.`LOCKUP_LATCH.CLK, dut.`LOCKUP_LATCH.Q, latch_bit);
        latch_errors++;
      end
    end
  end
`endif

  // LATE CAPTURING TREE
  // The root of a tree that a chain passes into is held 1 ns after its
  // inputs, as a late tree would be. The cell models have no delay, and
  // without this a crossing with no working latch still passes its bit. The
  // delay is a transport one, so a port clock leaking through a mux still
  // reaches the tree.
`ifdef LATE_HCLK
  logic hclk_late;

  always @(dut.\u_clock_mux/u_or_hclk .A or dut.\u_clock_mux/u_or_hclk .B or dut.\u_clock_mux/u_or_hclk .C)
    hclk_late <= #1.0 dut.\u_clock_mux/u_or_hclk .A | dut.\u_clock_mux/u_or_hclk .B | dut.\u_clock_mux/u_or_hclk .C;

  initial force dut.\u_clock_mux/u_or_hclk .Y = hclk_late;
`endif
`ifdef LATE_FCLK
  logic fclk_late;

  always @(dut.\u_fclk_mux/u_or_fclk .A or dut.\u_fclk_mux/u_or_fclk .B)
    fclk_late <= #1.0 dut.\u_fclk_mux/u_or_fclk .A | dut.\u_fclk_mux/u_or_fclk .B;

  initial force dut.\u_fclk_mux/u_or_fclk .Y = fclk_late;
`endif

  // SHIFT
  // Shift is entered as a tester does it: test_mode with tclk low, then
  // scan_en 8 pclk4 cycles later, once the muxes have shut the port clocks
  // out. scan_in changes at the falling edge of tclk, and scan_out is
  // compared at the falling edge before scan_in moves. Bit n enters at rising
  // edge n and leaves a chain of length L at falling edge n + L, inverted if
  // the chain is.
  int cycle;

  initial begin
    #45.0;
    por_n = 1'b1;
    repeat (16) @(posedge pclk4);
    test_mode = 1'b1;
    repeat (8) @(posedge pclk4);
    scan_en = 1'b1;
    tclk_run = 1'b1;
    @(posedge tclk);
    shifting = 1'b1;
    repeat (8) @(negedge tclk);
    if (errors == 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        for (int n = 0; n < length[c] + EXTRA; n++) begin
          pattern[c].push_back(1'($urandom));
        end
      end

      for (cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
        @(negedge tclk);
        for (int c = 0; c < CHAINS; c++) begin
          int n;
          n = cycle - length[c];
          if (n >= 0 && n < length[c] + EXTRA) begin
            compared[c]++;
            if (scan_out[c] !== (pattern[c][n] ^ invert[c])) begin
              if (first_mismatch[c] < 0) first_mismatch[c] = n;
              mismatches[c]++;
            end
          end
          scan_in[c] = (cycle < length[c] + EXTRA) ? pattern[c][cycle] : 1'b0;
        end
      end
    end
    shifting = 1'b0;

    for (int c = 0; c < CHAINS; c++) begin
      if (compared[c] != length[c] + EXTRA || mismatches[c] != 0) begin
        $display("ERROR chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 c, length[c], mismatches[c], compared[c], first_mismatch[c]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through, %s", c, length[c], compared[c],
                 invert[c] ? "inverted" : "not inverted");
      end
    end

    // The port clocks must have run all through the shift, or it shows nothing.
    $display("clocks in shift: %0d tclk, %0d pclk5, %0d pclk4, %0d fclk rising edges",
             tclk_edges, pclk5_edges, pclk4_edges, fclk_edges);
    if (tclk_edges < 2 * longest || pclk5_edges < 8 * tclk_edges || pclk4_edges < 4 * tclk_edges ||
        fclk_edges < 6 * tclk_edges) begin
      $display("ERROR a clock stood still during shift");
      errors++;
    end

`ifdef LOCKUP_LATCH
    if (latch_checks < 2 * longest || latch_errors != 0) begin
      $display("ERROR lockup latch of chain %0d: %0d of %0d phases wrong", `LOCKUP_CHAIN, latch_errors, latch_checks);
      errors++;
    end else begin
      $display("lockup latch of chain %0d: open while its clock is low, holding while high, %0d phases", `LOCKUP_CHAIN,
               latch_checks);
    end
`endif

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000.0;
    $error("SCAN SHIFT FAIL (watchdog)");
    $finish;
  end

endmodule
