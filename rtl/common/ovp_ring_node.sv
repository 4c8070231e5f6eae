// Register ring node with table command crossing

module ovp_ring_node
  import ovp_pkg::*;
#(
  parameter logic [3:0] KIND = KIND_LANE,
  parameter int STAGE_WORDS = 8
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic [2:0]    ring_node,

  // ring, ring_clk domain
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
  output logic [31:0]   ring_out_data,

  // table commands, clk domain
  output logic                       command_valid,
  output logic [3:0]                 command_opcode,
  output logic [3:0]                 command_table,
  output logic [7:0]                 command_index,
  output logic [32*STAGE_WORDS-1:0]  command_data,
  input  logic                       command_done,
  input  logic                       command_error,
  input  logic [32*STAGE_WORDS-1:0]  command_read_data
);

  // ring_clk side state
  logic                       ring_reset_n;
  logic                       core_running;
  logic                       request_toggle;
  logic                       acknowledge_synced;
  logic                       busy;
  logic                       issued;
  logic                       done;
  logic                       aborted;
  logic                       error;
  logic [15:0]                command_word;
  logic [32*STAGE_WORDS-1:0]  stage_data;
  logic [32*STAGE_WORDS-1:0]  read_data;

  // clk side state
  logic                       core_reset_n;
  logic                       ring_reset_core_n;
  logic                       request_synced;
  logic                       acknowledge_toggle;
  logic                       aborted_hold;
  logic                       error_hold;
  logic [32*STAGE_WORDS-1:0]  read_hold;

  // synchronize both resets into both clocks
  ovp_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset_n    (ring_reset_n)
  );

  ovp_reset_sync u_core_reset_ring_sync (
    .clk        (ring_clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_running)
  );

  ovp_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  ovp_reset_sync u_ring_reset_core_sync (
    .clk        (clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset_n    (ring_reset_core_n)
  );

  // synchronize the handshake toggles
  ovp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .in  (request_toggle),
    .out (request_synced)
  );

  ovp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .in  (acknowledge_toggle),
    .out (acknowledge_synced)
  );

  // decode the ring word
  logic       served;
  logic       command_address;
  logic       stage_address;
  logic       read_address;
  logic [2:0] word_select;
  logic       write_blocked;
  logic       command_start;
  logic       stage_write;
  logic [31:0] read_value;

  assign served = ring_in_valid && (ring_in_node == ring_node);
  assign command_address = (ring_in_address == RING_COMMAND);
  assign stage_address = (ring_in_address[7:3] == RING_STAGE0[7:3]);
  assign read_address = (ring_in_address[7:3] == RING_READ0[7:3]);
  assign word_select = ring_in_address[2:0];
  assign write_blocked = busy && ring_in_write && (command_address || stage_address);
  assign command_start = served && ring_in_write && command_address && !busy;
  assign stage_write = served && ring_in_write && stage_address && !busy;

  // select the register that a read returns
  always_comb begin
    read_value = '0;
    if (ring_in_address == RING_INFO) begin
      read_value = {20'd0, KIND, 5'd0, ring_node};
    end
    if (command_address) begin
      read_value = {16'd0, command_word};
    end
    if (ring_in_address == RING_STATUS) begin
      read_value = {28'd0, error, aborted, done, busy};
    end
    for (int word = 0; word < STAGE_WORDS; word++) begin
      if (stage_address && (word_select == 3'(word))) begin
        read_value = stage_data[32*word +: 32];
      end
      if (read_address && (word_select == 3'(word))) begin
        read_value = read_data[32*word +: 32];
      end
    end
  end

  // register the word on the ring path
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_node <= '0;
      ring_out_address <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_node <= ring_in_node;
      ring_out_address <= ring_in_address;
      if (served) begin
        ring_out_ack <= !write_blocked;
      end else begin
        ring_out_ack <= ring_in_ack;
      end
      if (served && !ring_in_write) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // run the ring half of the command handshake
  // A command ends aborted as soon as the ring side sees the clk domain in reset. Its late acknowledge only balances the toggles again, and a new command waits for that before it raises its request.
  logic balanced;
  logic read_command;

  assign balanced = (request_toggle == acknowledge_synced);
  assign read_command = (command_word[3:0] == OPCODE_READ_ENTRY) || (command_word[3:0] == OPCODE_READ_REGISTER);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
      issued <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      error <= 1'b0;
      command_word <= '0;
      read_data <= '0;
    end else if (command_start) begin
      command_word <= ring_in_data[15:0];
      busy <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
      error <= 1'b0;
      if (balanced && core_running) begin
        issued <= 1'b1;
        request_toggle <= !request_toggle;
      end
    end else if (busy && !core_running) begin
      busy <= 1'b0;
      issued <= 1'b0;
      aborted <= 1'b1;
    end else if (busy && !issued && balanced) begin
      issued <= 1'b1;
      request_toggle <= !request_toggle;
    end else if (busy && issued && balanced) begin
      busy <= 1'b0;
      issued <= 1'b0;
      done <= !aborted_hold;
      aborted <= aborted_hold;
      error <= !aborted_hold && error_hold;
      if (read_command && !aborted_hold && !error_hold) begin
        read_data <= read_hold;
      end
    end
  end

  // load the staging words
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      stage_data <= '0;
    end else begin
      for (int word = 0; word < STAGE_WORDS; word++) begin
        if (stage_write && (word_select == 3'(word))) begin
          stage_data[32*word +: 32] <= ring_in_data;
        end
      end
    end
  end

  // run the clk half of the command handshake
  // In either reset, a request is acknowledged as aborted without reaching the client, so the two toggles are equal again when both sides leave reset.
  logic clk_side_reset;
  logic arrival;

  assign clk_side_reset = !core_reset_n || !ring_reset_core_n;
  assign arrival = (request_synced != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      command_valid <= 1'b0;
      acknowledge_toggle <= request_synced;
      if (arrival) begin
        aborted_hold <= 1'b1;
      end
    end else if (command_valid) begin
      if (command_done) begin
        command_valid <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
        aborted_hold <= 1'b0;
        error_hold <= command_error;
        read_hold <= command_read_data;
      end
    end else if (arrival) begin
      command_valid <= 1'b1;
    end
  end

  // capture the held command when the request arrives
  always_ff @(posedge clk) begin
    if (!clk_side_reset && !command_valid && arrival) begin
      command_opcode <= command_word[3:0];
      command_table <= command_word[7:4];
      command_index <= command_word[15:8];
      command_data <= stage_data;
    end
  end

endmodule
