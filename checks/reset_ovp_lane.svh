// Lane under reset

logic [2:0] ring_node = 3'd1;
logic [1:0] scan_in = '0;
wire [1:0] scan_out;

logic in_valid;
wire in_ready;
logic in_last;
logic [127:0] in_data;

wire lookup_req_valid;
logic lookup_req_ready;
wire [139:0] lookup_req_key;
logic lookup_rsp_valid;
logic lookup_rsp_hit;
logic [7:0] lookup_rsp_template;
logic [23:0] lookup_rsp_instance;

wire out_valid;
logic out_ready;
wire out_last;
wire [127:0] out_data;
wire [31:0] out_meta;
wire [7:0] out_length;
wire [2:0] out_status;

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

ovp_lane dut (.*);

wire [3:0] core_control = {in_ready, out_valid, out_last, lookup_req_valid};
localparam string CORE_CONTROL_NAMES = "in_ready, out_valid, out_last, lookup_req_valid";
wire [2:0] ring_control = {ring_out_valid, ring_out_write, ring_out_ack};
localparam string RING_CONTROL_NAMES = "ring_out_valid, ring_out_write, ring_out_ack";

// Hold the inputs idle
// Handshakes are idle and every payload is unknown. An idle ring word has write and ack at 0, because the
// ring passes them on as control bits.
task automatic idle();
  in_valid = 1'b0;
  in_last = 1'b0;
  in_data = 'x;
  lookup_req_ready = 1'b1;
  lookup_rsp_valid = 1'b0;
  lookup_rsp_hit = 1'bx;
  lookup_rsp_template = 'x;
  lookup_rsp_instance = 'x;
  out_ready = 1'b1;
  ring_in_valid = 1'b0;
  ring_in_write = 1'b0;
  ring_in_ack = 1'b0;
  ring_in_node = 'x;
  ring_in_address = 'x;
  ring_in_data = 'x;
endtask

// Answer each lookup with a miss four cycles later
logic [3:0] pending = '0;

always @(posedge clk) begin
  pending <= {pending[2:0], lookup_req_valid === 1'b1 && lookup_req_ready === 1'b1};
  lookup_rsp_valid <= pending[3];
  lookup_rsp_hit <= pending[3] ? 1'b0 : 1'bx;
end

// Count the traffic
int transfers_in = 0;
int transfers_out = 0;
int ring_words = 0;

always @(posedge clk) begin
  transfers_in += int'(in_valid === 1'b1 && in_ready === 1'b1);
  transfers_out += int'(out_valid === 1'b1 && out_ready === 1'b1);
end

always @(posedge ring_clk) begin
  ring_words += int'(ring_out_valid === 1'b1);
end

// Send eight windows and read one ring register
task automatic traffic();
  fork
    for (int number = 0; number < 8; number++) begin
      logic [1023:0] window = make_window(number);
      for (int beat = 0; beat < 8; beat++) begin
        in_valid <= 1'b1;
        in_last <= beat == 7;
        in_data <= window[1023 - 128 * beat -: 128];
        do @(posedge clk); while (in_ready !== 1'b1);
      end
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= 'x;
    end
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_write <= 1'b0;
      ring_in_ack <= 1'b0;
      ring_in_node <= ring_node;
      ring_in_address <= 8'h00;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_write <= 1'b0;
      ring_in_ack <= 1'b0;
      ring_in_node <= 'x;
      ring_in_address <= 'x;
    end
  join
endtask
