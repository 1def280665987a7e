`timescale 1ns/1ps
module four_state_tb;

  // CLOCKS AND PORTS
  // Every input is driven to a known level from time 0. Registers and macros
  // are left to start unknown.
  logic pclk5 = 1'b0;
  logic pclk4 = 1'b0;
  logic fclk = 1'b0;
  logic por_n = 1'b0;
  logic hrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic rate_gen5 = 1'b1;

  `include "harness.svh"

  // CONTROL OUTPUTS
  localparam int CONTROLS = 33;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "tl_rq_ready", "tl_cpl_valid", "tl_cpl_sop", "tl_cpl_eop",
    "axs_awready", "axs_wready", "axs_bvalid", "axs_arready", "axs_rvalid", "axs_rlast",
    "db_valid", "axm_awvalid", "axm_wvalid", "axm_wlast", "axm_bready",
    "pf_flush_done", "pf_flush_err",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
    "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
    "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"};

  logic [CONTROLS-1:0] controls;

  assign controls = {scan_out[15:0],
                     pf_flush_err, pf_flush_done,
                     axm_bready, axm_wlast, axm_wvalid, axm_awvalid, db_valid,
                     axs_rlast, axs_rvalid, axs_arready, axs_bvalid, axs_wready, axs_awready,
                     tl_cpl_eop, tl_cpl_sop, tl_cpl_valid, tl_rq_ready};

  // Sampled every 100 ps at an offset that no clock edge shares, so that
  // values passing through within a time step are not counted.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  realtime last_unknown [CONTROLS];
  int errors = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) unknown_count[i] = 0;
    #0.013;
    forever begin
      if (checking) begin
        samples++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[i])) begin
            if (unknown_count[i] == 0) first_unknown[i] = $realtime;
            last_unknown[i] = $realtime;
            unknown_count[i]++;
          end
        end
      end
      #0.1;
    end
  end

  // WEST PORT ACCESS
  task automatic send(input logic [127:0] header, input logic [255:0] data);
    int waited;
    @(negedge dut.hclk);
    tl_rq_valid = 1'b1;
    tl_rq_sop = 1'b1;
    tl_rq_eop = 1'b1;
    tl_rq_hdr = header;
    tl_rq_data = data;
    waited = 0;
    do begin
      @(posedge dut.hclk);
      waited++;
    end while (tl_rq_ready !== 1'b1 && waited < 2000);
    if (tl_rq_ready !== 1'b1) begin
      $display("ERROR request not accepted in 2,000 cycles");
      errors++;
    end
    @(negedge dut.hclk);
    tl_rq_valid = 1'b0;
    tl_rq_sop = 1'b0;
    tl_rq_eop = 1'b0;
    tl_rq_hdr = '0;
    tl_rq_data = '0;
  endtask

  // MRd of lines line .. line + count - 1, every beat compared with expected.
  task automatic read_lines(input int line, input int count, input logic [255:0] expected, input string label);
    logic [127:0] header;
    int beats;
    int waited;
    header = '0;
    header[31:0] = {3'b000, 5'b00000, 14'd0, 10'(8 * count)};
    header[63:32] = {16'h0100, 8'(line), 4'hF, 4'hF};
    header[95:64] = {17'd0, 10'(line), 5'd0};
    send(header, '0);
    beats = 0;
    waited = 0;
    while (beats < count && waited < 200) begin
      @(posedge dut.hclk);
      waited++;
      if (tl_cpl_valid === 1'b1) begin
        if (tl_cpl_data !== expected) begin
          $display("ERROR %s line %0d reads %h", label, line + beats, tl_cpl_data);
          errors++;
        end
        beats++;
      end
    end
    if (beats != count) begin
      $display("ERROR %s lines %0d to %0d: %0d of %0d beats returned", label, line, line + count - 1, beats, count);
      errors++;
    end else begin
      $display("%s lines %0d to %0d read back", label, line, line + count - 1);
    end
  endtask

  task automatic write_line(input int line, input logic [255:0] data);
    logic [127:0] header;
    header = '0;
    header[31:0] = {3'b010, 5'b00000, 14'd0, 10'd8};
    header[63:32] = {16'h0100, 8'd0, 4'hF, 4'hF};
    header[95:64] = {17'd0, 10'(line), 5'd0};
    send(header, data);
  endtask

  task automatic wait_ready(input string label);
    int waited;
    waited = 0;
    while ((tl_rq_ready !== 1'b1 || axs_awready !== 1'b1 || axs_arready !== 1'b1) && waited < 2000) begin
      #1.0;
      waited++;
    end
    if (waited >= 2000) begin
      $display("ERROR readies not high 2,000 ns after %s", label);
      errors++;
    end else begin
      $display("readies high %0d ns after %s", waited, label);
    end
  endtask

  // MACRO CONTENTS
  int nonzero_words;
  realtime check_start;

  task automatic count_nonzero();
    nonzero_words = 0;
    for (int w = 0; w < 256; w++) begin
      if (dut.u_merge.u_bank0.u_data.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank1.u_data.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank2.u_data.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank3.u_data.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank0.u_valid.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank1.u_valid.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank2.u_valid.u_macro.memory[w] !== '0) nonzero_words++;
      if (dut.u_merge.u_bank3.u_valid.u_macro.memory[w] !== '0) nonzero_words++;
    end
  endtask

  // SEQUENCE
  localparam logic [255:0] PATTERN = {8{32'hA5C3_0F96}};

  initial begin
    // The start must really be unknown, or the run shows nothing.
    #1.0;
    count_nonzero();
    if (nonzero_words != 8 * 256 || !$isunknown(dut.u_merge.u_bank0.word_q)) begin
      $display("ERROR the run does not start from unknown state (%0d of 2,048 macro words unknown)", nonzero_words);
      errors++;
    end

    // All three resets low, then released one at a time. hclk is stopped while
    // por_n is low, so outputs are checked from 20 ns after the last release.
    #63.0;
    por_n = 1'b1;
    #20.0;
    hrst_n = 1'b1;
    #20.0;
    frst_n = 1'b1;
    #20.0;
    checking = 1'b1;
    check_start = $realtime;
    wait_ready("power-on reset");
    repeat (20) @(negedge dut.hclk);

    count_nonzero();
    if (nonzero_words != 0) begin
      $display("ERROR macro words not zero after power-on: %0d of 2,048", nonzero_words);
      errors++;
    end else begin
      $display("macro words all zero after power-on");
    end
    read_lines(0, 8, '0, "zeroed");
    read_lines(600, 6, '0, "zeroed");
    read_lines(1016, 8, '0, "zeroed");

    // Each interface reset alone
    hrst_n = 1'b0;
    #30.0;
    hrst_n = 1'b1;
    wait_ready("hrst_n");
    frst_n = 1'b0;
    #30.0;
    frst_n = 1'b1;
    wait_ready("frst_n");

    // A written line reads back, so the zero reads above came from the macros
    write_line(300, PATTERN);
    read_lines(300, 1, PATTERN, "written");
    read_lines(301, 1, '0, "zeroed");
    repeat (50) @(negedge dut.hclk);
    checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("ERROR %s unknown in %0d of %0d samples, from %0.3f to %0.3f ns",
                 CONTROL_NAMES[i], unknown_count[i], samples, first_unknown[i], last_unknown[i]);
        errors++;
      end
    end
    $display("control outputs checked: %0d, each in %0d samples from %0.3f to %0.3f ns",
             CONTROLS, samples, check_start, $realtime);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $error("FOUR STATE FAIL (watchdog)");
    $finish;
  end

endmodule
