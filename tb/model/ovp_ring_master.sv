// Register ring master

module ovp_ring_master (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic        ring_in_ack,
  output logic [2:0]  ring_in_node,
  output logic [7:0]  ring_in_address,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic        ring_out_ack,
  input  logic [2:0]  ring_out_node,
  input  logic [7:0]  ring_out_address,
  input  logic [31:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit          write;
    logic [2:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
    longint      sent_cycle;
  } word_t;

  typedef struct {
    bit          returned;
    bit          ack;
    logic [31:0] data;
  } result_t;

  // A word that has not come back this many cycles after it was sent is taken as lost.
  localparam int LOST_AFTER_CYCLES = 16;

  word_t   send_queue [$];
  word_t   outstanding [$];
  result_t results [$];
  longint  cycle = 0;
  int      latency = -1;
  int      stray_words = 0;
  int      lost_words = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_node = 3'd0;
    ring_in_address = 8'd0;
    ring_in_data = 32'd0;
  end

  // drive one word a cycle, between rising edges
  always @(negedge ring_clk) begin
    word_t word;
    if (send_queue.size() > 0) begin
      word = send_queue.pop_front();
      word.sent_cycle = cycle;
      outstanding.push_back(word);
      ring_in_valid = 1'b1;
      ring_in_write = word.write;
      ring_in_ack = 1'b0;
      ring_in_node = word.node;
      ring_in_address = word.address;
      ring_in_data = word.data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_ack = 1'b0;
      ring_in_node = 3'd0;
      ring_in_address = 8'd0;
      ring_in_data = 32'd0;
    end
  end

  // match returning words in order
  always @(posedge ring_clk) begin
    result_t result;
    word_t word;
    bit matched;
    cycle++;
    matched = 0;
    if (ring_out_valid === 1'b1) begin
      while (outstanding.size() > 0 && !matched) begin
        word = outstanding[0];
        if (ring_out_write === word.write && ring_out_node === word.node && ring_out_address === word.address
            && (latency < 0 || cycle - word.sent_cycle == latency)) begin
          if (latency < 0)
            latency = int'(cycle - word.sent_cycle);
          void'(outstanding.pop_front());
          result.returned = 1;
          result.ack = ring_out_ack === 1'b1;
          result.data = ring_out_data;
          results.push_back(result);
          matched = 1;
        end else if (cycle - word.sent_cycle > (latency < 0 ? LOST_AFTER_CYCLES : latency)
                     || (latency >= 0 && cycle - word.sent_cycle == latency)) begin
          give_up_front();
        end else begin
          break;
        end
      end
      if (!matched)
        stray_words++;
    end
    while (outstanding.size() > 0
           && cycle - outstanding[0].sent_cycle >= (latency < 0 ? LOST_AFTER_CYCLES : latency))
      give_up_front();
  end

  function automatic void give_up_front();
    result_t result;
    void'(outstanding.pop_front());
    result.returned = 0;
    result.ack = 0;
    result.data = '0;
    results.push_back(result);
    lost_words++;
  endfunction

  // queue a word and return at once, for full-rate streams
  task automatic post(input bit write, input logic [2:0] node, input logic [7:0] address, input logic [31:0] data);
    word_t word;
    word.write = write;
    word.node = node;
    word.address = address;
    word.data = data;
    word.sent_cycle = 0;
    send_queue.push_back(word);
  endtask

  // take the next result, in the order the words were posted
  task automatic collect(output bit returned, output bit ack, output logic [31:0] read_data);
    result_t result;
    while (results.size() == 0)
      @(posedge ring_clk);
    result = results.pop_front();
    returned = result.returned;
    ack = result.ack;
    read_data = result.data;
  endtask

  function automatic int pending();
    return send_queue.size() + outstanding.size() + results.size();
  endfunction

  // forget every word in flight, after a ring reset or at the start
  function automatic void flush();
    send_queue.delete();
    outstanding.delete();
    results.delete();
  endfunction

  task automatic access_word(input bit write, input logic [2:0] node, input logic [7:0] address,
                             input logic [31:0] data, output bit returned, output bit ack,
                             output logic [31:0] read_data);
    while (pending() != 0)
      @(posedge ring_clk);
    post(write, node, address, data);
    collect(returned, ack, read_data);
  endtask

  task automatic access(input bit write, input logic [2:0] node, input logic [7:0] address,
                        input logic [31:0] data, output bit ack, output logic [31:0] read_data);
    bit returned;
    access_word(write, node, address, data, returned, ack, read_data);
  endtask

  // write until acknowledged, giving up after a number of tries
  task automatic write_until_acknowledged(input logic [2:0] node, input logic [7:0] address,
                                          input logic [31:0] data, output bit ack);
    logic [31:0] read_data;
    ack = 0;
    for (int attempt = 0; attempt < 2000 && !ack; attempt++)
      access(1'b1, node, address, data, ack, read_data);
  endtask

  task automatic read_status(input logic [2:0] node, output logic [3:0] status, output bit ack);
    logic [31:0] read_data;
    access(1'b0, node, 8'h02, 32'h0, ack, read_data);
    status = read_data[3:0];
  endtask

  typedef struct {
    logic [2:0]   node;
    logic [3:0]   opcode;
    logic [3:0]   table_number;
    logic [7:0]   index;
    logic [255:0] data;
    int           words;
    int           ticket;
  } command_t;

  command_t     command_queue [$];
  int           commands_issued = 0;
  int           commands_done = 0;
  logic [3:0]   command_status [int];
  logic [255:0] command_read_data [int];

  // Commands run one at a time in this process, and callers wait for their
  // ticket. This keeps a single copy of the sequence below in the simulation.
  task automatic command(input logic [2:0] node, input logic [3:0] opcode, input logic [3:0] table_number,
                         input logic [7:0] index, input logic [255:0] data, input int words,
                         output logic [3:0] status, output logic [255:0] read_data);
    command_t item;
    item.node = node;
    item.opcode = opcode;
    item.table_number = table_number;
    item.index = index;
    item.data = data;
    item.words = words;
    item.ticket = commands_issued++;
    command_queue.push_back(item);
    while (commands_done <= item.ticket)
      @(posedge ring_clk);
    status = command_status[item.ticket];
    read_data = command_read_data[item.ticket];
    command_status.delete(item.ticket);
    command_read_data.delete(item.ticket);
  endtask

  // Staging waits for busy to clear, because a busy node drops STAGE writes.
  // A status with busy still set means that the command never ended.
  initial begin
    command_t item;
    bit ack;
    logic [3:0] status;
    logic [31:0] value;
    logic [255:0] read_data;
    int polls;
    bit failed;

    forever begin
      while (command_queue.size() == 0)
        @(posedge ring_clk);
      item = command_queue.pop_front();
      read_data = '0;
      failed = 0;

      // wait for the node to go idle
      status = 4'b0001;
      for (polls = 0; polls < 4000; polls++) begin
        read_status(item.node, status, ack);
        if (ack && status[0] == 1'b0)
          break;
      end
      failed = status[0] !== 1'b0;

      // stage and start
      for (int word = 0; word < item.words && !failed; word++) begin
        write_until_acknowledged(item.node, 8'h08 + 8'(word), item.data[32*word +: 32], ack);
        failed = !ack;
      end
      if (!failed) begin
        write_until_acknowledged(item.node, 8'h01, {16'h0, item.index, item.table_number, item.opcode}, ack);
        failed = !ack;
      end

      // poll until it ends
      if (!failed) begin
        status = 4'b0001;
        for (polls = 0; polls < 4000; polls++) begin
          read_status(item.node, status, ack);
          if (ack && status[0] == 1'b0)
            break;
        end
      end else begin
        status = 4'b0001;
      end

      // copy the read data
      if (status[0] === 1'b0 && (item.opcode == 4'd2 || item.opcode == 4'd4)) begin
        for (int word = 0; word < (item.opcode == 4'd4 ? 1 : item.words); word++) begin
          access(1'b0, item.node, 8'h10 + 8'(word), 32'h0, ack, value);
          read_data[32*word +: 32] = value;
        end
      end

      command_status[item.ticket] = status;
      command_read_data[item.ticket] = read_data;
      commands_done++;
    end
  end

endmodule
