// Map-cache way

module ovp_map_cache_way
  import ovp_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_mode,

  input  logic                        enable,
  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic [255:0]                write_data,
  output logic [255:0]                read_data,

  input  logic                        compare_enable,
  input  logic [KEY_BITS-1:0]         key,
  output logic                        hit,
  output logic [TEMPLATE_INDEX_BITS-1:0] template_index,
  output logic [INSTANCE_BITS-1:0]    instance_id
);

  logic compare_clk;

  // entry bits [255:128] in the high macro, [127:0] in the low one
  ovp_sram_256x128 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

  ovp_sram_256x128 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  ovp_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (compare_enable),
    .test_mode (test_mode),
    .gated_clk (compare_clk)
  );

  // Register the compare straight off the macro outputs, because their
  // clock-to-output leaves little of the cycle at the slow corner.
  always_ff @(posedge compare_clk) begin
    hit <= read_data[WAY_ENTRY_VALID] && (read_data[WAY_ENTRY_VRF_LSB+VRF_BITS-1:WAY_ENTRY_EID_LSB] == key);
    template_index <= read_data[WAY_ENTRY_TEMPLATE_LSB +: TEMPLATE_INDEX_BITS];
    instance_id <= read_data[WAY_ENTRY_INSTANCE_LSB +: INSTANCE_BITS];
  end

endmodule
