// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime RING_RESET_NS = 40.0;
  localparam realtime IDLE_NS = 320.0;

  // fence walk after the resets
  localparam int WALK_REGION = 5;
  localparam int WALK_LINES = 3;
  localparam logic [7:0] WALK_STREAM = 8'h21;
  localparam int ACK_LATENCY = 8;
  localparam int RING_WAIT = 200;
  localparam int WRITE_WAIT = 200;

  // Longest time from the fence request being taken to fence_done, for
  // one dirty word in each slice. The request starts the walks on the
  // next cycle (1). A walker read waits at most 21 cycles. A candidate
  // reaches the flush port within the 8-cycle issue credit loop. The
  // 4 * WALK_LINES grants leave one per cycle. The last answer follows
  // its command after ACK_LATENCY, and the release follows it within 5.
  localparam int FENCE_WITHIN = 1 + 21 + 8 + 4 * WALK_LINES + ACK_LATENCY + 5;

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

  int fabric_cycle;
  int commands [4];
  int wrong_lines [4];
  int unknown_commands;
  int ack_due [$];
  logic [7:0] ack_tag [$];
  bit ack_presented;
  bit walk_ok;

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

  // answer each flush command with code 0 after ACK_LATENCY cycles
  initial begin
    fabric_cycle = 0;
    unknown_commands = 0;
    ack_presented = 1'b0;
    for (int s = 0; s < 4; s++) begin
      commands[s] = 0;
      wrong_lines[s] = 0;
    end
  end

  function automatic logic [39:0] walk_line(int s, int k);
    return 40'h00_0010_0000 + 40'(s) * 40'h1_0000 + 40'(4 * k + 1);
  endfunction

  always @(posedge clk) begin
    logic [47:0] command;
    bit known;
    fabric_cycle = fabric_cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (l2_fl_valid[s] === 1'b1 && l2_fl_ready[s] === 1'b1) begin
        command = l2_fl_data[48 * s +: 48];
        commands[s] = commands[s] + 1;
        if (^command === 1'bx) begin
          unknown_commands = unknown_commands + 1;
        end else begin
          known = 1'b0;
          for (int k = 0; k < WALK_LINES; k++) begin
            if (command[39:0] == walk_line(s, k)) begin
              known = 1'b1;
            end
          end
          if (!known) begin
            wrong_lines[s] = wrong_lines[s] + 1;
          end
          ack_due.push_back(fabric_cycle + ACK_LATENCY);
          ack_tag.push_back(command[47:40]);
        end
      end
    end
    if (fab_ack_valid === 1'b1 && fab_ack_ready === 1'b1) begin
      ack_presented = 1'b0;
    end
    if (!ack_presented && ack_due.size() > 0 && ack_due[0] <= fabric_cycle) begin
      fab_ack_data <= {8'h00, ack_tag[0]};
      void'(ack_due.pop_front());
      void'(ack_tag.pop_front());
      ack_presented = 1'b1;
    end
    fab_ack_valid <= ack_presented;
  end

  // send one ring write and check its done response
  task automatic ring_write(input logic [13:0] address, input logic [31:0] data);
    int waited;
    if (!walk_ok) begin
      return;
    end
    @(posedge ring_clk);
    ring_in_data <= {2'b01, address, data};
    ring_in_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited = waited + 1;
    end while (ring_in_ready !== 1'b1 && waited < RING_WAIT);
    ring_in_valid <= 1'b0;
    if (waited >= RING_WAIT) begin
      $display("walk stopped, ring write to %h not taken in %0d ring cycles", address, RING_WAIT);
      walk_ok = 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited = waited + 1;
    end while (ring_out_valid !== 1'b1 && waited < RING_WAIT);
    if (waited >= RING_WAIT) begin
      $display("walk stopped, no response to the ring write to %h in %0d ring cycles", address, RING_WAIT);
      walk_ok = 1'b0;
    end else if (ring_out_data[47:46] !== 2'b10 || ring_out_data[45:32] !== address) begin
      $display("walk stopped, ring write to %h answered with %h", address, ring_out_data);
      walk_ok = 1'b0;
    end
  endtask

  // write the walk's records into one slice
  task automatic write_records(input int s);
    int waited;
    @(posedge clk);
    for (int k = 0; k < WALK_LINES; k++) begin
      l2_wr_data[48 * s +: 48] <= {WALK_STREAM, walk_line(s, k)};
      l2_wr_valid[s] <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited = waited + 1;
      end while (l2_wr_ready[s] !== 1'b1 && waited < WRITE_WAIT);
      if (waited >= WRITE_WAIT) begin
        $display("walk stopped, slice %0d took no record in %0d cycles", s, WRITE_WAIT);
        walk_ok = 1'b0;
        break;
      end
    end
    l2_wr_valid[s] <= 1'b0;
  endtask

  // program the region in every slice, end the quarantine, write, fence
  task automatic walk();
    logic [39:0] base;
    int waited;
    int taken;
    walk_ok = 1'b1;
    $display("note walk of region %0d in every slice, %0d lines each, answers after %0d cycles",
             WALK_REGION, WALK_LINES, ACK_LATENCY);
    for (int s = 0; s < 4; s++) begin
      base = walk_line(s, 0) - 40'd1;
      ring_write(14'h1400 + 14'(s * 256 + WALK_REGION * 8), base[31:0]);
      ring_write(14'h1400 + 14'(s * 256 + WALK_REGION * 8 + 1), {24'h0, base[39:32]});
      ring_write(14'h1400 + 14'(s * 256 + WALK_REGION * 8 + 2), base[31:0] + 32'd63);
      ring_write(14'h1400 + 14'(s * 256 + WALK_REGION * 8 + 3), {24'h0, base[39:32]});
      ring_write(14'h1400 + 14'(s * 256 + WALK_REGION * 8 + 4), {1'b1, 7'h0, WALK_STREAM, 16'h0});
    end
    ring_write(14'h1000, 32'h3);
    if (!walk_ok) begin
      return;
    end
    $display("note region %0d programmed and quarantine ended at clk cycle %0d", WALK_REGION, core_cycle);

    fork
      write_records(0);
      write_records(1);
      write_records(2);
      write_records(3);
    join
    if (!walk_ok) begin
      return;
    end
    repeat (8) @(posedge clk);

    fence_req_region <= 4'(WALK_REGION);
    fence_req_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited = waited + 1;
    end while (fence_req_ready !== 1'b1 && waited < WRITE_WAIT);
    fence_req_valid <= 1'b0;
    if (waited >= WRITE_WAIT) begin
      $display("walk stopped, fence request not taken in %0d cycles", WRITE_WAIT);
      walk_ok = 1'b0;
      return;
    end
    $display("note fence for region %0d taken at clk cycle %0d", WALK_REGION, core_cycle);

    taken = 0;
    waited = 0;
    while (taken == 0 && waited < 10 * FENCE_WITHIN) begin
      @(posedge clk);
      waited = waited + 1;
      if (fence_done_valid === 1'b1 && fence_done_region === 4'(WALK_REGION)) begin
        taken = waited;
      end
    end
    for (int s = 0; s < 4; s++) begin
      $display("walk slice %0d commands %0d of %0d wrong %0d", s, commands[s], WALK_LINES, wrong_lines[s]);
    end
    $display("walk unknown commands %0d", unknown_commands);
    if (taken > 0) begin
      $display("walk fence_done after %0d cycles limit %0d", taken, FENCE_WITHIN);
    end else begin
      $display("walk fence_done none within %0d cycles limit %0d", waited, FENCE_WITHIN);
    end
  endtask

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
    if ($test$plusargs("walk")) begin
      walk();
      repeat (20) @(posedge clk);
    end
    $display("done %0.1f ns, %0d clk and %0d ring_clk cycles", $realtime, core_cycle, ring_cycle);
    $finish(0);
  end

endmodule
