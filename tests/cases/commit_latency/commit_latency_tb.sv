`timescale 1ns/1ps
module commit_latency_tb;

  localparam int FULL_LIMIT = 5;
  localparam int PARTIAL_LIMIT = 6;
  localparam int COMMIT_TIMEOUT = 16;

  // CLOCKS AND PORTS
  logic pclk5 = 1'b0;
  logic pclk4 = 1'b0;
  logic fclk = 1'b0;
  logic rate_gen5 = 1'b1;
  logic por_n = 1'b0;
  logic hrst_n = 1'b1;
  logic frst_n = 1'b1;

  `include "harness.svh"

  // DATA MACRO WRITE ENABLES
  // Hierarchical taps on the wrappers of the four data macros.
  logic [3:0]   write_seen;
  logic [7:0]   write_word [4];
  logic [255:0] write_data [4];

  assign write_seen[0] = dut.u_merge.u_bank0.u_data.ce & dut.u_merge.u_bank0.u_data.we & ~dut.u_merge.u_bank0.u_data.scan_en;
  assign write_seen[1] = dut.u_merge.u_bank1.u_data.ce & dut.u_merge.u_bank1.u_data.we & ~dut.u_merge.u_bank1.u_data.scan_en;
  assign write_seen[2] = dut.u_merge.u_bank2.u_data.ce & dut.u_merge.u_bank2.u_data.we & ~dut.u_merge.u_bank2.u_data.scan_en;
  assign write_seen[3] = dut.u_merge.u_bank3.u_data.ce & dut.u_merge.u_bank3.u_data.we & ~dut.u_merge.u_bank3.u_data.scan_en;
  assign write_word[0] = dut.u_merge.u_bank0.u_data.addr;
  assign write_word[1] = dut.u_merge.u_bank1.u_data.addr;
  assign write_word[2] = dut.u_merge.u_bank2.u_data.addr;
  assign write_word[3] = dut.u_merge.u_bank3.u_data.addr;
  assign write_data[0] = dut.u_merge.u_bank0.u_data.wdata;
  assign write_data[1] = dut.u_merge.u_bank1.u_data.wdata;
  assign write_data[2] = dut.u_merge.u_bank2.u_data.wdata;
  assign write_data[3] = dut.u_merge.u_bank3.u_data.wdata;

  // EDGE COUNT, ACCEPT AND COMMIT
  // Both are sampled at the hclk edge itself, before the design's registers move.
  int           edge_count = 0;
  int           accept_edge = -1;
  int           commit_edge = -1;
  int           commit_bank = -1;
  int           commit_count = 0;
  int           total_commits = 0;
  logic [7:0]   commit_word;
  logic [255:0] commit_data;
  bit           watching = 1'b0;
  int           errors = 0;

  always @(posedge dut.hclk) begin
    if (tl_rq_valid === 1'b1 && tl_rq_ready === 1'b1) begin
      accept_edge = edge_count;
    end
    if (watching) begin
      for (int b = 0; b < 4; b++) begin
        if (write_seen[b] !== 1'b0) begin
          commit_count++;
          total_commits++;
          commit_edge = edge_count;
          commit_bank = b;
          commit_word = write_word[b];
          commit_data = write_data[b];
        end
      end
    end
    edge_count++;
  end

  // REQUESTS
  // The memory is zero after power-on, and this copy follows every write.
  logic [255:0] shadow [1024];

  initial begin
    for (int i = 0; i < 1024; i++) shadow[i] = '0;
  end

  // One MWr of one beat, 3DW header, bytes of the line enabled by mask.
  task automatic write_line(input int line, input logic [31:0] mask, input logic [255:0] data,
                            input string label, output int latency);
    int first;
    int last;
    logic [9:0]   length;
    logic [3:0]   first_be;
    logic [3:0]   last_be;
    logic [31:0]  address;
    logic [255:0] expected;
    int waited;

    // First and last enabled DW of the mask
    first = -1;
    last = -1;
    for (int dw = 0; dw < 8; dw++) begin
      if (mask[4*dw +: 4] != 4'h0) begin
        if (first < 0) first = dw;
        last = dw;
      end
    end
    length = last - first + 1;
    first_be = mask[4*first +: 4];
    last_be = (last == first) ? 4'h0 : mask[4*last +: 4];
    address = 32'(line) * 32 + 4 * first;

    for (int b = 0; b < 32; b++) begin
      expected[8*b +: 8] = mask[b] ? data[8*b +: 8] : shadow[line][8*b +: 8];
    end

    // Idle first, so the write meets no other traffic
    repeat (8) @(negedge dut.hclk);
    accept_edge = -1;
    commit_edge = -1;
    commit_count = 0;
    tl_rq_valid = 1'b1;
    tl_rq_sop = 1'b1;
    tl_rq_eop = 1'b1;
    tl_rq_hdr = '0;
    tl_rq_hdr[31:0] = {3'b010, 5'b00000, 14'd0, length};
    tl_rq_hdr[63:32] = {16'h0100, 8'(line), last_be, first_be};
    tl_rq_hdr[95:64] = {address[31:2], 2'b00};
    tl_rq_data = data;
    waited = 0;
    do begin
      @(negedge dut.hclk);
      waited++;
    end while (accept_edge < 0 && waited < 200);
    tl_rq_valid = 1'b0;
    tl_rq_sop = 1'b0;
    tl_rq_eop = 1'b0;
    tl_rq_data = '0;
    if (accept_edge < 0) begin
      $display("ERROR %s line %0d: not accepted in 200 cycles", label, line);
      errors++;
      latency = -1;
      return;
    end

    while (commit_edge < 0 && edge_count - accept_edge <= COMMIT_TIMEOUT) begin
      @(negedge dut.hclk);
    end
    repeat (4) @(negedge dut.hclk);
    latency = commit_edge - accept_edge;

    if (commit_edge < 0) begin
      $display("ERROR %s line %0d: no data macro write within %0d edges", label, line, COMMIT_TIMEOUT);
      errors++;
      latency = -1;
      return;
    end
    if (commit_count != 1) begin
      $display("ERROR %s line %0d: %0d data macro writes for one beat", label, line, commit_count);
      errors++;
    end
    if (commit_bank != line % 4 || commit_word != 8'(line / 4)) begin
      $display("ERROR %s line %0d: written to bank %0d word %0d", label, line, commit_bank, commit_word);
      errors++;
    end
    if (commit_data !== expected) begin
      $display("ERROR %s line %0d: written data %h, expected %h", label, line, commit_data, expected);
      errors++;
    end
    shadow[line] = expected;
    $display("%s line %0d bank %0d: accept edge %0d, commit edge %0d, %0d cycles",
             label, line, commit_bank, accept_edge, commit_edge, latency);
  endtask

  function automatic logic [255:0] pattern(input int seed);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = 32'h9E37_79B9 * (seed * 8 + w + 1);
    end
    return value;
  endfunction

  // One rate mode: full beats to every bank, then partial beats, some on lines written above.
  task automatic measure(input string mode, output int worst_full, output int worst_partial);
    int full_lines [6] = '{0, 1, 2, 3, 517, 1023};
    int partial_lines [6] = '{4, 5, 6, 7, 517, 1023};
    logic [31:0] partial_masks [6] = '{32'h0000_000F, 32'h0000_0FF0, 32'hF000_0000,
                                       32'h00FF_FF00, 32'h0000_0001, 32'h7FFF_FFFF};
    int latency;
    int seed;

    worst_full = 0;
    worst_partial = 0;
    seed = (mode == "gen5") ? 100 : 200;
    for (int i = 0; i < 6; i++) begin
      write_line(full_lines[i], 32'hFFFF_FFFF, pattern(seed + i), {mode, " full"}, latency);
      if (latency < 0 || latency > worst_full) worst_full = (latency < 0) ? 99 : latency;
    end
    for (int i = 0; i < 6; i++) begin
      write_line(partial_lines[i], partial_masks[i], pattern(seed + 10 + i), {mode, " partial"}, latency);
      if (latency < 0 || latency > worst_partial) worst_partial = (latency < 0) ? 99 : latency;
    end
  endtask

  // SEQUENCE
  int full_gen5;
  int partial_gen5;
  int full_gen4;
  int partial_gen4;
  int waited;

  initial begin
    #40.0;
    por_n = 1'b1;
    waited = 0;
    while (tl_rq_ready !== 1'b1 && waited < 2000) begin
      #1.0;
      waited++;
    end
    if (tl_rq_ready !== 1'b1) begin
      $error("COMMIT LATENCY FAIL: tl_rq_ready not high 2,000 ns after power-on reset");
      $finish;
    end
    // The last zeroing writes may still be in the banks when tl_rq_ready rises
    repeat (16) @(negedge dut.hclk);
    watching = 1'b1;
    measure("gen5", full_gen5, partial_gen5);

    // Rate switch with traffic paused
    rate_gen5 = 1'b0;
    #100.0;
    measure("gen4", full_gen4, partial_gen4);

    $display("FIGURE commit_full_gen5_cycles %0d", full_gen5);
    $display("FIGURE commit_partial_gen5_cycles %0d", partial_gen5);
    $display("FIGURE commit_full_gen4_cycles %0d", full_gen4);
    $display("FIGURE commit_partial_gen4_cycles %0d", partial_gen4);
    if (full_gen5 > FULL_LIMIT || full_gen4 > FULL_LIMIT) begin
      $display("ERROR full-beat commit over %0d cycles", FULL_LIMIT);
      errors++;
    end
    if (total_commits != 24) begin
      $display("ERROR %0d data macro writes for 24 beats", total_commits);
      errors++;
    end
    if (partial_gen5 > PARTIAL_LIMIT || partial_gen4 > PARTIAL_LIMIT) begin
      $display("ERROR partial-beat commit over %0d cycles", PARTIAL_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("COMMIT LATENCY PASS");
    end else begin
      $error("COMMIT LATENCY FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $error("COMMIT LATENCY FAIL (watchdog)");
    $finish;
  end

endmodule
