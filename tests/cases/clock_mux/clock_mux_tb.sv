`timescale 1ns/1ps
module clock_mux_tb;

  // CLOCKS
  // pclk4 is offset from pclk5 so that an edge of hclk tells its source.
  logic por_n = 1'b0;
  logic pclk5 = 1'b0;
  logic pclk4 = 1'b0;
  logic fclk = 1'b0;
  logic tclk = 1'b0;
  logic rate_gen5 = 1'b1;
  logic test_mode = 1'b0;
  logic hclk;
  logic fclk_root;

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
    #0.77;
    forever #5.0 tclk = ~tclk;
  end

  cmb_clock_mux u_clock_mux (
    .por_n     (por_n),
    .pclk5     (pclk5),
    .pclk4     (pclk4),
    .rate_gen5 (rate_gen5),
    .tclk      (tclk),
    .test_mode (test_mode),
    .hclk      (hclk)
  );

  cmb_fclk_mux u_fclk_mux (
    .por_n     (por_n),
    .fclk      (fclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .fclk_root (fclk_root)
  );

  // PULSE WIDTHS
  // Every hclk phase after the first rising edge is measured.
  localparam realtime MIN_PULSE = 0.450;
  localparam realtime MAX_RESTART = 16.0;

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime window_high = 1.0e9;
  realtime window_low = 1.0e9;
  int errors = 0;

  always @(posedge hclk) begin
    if (last_fall >= 0.0) begin
      if ($realtime - last_fall < window_low) window_low = $realtime - last_fall;
    end
    last_rise = $realtime;
  end

  always @(negedge hclk) begin
    if (last_rise >= 0.0) begin
      if ($realtime - last_rise < window_high) window_high = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  // SOURCE OF EACH EDGE
  realtime pclk5_rise = -1.0;
  realtime pclk4_rise = -1.0;
  always @(posedge pclk5) pclk5_rise = $realtime;
  always @(posedge pclk4) pclk4_rise = $realtime;

  // Called 1 ps after a rising edge of hclk.
  function automatic bit from_pclk5();
    return pclk5_rise == last_rise;
  endfunction

  function automatic bit from_pclk4();
    return pclk4_rise == last_rise;
  endfunction

  // RATE SWITCH
  // The restart time runs from the change of rate_gen5 to the first rising
  // edge of hclk that comes from the new clock. After it, 20 edges in a row
  // must come from the new clock alone.
  task automatic switch_rate(input bit to_gen5, input realtime delay, output realtime restart);
    realtime changed;
    int edges;
    #(delay);
    window_high = 1.0e9;
    window_low = 1.0e9;
    rate_gen5 = to_gen5;
    changed = $realtime;
    restart = -1.0;
    while (restart < 0.0 && $realtime - changed < 100.0) begin
      @(posedge hclk);
      #0.001;
      if (to_gen5 ? from_pclk5() : from_pclk4()) begin
        restart = last_rise - changed;
      end
    end
    edges = 0;
    while (edges < 20 && restart >= 0.0) begin
      @(posedge hclk);
      #0.001;
      if (to_gen5 ? !from_pclk5() : !from_pclk4()) begin
        $display("ERROR hclk edge at %0.3f ns is not from %s", last_rise, to_gen5 ? "pclk5" : "pclk4");
        errors++;
      end
      edges++;
    end
    #(10.0);
    if (window_high < shortest_high) shortest_high = window_high;
    if (window_low < shortest_low) shortest_low = window_low;
    $display("switch to %s at %0.3f ns: restart %0.3f ns, shortest high %0.3f ns, shortest low %0.3f ns",
             to_gen5 ? "gen5" : "gen4", changed, restart, window_high, window_low);
    if (restart < 0.0 || restart > MAX_RESTART) begin
      $display("ERROR restart %0.3f ns is over %0.1f ns", restart, MAX_RESTART);
      errors++;
    end
    if (window_high < MIN_PULSE || window_low < MIN_PULSE) begin
      $display("ERROR pulse under %0.3f ns", MIN_PULSE);
      errors++;
    end
  endtask

  // TEST CLOCK
  // With test_mode high, hclk and the fabric tree input must equal tclk at
  // every edge of any of the five inputs.
  bit test_window = 1'b0;
  int test_checks = 0;

  always @(pclk5 or pclk4 or fclk or tclk or hclk or fclk_root) begin
    if (test_window) begin
      #0.001;
      test_checks++;
      if (hclk !== tclk || fclk_root !== tclk) begin
        $display("ERROR test mode at %0.3f ns: tclk %b hclk %b fclk_root %b", $realtime, tclk, hclk, fclk_root);
        errors++;
      end
    end
  end

  // FABRIC CLOCK
  // In functional mode the fabric tree input follows fclk.
  bit fclk_window = 1'b0;
  int fclk_checks = 0;

  always @(fclk or tclk or fclk_root) begin
    if (fclk_window) begin
      #0.001;
      fclk_checks++;
      if (fclk_root !== fclk) begin
        $display("ERROR fabric clock at %0.3f ns: fclk %b fclk_root %b", $realtime, fclk, fclk_root);
        errors++;
      end
    end
  end

  // SEQUENCE
  realtime restart;
  realtime worst_restart_gen4 = 0.0;
  realtime worst_restart_gen5 = 0.0;
  realtime shortest_high_gen4 = 1.0e9;
  realtime shortest_low_gen4 = 1.0e9;
  realtime shortest_high_gen5 = 1.0e9;
  realtime shortest_low_gen5 = 1.0e9;

  initial begin
    #40.0;
    por_n = 1'b1;
    #40.0;
    if (last_rise < 0.0) begin
      $display("ERROR hclk does not run after reset");
      errors++;
    end
    fclk_window = 1'b1;
    #100.0;
    fclk_window = 1'b0;

    // Switch each way at eight phases of the rate clocks.
    for (int i = 0; i < 8; i++) begin
      shortest_high = 1.0e9;
      shortest_low = 1.0e9;
      switch_rate(1'b0, 20.0 + 0.237 * i, restart);
      if (restart > worst_restart_gen4) worst_restart_gen4 = restart;
      if (shortest_high < shortest_high_gen4) shortest_high_gen4 = shortest_high;
      if (shortest_low < shortest_low_gen4) shortest_low_gen4 = shortest_low;
      shortest_high = 1.0e9;
      shortest_low = 1.0e9;
      switch_rate(1'b1, 20.0 + 0.311 * i, restart);
      if (restart > worst_restart_gen5) worst_restart_gen5 = restart;
      if (shortest_high < shortest_high_gen5) shortest_high_gen5 = shortest_high;
      if (shortest_low < shortest_low_gen5) shortest_low_gen5 = shortest_low;
    end

    // Scan shift with all three functional clocks running.
    test_mode = 1'b1;
    #50.0;
    test_window = 1'b1;
    #200.0;
    test_window = 1'b0;
    if (test_checks < 100) begin
      $display("ERROR test mode window saw only %0d checks", test_checks);
      errors++;
    end
    if (fclk_checks < 100) begin
      $display("ERROR fabric clock window saw only %0d checks", fclk_checks);
      errors++;
    end

    $display("FIGURE switch_gen4_restart_ns %0.3f", worst_restart_gen4);
    $display("FIGURE switch_gen5_restart_ns %0.3f", worst_restart_gen5);
    $display("FIGURE switch_gen4_min_high_ns %0.3f", shortest_high_gen4);
    $display("FIGURE switch_gen4_min_low_ns %0.3f", shortest_low_gen4);
    $display("FIGURE switch_gen5_min_high_ns %0.3f", shortest_high_gen5);
    $display("FIGURE switch_gen5_min_low_ns %0.3f", shortest_low_gen5);
    $display("test mode checks %0d, fabric clock checks %0d", test_checks, fclk_checks);
    if (errors == 0) begin
      $display("CLOCK MUX PASS");
    end else begin
      $error("CLOCK MUX FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000.0;
    $error("CLOCK MUX FAIL (watchdog)");
    $finish;
  end

endmodule
