// Two registers whose capture clock runs through twenty buffers, so the path between them misses hold

module ovp_lane (clk, data_out);
  input clk;
  output data_out;

  wire launch_q;
  wire capture_q;
  wire delay0;
  wire delay1;
  wire delay2;
  wire delay3;
  wire delay4;
  wire delay5;
  wire delay6;
  wire delay7;
  wire delay8;
  wire delay9;
  wire delay10;
  wire delay11;
  wire delay12;
  wire delay13;
  wire delay14;
  wire delay15;
  wire delay16;
  wire delay17;
  wire delay18;
  wire delay19;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(capture_q), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(delay19), .D(launch_q), .QN(capture_q));
  BUFx2_ASAP7_75t_R u_delay0 (.A(clk), .Y(delay0));
  BUFx2_ASAP7_75t_R u_delay1 (.A(delay0), .Y(delay1));
  BUFx2_ASAP7_75t_R u_delay2 (.A(delay1), .Y(delay2));
  BUFx2_ASAP7_75t_R u_delay3 (.A(delay2), .Y(delay3));
  BUFx2_ASAP7_75t_R u_delay4 (.A(delay3), .Y(delay4));
  BUFx2_ASAP7_75t_R u_delay5 (.A(delay4), .Y(delay5));
  BUFx2_ASAP7_75t_R u_delay6 (.A(delay5), .Y(delay6));
  BUFx2_ASAP7_75t_R u_delay7 (.A(delay6), .Y(delay7));
  BUFx2_ASAP7_75t_R u_delay8 (.A(delay7), .Y(delay8));
  BUFx2_ASAP7_75t_R u_delay9 (.A(delay8), .Y(delay9));
  BUFx2_ASAP7_75t_R u_delay10 (.A(delay9), .Y(delay10));
  BUFx2_ASAP7_75t_R u_delay11 (.A(delay10), .Y(delay11));
  BUFx2_ASAP7_75t_R u_delay12 (.A(delay11), .Y(delay12));
  BUFx2_ASAP7_75t_R u_delay13 (.A(delay12), .Y(delay13));
  BUFx2_ASAP7_75t_R u_delay14 (.A(delay13), .Y(delay14));
  BUFx2_ASAP7_75t_R u_delay15 (.A(delay14), .Y(delay15));
  BUFx2_ASAP7_75t_R u_delay16 (.A(delay15), .Y(delay16));
  BUFx2_ASAP7_75t_R u_delay17 (.A(delay16), .Y(delay17));
  BUFx2_ASAP7_75t_R u_delay18 (.A(delay17), .Y(delay18));
  BUFx2_ASAP7_75t_R u_delay19 (.A(delay18), .Y(delay19));
  BUFx2_ASAP7_75t_R u_out (.A(capture_q), .Y(data_out));

endmodule
