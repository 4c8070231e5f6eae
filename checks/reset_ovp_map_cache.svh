// Map-cache under reset

logic [2:0] ring_node = 3'd5;
logic [1:0] scan_in = '0;
wire [1:0] scan_out;

logic [3:0] lookup_req_valid;
wire [3:0] lookup_req_ready;
logic [559:0] lookup_req_key;
wire [3:0] lookup_rsp_valid;
wire [3:0] lookup_rsp_hit;
wire [31:0] lookup_rsp_template;
wire [95:0] lookup_rsp_instance;

logic [1:0] feedthrough_in_valid;
wire [1:0] feedthrough_in_ready;
logic [1:0] feedthrough_in_last;
logic [255:0] feedthrough_in_data;
logic [63:0] feedthrough_in_meta;
logic [15:0] feedthrough_in_length;
logic [5:0] feedthrough_in_status;
wire [1:0] feedthrough_out_valid;
logic [1:0] feedthrough_out_ready;
wire [1:0] feedthrough_out_last;
wire [255:0] feedthrough_out_data;
wire [63:0] feedthrough_out_meta;
wire [15:0] feedthrough_out_length;
wire [5:0] feedthrough_out_status;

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

ovp_map_cache dut (.*);

wire [13:0] core_control = {lookup_req_ready, lookup_rsp_valid, feedthrough_in_ready, feedthrough_out_valid,
                            feedthrough_out_last};
localparam string CORE_CONTROL_NAMES =
  "lookup_req_ready[3:0], lookup_rsp_valid[3:0], feedthrough_in_ready[1:0], feedthrough_out_valid[1:0], feedthrough_out_last[1:0]";
wire [2:0] ring_control = {ring_out_valid, ring_out_write, ring_out_ack};
localparam string RING_CONTROL_NAMES = "ring_out_valid, ring_out_write, ring_out_ack";

// Hold the inputs idle
// Handshakes are idle and every payload is unknown. An idle ring word has write and ack at 0, because the
// ring passes them on as control bits.
task automatic idle();
  lookup_req_valid = '0;
  lookup_req_key = 'x;
  feedthrough_in_valid = '0;
  feedthrough_in_last = '0;
  feedthrough_in_data = 'x;
  feedthrough_in_meta = 'x;
  feedthrough_in_length = 'x;
  feedthrough_in_status = 'x;
  feedthrough_out_ready = '1;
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
  transfers_in += $countones(lookup_req_valid & lookup_req_ready);
  transfers_out += $countones(lookup_rsp_valid);
end

always @(posedge ring_clk) begin
  ring_words += int'(ring_out_valid === 1'b1);
end

// Send eight lookups from each lane, a window through each feedthrough and one ring read
task automatic traffic();
  fork
    for (int lane = 0; lane < 4; lane++) begin
      fork
        automatic int index = lane;
        for (int number = 0; number < 8; number++) begin
          lookup_req_valid[index] <= 1'b1;
          lookup_req_key[140 * index +: 140] <= {$urandom, $urandom, $urandom, $urandom, $urandom};
          do @(posedge clk); while (lookup_req_ready[index] !== 1'b1);
          lookup_req_valid[index] <= 1'b0;
          lookup_req_key[140 * index +: 140] <= 'x;
          @(posedge clk);
        end
      join_none
    end
    for (int beat = 0; beat < 8; beat++) begin
      feedthrough_in_valid <= 2'b11;
      feedthrough_in_last <= {2{beat == 7}};
      feedthrough_in_data <= {8{$urandom}};
      @(posedge clk);
    end
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_node <= ring_node;
      ring_in_address <= 8'h00;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_node <= 'x;
      ring_in_address <= 'x;
    end
  join
  feedthrough_in_valid <= '0;
  feedthrough_in_last <= '0;
  feedthrough_in_data <= 'x;
endtask
