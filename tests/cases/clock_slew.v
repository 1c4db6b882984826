// Clock slew case

module clock_slew (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire stage;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_leaf), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_leaf), .D(stage), .QN(q));
endmodule
