// The flush burst address FIFO (u_flush.u_fifo_address, one bit of its word)
// with the east reset synchronizers of durban_cmb. FIFO_MODULE names the copy
// under proof.
`ifndef FIFO_MODULE
`define FIFO_MODULE cmb_async_fifo
`endif

module address_fifo (
  input  logic       hclk,
  input  logic       fclk,
  input  logic       por_n,
  input  logic       frst_n,
  input  logic       test_mode,
  input  logic       east_reads_idle,
  input  logic       wr_valid,
  input  logic       wr_data,
  input  logic       rd_ready,
  output logic       wr_ready,
  output logic [2:0] wr_free,
  output logic       rd_valid,
  output logic       rd_data,
  output logic       wr_in_reset,
  output logic       rd_in_reset
);

  // EAST RESETS
  logic east_reset_n;
  logic h_rst_east_sync;
  logic h_rst_east_n;
  logic f_rst_east;
  logic f_rst_east_n;
  logic east_reads_held;
  logic h_rst_east;

  assign east_reset_n = por_n & frst_n;

  cmb_reset_sync u_reset_h_east (
    .clk       (hclk),
    .rst_in_n  (east_reset_n),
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

  // FIFO
  `FIFO_MODULE #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_fifo (
    .wr_clk      (hclk),
    .wr_rst      (h_rst_east),
    .wr_arst_n   (h_rst_east_n),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_free     (wr_free),
    .rd_clk      (fclk),
    .rd_rst      (f_rst_east),
    .rd_arst_n   (f_rst_east_n),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .wr_in_reset (wr_in_reset),
    .rd_in_reset (rd_in_reset)
  );

endmodule
