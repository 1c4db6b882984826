// Slice netlist without rse_slice

module rse_slice_ports (clk, l2_wr_valid, l2_wr_ready);
  input clk;
  input l2_wr_valid;
  output l2_wr_ready;

  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(l2_wr_valid), .QN(l2_wr_ready));
endmodule
