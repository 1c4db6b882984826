// Reset pipeline

module rse_reset_pipe (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic sync_n;
  logic stage1_n;
  logic stage2_n;

  rse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .rst_sync_n (sync_n)
  );

  // two plain flops, so that assertion reaches the logic on a timed path
  always_ff @(posedge clk) begin
    stage1_n <= sync_n;
    stage2_n <= stage1_n;
  end

  assign rst_n = stage2_n;

endmodule
