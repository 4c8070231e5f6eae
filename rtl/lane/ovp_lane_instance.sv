// Lane instance table

module ovp_lane_instance
  import ovp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // table clear
  input  logic                     clearing,
  input  logic [7:0]               clear_address,

  // parser read
  input  logic                     read,
  input  logic [7:0]               read_index,
  input  logic [INSTANCE_BITS-1:0] read_id,

  // table command
  input  logic [1:0]               command_request,
  input  logic                     command_write,
  input  logic [7:0]               command_index,
  input  logic [63:0]              command_data,
  output logic                     command_grant,
  output logic [1:0][63:0]         command_read_data,

  // result
  output logic                     hit,
  output logic [VRF_BITS-1:0]      vrf,
  output logic [2:0]               permit
);

  logic [1:0][63:0] way_data;
  logic             command_go;
  logic             compare;
  logic [1:0]       way_match;
  logic [1:0][VRF_BITS-1:0] way_vrf;
  logic [1:0][2:0]  way_permit;

  // A parser read takes the cycle, and a command waits for a free one.
  assign command_go = (|command_request) & ~read & ~clearing;
  assign command_grant = command_go;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic [63:0] write_data;

    // arbitrate clear, parser read and command
    always_comb begin
      enable = 1'b0;
      write = 1'b0;
      address = command_index;
      write_data = command_data;
      if (clearing) begin
        enable = reset_n;
        write = 1'b1;
        address = clear_address;
        write_data = 64'd0;
      end else if (read) begin
        enable = 1'b1;
        address = read_index;
      end else if (command_request[w]) begin
        enable = 1'b1;
        write = command_write;
      end
    end

    ovp_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (way_data[w])
    );
  end

  assign command_read_data = way_data;

  // compare both ways in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare <= 1'b0;
    end else begin
      compare <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      for (int w = 0; w < 2; w++) begin
        way_match[w] <= way_data[w][INSTANCE_ENTRY_VALID]
                      & (way_data[w][INSTANCE_ENTRY_ID_LSB +: INSTANCE_BITS] == read_id);
        way_vrf[w] <= way_data[w][INSTANCE_ENTRY_VRF_LSB +: VRF_BITS];
        way_permit[w] <= way_data[w][INSTANCE_ENTRY_PERMIT_LSB +: 3];
      end
    end
  end

  // take way 0 when both hit
  assign hit = |way_match;
  assign vrf = way_match[0] ? way_vrf[0] : way_vrf[1];
  assign permit = way_match[0] ? way_permit[0] : way_permit[1];

endmodule
