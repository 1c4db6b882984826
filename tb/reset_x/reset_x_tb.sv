// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime RING_RESET_NS = 40.0;
  localparam realtime IDLE_NS = 320.0;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [3:0]   l2_wr_valid;
  logic [3:0]   l2_wr_ready;
  logic [191:0] l2_wr_data;
  logic [3:0]   l2_fl_valid;
  logic [3:0]   l2_fl_ready;
  logic [191:0] l2_fl_data;
  logic         fab_ack_valid;
  logic         fab_ack_ready;
  logic [15:0]  fab_ack_data;
  logic         fence_req_valid;
  logic         fence_req_ready;
  logic [3:0]   fence_req_region;
  logic         fence_done_valid;
  logic         fence_done_ready;
  logic [3:0]   fence_done_region;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  int core_cycle;
  int core_released;
  int ring_cycle;
  int ring_released;

  rse_top dut (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .l2_wr_valid       (l2_wr_valid),
    .l2_wr_ready       (l2_wr_ready),
    .l2_wr_data        (l2_wr_data),
    .l2_fl_valid       (l2_fl_valid),
    .l2_fl_ready       (l2_fl_ready),
    .l2_fl_data        (l2_fl_data),
    .fab_ack_valid     (fab_ack_valid),
    .fab_ack_ready     (fab_ack_ready),
    .fab_ack_data      (fab_ack_data),
    .fence_req_valid   (fence_req_valid),
    .fence_req_ready   (fence_req_ready),
    .fence_req_region  (fence_req_region),
    .fence_done_valid  (fence_done_valid),
    .fence_done_ready  (fence_done_ready),
    .fence_done_region (fence_done_region),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clk at 1.111 ns
  initial begin
    clk = 1'b0;
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  // ring_clk at 10 ns, offset because it is asynchronous to clk
  initial begin
    ring_clk = 1'b0;
    #5.37 ring_clk = 1'b1;
    forever begin
      #5.0 ring_clk = 1'b0;
      #5.0 ring_clk = 1'b1;
    end
  end

  // idle inputs
  initial begin
    l2_wr_valid = '0;
    l2_wr_data = '0;
    l2_fl_ready = '1;
    fab_ack_valid = 1'b0;
    fab_ack_data = '0;
    fence_req_valid = 1'b0;
    fence_req_region = '0;
    fence_done_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // count edges from time 0 and from each reset release
  initial begin
    core_cycle = 0;
    core_released = 0;
    ring_cycle = 0;
    ring_released = 0;
  end

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    if (rst_n === 1'b1) begin
      core_released = core_released + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_rst_n === 1'b1) begin
      ring_released = ring_released + 1;
    end
  end

  // sample each domain's outputs mid-cycle
  always @(negedge clk) begin
    $display("sample clk %0d %b %0d l2_wr_ready=%b l2_fl_valid=%b fab_ack_ready=%b fence_req_ready=%b fence_done_valid=%b l2_fl_data=%b fence_done_region=%b",
             core_cycle, rst_n, core_released, l2_wr_ready, l2_fl_valid, fab_ack_ready,
             fence_req_ready, fence_done_valid, l2_fl_data, fence_done_region);
  end

  always @(negedge ring_clk) begin
    $display("sample ring_clk %0d %b %0d ring_in_ready=%b ring_out_valid=%b ring_out_data=%b",
             ring_cycle, ring_rst_n, ring_released, ring_in_ready, ring_out_valid, ring_out_data);
  end

  // both resets low from time 0 for their minimum lengths, then idle
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("note both resets low with both clocks running");
    #RING_RESET_NS ring_rst_n = 1'b1;
    $display("note ring_rst_n released at %0.1f ns", $realtime);
    #(CORE_RESET_NS - RING_RESET_NS) rst_n = 1'b1;
    $display("note rst_n released at %0.1f ns", $realtime);
    #IDLE_NS;
    $display("done %0.1f ns, %0d clk and %0d ring_clk cycles", $realtime, core_cycle, ring_cycle);
    $finish(0);
  end

endmodule
