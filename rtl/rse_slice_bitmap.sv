// Bitmap set pipeline, W3 to W5

module rse_slice_bitmap import rse_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // record from W2
  input  logic                    in_valid,
  input  logic [IDX_W-1:0]        in_index,
  input  logic                    in_block,
  output logic                    busy,
  output logic                    w3_valid,
  output logic                    w3_advance,

  // walker word access
  input  logic                    fetch_valid,
  input  logic [BANK_W-1:0]       fetch_bank,
  input  logic [ROW_W-1:0]        fetch_row,
  output logic                    fetch_taken,
  output logic [WORD_W-1:0]       fetch_data,

  // walker scan of the summary bits
  input  logic [SCAN_GROUP_W-1:0] scan_group,
  output logic [SCAN_WORDS-1:0]   scan_dirty
);

  // W3 record
  logic [BANK_W-1:0]     w3_bank;
  logic [ROW_W-1:0]      w3_row;
  logic [BIT_W-1:0]      w3_bit;
  logic [ROW_GROUPS-1:0] w3_group_select;
  logic [ROW_GROUP-1:0]  w3_row_select;
  logic                  w3_load;
  logic                  w3_clk;

  // W4 and W5
  logic               w4_valid;
  logic [BANK_W-1:0]  w4_bank;
  logic [ROW_W-1:0]   w4_row;
  logic [BIT_W-1:0]   w4_bit;
  logic               w4_from_read;
  logic               w4_from_write;
  logic               w4_load;
  logic               w4_clk;
  logic               w5_valid;
  logic [BANK_W-1:0]  w5_bank;
  logic [ROW_W-1:0]   w5_row;
  logic               w5_clk;

  // walker locks, one row per bank between its read and its zero write
  logic [BANKS-1:0]   lock_valid;
  logic [ROW_W-1:0]   lock_row [BANKS];
  logic [BANK_W-1:0]  data_bank;

  // W3 decisions
  logic               stall;
  logic               row_dirty;
  logic               merge;
  logic               forward;
  logic               bank_busy;
  logic               locked;
  logic               need_read;
  logic               row_hazard;
  logic [WORD_W-1:0]  new_bits;

  // bank access in this cycle
  logic [BANKS-1:0]   set_claim;
  logic [BANKS-1:0]   set_read;
  logic [BANKS-1:0]   set_write;
  logic [BANKS-1:0]   zero_write;
  logic [BANKS-1:0]   walk_read;
  logic [WORD_W-1:0]  read_data [BANKS];

  // hold the W3 record while it stalls
  assign w3_load = !stall && in_valid && !in_block;

  rse_clock_gate u_w3_gate (
    .clk         (clk),
    .enable      (w3_load),
    .test_enable (scan_en),
    .gated_clk   (w3_clk)
  );

  // the row is also kept decoded for the summary lookup
  always_ff @(posedge w3_clk) begin
    w3_bank <= in_index[BIT_W +: BANK_W];
    w3_row <= in_index[IDX_W-1 -: ROW_W];
    w3_bit <= in_index[BIT_W-1:0];
    w3_group_select <= ROW_GROUPS'(1) << in_index[IDX_W-1 -: (ROW_W - ROW_GROUP_W)];
    w3_row_select <= ROW_GROUP'(1) << in_index[IDX_W - ROW_W +: ROW_GROUP_W];
  end

  // find the bank's open row
  assign merge = w3_valid && w4_valid && w4_bank == w3_bank && w4_row == w3_row;
  assign forward = w3_valid && w5_valid && w5_bank == w3_bank && w5_row == w3_row;
  assign bank_busy = (w4_valid && w4_bank == w3_bank) || (w5_valid && w5_bank == w3_bank);
  assign locked = lock_valid[w3_bank] && lock_row[w3_bank] == w3_row;
  assign need_read = !merge && !forward && row_dirty;

  // stall on another open row, a locked row, or a pending zero write
  assign stall = w3_valid && ((bank_busy && !merge && !forward) || locked || (need_read && lock_valid[w3_bank]));
  assign w3_advance = w3_valid && !stall;

  // W0 to W2 hold on the same terms, but for any row of a bank with a
  // pending zero write. This keeps the summary lookup off the hold path.
  // A clean row then goes on from W3 and leaves a bubble behind it.
  assign busy = w3_valid && ((bank_busy && !merge && !forward) || locked || (!merge && !forward && lock_valid[w3_bank]));

  // W4 and W5 bookkeeping
  assign w4_load = w3_advance && !merge;

  rse_clock_gate u_w4_gate (
    .clk         (clk),
    .enable      (w4_load),
    .test_enable (scan_en),
    .gated_clk   (w4_clk)
  );

  always_ff @(posedge w4_clk) begin
    w4_bank <= w3_bank;
    w4_row <= w3_row;
    w4_bit <= w3_bit;
    w4_from_read <= need_read;
    w4_from_write <= forward;
  end

  rse_clock_gate u_w5_gate (
    .clk         (clk),
    .enable      (w4_valid),
    .test_enable (scan_en),
    .gated_clk   (w5_clk)
  );

  always_ff @(posedge w5_clk) begin
    w5_bank <= w4_bank;
    w5_row <= w4_row;
  end

  // collect W4's own bit and a merging W3 bit
  always_comb begin
    new_bits = '0;
    new_bits[w4_bit] = 1'b1;
    if (merge) begin
      new_bits[w3_bit] = 1'b1;
    end
  end

  // walker read: a free bank, no zero write outstanding, and no record for the row in W3 to W5
  assign row_hazard = (w3_valid && w3_bank == fetch_bank && w3_row == fetch_row)
                   || (w4_valid && w4_bank == fetch_bank && w4_row == fetch_row)
                   || (w5_valid && w5_bank == fetch_bank && w5_row == fetch_row);
  assign fetch_taken = walk_read != '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic              ram_enable;
    logic              ram_write;
    logic [ROW_W-1:0]  ram_address;
    logic [WORD_W-1:0] ram_write_data;
    logic [WORD_W-1:0] write_word;
    logic [WORD_W-1:0] merged_word;
    logic              write_load;
    logic              write_clk;
    logic              lock_clk;
    logic [ROW_W-1:0]  locked_row;

    // W5 write first, then the walker's zero write, then reads
    assign set_write[bank] = w5_valid && w5_bank == BANK_W'(bank);
    assign zero_write[bank] = lock_valid[bank] && !set_write[bank];

    // W3 claims the bank whenever it would read a dirty row, so that the
    // address select and the walker need not wait for the summary lookup.
    assign set_claim[bank] = w3_valid
                          && w3_bank == BANK_W'(bank)
                          && !merge
                          && !forward
                          && !bank_busy
                          && !locked
                          && !lock_valid[bank];
    assign set_read[bank] = set_claim[bank] && row_dirty;
    assign walk_read[bank] = fetch_valid
                          && fetch_bank == BANK_W'(bank)
                          && !set_claim[bank]
                          && !set_write[bank]
                          && lock_valid == '0
                          && !row_hazard;

    assign ram_enable = set_write[bank] || zero_write[bank] || set_read[bank] || walk_read[bank];
    assign ram_write = set_write[bank] || zero_write[bank];

    assign ram_address = set_write[bank] ? w5_row
                       : zero_write[bank] ? lock_row[bank]
                       : set_claim[bank] ? w3_row
                       : fetch_row;

    // the zero write drives all-zero data
    assign ram_write_data = write_word & {WORD_W{set_write[bank]}};

    rse_bank_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (read_data[bank])
    );

    // merge into the write register beside the bank
    assign write_load = w4_valid && w4_bank == BANK_W'(bank);
    assign merged_word = (read_data[bank] & {WORD_W{w4_from_read}})
                       | (write_word & {WORD_W{w4_from_write}})
                       | new_bits;

    rse_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= merged_word;
    end

    // lock the row that the walker reads
    rse_clock_gate u_lock_gate (
      .clk         (clk),
      .enable      (walk_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (lock_clk)
    );

    always_ff @(posedge lock_clk) begin
      locked_row <= fetch_row;
    end

    assign lock_row[bank] = locked_row;
  end

  // control state
  always_ff @(posedge clk) begin
    if (reset) begin
      w3_valid <= 1'b0;
      w4_valid <= 1'b0;
      w5_valid <= 1'b0;
      lock_valid <= '0;
    end else begin
      if (!stall) begin
        w3_valid <= in_valid && !in_block;
      end
      w4_valid <= w4_load;
      w5_valid <= w4_valid;
      lock_valid <= (lock_valid & ~zero_write) | walk_read;
    end
  end

  // walker data arrives in the cycle after its read
  always_ff @(posedge clk) begin
    data_bank <= fetch_bank;
  end

  assign fetch_data = read_data[data_bank];

  rse_slice_summary u_summary (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .set_valid    (w5_valid),
    .set_bank     (w5_bank),
    .set_row      (w5_row),
    .clear_valid  (fetch_taken),
    .clear_bank   (fetch_bank),
    .clear_row    (fetch_row),
    .lookup_bank  (w3_bank),
    .lookup_group (w3_group_select),
    .lookup_row   (w3_row_select),
    .lookup_dirty (row_dirty),
    .scan_group   (scan_group),
    .scan_dirty   (scan_dirty)
  );

endmodule
