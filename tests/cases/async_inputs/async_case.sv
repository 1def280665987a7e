// Flush abort and power-fail request sampling, as split and as mended.
module async_case_fault (
  input  logic       hclk,
  input  logic       fclk,
  input  logic       por_n,
  input  logic       frst_n,
  input  logic       pf_flush_req,
  input  logic       rate_gen5,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       start,
  output logic [1:0] state,
  output logic       flush_done,
  output logic       request_seen,
  output logic       rate_seen,
  output logic [3:0] east_count
);

  // RESETS
  logic rst_por;
  logic rst_east;

  cmb_reset_sync u_reset_por (
    .clk       (hclk),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out   (rst_por),
    .rst_out_n ()
  );

  cmb_reset_sync u_reset_east (
    .clk       (hclk),
    .rst_in_n  (por_n & frst_n),
    .test_mode (test_mode),
    .rst_out   (rst_east),
    .rst_out_n ()
  );

  always_ff @(posedge hclk) begin
    if (rst_east) begin
      east_count <= '0;
    end else begin
      east_count <= east_count + 4'd1;
    end
  end

  // FLUSH STATE
  // The abort reads the east reset as data, so the two state flops can split.
  logic aborting;

  assign aborting = rst_east & (state == 2'd1);

  always_ff @(posedge hclk) begin
    if (rst_por) begin
      state <= 2'd0;
    end else if (aborting) begin
      state <= 2'd2;
    end else if (start & (state == 2'd0)) begin
      state <= 2'd1;
    end
  end

  // REQUEST AND RATE
  // The request pin is taken by two flops of one clock, and the rate select
  // through logic with a signal of the sampling clock.
  always_ff @(posedge fclk) begin
    request_seen <= pf_flush_req;
    flush_done   <= pf_flush_req & state[1];
  end

  cmb_sync u_sync_rate (
    .clk (hclk),
    .rst (rst_por),
    .d   (rate_gen5 & start),
    .q   (rate_seen)
  );

endmodule

module async_case_clean (
  input  logic       hclk,
  input  logic       fclk,
  input  logic       por_n,
  input  logic       frst_n,
  input  logic       pf_flush_req,
  input  logic       rate_gen5,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       start,
  output logic [1:0] state,
  output logic       flush_done,
  output logic       request_seen,
  output logic       rate_seen,
  output logic [3:0] east_count,
  output logic [3:0] start_count
);

  // RESETS
  logic rst_por;
  logic rst_east;
  logic rst_east_seen;

  cmb_reset_sync u_reset_por (
    .clk       (hclk),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out   (rst_por),
    .rst_out_n ()
  );

  cmb_reset_sync u_reset_east (
    .clk       (hclk),
    .rst_in_n  (por_n & frst_n),
    .test_mode (test_mode),
    .rst_out   (rst_east),
    .rst_out_n ()
  );

  always_ff @(posedge hclk) begin
    if (rst_east) begin
      east_count <= '0;
    end else begin
      east_count <= east_count + 4'd1;
    end
  end

  always_ff @(posedge hclk) begin
    rst_east_seen <= rst_east;
  end

  // A count without reset may read the power-on reset, which leaves it as at power-up.
  always_ff @(posedge hclk) begin
    if (start & ~rst_por) begin
      start_count <= start_count + 4'd1;
    end
  end

  // FLUSH STATE
  logic aborting;

  assign aborting = rst_east_seen & (state == 2'd1);

  always_ff @(posedge hclk) begin
    if (rst_por) begin
      state <= 2'd0;
    end else if (aborting) begin
      state <= 2'd2;
    end else if (start & (state == 2'd0)) begin
      state <= 2'd1;
    end
  end

  // REQUEST AND RATE
  always_ff @(posedge fclk) begin
    request_seen <= pf_flush_req;
    flush_done   <= request_seen & state[1];
  end

  cmb_sync u_sync_rate (
    .clk (hclk),
    .rst (rst_por),
    .d   (rate_gen5 & ~scan_en),
    .q   (rate_seen)
  );

endmodule
