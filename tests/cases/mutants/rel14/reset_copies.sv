// The hclk reset section of durban_cmb from release 1.4: the three synchronizers,
// the synchronous copies of the west and east resets and the read drain holds.
module reset_copies (
  input logic hclk,
  input logic por_n,
  input logic hrst_n,
  input logic frst_n,
  input logic test_mode,
  input logic west_reads_idle,
  input logic east_reads_idle
);

  logic west_reset_n;
  logic east_reset_n;
  logic h_rst_por;
  logic h_rst_por_n;
  logic h_rst_west_sync;
  logic h_rst_west_n;
  logic h_rst_east_sync;
  logic h_rst_east_n;
  logic west_reset_copy_n;
  logic east_reset_copy_n;
  logic west_reads_held;
  logic east_reads_held;
  logic h_rst_west;
  logic h_rst_east;
  logic copy_reset;

  assign west_reset_n = por_n & hrst_n;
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

  // SYNCHRONOUS COPIES
`ifdef COPIES_WITHOUT_POR
  assign copy_reset = 1'b0;
`else
  assign copy_reset = h_rst_por;
`endif

  cmb_sync u_sync_west_reset (
    .clk (hclk),
    .rst (copy_reset),
    .d   (~h_rst_west_sync),
    .q   (west_reset_copy_n)
  );

  cmb_sync u_sync_east_reset (
    .clk (hclk),
    .rst (copy_reset),
    .d   (~h_rst_east_sync),
    .q   (east_reset_copy_n)
  );

  // Held while reads drain, which the inputs leave free
  always_ff @(posedge hclk) begin
    west_reads_held <= ~west_reset_copy_n | (west_reads_held & ~west_reads_idle);
    east_reads_held <= ~east_reset_copy_n | (east_reads_held & ~east_reads_idle);
  end

  assign h_rst_west = ~west_reset_copy_n | west_reads_held;
  assign h_rst_east = ~east_reset_copy_n | east_reads_held;

  // POWER-UP
  // The interface asks for por_n low at power-up. Start values are free.
  always @* begin
    if ($initstate) assume (!por_n);
  end

  // h_rst_por as the last hclk edge took it, 0 before the first edge
  logic por_at_last_edge = 1'b0;
  logic powered = 1'b0;

  always @(posedge hclk) begin
    por_at_last_edge <= h_rst_por;
    if (!h_rst_por) powered <= 1'b1;
  end

  // Once an hclk edge has taken h_rst_por high, both side resets are high as well,
  // so the terms rst_por | rst_west and rst_por | rst_east equal their other operand
  // at every edge but the first one of each power-on reset.
  always @* begin
    if (h_rst_por && por_at_last_edge) assert (h_rst_west && h_rst_east);
  end

  // The first edge of a power-on reset in mid-operation, where the terms differ, and
  // a later edge of the same reset, with hrst_n and frst_n high
  always @* begin
    cover (powered && h_rst_por && !por_at_last_edge && !h_rst_west && !h_rst_east);
    cover (powered && h_rst_por && por_at_last_edge && hrst_n && frst_n);
  end

endmodule
