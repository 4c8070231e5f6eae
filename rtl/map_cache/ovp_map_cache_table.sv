// Map-cache table access

module ovp_map_cache_table
  import ovp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  input  logic                  command_valid,
  input  logic [3:0]            command_opcode,
  input  logic [3:0]            command_table,
  input  logic [7:0]            command_index,
  input  logic [255:0]          command_data,
  output logic                  command_done,
  output logic                  command_error,
  output logic [255:0]          command_read_data,

  output logic                  command_request,
  input  logic                  command_grant,
  input  logic                  lookup_grant,
  input  logic [7:0]            set_index,

  input  logic [31:0]           lookup_count,
  input  logic [31:0]           hit_count,

  output logic                  clearing,
  output logic [3:0]            way_enable,
  output logic [3:0]            way_write,
  output logic [7:0]            way_address,
  output logic [255:0]          way_write_data,
  input  logic [3:0][255:0]     way_read_data
);

  logic [7:0] clear_address;
  logic command_taken;
  logic command_pending;
  logic entry_command;
  logic register_read;
  logic immediate;
  logic entry_in_flight;
  logic request_held;
  logic [3:0] command_way;
  logic [3:0] command_way_write;
  logic capture_read;
  logic [255:0] read_data_next;
  logic read_clk;

  // clear every entry after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // decode the held command
  assign entry_command = (command_opcode == OPCODE_WRITE_ENTRY || command_opcode == OPCODE_READ_ENTRY) && command_table < 4'd4;
  assign register_read = command_opcode == OPCODE_READ_REGISTER && (command_index == MAP_CACHE_REGISTER_LOOKUPS || command_index == MAP_CACHE_REGISTER_HITS);
  assign command_pending = command_valid & ~command_taken & ~clearing;
  assign immediate = command_pending & ~entry_command;

  // Request the slot a cycle after the command arrives, from registered decodes, to keep the opcode
  // decode off the path through the arbiter to the macro address pins. command_valid still gates the
  // request so that a command dropped by ring_rst_n is never granted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= command_pending & entry_command & ~command_grant;
    end
  end

  assign command_request = request_held & command_valid;

  // decode the target way and write
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      command_way[way] <= command_table[1:0] == 2'(way);
      command_way_write[way] <= command_table[1:0] == 2'(way) && command_opcode == OPCODE_WRITE_ENTRY;
    end
  end

  // Keep a served command marked until the node drops command_valid, so
  // that a valid held after done never starts it twice.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_taken <= 1'b0;
      entry_in_flight <= 1'b0;
      command_done <= 1'b0;
      command_error <= 1'b0;
    end else begin
      if (command_grant || immediate) begin
        command_taken <= 1'b1;
      end else if (!command_valid) begin
        command_taken <= 1'b0;
      end
      entry_in_flight <= command_grant;
      command_done <= entry_in_flight | immediate;
      command_error <= immediate & ~register_read;
    end
  end

  // drive the macros
  assign way_enable = {4{clearing | lookup_grant}} | ({4{command_grant}} & command_way);
  assign way_write = {4{clearing}} | ({4{command_grant}} & command_way_write);

  // The clear, a command grant and a lookup grant never coincide, and set_index is zero without a
  // lookup grant, so the three addresses are ORed rather than muxed in priority.
  assign way_address = set_index | (command_index & {8{command_grant}}) | (clear_address & {8{clearing}});

  assign way_write_data = command_data & {256{~clearing}};

  // hold read data until the next read
  assign capture_read = (entry_in_flight & command_opcode == OPCODE_READ_ENTRY) | (immediate & register_read);

  always_comb begin
    read_data_next = way_read_data[command_table[1:0]];
    if (register_read) begin
      read_data_next = {224'd0, (command_index == MAP_CACHE_REGISTER_HITS) ? hit_count : lookup_count};
    end
  end

  ovp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture_read),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    command_read_data <= read_data_next;
  end

endmodule
