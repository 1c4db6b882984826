// Region match, W1 and W2

module rse_slice_match import rse_pkg::*; (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // record from W0
  input  logic                                 hold,
  input  logic                                 in_valid,
  input  logic [REC_W-1:0]                     in_record,

  // region table
  input  logic [REGIONS-1:0]                   entry_enable,
  input  logic [REGIONS-1:0][STREAM_W-1:0]     entry_stream,
  input  logic [REGIONS-1:0][LINE_W-1:0]       entry_base,
  input  logic [REGIONS-1:0][LINE_W-1:0]       entry_limit,
  input  logic [REGIONS-1:0][WORD_INDEX_W-1:0] entry_bitmap_base,

  // W3 side
  output logic                                 w1_valid,
  output logic                                 w2_valid,
  output logic                                 out_valid,
  output logic [IDX_W-1:0]                     out_index,
  output logic                                 drop
);

  // W1
  logic [STREAM_W-1:0]     w1_stream;
  logic [LINE_W-1:0]       w1_line;
  logic                    w1_clk;
  logic [REGIONS-1:0]      hit;

  // W2
  logic [REGIONS-1:0]      w2_hit;
  logic [IDX_W-1:0]        w2_line;
  logic                    w2_load;
  logic                    w2_clk;
  logic [REGIONS-1:0]      lower_hit;
  logic [REGIONS-1:0]      first_hit;
  logic [IDX_W-1:0]        hit_base [REGIONS];
  logic [WORD_INDEX_W-1:0] hit_bitmap_base [REGIONS];
  logic [IDX_W-1:0]        pick_base;
  logic [WORD_INDEX_W-1:0] pick_bitmap_base;

  // W1 record register
  rse_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_stream <= in_record[REC_W-1 -: STREAM_W];
    w1_line <= in_record[LINE_W-1:0];
  end

  // compare with every entry
  for (genvar entry = 0; entry < REGIONS; entry++) begin : g_match
    assign hit[entry] = entry_enable[entry]
                     && entry_stream[entry] == w1_stream
                     && entry_base[entry] <= w1_line
                     && w1_line <= entry_limit[entry];
  end

  // W2 hit vector and the low line bits
  assign w2_load = !hold && w1_valid;

  rse_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w2_load),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_hit <= hit;
    w2_line <= w1_line[IDX_W-1:0];
  end

  // pick the lowest hit
  always_comb begin
    lower_hit = w2_hit << 1;
    for (int level = 0; level < $clog2(REGIONS); level++) begin
      lower_hit = lower_hit | (lower_hit << (1 << level));
    end
  end

  assign first_hit = w2_hit & ~lower_hit;

  for (genvar entry = 0; entry < REGIONS; entry++) begin : g_pick
    assign hit_base[entry] = entry_base[entry][IDX_W-1:0] & {IDX_W{first_hit[entry]}};
    assign hit_bitmap_base[entry] = entry_bitmap_base[entry] & {WORD_INDEX_W{first_hit[entry]}};
  end

  always_comb begin
    pick_base = '0;
    pick_bitmap_base = '0;
    for (int entry = 0; entry < REGIONS; entry++) begin
      pick_base = pick_base | hit_base[entry];
      pick_bitmap_base = pick_bitmap_base | hit_bitmap_base[entry];
    end
  end

  // bitmap index, modulo the bitmap size
  assign out_index = w2_line - pick_base + {pick_bitmap_base, BIT_W'(0)};
  assign out_valid = w2_valid && w2_hit != '0;
  assign drop = w2_valid && w2_hit == '0 && !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else if (!hold) begin
      w1_valid <= in_valid;
      w2_valid <= w1_valid;
    end
  end

endmodule
