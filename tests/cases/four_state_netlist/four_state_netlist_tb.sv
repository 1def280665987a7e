`timescale 1ns/1ps
module four_state_netlist_tb;

  // CLOCKS AND PORTS
  // Every input is driven to a known level from time 0. Registers, clock gate
  // latches and macros are left to start unknown.
  logic pclk5 = 1'b0;
  logic pclk4 = 1'b0;
  logic fclk = 1'b0;
  logic por_n = 1'b0;
  logic hrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic rate_gen5 = 1'b1;
  string rate = "gen5";

  `include "harness.svh"

  // The gate list and the registers watched at the start come from the netlist.
  `include "clock_gates.svh"

  // CONTROL OUTPUTS
  // scan_out is left out: in functional modes a routed netlist carries the
  // last register of each chain there, which may be a data register without
  // reset. Its unknown samples are reported but not counted.
  localparam int CONTROLS = 17;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "tl_rq_ready", "tl_cpl_valid", "tl_cpl_sop", "tl_cpl_eop",
    "axs_awready", "axs_wready", "axs_bvalid", "axs_arready", "axs_rvalid", "axs_rlast",
    "db_valid", "axm_awvalid", "axm_wvalid", "axm_wlast", "axm_bready",
    "pf_flush_done", "pf_flush_err"};

  logic [CONTROLS-1:0] controls;

  assign controls = {pf_flush_err, pf_flush_done,
                     axm_bready, axm_wlast, axm_wvalid, axm_awvalid, db_valid,
                     axs_rlast, axs_rvalid, axs_arready, axs_bvalid, axs_wready, axs_awready,
                     tl_cpl_eop, tl_cpl_sop, tl_cpl_valid, tl_rq_ready};

  // SAMPLING
  // Every 100 ps at an offset that no clock edge shares, so that values
  // passing through within a time step are not counted.
  bit checking = 1'b0;
  int samples = 0;
  int errors = 0;
  int control_unknown [CONTROLS];
  realtime control_first [CONTROLS];
  int scan_unknown [16];
  int latch_unknown [GATES];
  int output_unknown [GATES];
  realtime gate_first [GATES];
  int clock_edges [GATES];
  int open_edges [GATES];

  initial begin
    for (int i = 0; i < CONTROLS; i++) control_unknown[i] = 0;
    for (int i = 0; i < 16; i++) scan_unknown[i] = 0;
    for (int g = 0; g < GATES; g++) begin
      latch_unknown[g] = 0;
      output_unknown[g] = 0;
      clock_edges[g] = 0;
      open_edges[g] = 0;
    end
    #0.013;
    forever begin
      if (checking) begin
        samples++;
        if ($isunknown(controls)) begin
          for (int i = 0; i < CONTROLS; i++) begin
            if ($isunknown(controls[i])) begin
              if (control_unknown[i] == 0) control_first[i] = $realtime;
              control_unknown[i]++;
            end
          end
        end
        for (int i = 0; i < 16; i++) if ($isunknown(scan_out[i])) scan_unknown[i]++;
        if ($isunknown(gate_latch) || $isunknown(gate_output)) begin
          for (int g = 0; g < GATES; g++) begin
            if ($isunknown({gate_latch[g], gate_output[g]}) && latch_unknown[g] + output_unknown[g] == 0)
              gate_first[g] = $realtime;
            if ($isunknown(gate_latch[g])) latch_unknown[g]++;
            if ($isunknown(gate_output[g])) output_unknown[g]++;
          end
        end
      end
      #0.1;
    end
  end

  // Edges at each gate's clock pin, and those at which its latch lets the
  // edge through
  for (genvar g = 0; g < GATES; g++) begin : gate_edges
    always @(posedge gate_clock[g]) begin
      if (checking) begin
        clock_edges[g]++;
        if (gate_latch[g] === 1'b1) open_edges[g]++;
      end
    end
  end

  // HOST CYCLES
  // The bench steps on the selected port clock, which hclk follows. Outputs
  // are sampled a quarter period after the falling edge, well away from the
  // rising edge at which registers change.
  task automatic falling_edge();
    if (rate_gen5) @(negedge pclk5);
    else @(negedge pclk4);
  endtask

  task automatic settle();
    if (rate_gen5) #0.25;
    else #0.5;
  endtask

  task automatic rising_edge();
    if (rate_gen5) @(posedge pclk5);
    else @(posedge pclk4);
  endtask

  // WEST PORT ACCESS
  task automatic send(input logic [127:0] header, input logic [255:0] data);
    int waited;
    bit accepted;
    falling_edge();
    tl_rq_valid = 1'b1;
    tl_rq_sop = 1'b1;
    tl_rq_eop = 1'b1;
    tl_rq_hdr = header;
    tl_rq_data = data;
    waited = 0;
    do begin
      settle();
      accepted = (tl_rq_ready === 1'b1);
      rising_edge();
      falling_edge();
      waited++;
    end while (!accepted && waited < 2000);
    if (!accepted) begin
      $display("ERROR request not accepted in 2,000 cycles");
      errors++;
    end
    tl_rq_valid = 1'b0;
    tl_rq_sop = 1'b0;
    tl_rq_eop = 1'b0;
    tl_rq_hdr = '0;
    tl_rq_data = '0;
  endtask

  // MRd of lines line .. line + count - 1, every beat compared with expected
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
      settle();
      if (tl_cpl_valid === 1'b1) begin
        if (tl_cpl_data !== expected) begin
          $display("ERROR %s line %0d reads %h", label, line + beats, tl_cpl_data);
          errors++;
        end
        beats++;
      end
      falling_edge();
      waited++;
    end
    if (beats != count) begin
      $display("ERROR %s lines %0d to %0d: %0d of %0d beats returned", label, line, line + count - 1, beats, count);
      errors++;
    end else begin
      $display("%s %s lines %0d to %0d read back", rate, label, line, line + count - 1);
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
      $display("%s readies high %0d ns after %s", rate, waited, label);
    end
  endtask

  // SEQUENCE
  localparam logic [255:0] PATTERN = {8{32'hA5C3_0F96}};
  localparam logic [255:0] SECOND_PATTERN = {8{32'h3C69_F00F}};
  realtime check_start;
  string second_rate;
  int unknown_starts;
  int opened;
  int fewest_edges;

  initial begin
    if ($test$plusargs("gen4")) begin
      rate_gen5 = 1'b0;
      rate = "gen4";
    end
    second_rate = rate_gen5 ? "gen4" : "gen5";

    // The start must really be unknown, or the run shows nothing. The first
    // port clock edge comes at 0.5 ns.
    #0.25;
    unknown_starts = 0;
    for (int i = 0; i < STARTS; i++) if ($isunknown(start_state[i])) unknown_starts++;
    if (unknown_starts != STARTS) begin
      $display("ERROR the run does not start from unknown state (%0d of %0d registers without reset unknown)",
               unknown_starts, STARTS);
      errors++;
    end
    $display("%s start: %0d of %0d registers without reset and %0d of %0d clock gate latches unknown",
             rate, unknown_starts, STARTS, $countbits(gate_latch, 1'bx, 1'bz), GATES);

    // All three resets low, then released one at a time. hclk is stopped while
    // por_n is low, so everything is checked from 20 ns after the last release.
    #63.75;
    por_n = 1'b1;
    #20.0;
    hrst_n = 1'b1;
    #20.0;
    frst_n = 1'b1;
    #20.0;
    checking = 1'b1;
    check_start = $realtime;
    wait_ready("power-on reset");
    repeat (20) falling_edge();

    read_lines(0, 4, '0, "zeroed");
    write_line(300, PATTERN);
    read_lines(300, 1, PATTERN, "written");
    read_lines(301, 1, '0, "zeroed");

    // Each interface reset alone
    hrst_n = 1'b0;
    #30.0;
    hrst_n = 1'b1;
    wait_ready("hrst_n");
    frst_n = 1'b0;
    #30.0;
    frst_n = 1'b1;
    wait_ready("frst_n");

    // Rate switch with traffic paused, then traffic at the other rate
    repeat (10) falling_edge();
    rate_gen5 = !rate_gen5;
    #50.0;
    rate = second_rate;
    wait_ready("rate switch");
    write_line(301, SECOND_PATTERN);
    read_lines(300, 1, PATTERN, "after switch");
    read_lines(301, 1, SECOND_PATTERN, "after switch");
    repeat (50) falling_edge();
    checking = 1'b0;

    // VERDICT
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown[i] > 0) begin
        $display("ERROR %s unknown in %0d of %0d samples, first at %0.3f ns",
                 CONTROL_NAMES[i], control_unknown[i], samples, control_first[i]);
        errors++;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (scan_unknown[i] > 0) $display("note scan_out[%0d] unknown in %0d of %0d samples (not counted)",
                                        i, scan_unknown[i], samples);
    end

    opened = 0;
    fewest_edges = clock_edges[0];
    for (int g = 0; g < GATES; g++) begin
      if (latch_unknown[g] > 0 || output_unknown[g] > 0) begin
        $display("ERROR clock gate %s latch unknown in %0d and GCLK in %0d of %0d samples, first at %0.3f ns",
                 GATE_NAMES[g], latch_unknown[g], output_unknown[g], samples, gate_first[g]);
        errors++;
      end
      // A gate whose clock stood still has a latch that was never tested.
      // The shortest run gives each gate about 250 edges.
      if (clock_edges[g] < 100) begin
        $display("ERROR clock gate %s saw %0d clock edges, so its latch is not checked", GATE_NAMES[g], clock_edges[g]);
        errors++;
      end
      if (open_edges[g] > 0) opened++;
      if (clock_edges[g] < fewest_edges) fewest_edges = clock_edges[g];
    end
    $display("control outputs checked: %0d, each in %0d samples from %0.3f to %0.3f ns",
             CONTROLS, samples, check_start, $realtime);
    $display("clock gates checked: %0d, at least %0d clock edges each, %0d opened at least once",
             GATES, fewest_edges, opened);
    if (errors == 0) begin
      $display("bench pass");
    end else begin
      $error("bench fail (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $error("bench fail (watchdog)");
    $finish;
  end

endmodule
