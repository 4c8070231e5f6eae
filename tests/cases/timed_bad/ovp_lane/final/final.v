// A register behind a clock gate whose test enable is a port, and a register on ring_clk

module ovp_lane (clk, ring_clk, test_mode, enable, data_out, ring_out);
  input clk;
  input ring_clk;
  input test_mode;
  input enable;
  output data_out;
  output ring_out;

  wire gated_clk;
  wire launch_q;
  wire gated_q;
  wire ring_q;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(gated_q), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(launch_q), .QN(gated_q));
  DFFHQNx1_ASAP7_75t_R u_ring (.CLK(ring_clk), .D(launch_q), .QN(ring_q));
  BUFx2_ASAP7_75t_R u_out (.A(gated_q), .Y(data_out));
  BUFx2_ASAP7_75t_R u_ring_out (.A(ring_q), .Y(ring_out));

endmodule
