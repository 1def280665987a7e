// A crossing FIFO of the flush engine and its mutant side by side, with the east
// reset synchronizers of durban_cmb. The write response FIFO (u_flush.u_fifo_result)
// writes on fclk, and with WRITE_ON_HCLK the burst address FIFO
// (u_flush.u_fifo_address, one bit of its word) writes on hclk.
module fifo_miter (
  input logic hclk,
  input logic fclk,
  input logic por_n,
  input logic frst_n,
  input logic hrst_n,
  input logic test_mode,
  input logic east_reads_idle,
  input logic wr_valid,
  input logic wr_data,
  input logic rd_ready
);

  // EAST RESETS
  logic east_reset_n;
  logic hclk_reset_n;
  logic h_rst_east_sync;
  logic h_rst_east_n;
  logic f_rst_east;
  logic f_rst_east_n;
  logic east_reads_held;
  logic h_rst_east;

  assign east_reset_n = por_n & frst_n;
`ifdef SEPARATE_RESETS
  assign hclk_reset_n = por_n & hrst_n;
`else
  assign hclk_reset_n = east_reset_n;
`endif

  cmb_reset_sync u_reset_h_east (
    .clk       (hclk),
    .rst_in_n  (hclk_reset_n),
    .test_mode (test_mode),
    .rst_out   (h_rst_east_sync),
    .rst_out_n (h_rst_east_n)
  );

  cmb_reset_sync u_reset_f_east (
    .clk       (fclk),
    .rst_in_n  (east_reset_n),
    .test_mode (test_mode),
    .rst_out   (f_rst_east),
    .rst_out_n (f_rst_east_n)
  );

  // Held while east reads drain, which the inputs leave free
  always_ff @(posedge hclk) begin
    east_reads_held <= h_rst_east_sync | (east_reads_held & ~east_reads_idle);
  end

  assign h_rst_east = h_rst_east_sync | east_reads_held;

  // POWER-UP
  // por_n is low at power-up until both clocks have run, as the interface asks.
  logic hclk_seen = 1'b0;
  logic fclk_seen = 1'b0;

  always_ff @(posedge hclk) hclk_seen <= 1'b1;
  always_ff @(posedge fclk) fclk_seen <= 1'b1;

  always_comb begin
    if (!(hclk_seen && fclk_seen)) assume (!por_n);
  end

  // FIFOS
  logic       write_clk;
  logic       write_rst;
  logic       write_arst_n;
  logic       read_clk;
  logic       read_rst;
  logic       read_arst_n;

`ifdef WRITE_ON_HCLK
  assign write_clk    = hclk;
  assign write_rst    = h_rst_east;
  assign write_arst_n = h_rst_east_n;
  assign read_clk     = fclk;
  assign read_rst     = f_rst_east;
  assign read_arst_n  = f_rst_east_n;
`else
  assign write_clk    = fclk;
  assign write_rst    = f_rst_east;
  assign write_arst_n = f_rst_east_n;
  assign read_clk     = hclk;
  assign read_rst     = h_rst_east;
  assign read_arst_n  = h_rst_east_n;
`endif

  logic       design_wr_ready;
  logic [2:0] design_wr_free;
  logic       design_rd_valid;
  logic       design_rd_data;
  logic       design_wr_in_reset;
  logic       design_rd_in_reset;
  logic       mutant_wr_ready;
  logic [2:0] mutant_wr_free;
  logic       mutant_rd_valid;
  logic       mutant_rd_data;
  logic       mutant_wr_in_reset;
  logic       mutant_rd_in_reset;

  cmb_async_fifo #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_design (
    .wr_clk      (write_clk),
    .wr_rst      (write_rst),
    .wr_arst_n   (write_arst_n),
    .wr_valid    (wr_valid),
    .wr_ready    (design_wr_ready),
    .wr_data     (wr_data),
    .wr_free     (design_wr_free),
    .rd_clk      (read_clk),
    .rd_rst      (read_rst),
    .rd_arst_n   (read_arst_n),
    .rd_valid    (design_rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (design_rd_data),
    .wr_in_reset (design_wr_in_reset),
    .rd_in_reset (design_rd_in_reset)
  );

  cmb_async_fifo_mutant #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_mutant (
    .wr_clk      (write_clk),
    .wr_rst      (write_rst),
    .wr_arst_n   (write_arst_n),
    .wr_valid    (wr_valid),
    .wr_ready    (mutant_wr_ready),
    .wr_data     (wr_data),
    .wr_free     (mutant_wr_free),
    .rd_clk      (read_clk),
    .rd_rst      (read_rst),
    .rd_arst_n   (read_arst_n),
    .rd_valid    (mutant_rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (mutant_rd_data),
    .wr_in_reset (mutant_wr_in_reset),
    .rd_in_reset (mutant_rd_in_reset)
  );

  // REACH
  // A response passes after an east reset that followed power-up.
  logic powered = 1'b0;
  logic east_reset_seen = 1'b0;

  always_ff @(posedge hclk) begin
    if (por_n) powered <= 1'b1;
    if (powered && !frst_n) east_reset_seen <= 1'b1;
  end

  always_comb begin
    cover (design_rd_valid && rd_ready && east_reset_seen);
  end

  // Every output alike at every instant, from a start of zeros
  always @* begin
    assert (mutant_wr_ready == design_wr_ready);
    assert (mutant_wr_free == design_wr_free);
    assert (mutant_rd_valid == design_rd_valid);
    assert (mutant_rd_data == design_rd_data);
    assert (mutant_wr_in_reset == design_wr_in_reset);
    assert (mutant_rd_in_reset == design_rd_in_reset);
  end

endmodule
