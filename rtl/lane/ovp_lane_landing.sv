// Lane window landing

module ovp_lane_landing
  import ovp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        clearing,

  // ingress pins
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_last,
  input  logic [BEAT_BITS-1:0]        in_data,

  // window slots
  output logic [3:0][7:0][BEAT_BITS-1:0] slot_beats,
  output logic [3:0][7:0]             slot_present,
  input  logic [3:0]                  slot_release,

  // landed beat for the parser
  output logic                        land_valid,
  output logic                        land_last,
  output logic [2:0]                  land_beat,
  output logic [7:0]                  land_beat_select,
  output logic [1:0]                  land_slot,
  output logic [BEAT_BITS-1:0]        land_data,

  // request credits
  input  logic                        lookup_settled,
  input  logic                        key_accepted
);

  logic       dropping;
  logic [2:0] beat;
  logic [1:0] slot;
  logic [3:0] occupied;
  logic [1:0] pending;

  logic       accept;
  logic       store;
  logic       window_end;
  logic       dropping_next;
  logic [2:0] beat_next;
  logic [1:0] slot_next;
  logic [1:0] owed;
  logic       credit_open;
  logic       credit_free;
  logic       ready_idle;
  logic       ready_middle;
  logic       ready_full;
  logic       ready_after_drop;
  logic       ready_if_last;
  logic       ready_if_more;
  logic       ready_if_idle;
  logic       in_ready_next;

  // classify the beat on the pins
  assign accept = in_valid & in_ready;
  assign store = accept & ~dropping;
  assign window_end = store & (in_last | (beat == 3'd7));

  // advance the window position
  always_comb begin
    dropping_next = dropping;
    if (dropping) begin
      if (accept & in_last) begin
        dropping_next = 1'b0;
      end
    end else if (store & (beat == 3'd7) & ~in_last) begin
      dropping_next = 1'b1;
    end
  end

  assign beat_next = window_end ? 3'd0 : (store ? beat + 3'd1 : beat);
  assign slot_next = window_end ? slot + 2'd1 : slot;

  // Two windows at most may sit between their last beat and an accepted request,
  // which is what the two key registers hold. The count lags its events by a cycle,
  // so the window that ended in the last cycle is added here.
  assign owed = pending + 2'(land_valid & land_last);
  assign credit_open = owed <= 2'd1;
  assign credit_free = owed == 2'd0;

  // Work out in_ready for each case from registers alone, and let the pins pick one.
  // A new window needs a free slot.
  assign ready_idle = credit_open & ((beat != 3'd0) | ~occupied[slot]);
  assign ready_middle = credit_open;
  assign ready_full = credit_free & ~occupied[slot + 2'd1];
  assign ready_after_drop = credit_open & ~occupied[slot];

  // After a short window the next one waits a cycle, because the parser finishes a
  // short window one cycle later than a full one.
  assign ready_if_last = dropping ? ready_after_drop : ((beat == 3'd7) & ready_full);
  assign ready_if_more = dropping | (beat == 3'd7) | ready_middle;
  assign ready_if_idle = dropping | ready_idle;
  assign in_ready_next = accept ? (in_last ? ready_if_last : ready_if_more) : ready_if_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      dropping <= 1'b0;
      beat <= 3'd0;
      slot <= 2'd0;
    end else begin
      in_ready <= in_ready_next & ~clearing;
      dropping <= dropping_next;
      beat <= beat_next;
      slot <= slot_next;
    end
  end

  // track slot occupancy from first beat to release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (store & (beat == 3'd0) & (slot == 2'(s))) begin
          occupied[s] <= 1'b1;
        end else if (slot_release[s]) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  // count windows that still owe a request decision, from registered events
  logic key_accepted_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 2'd0;
      key_accepted_q <= 1'b0;
    end else begin
      pending <= owed - 2'(lookup_settled) - 2'(key_accepted_q);
      key_accepted_q <= key_accepted;
    end
  end

  // The slots are written from the landing register a cycle after each beat lands,
  // so that in_data drives one register and every clock gate below is enabled from
  // registers alone. Beat 7 reaches the strip shifter from the landing register.
  logic [3:0] land_slot_select;

  assign land_slot_select = 4'b0001 << land_slot;

  // mark landed beats, so missing bytes read as zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_present <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (land_valid & land_slot_select[s]) begin
          if (land_beat_select[0]) begin
            slot_present[s] <= 8'b0000_0001;
          end else begin
            slot_present[s] <= slot_present[s] | land_beat_select;
          end
        end
      end
    end
  end

  // write slot beats under one clock gate per slot and beat
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar b = 0; b < 8; b++) begin : g_beat
      logic beat_enable;
      logic beat_clk;

      assign beat_enable = land_valid & land_slot_select[s] & land_beat_select[b];

      ovp_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_enable),
        .test_mode (test_mode),
        .gated_clk (beat_clk)
      );

      logic [BEAT_BITS-1:0] beat_data;

      always_ff @(posedge beat_clk) begin
        beat_data <= land_data;
      end

      assign slot_beats[s][b] = beat_data;
    end
  end

  // Keep the landed beat for the parser, with its index also one-hot. The landing
  // register takes in_data in every cycle that a beat may be stored, and land_valid
  // tells whether it was.
  logic land_clk;

  ovp_clock_gate u_land_gate (
    .clk       (clk),
    .enable    (in_ready & ~dropping),
    .test_mode (test_mode),
    .gated_clk (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    land_last <= in_last | (beat == 3'd7);
    land_beat <= beat;
    land_beat_select <= 8'b0000_0001 << beat;
    land_slot <= slot;
  end

endmodule
