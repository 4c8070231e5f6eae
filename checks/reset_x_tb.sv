// Reset X bench

`timescale 1ns / 1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Clocks
  // The core period is 1.0 ns unless +period_ns gives another, split into halves of whole picoseconds so that
  // 0.909 ns runs as 455 and 454 ps. ring_clk starts 3.3 ns late, so that its edges fall between those of clk.
  real period_ns = 1.0;
  int high_ps;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("reset: clk period %0d ps", int'(period_ns * 1000.0));
    end
    high_ps = (int'(period_ns * 1000.0) + 1) / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((int'(period_ns * 1000.0) - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Build a window
  // Every odd window is a VXLAN-GPE packet over IPv4 with an inner IPv4 header, the rest are random bytes.
  function automatic logic [1023:0] make_window(int number);
    logic [7:0] bytes [128];
    logic [1023:0] window;
    foreach (bytes[k]) begin
      bytes[k] = 8'($urandom);
    end
    if (number % 2) begin
      bytes[12] = 8'h08;
      bytes[13] = 8'h00;
      bytes[14] = 8'h45;
      bytes[20] = 8'h00;
      bytes[21] = 8'h00;
      bytes[23] = 8'd17;
      bytes[36] = 8'h12;
      bytes[37] = 8'hb6;
      bytes[42] = 8'h0c;
      bytes[45] = 8'h01;
      bytes[50] = 8'h45;
    end
    foreach (bytes[k]) begin
      window[1023 - 8 * k -: 8] = bytes[k];
    end
    return window;
  endfunction

  `include `RESET_DESIGN

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 6;

  // Edge from which a reset has acted
  localparam int ACTED_EDGE = 4;

  localparam int IDLE_CYCLES = 400;
  localparam int RUN_CYCLES = 1600;

  int core_edges = 0;
  int ring_edges = 0;
  int core_unknown = 0;
  int ring_unknown = 0;
  int core_checked = 0;
  int ring_checked = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // Release the resets after their minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    $display("reset: rst_n released after %0d clk cycles at %0t", CORE_RESET_CYCLES, $time);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    $display("reset: ring_rst_n released after %0d ring_clk cycles at %0t", RING_RESET_CYCLES, $time);
  end

  // Check the control outputs between edges
  always @(negedge clk) begin
    if (core_edges >= ACTED_EDGE) begin
      core_checked++;
      if ($isunknown(core_control)) begin
        if (core_unknown < 10) begin
          $display("FAIL clk edge %0d: {%s} = %b", core_edges, CORE_CONTROL_NAMES, core_control);
        end
        core_unknown++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ACTED_EDGE) begin
      ring_checked++;
      if ($isunknown(ring_control)) begin
        if (ring_unknown < 10) begin
          $display("FAIL ring_clk edge %0d: {%s} = %b", ring_edges, RING_CONTROL_NAMES, ring_control);
        end
        ring_unknown++;
      end
    end
  end

  // Run idle, then send traffic
  initial begin
    idle();
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset: idle for %0d clk cycles, then traffic", IDLE_CYCLES);
    // Judge at a fixed cycle, because traffic that waits on an unknown ready never ends.
    fork
      traffic();
    join_none
    while (core_edges < RUN_CYCLES) @(posedge clk);
    $display("reset: %0d clk and %0d ring_clk samples of the control outputs", core_checked, ring_checked);
    $display("reset: %0d transfers in, %0d out, %0d ring words out", transfers_in, transfers_out, ring_words);
    if (core_checked == 0 || ring_checked == 0) begin
      $error("reset: no control output was sampled");
    end else if (core_unknown > 0 || ring_unknown > 0) begin
      $error("reset: %0d clk and %0d ring_clk samples held an unknown control output", core_unknown, ring_unknown);
    end else if (transfers_in == 0 || transfers_out == 0 || ring_words == 0) begin
      $error("reset: the traffic did not pass");
    end else begin
      $display("reset: every control output is known from edge %0d after each reset", ACTED_EDGE);
    end
    $finish;
  end

endmodule
