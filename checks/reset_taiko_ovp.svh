// Top under reset

logic [11:0] scan_in = '0;
wire [11:0] scan_out;

logic [3:0] in_valid;
wire [3:0] in_ready;
logic [3:0] in_last;
logic [511:0] in_data;

wire [3:0] out_valid;
logic [3:0] out_ready;
wire [3:0] out_last;
wire [511:0] out_data;
wire [127:0] out_meta;
wire [31:0] out_length;
wire [11:0] out_status;

logic ring_in_valid;
logic ring_in_write;
logic ring_in_ack;
logic [2:0] ring_in_node;
logic [7:0] ring_in_address;
logic [31:0] ring_in_data;
wire ring_out_valid;
wire ring_out_write;
wire ring_out_ack;
wire [2:0] ring_out_node;
wire [7:0] ring_out_address;
wire [31:0] ring_out_data;

taiko_ovp dut (.*);

wire [11:0] core_control = {in_ready, out_valid, out_last};
localparam string CORE_CONTROL_NAMES = "in_ready[3:0], out_valid[3:0], out_last[3:0]";
wire [2:0] ring_control = {ring_out_valid, ring_out_write, ring_out_ack};
localparam string RING_CONTROL_NAMES = "ring_out_valid, ring_out_write, ring_out_ack";

// Hold the inputs idle
// Handshakes are idle and every payload is unknown. An idle ring word has write and ack at 0, because the
// ring passes them on as control bits.
task automatic idle();
  in_valid = '0;
  in_last = '0;
  in_data = 'x;
  out_ready = '1;
  ring_in_valid = 1'b0;
  ring_in_write = 1'b0;
  ring_in_ack = 1'b0;
  ring_in_node = 'x;
  ring_in_address = 'x;
  ring_in_data = 'x;
endtask

// Count the traffic
int transfers_in = 0;
int transfers_out = 0;
int ring_words = 0;

always @(posedge clk) begin
  transfers_in += $countones(in_valid & in_ready);
  transfers_out += $countones(out_valid & out_ready);
end

always @(posedge ring_clk) begin
  ring_words += int'(ring_out_valid === 1'b1);
end

// Send eight windows into each lane and read one ring register of the top
task automatic traffic();
  for (int lane = 0; lane < 4; lane++) begin
    fork
      automatic int index = lane;
      for (int number = 0; number < 8; number++) begin
        logic [1023:0] window = make_window(number + index);
        for (int beat = 0; beat < 8; beat++) begin
          in_valid[index] <= 1'b1;
          in_last[index] <= beat == 7;
          in_data[128 * index +: 128] <= window[1023 - 128 * beat -: 128];
          do @(posedge clk); while (in_ready[index] !== 1'b1);
        end
        in_valid[index] <= 1'b0;
        in_last[index] <= 1'b0;
        in_data[128 * index +: 128] <= 'x;
      end
    join_none
  end
  @(posedge ring_clk);
  ring_in_valid <= 1'b1;
  ring_in_node <= 3'd0;
  ring_in_address <= 8'h00;
  @(posedge ring_clk);
  ring_in_valid <= 1'b0;
  ring_in_node <= 'x;
  ring_in_address <= 'x;
endtask
