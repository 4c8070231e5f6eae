// Lane template table

module ovp_lane_template
  import ovp_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  // table clear
  input  logic                           clearing,
  input  logic [7:0]                     clear_address,

  // read on a map-cache hit, from the registered response
  input  logic                           response_fire,
  input  logic                           response_hit,
  input  logic [1:0]                     response_slot,
  input  logic [TEMPLATE_INDEX_BITS-1:0] response_template,

  // table command
  input  logic                           command_request,
  input  logic                           command_write,
  input  logic [7:0]                     command_index,
  input  logic [127:0]                   command_data,
  output logic                           command_grant,

  // entry, in the cycle after the read
  output logic                           entry_fire,
  output logic [1:0]                     entry_slot,
  output logic [127:0]                   entry
);

  logic         read;
  logic         other_enable;
  logic         other_write;
  logic [7:0]   other_address;
  logic [127:0] write_data;
  logic         enable;
  logic         write;
  logic [7:0]   address;

  assign read = response_fire & response_hit;
  assign command_grant = command_request & ~read & ~clearing;

  // arbitrate clear and command from registers
  always_comb begin
    other_enable = command_request;
    other_write = command_write;
    other_address = command_index;
    write_data = command_data;
    if (clearing) begin
      other_enable = reset_n;
      other_write = 1'b1;
      other_address = clear_address;
      write_data = 128'd0;
    end
  end

  // let a lane read take the port
  assign enable = read | other_enable;
  assign write = ~read & other_write;
  assign address = read ? response_template : other_address;

  ovp_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (entry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_fire <= 1'b0;
    end else begin
      entry_fire <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      entry_slot <= response_slot;
    end
  end

endmodule
