// Walker and flush candidates

module rse_slice_walker import rse_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // walk start and done
  input  logic                    walk_start_valid,
  input  logic [RW-1:0]           walk_start_region,
  output logic                    walk_done_valid,
  output logic [RW-1:0]           walk_done_region,
  output logic                    walking,
  output logic [RW-1:0]           walk_region,

  // region table read port, data one cycle after the select
  output logic                    table_select,
  input  logic                    entry_enable,
  input  logic [LINE_W-1:0]       entry_base,
  input  logic [LINE_W-1:0]       entry_limit,
  input  logic [WORD_INDEX_W-1:0] entry_bitmap_base,

  // records in W0 to W3, and those leaving W2 or W3 in this cycle
  input  logic [2:0]              records_held,
  input  logic [1:0]              records_leaving,

  // bitmap
  output logic [SCAN_GROUP_W-1:0] scan_group,
  input  logic [SCAN_WORDS-1:0]   scan_dirty,
  output logic                    fetch_valid,
  output logic [BANK_W-1:0]       fetch_bank,
  output logic [ROW_W-1:0]        fetch_row,
  output logic                    fetch_urgent,
  input  logic                    fetch_taken,
  input  logic [WORD_W-1:0]       fetch_data,

  // candidates
  input  logic                    credit_ok,
  input  logic                    all_granted,
  output logic                    take,
  output logic                    iss_valid,
  output logic [LINE_W-1:0]       iss_line,
  output logic [RW-1:0]           iss_region
);

  localparam int STARTS = 2 ** RW;
  localparam int WAIT_W = 5;
  localparam int WAIT_LIMIT = 16;
  localparam int SCAN_POS_W = $clog2(SCAN_WORDS);
  localparam int LEVELS = $clog2(WORD_W);
  localparam logic [WORD_INDEX_W-1:0] LAST_WORD = '1;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    CAPTURE,
    SPAN,
    WINDOW,
    DRAIN,
    SCAN,
    FINISH
  } state_t;

  state_t                  state;

  // walk starts
  logic                    start_seen;
  logic [RW-1:0]           start_region;
  logic [STARTS-1:0]       pending;
  logic [STARTS-1:0]       pending_set;
  logic [STARTS-1:0]       pending_clear;
  logic                    pick_valid;
  logic [STARTS-1:0]       pick_lower;
  logic [STARTS-1:0]       pick_first;
  logic [RW-1:0]           pick_region;

  // records to finish before the scan
  logic [2:0]              drain_left;
  logic [1:0]              leaving_before;
  logic                    drained;

  // window
  logic                    capture_clk;
  logic                    window_enable;
  logic [LINE_W-1:0]       window_base;
  logic [LINE_W-1:0]       window_limit;
  logic [WORD_INDEX_W-1:0] window_first;
  logic [LINE_W:0]         span;
  logic                    span_clk;
  logic                    span_negative;
  logic                    span_wide;
  logic [WORD_INDEX_W-1:0] span_words;
  logic [LINE_W-1:0]       line_offset;
  logic [WORD_INDEX_W:0]   last_sum;
  logic                    window_clk;
  logic [WORD_INDEX_W-1:0] window_last;
  logic                    window_empty;

  // scan: read one group of summary bits, then pick its words one by one
  logic                    group_reading;
  logic [SCAN_GROUP_W-1:0] group_pointer;
  logic [SCAN_WORDS-1:0]   first_mask;
  logic [SCAN_WORDS-1:0]   last_mask;
  logic                    group_valid;
  logic [SCAN_GROUP_W-1:0] group_index;
  logic [SCAN_WORDS-1:0]   group_bits;
  logic [SCAN_WORDS-1:0]   group_lower;
  logic [SCAN_WORDS-1:0]   group_first;
  logic [SCAN_WORDS-1:0]   group_left;
  logic [SCAN_POS_W-1:0]   found_position;
  logic                    found_take;
  logic                    group_load;
  logic                    group_clk;
  logic                    scan_end;

  // fetch and read
  logic                    fetch_held;
  logic [WORD_INDEX_W-1:0] fetch_word;
  logic                    fetch_clk;
  logic                    read_pending;
  logic [WAIT_W-1:0]       wait_count;

  // word buffers
  logic                    next_valid;
  logic [WORD_W-1:0]       next_word;
  logic [LINE_W-1:0]       next_line;
  logic                    next_clk;
  logic                    current_valid;
  logic [WORD_W-1:0]       current_word;
  logic [LINE_W-1:0]       current_line;
  logic [LINE_W-BIT_W-1:0] current_upper_next;
  logic                    current_load;
  logic                    current_clk;
  logic                    current_line_clk;
  logic [WORD_W-1:0]       lower_bits;
  logic [WORD_W-1:0]       lowest_bit;
  logic [WORD_W-1:0]       remaining;
  logic [WORD_W-1:0]       tree_any;
  logic [WORD_W-1:0]       tree_several;
  logic                    current_single;
  logic [BIT_W-1:0]        bit_index;
  logic [BIT_W:0]          line_low;
  logic                    move;
  logic                    issue_clk;
  logic                    walk_idle;

  // Capture the start pins without reset so that no gate sits before the
  // flops. They are ignored while the slice is in reset.
  always_ff @(posedge clk) begin
    start_seen <= walk_start_valid;
    start_region <= walk_start_region;
  end

  // pending starts, lowest region first
  always_comb begin
    pending_set = '0;
    if (start_seen && !reset) begin
      pending_set[start_region] = 1'b1;
    end
  end

  always_comb begin
    pick_lower = pending << 1;
    for (int level = 0; level < $clog2(STARTS); level++) begin
      pick_lower = pick_lower | (pick_lower << (1 << level));
    end
  end

  assign pick_first = pending & ~pick_lower;
  assign pick_valid = pending != '0;

  always_comb begin
    pick_region = '0;
    for (int region = 0; region < STARTS; region++) begin
      pick_region = pick_region | (RW'(region) & {RW{pick_first[region]}});
    end
  end

  assign pending_clear = (state == IDLE) ? pick_first : '0;

  // Count down the records that were in W0 to W3 when the walk was taken.
  // They leave in order, and each has left W5 two cycles after leaving W3.
  // The leaving count is registered first, to keep the W3 stall off this path.
  always_ff @(posedge clk) begin
    if (reset) begin
      leaving_before <= 2'd0;
      drain_left <= 3'd0;
      drained <= 1'b0;
    end else begin
      leaving_before <= records_leaving;
      if (state == IDLE) begin
        drain_left <= records_held;
        drained <= 1'b0;
      end else begin
        drain_left <= (drain_left > {1'b0, leaving_before}) ? drain_left - {1'b0, leaving_before} : 3'd0;
        drained <= drain_left == 3'd0;
      end
    end
  end

  // select the entry, then capture it in the next cycle
  assign table_select = state == SELECT;

  rse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    window_enable <= entry_enable;
    window_base <= entry_base;
    window_limit <= entry_limit;
    window_first <= entry_bitmap_base;
  end

  // span of the window and the line of word zero
  assign span = {1'b0, window_limit} - {1'b0, window_base};

  rse_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (state == SPAN),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_negative <= span[LINE_W];
    span_wide <= span[LINE_W-1:IDX_W] != '0;
    span_words <= span[IDX_W-1:BIT_W];
    line_offset <= window_base - {{(LINE_W - IDX_W){1'b0}}, window_first, BIT_W'(0)};
  end

  // last word, kept inside the bitmap
  assign last_sum = {1'b0, window_first} + {1'b0, span_words};

  rse_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (state == WINDOW),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_last <= (span_wide || last_sum[WORD_INDEX_W]) ? LAST_WORD : last_sum[WORD_INDEX_W-1:0];
    window_empty <= !window_enable || span_negative;
  end

  // mask the words outside the window in the first and last groups
  assign scan_group = group_pointer;
  assign first_mask = (group_pointer == window_first[WORD_INDEX_W-1:SCAN_POS_W]) ? {SCAN_WORDS{1'b1}} << window_first[SCAN_POS_W-1:0] : {SCAN_WORDS{1'b1}};
  assign last_mask = (group_pointer == window_last[WORD_INDEX_W-1:SCAN_POS_W]) ? {SCAN_WORDS{1'b1}} >> ~window_last[SCAN_POS_W-1:0] : {SCAN_WORDS{1'b1}};

  // lowest dirty word of the held group
  always_comb begin
    group_lower = group_bits << 1;
    for (int level = 0; level < $clog2(SCAN_WORDS); level++) begin
      group_lower = group_lower | (group_lower << (1 << level));
    end
  end

  assign group_first = group_bits & ~group_lower;

  always_comb begin
    found_position = '0;
    for (int position = 0; position < SCAN_WORDS; position++) begin
      found_position = found_position | (SCAN_POS_W'(position) & {SCAN_POS_W{group_first[position]}});
    end
  end

  // a found word moves to the fetch slot when it is free
  assign found_take = state == SCAN && group_valid && group_bits != '0 && !fetch_held;
  assign group_left = found_take ? (group_bits & group_lower) : group_bits;

  // read the next group once the held one has no word left
  assign group_load = (state == SCAN && group_reading && (!group_valid || group_left == '0)) || found_take;
  assign scan_end = state == SCAN && !group_reading && (!group_valid || group_left == '0);

  rse_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (group_reading && (!group_valid || group_left == '0)) begin
      group_bits <= scan_dirty & first_mask & last_mask;
      group_index <= group_pointer;
    end else begin
      group_bits <= group_left;
    end
  end

  // one dirty word waits for its read
  rse_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (found_take),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word <= {group_index, found_position};
  end

  // read only into an empty buffer
  assign fetch_valid = fetch_held && !next_valid && !read_pending;
  assign fetch_bank = fetch_word[BANK_W-1:0];
  assign fetch_row = fetch_word[WORD_INDEX_W-1:BANK_W];

  // A read that has waited sixteen cycles stops new records from entering
  // W3 until it is made, so a busy row cannot starve the walk. The record
  // already in W3 goes on, because the read may wait for that very record.
  assign fetch_urgent = fetch_valid && wait_count == WAIT_W'(WAIT_LIMIT);

  // the read word and its first line land in the next buffer
  rse_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word <= fetch_data;
    next_line <= line_offset + {{(LINE_W - IDX_W){1'b0}}, fetch_word, BIT_W'(0)};
  end

  // lowest set bit of the current word and its number
  always_comb begin
    lower_bits = current_word << 1;
    for (int level = 0; level < $clog2(WORD_W); level++) begin
      lower_bits = lower_bits | (lower_bits << (1 << level));
    end
  end

  assign lowest_bit = current_word & ~lower_bits;
  assign remaining = current_word & lower_bits;

  always_comb begin
    bit_index = '0;
    for (int position = 0; position < WORD_W; position++) begin
      bit_index = bit_index | (BIT_W'(position) & {BIT_W{lowest_bit[position]}});
    end
  end

  // Find a word with at most one bit by a tree of (any, several) pairs,
  // which is shallower than testing the remaining bits for zero.
  always_comb begin
    tree_any = current_word;
    tree_several = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < WORD_W / 2; node++) begin
        if (node < (WORD_W >> (level + 1))) begin
          tree_several[node] = tree_several[2*node] || tree_several[2*node+1] || (tree_any[2*node] && tree_any[2*node+1]);
          tree_any[node] = tree_any[2*node] || tree_any[2*node+1];
        end
      end
    end
  end

  assign current_single = !tree_several[0];

  // one candidate per cycle while a credit is free
  assign take = current_valid && credit_ok;
  assign move = next_valid && (!current_valid || (take && current_single));
  assign current_load = move || take;

  rse_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (move) begin
      current_word <= next_word;
    end else begin
      current_word <= remaining;
    end
  end

  rse_clock_gate u_current_line_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (current_line_clk)
  );

  // keep the word's upper line bits plus one, so that a candidate needs only a 6-bit add
  always_ff @(posedge current_line_clk) begin
    current_line <= next_line;
    current_upper_next <= next_line[LINE_W-1:BIT_W] + (LINE_W - BIT_W)'(1);
  end

  assign line_low = {1'b0, current_line[BIT_W-1:0]} + {1'b0, bit_index};

  // candidate output register
  rse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_line <= {line_low[BIT_W] ? current_upper_next : current_line[LINE_W-1:BIT_W], line_low[BIT_W-1:0]};
    iss_region <= walk_region;
  end

  // the walk is done once every candidate has been granted
  assign walk_idle = !fetch_held && !read_pending && !next_valid && !current_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pending <= '0;
      walk_region <= '0;
      group_pointer <= '0;
      group_reading <= 1'b0;
      group_valid <= 1'b0;
      fetch_held <= 1'b0;
      read_pending <= 1'b0;
      wait_count <= '0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      iss_valid <= 1'b0;
      walk_done_valid <= 1'b0;
      walk_done_region <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
      iss_valid <= take;
      walk_done_valid <= 1'b0;
      read_pending <= fetch_taken;

      case (state)
        IDLE: begin
          if (pick_valid) begin
            walk_region <= pick_region;
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= SPAN;
        end
        SPAN: begin
          state <= WINDOW;
        end
        WINDOW: begin
          group_pointer <= window_first[WORD_INDEX_W-1:SCAN_POS_W];
          group_reading <= 1'b1;
          group_valid <= 1'b0;
          state <= DRAIN;
        end
        DRAIN: begin
          if (drained && window_empty) begin
            state <= FINISH;
          end else if (drained) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (group_reading && (!group_valid || group_left == '0)) begin
            group_valid <= 1'b1;
            group_pointer <= group_pointer + SCAN_GROUP_W'(1);
            group_reading <= group_pointer != window_last[WORD_INDEX_W-1:SCAN_POS_W];
          end
          if (scan_end) begin
            group_valid <= 1'b0;
            state <= FINISH;
          end
        end
        default: begin
          if (walk_idle && all_granted) begin
            walk_done_valid <= 1'b1;
            walk_done_region <= walk_region;
            state <= IDLE;
          end
        end
      endcase

      // fetch slot
      if (found_take) begin
        fetch_held <= 1'b1;
      end else if (fetch_taken) begin
        fetch_held <= 1'b0;
      end

      // bank wait for the urgent request
      if (fetch_taken || !fetch_valid) begin
        wait_count <= '0;
      end else if (wait_count != WAIT_W'(WAIT_LIMIT)) begin
        wait_count <= wait_count + WAIT_W'(1);
      end

      // Word buffers. A dirty row never reads as zero, because every W5
      // write carries a bit. A zero word is dropped all the same.
      if (read_pending) begin
        next_valid <= fetch_data != '0;
      end else if (move) begin
        next_valid <= 1'b0;
      end

      if (move) begin
        current_valid <= 1'b1;
      end else if (take && current_single) begin
        current_valid <= 1'b0;
      end
    end
  end

  assign walking = state != IDLE;

endmodule
