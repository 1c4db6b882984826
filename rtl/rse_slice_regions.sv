// Region table

module rse_slice_regions import rse_pkg::*; (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // one configuration word
  input  logic                                 write_valid,
  input  logic [CFG_ENTRY_W-1:0]               write_entry,
  input  logic [CFG_WORD_W-1:0]                write_word,
  input  logic [CFG_DATA_W-1:0]                write_data,

  // every entry, for the match
  output logic [REGIONS-1:0]                   entry_enable,
  output logic [REGIONS-1:0][STREAM_W-1:0]     entry_stream,
  output logic [REGIONS-1:0][LINE_W-1:0]       entry_base,
  output logic [REGIONS-1:0][LINE_W-1:0]       entry_limit,
  output logic [REGIONS-1:0][WORD_INDEX_W-1:0] entry_bitmap_base,

  // one entry, for configuration reads and walk starts, a cycle after its select
  input  logic [CFG_ENTRY_W-1:0]               read_entry,
  output logic                                 read_enable,
  output logic [STREAM_W-1:0]                  read_stream,
  output logic [LINE_W-1:0]                    read_base,
  output logic [LINE_W-1:0]                    read_limit,
  output logic [WORD_INDEX_W-1:0]              read_bitmap_base
);

  localparam int HIGH_W = LINE_W - CFG_DATA_W;
  localparam int ENTRY_W = 1 + STREAM_W + 2 * LINE_W + WORD_INDEX_W;

  logic [CFG_ENTRY_W-1:0] read_selected;
  logic [REGIONS-1:0]     read_hit;
  logic [ENTRY_W-1:0]     read_masked [REGIONS];
  logic [ENTRY_W-1:0]     read_fields;

  for (genvar entry = 0; entry < REGIONS; entry++) begin : g_entry
    logic                    selected;
    logic [4:0]              word_load;
    logic [4:0]              word_clk;
    logic [CFG_DATA_W-1:0]   base_low;
    logic [HIGH_W-1:0]       base_high;
    logic [CFG_DATA_W-1:0]   limit_low;
    logic [HIGH_W-1:0]       limit_high;
    logic [STREAM_W-1:0]     stream;
    logic [WORD_INDEX_W-1:0] bitmap_base;
    logic                    enable;

    assign selected = write_valid && write_entry == CFG_ENTRY_W'(entry);

    // one clock gate per configuration word
    for (genvar word = 0; word < 5; word++) begin : g_word
      assign word_load[word] = selected && write_word == CFG_WORD_W'(word);

      rse_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load[word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk[word])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      base_low <= write_data;
    end

    always_ff @(posedge word_clk[1]) begin
      base_high <= write_data[HIGH_W-1:0];
    end

    always_ff @(posedge word_clk[2]) begin
      limit_low <= write_data;
    end

    always_ff @(posedge word_clk[3]) begin
      limit_high <= write_data[HIGH_W-1:0];
    end

    always_ff @(posedge word_clk[4]) begin
      stream <= write_data[16 +: STREAM_W];
      bitmap_base <= write_data[WORD_INDEX_W-1:0];
    end

    // only the enable resets
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else if (word_load[4]) begin
        enable <= write_data[31];
      end
    end

    assign entry_enable[entry] = enable;
    assign entry_stream[entry] = stream;
    assign entry_base[entry] = {base_high, base_low};
    assign entry_limit[entry] = {limit_high, limit_low};
    assign entry_bitmap_base[entry] = bitmap_base;
  end

  // register the select, so that the wide AND-OR select has a cycle of its own
  always_ff @(posedge clk) begin
    read_selected <= read_entry;
  end

  // read one entry, where entries past the table read as disabled
  for (genvar entry = 0; entry < REGIONS; entry++) begin : g_read
    assign read_hit[entry] = read_selected == CFG_ENTRY_W'(entry);
    assign read_masked[entry] = {entry_enable[entry], entry_stream[entry], entry_base[entry], entry_limit[entry], entry_bitmap_base[entry]}
                              & {ENTRY_W{read_hit[entry]}};
  end

  always_comb begin
    read_fields = '0;
    for (int entry = 0; entry < REGIONS; entry++) begin
      read_fields = read_fields | read_masked[entry];
    end
  end

  assign {read_enable, read_stream, read_base, read_limit, read_bitmap_base} = read_fields;

endmodule
