// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 64;
  parameter longint RING_CHAINS = 0;

  localparam logic [CHAINS-1:0] RING_MASK = RING_CHAINS[CHAINS-1:0];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] core_in = '0;
  logic [CHAINS-1:0] ring_in = '0;
  wire  [CHAINS-1:0] scan_in = (core_in & ~RING_MASK) | (ring_in & RING_MASK);
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string sample_file;
  integer samples;

  // hold shift mode: scan_en high and both resets inactive
  scan_dut dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run both clocks at 10 ns, ring_clk a quarter period late
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $display("scan_shift_tb: FAIL, +pattern= and +samples= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $display("scan_shift_tb: FAIL, cannot write %s", sample_file);
      $finish;
    end

    // Apply the first bit before the first rising edge. Each falling edge
    // then records the outputs after that many rising edges and applies
    // the next bit.
    core_in = pattern[0];
    ring_in = pattern[0];
    fork
      for (int cycle = 1; cycle <= CYCLES; cycle++) begin
        @(negedge clk);
        $fwrite(samples, "clk %0d %b\n", cycle, scan_out);
        if (cycle < CYCLES) core_in = pattern[cycle];
        if (cycle % 500 == 0) begin
          $display("scan_shift_tb: cycle %0d of %0d", cycle, CYCLES);
          $fflush();
        end
      end
      for (int cycle = 1; cycle <= CYCLES; cycle++) begin
        @(negedge ring_clk);
        $fwrite(samples, "ring_clk %0d %b\n", cycle, scan_out);
        if (cycle < CYCLES) ring_in = pattern[cycle];
      end
    join
    $fclose(samples);
    $display("scan_shift_tb: done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
