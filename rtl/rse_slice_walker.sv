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

  // region table read port
  output logic                    table_capture,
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
  localparam logic [WORD_INDEX_W-1:0] LAST_WORD = '1;

  typedef enum logic [2:0] {
    IDLE,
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
  logic [RW-1:0]           pick_region;

  // records to finish before the scan
  logic [2:0]              drain_left;
  logic [1:0]              drain_history;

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

  // scan
  logic [WORD_INDEX_W-1:0] cursor;
  logic                    cursor_load;
  logic                    cursor_clk;
  logic [WORD_INDEX_W-1:0] cursor_next;
  logic [SCAN_WORDS-1:0]   scan_after;
  logic [SCAN_WORDS-1:0]   scan_before;
  logic [SCAN_WORDS-1:0]   scan_found;
  logic [SCAN_POS_W-1:0]   found_position;
  logic [WORD_INDEX_W-1:0] found_word;
  logic                    last_group;
  logic                    scan_step;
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
  logic                    current_load;
  logic                    current_clk;
  logic                    current_line_clk;
  logic                    current_live;
  logic [WORD_W-1:0]       lowest_bit;
  logic [WORD_W-1:0]       remaining;
  logic [BIT_W-1:0]        bit_index;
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
    pick_valid = 1'b0;
    pick_region = '0;
    for (int region = STARTS - 1; region >= 0; region--) begin
      if (pending[region]) begin
        pick_valid = 1'b1;
        pick_region = RW'(region);
      end
    end
  end

  always_comb begin
    pending_clear = '0;
    if (state == IDLE && pick_valid) begin
      pending_clear[pick_region] = 1'b1;
    end
  end

  // Count down the records that were in W0 to W3 when the walk was taken.
  // They leave in order, and each has left W5 two cycles after leaving W3.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_left <= 3'd0;
      drain_history <= 2'd0;
    end else if (state == IDLE) begin
      drain_left <= records_held - {1'b0, records_leaving};
      drain_history <= 2'd0;
    end else begin
      drain_left <= (drain_left > {1'b0, records_leaving}) ? drain_left - {1'b0, records_leaving} : 3'd0;
      drain_history <= {drain_history[0], drain_left == 3'd0};
    end
  end

  // window registers of the captured entry
  assign table_capture = state == CAPTURE;

  rse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (table_capture),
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

  // scan sixteen words per cycle from the cursor up to the last word
  assign scan_group = cursor[WORD_INDEX_W-1:SCAN_POS_W];
  assign last_group = scan_group == window_last[WORD_INDEX_W-1:SCAN_POS_W];

  assign scan_after = {SCAN_WORDS{1'b1}} << cursor[SCAN_POS_W-1:0];
  assign scan_before = last_group ? {SCAN_WORDS{1'b1}} >> ~window_last[SCAN_POS_W-1:0] : {SCAN_WORDS{1'b1}};

  assign scan_found = scan_dirty & scan_after & scan_before;

  always_comb begin
    found_position = '0;
    for (int position = SCAN_WORDS - 1; position >= 0; position--) begin
      if (scan_found[position]) begin
        found_position = SCAN_POS_W'(position);
      end
    end
  end

  assign found_word = {scan_group, found_position};
  assign scan_step = state == SCAN && !fetch_held;
  assign scan_end = scan_step && (scan_found != '0 ? found_word == window_last : last_group);

  always_comb begin
    if (scan_found != '0) begin
      cursor_next = found_word + WORD_INDEX_W'(1);
    end else begin
      cursor_next = {scan_group + SCAN_GROUP_W'(1), SCAN_POS_W'(0)};
    end
  end

  // start the cursor at the window's first word
  assign cursor_load = state == WINDOW || scan_step;

  rse_clock_gate u_cursor_gate (
    .clk         (clk),
    .enable      (cursor_load),
    .test_enable (scan_en),
    .gated_clk   (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (state == WINDOW) begin
      cursor <= window_first;
    end else begin
      cursor <= cursor_next;
    end
  end

  // one dirty word waits for its read
  rse_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (scan_step),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word <= found_word;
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

  // lowest set bit of the current word
  assign current_live = current_valid && current_word != '0;
  assign lowest_bit = current_word & (~current_word + WORD_W'(1));
  assign remaining = current_word & ~lowest_bit;

  always_comb begin
    bit_index = '0;
    for (int position = 0; position < WORD_W; position++) begin
      if (lowest_bit[position]) begin
        bit_index = BIT_W'(position);
      end
    end
  end

  // one candidate per cycle while a credit is free
  assign take = current_live && credit_ok;
  assign move = next_valid && (!current_live || (take && remaining == '0));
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

  always_ff @(posedge current_line_clk) begin
    current_line <= next_line;
  end

  // candidate output register
  rse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_line <= current_line + {{(LINE_W - BIT_W){1'b0}}, bit_index};
    iss_region <= walk_region;
  end

  // the walk is done once every candidate has been granted
  assign walk_idle = !fetch_held && !read_pending && !next_valid && !current_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pending <= '0;
      walk_region <= '0;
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
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= SPAN;
        end
        SPAN: begin
          state <= WINDOW;
        end
        WINDOW: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (drain_history == 2'b11 && drain_left == 3'd0) begin
            state <= window_empty ? FINISH : SCAN;
          end
        end
        SCAN: begin
          if (scan_end) begin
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
      if (scan_step && scan_found != '0) begin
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

      // word buffers
      if (read_pending) begin
        next_valid <= 1'b1;
      end else if (move) begin
        next_valid <= 1'b0;
      end

      if (move) begin
        current_valid <= 1'b1;
      end else if (take && remaining == '0) begin
        current_valid <= 1'b0;
      end
    end
  end

  assign walking = state != IDLE;

endmodule
