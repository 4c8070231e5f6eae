// Top ring node and window counters

module ovp_top_registers
  import ovp_pkg::*;
(
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic          reset_n,

  // window ends at the pins
  input  logic [3:0]    window_accepted,
  input  logic [3:0]    window_sent,

  // register ring
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_ack,
  input  logic [2:0]    ring_in_node,
  input  logic [7:0]    ring_in_address,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_ack,
  output logic [2:0]    ring_out_node,
  output logic [7:0]    ring_out_address,
  output logic [31:0]   ring_out_data
);

  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [7:0]  command_index;
  logic        command_error;
  logic [31:0] command_read_data;

  // The top has no tables or writable registers, so the table field and staged data stay unread.
  /* verilator lint_off PINCONNECTEMPTY */
  ovp_ring_node #(
    .KIND        (KIND_TOP),
    .STAGE_WORDS (1)
  ) u_ring_node (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .ring_node         (NODE_TOP),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_node      (ring_in_node),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_node     (ring_out_node),
    .ring_out_address  (ring_out_address),
    .ring_out_data     (ring_out_data),
    .command_valid     (command_valid),
    .command_opcode    (command_opcode),
    .command_table     (),
    .command_index     (command_index),
    .command_data      (),
    .command_done      (command_valid),
    .command_error     (command_error),
    .command_read_data (command_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register the window ends off the pins
  logic [3:0] accepted_pulse;
  logic [3:0] sent_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_pulse <= '0;
      sent_pulse <= '0;
    end else begin
      accepted_pulse <= window_accepted;
      sent_pulse <= window_sent;
    end
  end

  // count windows per lane
  logic [31:0] accepted_count [4];
  logic [31:0] sent_count [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n) begin
        accepted_count[lane] <= '0;
        sent_count[lane] <= '0;
      end else begin
        if (accepted_pulse[lane]) begin
          accepted_count[lane] <= accepted_count[lane] + 32'd1;
        end
        if (sent_pulse[lane]) begin
          sent_count[lane] <= sent_count[lane] + 32'd1;
        end
      end
    end
  end

  // answer read register in the cycle the command arrives
  // Every other command names no table or register of the top, so it ends with error set.
  logic counter_found;

  always_comb begin
    counter_found = 1'b0;
    command_read_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (command_index == TOP_REGISTER_INGRESS_COUNT0 + 8'(lane)) begin
        counter_found = 1'b1;
        command_read_data = accepted_count[lane];
      end
      if (command_index == TOP_REGISTER_EGRESS_COUNT0 + 8'(lane)) begin
        counter_found = 1'b1;
        command_read_data = sent_count[lane];
      end
    end
  end

  assign command_error = (command_opcode != OPCODE_READ_REGISTER) || !counter_found;

endmodule
