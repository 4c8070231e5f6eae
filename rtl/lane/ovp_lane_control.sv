// Lane table clear, commands and settings

module ovp_lane_control
  import ovp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // table clear
  output logic                     clearing,
  output logic [7:0]               clear_address,

  // commands from the ring node
  input  logic                     command_valid,
  input  logic [3:0]               command_opcode,
  input  logic [3:0]               command_table,
  input  logic [7:0]               command_index,
  input  logic [15:0]              command_setting,
  output logic                     command_done,
  output logic                     command_error,
  output logic [255:0]             command_read_data,

  // instance table access
  output logic [1:0]               instance_request,
  input  logic                     instance_grant,
  input  logic [1:0][63:0]         instance_read_data,

  // template table access
  output logic                     template_request,
  input  logic                     template_grant,
  input  logic [127:0]             template_read_data,
  output logic                     table_write,

  // settings and counters
  output logic [15:0]              vxlan_gpe_port,
  output logic [15:0]              lisp_gpe_port,
  input  logic [6:0][31:0]         count
);

  // walk every table address once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // decode the command
  logic served;
  logic read_wait;
  logic write_wait;
  logic active;
  logic write_entry;
  logic read_entry;
  logic write_register;
  logic read_register;
  logic table_known;
  logic port_register;
  logic count_register;
  logic error;
  logic granted;
  logic [2:0] count_index;
  logic [31:0] count_value;

  assign active = command_valid & ~served & ~read_wait & ~write_wait & ~clearing;

  assign write_entry = command_opcode == OPCODE_WRITE_ENTRY;
  assign read_entry = command_opcode == OPCODE_READ_ENTRY;
  assign write_register = command_opcode == OPCODE_WRITE_REGISTER;
  assign read_register = command_opcode == OPCODE_READ_REGISTER;

  assign table_known = command_table <= LANE_TABLE_TEMPLATE;
  assign port_register = (command_index == LANE_REGISTER_VXLAN_GPE_PORT) | (command_index == LANE_REGISTER_LISP_GPE_PORT);
  assign count_register = (command_index >= LANE_REGISTER_STATUS_COUNT0) & (command_index < LANE_REGISTER_STATUS_COUNT0 + 8'd7);
  assign count_index = 3'(command_index - LANE_REGISTER_STATUS_COUNT0);

  always_comb begin
    error = 1'b1;
    if (write_entry | read_entry) begin
      error = ~table_known;
    end else if (write_register) begin
      error = ~port_register;
    end else if (read_register) begin
      error = ~(port_register | count_register);
    end
  end

  // ask for the table until a free SRAM cycle is granted
  always_comb begin
    instance_request = 2'b00;
    template_request = 1'b0;
    if (active & (write_entry | read_entry) & table_known) begin
      instance_request[0] = command_table == LANE_TABLE_INSTANCE_WAY0;
      instance_request[1] = command_table == LANE_TABLE_INSTANCE_WAY1;
      template_request = command_table == LANE_TABLE_TEMPLATE;
    end
  end

  assign table_write = write_entry;
  assign granted = (command_table == LANE_TABLE_TEMPLATE) ? template_grant : instance_grant;

  // finish a register command at once and a table command in the cycle after its access
  assign command_done = read_wait | write_wait | (active & (error | write_register | read_register));
  assign command_error = active & error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      served <= 1'b0;
      read_wait <= 1'b0;
      write_wait <= 1'b0;
    end else begin
      served <= command_valid & (served | command_done);
      read_wait <= active & read_entry & table_known & granted;
      write_wait <= active & write_entry & table_known & granted;
    end
  end

  // pick the counter, of which index 7 does not exist
  always_comb begin
    count_value = 32'd0;
    for (int s = 0; s < 7; s++) begin
      if (count_index == 3'(s)) begin
        count_value = count[s];
      end
    end
  end

  // return register or entry data
  always_comb begin
    command_read_data = 256'd0;
    if (read_wait) begin
      case (command_table)
        LANE_TABLE_INSTANCE_WAY0: command_read_data[63:0] = instance_read_data[0];
        LANE_TABLE_INSTANCE_WAY1: command_read_data[63:0] = instance_read_data[1];
        default: command_read_data[127:0] = template_read_data;
      endcase
    end else if (command_index == LANE_REGISTER_VXLAN_GPE_PORT) begin
      command_read_data[15:0] = vxlan_gpe_port;
    end else if (command_index == LANE_REGISTER_LISP_GPE_PORT) begin
      command_read_data[15:0] = lisp_gpe_port;
    end else if (count_register) begin
      command_read_data[31:0] = count_value;
    end
  end

  // write the overlay ports in one cycle, so a window sees the old or the new value
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vxlan_gpe_port <= VXLAN_GPE_PORT_DEFAULT;
      lisp_gpe_port <= LISP_GPE_PORT_DEFAULT;
    end else if (active & write_register) begin
      if (command_index == LANE_REGISTER_VXLAN_GPE_PORT) begin
        vxlan_gpe_port <= command_setting;
      end
      if (command_index == LANE_REGISTER_LISP_GPE_PORT) begin
        lisp_gpe_port <= command_setting;
      end
    end
  end

endmodule
