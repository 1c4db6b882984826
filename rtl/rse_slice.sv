// Shiel-RSE slice

module rse_slice import rse_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,

  // scan
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // L2 write port
  input  logic                    l2_wr_valid,
  output logic                    l2_wr_ready,
  input  logic [REC_W-1:0]        l2_wr_data,

  // L2 flush port
  output logic                    l2_fl_valid,
  input  logic                    l2_fl_ready,
  output logic [REC_W-1:0]        l2_fl_data,

  // configuration
  input  logic                    cfg_req_valid,
  input  logic                    cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_req_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_req_data,
  output logic                    cfg_rsp_valid,
  output logic                    cfg_rsp_error,
  output logic [CFG_DATA_W-1:0]   cfg_rsp_data,

  // walks
  input  logic                    walk_start_valid,
  input  logic [RW-1:0]           walk_start_region,
  output logic                    walk_done_valid,
  output logic [RW-1:0]           walk_done_region,

  // issue, grant and re-issue
  output logic                    iss_valid,
  output logic [LINE_W-1:0]       iss_line,
  output logic [RW-1:0]           iss_region,
  input  logic                    gnt_valid,
  input  logic [TAG_W-1:0]        gnt_tag,
  input  logic                    rei_valid,
  input  logic [TAG_W-1:0]        rei_tag,
  input  logic [LINE_W-1:0]       rei_line,
  output logic                    rei_free
);

  logic                                 reset;

  // W0 to W2
  logic                                 block;
  logic                                 take_block;
  logic                                 hold;
  logic                                 w0_valid;
  logic [REC_W-1:0]                     w0_record;
  logic [1:0]                           w0_occupancy;
  logic                                 w1_valid;
  logic                                 w2_valid;
  logic                                 w2_out_valid;
  logic [IDX_W-1:0]                     w2_out_index;
  logic                                 drop;

  // W3 to W5
  logic                                 busy;
  logic                                 w3_valid;
  logic                                 w3_advance;
  logic [2:0]                           records_held;
  logic [1:0]                           records_leaving;

  // region table
  logic [REGIONS-1:0]                   entry_enable;
  logic [REGIONS-1:0][STREAM_W-1:0]     entry_stream;
  logic [REGIONS-1:0][LINE_W-1:0]       entry_base;
  logic [REGIONS-1:0][LINE_W-1:0]       entry_limit;
  logic [REGIONS-1:0][WORD_INDEX_W-1:0] entry_bitmap_base;
  logic                                 table_write;
  logic [CFG_ENTRY_W-1:0]               table_entry;
  logic [CFG_WORD_W-1:0]                table_word;
  logic [CFG_DATA_W-1:0]                table_data;
  logic                                 table_select;
  logic [CFG_ENTRY_W-1:0]               read_entry;
  logic                                 read_enable;
  logic [STREAM_W-1:0]                  read_stream;
  logic [LINE_W-1:0]                    read_base;
  logic [LINE_W-1:0]                    read_limit;
  logic [WORD_INDEX_W-1:0]              read_bitmap_base;

  // walker
  logic                                 walking;
  logic [RW-1:0]                        walk_region;
  logic [SCAN_GROUP_W-1:0]              scan_group;
  logic [SCAN_WORDS-1:0]                scan_dirty;
  logic                                 fetch_valid;
  logic [BANK_W-1:0]                    fetch_bank;
  logic [ROW_W-1:0]                     fetch_row;
  logic                                 fetch_urgent;
  logic                                 fetch_taken;
  logic [WORD_W-1:0]                    fetch_data;
  logic                                 take;
  logic                                 credit_ok;
  logic                                 all_granted;

  // register the reset once more before use
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // the flow stitches the chains
  assign scan_out = '0;

  // W3 is busy, or an urgent walker read keeps new records out of W3
  assign hold = busy || fetch_urgent;
  assign records_held = {1'b0, w0_occupancy} + {2'b0, w1_valid} + {2'b0, w2_valid} + {2'b0, w3_valid};
  assign records_leaving = {1'b0, w3_advance} + {1'b0, drop};

  rse_slice_intake u_intake (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .l2_wr_valid (l2_wr_valid),
    .l2_wr_ready (l2_wr_ready),
    .l2_wr_data  (l2_wr_data),
    .block       (block),
    .take_block  (take_block),
    .hold        (hold),
    .out_valid   (w0_valid),
    .out_record  (w0_record),
    .occupancy   (w0_occupancy)
  );

  rse_slice_match u_match (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .hold              (hold),
    .in_valid          (w0_valid),
    .in_record         (w0_record),
    .entry_enable      (entry_enable),
    .entry_stream      (entry_stream),
    .entry_base        (entry_base),
    .entry_limit       (entry_limit),
    .entry_bitmap_base (entry_bitmap_base),
    .w1_valid          (w1_valid),
    .w2_valid          (w2_valid),
    .out_valid         (w2_out_valid),
    .out_index         (w2_out_index),
    .drop              (drop)
  );

  rse_slice_bitmap u_bitmap (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (w2_out_valid),
    .in_index    (w2_out_index),
    .in_block    (hold),
    .busy        (busy),
    .w3_valid    (w3_valid),
    .w3_advance  (w3_advance),
    .fetch_valid (fetch_valid),
    .fetch_bank  (fetch_bank),
    .fetch_row   (fetch_row),
    .fetch_taken (fetch_taken),
    .fetch_data  (fetch_data),
    .scan_group  (scan_group),
    .scan_dirty  (scan_dirty)
  );

  // the walker's entry select has the table read port first
  assign read_entry = table_select ? CFG_ENTRY_W'(walk_region) : table_entry;

  rse_slice_regions u_regions (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .write_valid       (table_write),
    .write_entry       (table_entry),
    .write_word        (table_word),
    .write_data        (table_data),
    .entry_enable      (entry_enable),
    .entry_stream      (entry_stream),
    .entry_base        (entry_base),
    .entry_limit       (entry_limit),
    .entry_bitmap_base (entry_bitmap_base),
    .read_entry        (read_entry),
    .read_enable       (read_enable),
    .read_stream       (read_stream),
    .read_base         (read_base),
    .read_limit        (read_limit),
    .read_bitmap_base  (read_bitmap_base)
  );

  rse_slice_config u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_data     (cfg_req_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_error    (cfg_rsp_error),
    .cfg_rsp_data     (cfg_rsp_data),
    .w0_occupancy     (w0_occupancy),
    .w0_take          (w0_valid),
    .w1_valid         (w1_valid),
    .w2_valid         (w2_valid),
    .hold             (hold),
    .drop             (drop),
    .block            (block),
    .take_block       (take_block),
    .table_write      (table_write),
    .table_entry      (table_entry),
    .table_word       (table_word),
    .table_data       (table_data),
    .table_busy       (table_select),
    .read_enable      (read_enable),
    .read_stream      (read_stream),
    .read_base        (read_base),
    .read_limit       (read_limit),
    .read_bitmap_base (read_bitmap_base),
    .walking          (walking),
    .walk_region      (walk_region)
  );

  rse_slice_walker u_walker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .walk_start_valid  (walk_start_valid),
    .walk_start_region (walk_start_region),
    .walk_done_valid   (walk_done_valid),
    .walk_done_region  (walk_done_region),
    .walking           (walking),
    .walk_region       (walk_region),
    .table_select     (table_select),
    .entry_enable      (read_enable),
    .entry_base        (read_base),
    .entry_limit       (read_limit),
    .entry_bitmap_base (read_bitmap_base),
    .records_held      (records_held),
    .records_leaving   (records_leaving),
    .scan_group        (scan_group),
    .scan_dirty        (scan_dirty),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_row         (fetch_row),
    .fetch_urgent      (fetch_urgent),
    .fetch_taken       (fetch_taken),
    .fetch_data        (fetch_data),
    .credit_ok         (credit_ok),
    .all_granted       (all_granted),
    .take              (take),
    .iss_valid         (iss_valid),
    .iss_line          (iss_line),
    .iss_region        (iss_region)
  );

  rse_slice_commands u_commands (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .take        (take),
    .iss_valid   (iss_valid),
    .iss_line    (iss_line),
    .credit_ok   (credit_ok),
    .all_granted (all_granted),
    .gnt_valid   (gnt_valid),
    .gnt_tag     (gnt_tag),
    .rei_valid   (rei_valid),
    .rei_tag     (rei_tag),
    .rei_line    (rei_line),
    .rei_free    (rei_free),
    .l2_fl_valid (l2_fl_valid),
    .l2_fl_ready (l2_fl_ready),
    .l2_fl_data  (l2_fl_data)
  );

endmodule
