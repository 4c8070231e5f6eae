// Lookup request queue

module ovp_map_cache_queue
  import ovp_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 accepting,

  input  logic                 request_valid,
  output logic                 request_ready,
  input  logic [KEY_BITS-1:0]  request_key,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [KEY_BITS-1:0]  head_key,
  output logic [7:0]           head_hash
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic push;
  logic [DEPTH-1:0][KEY_BITS-1:0] selected_key;

  assign push = request_valid & request_ready;

  // store keys, each entry on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [KEY_BITS-1:0] key;

    ovp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_pointer[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= request_key;
    end

    assign selected_key[entry] = key & {KEY_BITS{read_pointer[entry]}};
  end

  // select the head entry
  always_comb begin
    head_key = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_key = head_key | selected_key[entry];
    end
  end

  // Hash the head here, beside its own queue, so that the set index is ready by the time the arbiter
  // grants and only an 8-bit select lies between the grant and the macro address pins.
  assign head_hash = key_hash(head_key);

  // track occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      request_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count_next;
      request_ready <= accepting && count_next != COUNT_BITS'(DEPTH);
      head_valid <= count_next != '0;
    end
  end

endmodule
