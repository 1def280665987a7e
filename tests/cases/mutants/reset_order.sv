// The three hclk reset synchronizers of durban_cmb, wired as in its reset section.
module reset_order (
  input logic hclk,
  input logic por_n,
  input logic hrst_n,
  input logic frst_n,
  input logic test_mode
);

  logic west_reset_n;
  logic east_reset_n;
  logic h_rst_por;
  logic h_rst_por_n;
  logic h_rst_west_sync;
  logic h_rst_west_n;
  logic h_rst_east_sync;
  logic h_rst_east_n;

`ifdef WEST_WITHOUT_POR
  assign west_reset_n = hrst_n;
`else
  assign west_reset_n = por_n & hrst_n;
`endif
  assign east_reset_n = por_n & frst_n;

  cmb_reset_sync u_reset_h_por (
    .clk       (hclk),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out   (h_rst_por),
    .rst_out_n (h_rst_por_n)
  );

  cmb_reset_sync u_reset_h_west (
    .clk       (hclk),
    .rst_in_n  (west_reset_n),
    .test_mode (test_mode),
    .rst_out   (h_rst_west_sync),
    .rst_out_n (h_rst_west_n)
  );

  cmb_reset_sync u_reset_h_east (
    .clk       (hclk),
    .rst_in_n  (east_reset_n),
    .test_mode (test_mode),
    .rst_out   (h_rst_east_sync),
    .rst_out_n (h_rst_east_n)
  );

  // POWER-UP
  // The interface asks for por_n low at power-up. Start values are free.
  always @* begin
    if ($initstate) assume (!por_n);
  end

  // The power-on reset is released while the west reset is still held
  always @* begin
    cover (!h_rst_por && h_rst_west_sync && h_rst_por_n);
  end

  // Wherever h_rst_por is asserted, both side resets on hclk are asserted too
  always @* begin
    assert (!h_rst_por || (h_rst_west_sync && h_rst_east_sync));
  end

endmodule
