// Lane strip shifter and inner extraction

module ovp_lane_strip
  import ovp_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_mode,

  // window slots
  input  logic [3:0][7:0][BEAT_BITS-1:0] slot_beats,
  input  logic [3:0][7:0]                slot_present,

  // beat 7, still in the landing register
  input  logic                           beat7_valid,
  input  logic [BEAT_BITS-1:0]           beat7_data,

  // coarse stage
  input  logic                           extract_fire,
  input  logic [1:0]                     extract_slot,
  input  logic [3:0][5:0]                extract_shift,

  // fine stage, in the cycle after
  input  logic                           decide_ipv6,
  input  logic                           decide_ethernet,
  output logic [639:0]                   stream,
  output logic [EID_BITS-1:0]            eid
);

  // Bytes 50 to 127 are the only ones that can follow an overlay header, so the
  // shifter is 78 bytes wide and moves them by S - 50, 0 to 48 bytes.
  localparam int TAIL_BITS = 624;

  logic [7:3][BEAT_BITS-1:0] window;
  logic [TAIL_BITS-1:0]      tail;
  logic [TAIL_BITS-1:0]      coarse;
  logic [TAIL_BITS-1:0]      coarse_q;
  logic [3:0][2:0]           fine_q;
  logic [TAIL_BITS-1:0]      inner;

  // Select the slot and zero the beats that never landed. Beat 7 is written to its
  // slot a cycle after the extraction starts, so it comes from the landing register,
  // and a window that ends early has none.
  always_comb begin
    for (int b = 3; b < 7; b++) begin
      window[b] = slot_beats[extract_slot][b] & {BEAT_BITS{slot_present[extract_slot][b]}};
    end
    window[7] = beat7_data & {BEAT_BITS{beat7_valid}};
  end

  assign tail = {window[3][111:0], window[4], window[5], window[6], window[7]};

  // Shift by whole 8-byte steps. Each quarter of the result uses its own copy of
  // the shift, and so does the fine stage below.
  localparam int QUARTER_BITS = TAIL_BITS / 4;

  for (genvar q = 0; q < 4; q++) begin : g_coarse
    assign coarse[q * QUARTER_BITS +: QUARTER_BITS] = QUARTER_BITS'((tail << {extract_shift[q][5:3], 6'b000000}) >> (q * QUARTER_BITS));
  end

  logic coarse_clk;

  ovp_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (extract_fire),
    .test_mode (test_mode),
    .gated_clk (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_q <= coarse;
    for (int q = 0; q < 4; q++) begin
      fine_q[q] <= extract_shift[q][2:0];
    end
  end

  // finish the shift, so byte 0 is the inner header's first byte S
  for (genvar q = 0; q < 4; q++) begin : g_fine
    assign inner[q * QUARTER_BITS +: QUARTER_BITS] = QUARTER_BITS'((coarse_q << {fine_q[q], 3'b000}) >> (q * QUARTER_BITS));
  end

  // align the stream to output byte 12 of a header without VLAN tag
  always_comb begin
    if (decide_ethernet) begin
      stream = {inner[TAIL_BITS-97:0], 112'd0};
    end else if (decide_ipv6) begin
      stream = {16'h86DD, inner};
    end else begin
      stream = {16'h0800, inner};
    end
  end

  // encode the EID of each next protocol
  always_comb begin
    if (decide_ethernet) begin
      eid = {16'h0003, 64'd0, inner[TAIL_BITS-1 -: 48]};
    end else if (decide_ipv6) begin
      eid = inner[TAIL_BITS-1-8*24 -: 128];
    end else begin
      eid = {80'd0, 16'hFFFF, inner[TAIL_BITS-1-8*16 -: 32]};
    end
  end

endmodule
