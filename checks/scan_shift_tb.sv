// Scan shift bench

`timescale 1ns / 10ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  `include "scan_chains.svh"

  // Start scan_in unknown, so that no known bit enters a chain before the first step.
  logic [SCAN_WIDTH-1:0] scan_in = 'x;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_design.svh"

  // Shift clocks
  // Both clocks run at the shift period, ring_clk a quarter period behind, so each chain is judged on its own
  // edges.
  localparam realtime PERIOD = 10.0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Shift every chain through, and 256 bits more
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[k]) begin
      longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = LONGEST + 256;

  initial begin
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles", CHAIN_COUNT, LONGEST, CYCLES);
  end

  int finished = 0;
  int failures = 0;

  for (genvar k = 0; k < CHAIN_COUNT; k++) begin : g_chain
    localparam int PORT = CHAIN_PORT[k];
    localparam int LENGTH = CHAIN_LENGTH[k];
    localparam logic INVERTED = LENGTH % 2;

    wire shift_clk = CHAIN_CLOCK[k] == 0 ? clk : ring_clk;

    logic sent [$];
    logic [30:0] pattern = 31'h1 + 31'(PORT * 7919);
    int first_known = -1;
    int late_unknown = 0;
    int mismatches = 0;
    int first_mismatch = -1;
    int inverted_matches = 0;
    int compared = 0;

    // Drive a pseudo-random sequence and read the chain's end
    // Each bit is set on the falling edge and read a moment later, so a chain of N flops returns bit m at
    // step m + N, and a plain wire at step m. Every flop starts unknown, so the first known output tells the
    // chain's length.
    initial begin
      for (int step = 0; step < CYCLES; step++) begin
        @(negedge shift_clk);
        scan_in[PORT] = pattern[30];
        sent.push_back(pattern[30]);
        pattern = {pattern[29:0], pattern[30] ^ pattern[27]};
        #0.1;
        if ($isunknown(scan_out[PORT])) begin
          if (first_known >= 0) begin
            late_unknown++;
          end
        end else begin
          if (first_known < 0) begin
            first_known = step;
          end
          if (step >= LENGTH) begin
            compared++;
            if (scan_out[PORT] !== (sent[step - LENGTH] ^ INVERTED)) begin
              mismatches++;
              if (first_mismatch < 0) begin
                first_mismatch = step;
              end
            end
            if (scan_out[PORT] === (sent[step - LENGTH] ^ !INVERTED)) begin
              inverted_matches++;
            end
          end
        end
      end

      // Judge the chain
      if (first_known == LENGTH && late_unknown == 0 && mismatches == 0 && compared == CYCLES - LENGTH) begin
        $display("PASS chain %0d: %0d flops, %0d bits returned %s", PORT, LENGTH, compared,
                 INVERTED ? "inverted" : "as sent");
      end else begin
        failures++;
        $display("FAIL chain %0d: expected %0d flops (%s), output known from step %0d, %0d unknown after, %0d of %0d bits wrong (first at step %0d), %0d of them inverted",
                 PORT, LENGTH, INVERTED ? "inverting" : "not inverting", first_known, late_unknown,
                 mismatches, compared, first_mismatch, inverted_matches);
      end
      finished++;
    end
  end

  // Report
  initial begin
    wait (finished == CHAIN_COUNT);
    if (failures > 0) begin
      $error("scan: %0d of %0d chains failed", failures, CHAIN_COUNT);
    end else begin
      $display("scan: all %0d chains shift", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
