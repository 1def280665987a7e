// What the crossing FIFO promises across resets of either side, checked at
// every step of the formal clock.
module fifo_contract (
  input hclk,
  input fclk,
  input por_n,
  input frst_n,
  input test_mode,
  input east_reads_idle,
  input wr_valid,
  input wr_data,
  input rd_ready
);

  wire       wr_ready;
  wire [2:0] wr_free;
  wire       rd_valid;
  wire       rd_data;
  wire       wr_in_reset;
  wire       rd_in_reset;

  address_fifo u_fifo (
    .hclk            (hclk),
    .fclk            (fclk),
    .por_n           (por_n),
    .frst_n          (frst_n),
    .test_mode       (test_mode),
    .east_reads_idle (east_reads_idle),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .rd_ready        (rd_ready),
    .wr_ready        (wr_ready),
    .wr_free         (wr_free),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .wr_in_reset     (wr_in_reset),
    .rd_in_reset     (rd_in_reset)
  );

  // SAMPLES OF THE LAST STEP
  // A flop takes at a clock edge what its input held at the step before.
  reg hclk_last = 1'b0;
  reg fclk_last = 1'b0;
  reg push_last = 1'b0;
  reg data_last = 1'b0;
  reg pop_last = 1'b0;
  reg out_last = 1'b0;
  reg both_last = 1'b0;

  always @($global_clock) begin
    hclk_last <= hclk;
    fclk_last <= fclk;
    push_last <= wr_valid && wr_ready;
    data_last <= wr_data;
    pop_last <= rd_valid && rd_ready;
    out_last <= rd_data;
    both_last <= wr_in_reset && rd_in_reset;
  end

  wire push = hclk && !hclk_last && push_last;
  wire pop = fclk && !fclk_last && pop_last;

  // POWER-UP
  // por_n is low from power-up until each clock has risen three times.
  reg [1:0] hclk_edges = 2'd0;
  reg [1:0] fclk_edges = 2'd0;

  always @($global_clock) begin
    if (hclk && !hclk_last && hclk_edges != 2'd3) hclk_edges <= hclk_edges + 2'd1;
    if (fclk && !fclk_last && fclk_edges != 2'd3) fclk_edges <= fclk_edges + 2'd1;
  end

  always @* begin
    if (hclk_edges != 2'd3 || fclk_edges != 2'd3) assume (!por_n);
  end

  // REFERENCE QUEUE
  // Words are 0 but for one marked word at a time, which must come out in
  // its place. The queue empties when both sides are held at once.
  reg [3:0] count = 4'd0;
  reg       marked = 1'b0;
  reg [3:0] place = 4'd0;

  always @* begin
    if (marked) assume (!wr_data);
  end

  always @($global_clock) begin
    if (both_last) begin
      count <= 4'd0;
      marked <= 1'b0;
    end else begin
      count <= count + push - pop;
      if (pop && marked) begin
        if (place == 4'd0) marked <= 1'b0;
        place <= place - 4'd1;
      end
      if (push && data_last) begin
        marked <= 1'b1;
        place <= count - pop;
      end
    end
  end

  always @* begin
    assert (count <= 4'd4);
    if (pop) begin
      assert (count != 4'd0);
      assert (out_last == (marked && place == 4'd0));
    end
  end

  // REACH
  // The marked word comes out after an east reset that followed power-up.
  reg powered = 1'b0;
  reg east_reset_seen = 1'b0;

  always @($global_clock) begin
    if (por_n) powered <= 1'b1;
    if (powered && !frst_n) east_reset_seen <= 1'b1;
  end

  always @* begin
    cover (pop && out_last && east_reset_seen);
  end

  // HANDSHAKE
  // A side that enters its hold leaves it only after both sides were held at once.
  reg wr_held_last = 1'b0;
  reg rd_held_last = 1'b0;
  reg wr_waiting = 1'b0;
  reg rd_waiting = 1'b0;

  always @($global_clock) begin
    wr_held_last <= wr_in_reset;
    rd_held_last <= rd_in_reset;
    if (wr_in_reset && rd_in_reset) begin
      wr_waiting <= 1'b0;
      rd_waiting <= 1'b0;
    end else begin
      if (wr_in_reset && !wr_held_last) wr_waiting <= 1'b1;
      if (rd_in_reset && !rd_held_last) rd_waiting <= 1'b1;
    end
  end

  always @* begin
    if (wr_waiting) assert (wr_in_reset);
    if (rd_waiting) assert (rd_in_reset);
  end

endmodule
