// Shiel-RSE top-level testbench

`timescale 1ns/1ps

module rse_tb;

  import rse_pkg::*;

  localparam int CORE_GRACE = 10;
  localparam int RING_GRACE = 4;
  localparam int READY_WITHIN = 16;
  localparam int RELEASE_LATENCY = 5;
  localparam int MAX_REISSUES = 3;

  // re-issue wait: a refused tag alone, and each other that waits beside it (Interface, Flush path)
  localparam int REISSUE_ALONE = 14;
  localparam int REISSUE_EACH_OTHER = 6;

  localparam logic [13:0] A_CTRL = 14'h1000;
  localparam logic [13:0] A_RATE = 14'h1001;
  localparam logic [13:0] A_STATUS = 14'h1002;
  localparam logic [13:0] A_QUAR_LEFT = 14'h1003;
  localparam logic [13:0] A_STALE = 14'h1004;
  localparam logic [13:0] A_REFUSE = 14'h1005;
  localparam logic [13:0] A_LAST_CODE = 14'h1006;
  localparam logic [13:0] A_ABANDON = 14'h1007;
  localparam logic [13:0] A_FENCE_PENDING = 14'h1008;

  // clocks, resets and ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [SLICES-1:0] l2_wr_valid = '0;
  logic [SLICES-1:0] l2_wr_ready;
  logic [SLICES*REC_W-1:0] l2_wr_data = '0;
  logic [SLICES-1:0] l2_fl_valid;
  logic [SLICES-1:0] l2_fl_ready = '0;
  logic [SLICES*REC_W-1:0] l2_fl_data;
  logic fab_ack_valid = 1'b0;
  logic fab_ack_ready;
  logic [ACK_W-1:0] fab_ack_data = '0;
  logic fence_req_valid = 1'b0;
  logic fence_req_ready;
  logic [RW-1:0] fence_req_region = '0;
  logic fence_done_valid;
  logic fence_done_ready = 1'b0;
  logic [RW-1:0] fence_done_region;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [RING_W-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rse_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_data(l2_wr_data),
    .l2_fl_valid(l2_fl_valid),
    .l2_fl_ready(l2_fl_ready),
    .l2_fl_data(l2_fl_data),
    .fab_ack_valid(fab_ack_valid),
    .fab_ack_ready(fab_ack_ready),
    .fab_ack_data(fab_ack_data),
    .fence_req_valid(fence_req_valid),
    .fence_req_ready(fence_req_ready),
    .fence_req_region(fence_req_region),
    .fence_done_valid(fence_done_valid),
    .fence_done_ready(fence_done_ready),
    .fence_done_region(fence_done_region),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "";
  real period_ns = 1.111;
  real ring_period_ns = 10.0;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 400000;
  int unsigned random_state = 32'h2545_f491;

  // Loops run to these counts rather than to the package constants, because
  // the simulator inlines every task and unrolls each loop with a constant
  // bound, which made the bench's C++ too large to compile.
  int slice_count = 0;
  int region_count = 0;
  int tag_count = 0;
  bit trace = 1'b0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic int unsigned line_hash(logic [39:0] line);
    int unsigned value;
    value = line[31:0] ^ {line[39:32], 24'h9e3779};
    value = value * 32'h85eb_ca6b;
    value ^= value >> 13;
    return value * 32'hc2b2_ae35;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d] %s: ERROR %s", cycle, test_name, message);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock off the core clock's grid, since the two are asynchronous.
  initial begin
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(posedge clk)
    if (errors >= 20) begin
      $display("%s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end else if (cycle > watchdog_cycles) begin
      $display("[%0d] %s: ERROR watchdog expired after %0d cycles", cycle, test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

  // expected figures from the reference model

  typedef struct packed {
    logic enable;
    logic [7:0] stream;
    logic [39:0] base;
    logic [39:0] limit;
    logic [9:0] bitmap_base;
  } entry_t;

  logic [127:0] regions_file [0:SLICES*16-1];
  logic [127:0] registers_file [0:511];
  logic [15:0] unmapped_file [0:63];
  logic [63:0] conflicts_file [0:4095];
  logic [63:0] refusals_file [0:1023+3];

  entry_t table_cfg [SLICES][REGIONS];
  entry_t shadow [SLICES][REGIONS];

  function automatic entry_t file_entry(logic [127:0] word);
    entry_t entry;
    entry.enable = word[120];
    entry.stream = word[119:112];
    entry.base = word[111:72];
    entry.limit = word[71:32];
    entry.bitmap_base = word[9:0];
    return entry;
  endfunction

  function automatic logic [39:0] line_at(int s, int r, int offset);
    return table_cfg[s][r].base + 40'(offset);
  endfunction

  function automatic int match(int s, logic [7:0] stream, logic [39:0] line);
    for (int r = 0; r < region_count; r++)
      if (shadow[s][r].enable && shadow[s][r].stream == stream
          && line >= shadow[s][r].base && line <= shadow[s][r].limit)
        return r;
    return -1;
  endfunction

  // line scoreboard

  // A line's sets are tracked against the walks of its region. must: a set that
  // the next walk has to flush. late: sets accepted while a walk of the region
  // runs and before it flushed the line. post: a set after this walk flushed
  // the line. maybe: a set that may or may not still be in the bitmap.
  typedef struct packed {
    logic [7:0] region;
    logic must;
    logic [1:0] late;
    logic post;
    logic maybe;
    logic flushed;
  } line_t;

  line_t lines [logic [41:0]];
  logic [41:0] region_keys [REGIONS][$];
  int fence_requests [REGIONS];
  longint fence_accept_cycle [REGIONS];
  int releases [REGIONS];
  int outstanding [REGIONS];
  bit walk_last_valid [SLICES][REGIONS];
  logic [39:0] walk_last_line [SLICES][REGIONS];
  bit fence_waiting [REGIONS];
  longint deadline [REGIONS];
  bit latency_armed = 1'b0;
  int latency_checks = 0;

  function automatic int slice_lines_due(int r, int s);
    int count = 0;
    foreach (region_keys[r][i])
      if (int'(region_keys[r][i][41:40]) == s && lines.exists(region_keys[r][i])
          && (lines[region_keys[r][i]].must || lines[region_keys[r][i]].late != 0))
        count++;
    return count;
  endfunction

  function automatic bit other_fences(int r);
    for (int q = 0; q < region_count; q++)
      if (q != r && fence_requests[q] > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit walk_active(int r);
    return fence_requests[r] > 0;
  endfunction

  function automatic bit dirty(line_t state);
    return state.must || state.late != 0 || state.post || state.maybe || state.flushed;
  endfunction

  function automatic int required_lines(int r);
    int count = 0;
    foreach (region_keys[r][i])
      if (lines.exists(region_keys[r][i]) && (lines[region_keys[r][i]].must || lines[region_keys[r][i]].late != 0))
        count++;
    return count;
  endfunction

  // tags and fabric

  typedef enum logic [1:0] {TAG_FREE, TAG_OUT, TAG_REFUSED} tag_state_e;

  tag_state_e tag_state [TAGS];
  int tag_slice [TAGS];
  logic [39:0] tag_line [TAGS];
  int tag_region [TAGS];
  int tag_attempt [TAGS];
  longint tag_refused_cycle [TAGS];
  logic [TAGS-1:0] tag_beside [TAGS];
  bit tag_retired [TAGS];
  longint tag_retired_cycle [TAGS];

  typedef struct packed {
    longint due;
    logic stale;
    logic [15:0] data;
  } ack_t;

  ack_t fabric_queue [$];
  ack_t fabric_held [$];
  ack_t stale_queue [$];
  ack_t ack_current;
  bit ack_presented = 1'b0;
  int fabric_latency_low = 8;
  int fabric_latency_high = 8;
  bit fabric_hold = 1'b0;
  int refusal_mode = 0;
  int refusal_permille = 0;
  int exhaust_permille = 0;
  logic [7:0] refusal_code = 8'h5a;
  int refusal_slice = 0;
  logic [39:0] refusal_first = '0;
  logic [39:0] refusal_last = '0;

  // expected register figures
  int expect_stale = 0;
  int expect_refuse = 0;
  int expect_abandon = 0;
  logic [7:0] expect_last_code = 8'h00;
  int expect_nohit [SLICES];
  bit quarantine_strict = 1'b0;
  longint refusal_cycles [SLICES][$];

  // activity counters
  longint records_accepted [SLICES];
  longint stall_cycles [SLICES];
  longint commands_seen [SLICES];
  longint reissues_seen = 0;

  // re-issue waits, timed only where a case asks for it
  bit time_reissues = 1'b0;
  int reissues_timed = 0;
  longint reissue_longest = 0;
  longint acks_sent = 0;
  int tags_out = 0;

  // command log for rate checks
  bit log_commands = 1'b0;
  longint wait_start [$];
  longint wait_end [$];
  int wait_slice [$];
  longint log_cycle [$];
  int log_slice [$];
  bit log_reissue [$];

  // flush log for comparison with the model's walks
  bit log_flushes = 1'b0;
  logic [39:0] flush_log [SLICES][$];

  // write drivers

  typedef struct packed {
    logic [47:0] record;
    logic [7:0] region;
    logic late;
    logic [15:0] sequence_id;
  } write_t;

  write_t write_queue [SLICES][$];
  int write_gap_permille = 0;
  longint sequence_first [int];
  longint sequence_last [int];

  // fence drivers
  int fence_queue [$];
  int fence_ready_mode = 0;
  int fence_ready_permille = 1000;
  longint fences_accepted = 0;
  longint fences_released = 0;

  // flush port readiness: 0 high, 1 random, 2 low
  int flush_ready_mode [SLICES];
  int flush_ready_permille = 1000;

  // core reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_cleared = 1'b0;
  longint core_release_cycle = 0;
  bit [SLICES-1:0] seen_write_ready = '0;
  bit seen_ack_ready = 1'b0;
  bit seen_fence_ready = 1'b0;
  bit core_ready_check = 1'b0;
  bit core_live = 1'b0;

  // previous cycle, for the hold rules
  logic [SLICES-1:0] last_fl_valid = '0;
  logic [SLICES-1:0] last_fl_ready = '0;
  logic [SLICES*REC_W-1:0] last_fl_data = '0;
  logic last_done_valid = 1'b0;
  logic last_done_ready = 1'b0;
  logic [RW-1:0] last_done_region = '0;

  function automatic void clear_core_state();
    ack_t ack;
    write_t front;
    for (int r = 0; r < region_count; r++) begin
      region_keys[r].delete();
      fence_requests[r] = 0;
      outstanding[r] = 0;
      fence_waiting[r] = 1'b0;
      deadline[r] = 0;
      for (int s = 0; s < slice_count; s++) begin
        walk_last_valid[s][r] = 1'b0;
        shadow[s][r].enable = 1'b0;
      end
    end
    lines.delete();
    for (int t = 0; t < tag_count; t++) begin
      tag_state[t] = TAG_FREE;
      tag_retired[t] = 1'b0;
    end
    tags_out = 0;

    // Acknowledgments still owed by the fabric arrive after the reset and must be dropped.
    if (ack_presented)
      ack_current.stale = 1'b1;
    foreach (fabric_queue[i]) begin
      ack = fabric_queue[i];
      ack.stale = 1'b1;
      stale_queue.push_back(ack);
    end
    foreach (fabric_held[i]) begin
      ack = fabric_held[i];
      ack.stale = 1'b1;
      stale_queue.push_back(ack);
    end
    fabric_queue.delete();
    fabric_held.delete();

    // A record or fence already presented stays presented across the reset.
    for (int s = 0; s < slice_count; s++) begin
      if (l2_wr_valid[s] && write_queue[s].size() > 0) begin
        front = write_queue[s][0];
        front.region = 8'hff;
        write_queue[s].delete();
        write_queue[s].push_back(front);
      end else
        write_queue[s].delete();
      expect_nohit[s] = 0;
    end
    if (fence_req_valid && fence_queue.size() > 0)
      while (fence_queue.size() > 1)
        void'(fence_queue.pop_back());
    else
      fence_queue.delete();

    expect_stale = 0;
    expect_refuse = 0;
    expect_abandon = 0;
    expect_last_code = 8'h00;
    quarantine_strict = 1'b1;
    core_live = 1'b1;
    note("core reset reached the logic: scoreboard cleared, quarantine expected");
  endfunction

  function automatic void record_accepted(int s, write_t item);
    logic [41:0] key;
    line_t state;
    int r;
    records_accepted[s]++;
    if (item.sequence_id != 0) begin
      if (!sequence_first.exists(int'(item.sequence_id)))
        sequence_first[int'(item.sequence_id)] = cycle;
      sequence_last[int'(item.sequence_id)] = cycle;
    end
    r = match(s, item.record[47:40], item.record[39:0]);
    if (r < 0) begin
      if (expect_nohit[s] < 16'hffff)
        expect_nohit[s]++;
      return;
    end
    key = {2'(s), item.record[39:0]};
    state = lines.exists(key) ? lines[key] : '0;
    if (!dirty(state))
      region_keys[r].push_back(key);
    state.region = 8'(r);
    if (walk_active(r)) begin
      if (state.flushed)
        state.post = 1'b1;
      else if (state.late != 2'd3)
        state.late++;
    end else
      state.must = 1'b1;
    lines[key] = state;
  endfunction

  function automatic void start_walk(int r);
    for (int s = 0; s < slice_count; s++)
      walk_last_valid[s][r] = 1'b0;
  endfunction

  function automatic void fence_accepted(int r);
    if (trace)
      note($sformatf("fence request for region %0d taken, %0d already pending", r, fence_requests[r]));
    if (fence_requests[r] > 0)
      fence_waiting[r] = 1'b1;
    fence_requests[r]++;
    fence_accept_cycle[r] = cycle;
    fences_accepted++;
    if (fence_requests[r] == 1)
      start_walk(r);
  endfunction

  function automatic void end_walk(int r);
    logic [41:0] keep [$];
    logic [41:0] key;
    line_t state;
    foreach (region_keys[r][i]) begin
      key = region_keys[r][i];
      if (!lines.exists(key))
        continue;
      state = lines[key];
      if (state.must)
        fail($sformatf("line %h of slice %0d was set before the walk of region %0d and never flushed",
                       key[39:0], key[41:40], r));
      state.must = state.late != 0 || state.post;
      state.late = 2'd0;
      state.post = 1'b0;
      state.flushed = 1'b0;
      if (dirty(state)) begin
        lines[key] = state;
        keep.push_back(key);
      end else
        lines.delete(key);
    end
    region_keys[r] = keep;
  endfunction

  function automatic void fence_released(int r);
    if (trace)
      note($sformatf("fence_done for region %0d taken, %0d commands outstanding", r, outstanding[r]));
    fences_released++;
    releases[r]++;
    if (fence_requests[r] == 0) begin
      fail($sformatf("fence_done for region %0d with no request waiting", r));
      return;
    end
    if (outstanding[r] != 0)
      fail($sformatf("fence_done for region %0d with %0d flush commands not acknowledged", r, outstanding[r]));
    end_walk(r);
    fence_requests[r]--;
    fence_waiting[r] = 1'b0;
    if (deadline[r] != 0)
      latency_checks++;
    deadline[r] = 0;
    if (fence_requests[r] > 0)
      start_walk(r);
  endfunction

  function automatic void schedule_ack(int tag);
    ack_t ack;
    bit refuse;
    int s;
    int offset;
    s = tag_slice[tag];
    refuse = 1'b0;
    case (refusal_mode)
      1: begin
        offset = int'(tag_line[tag] - table_cfg[s][13].base);
        if (tag_region[tag] == 13 && offset >= 0 && offset < 1024)
          refuse = tag_attempt[tag] < int'(refusals_file[3 + offset]);
      end
      2: begin
        if (int'(line_hash(tag_line[tag]) % 1000) < exhaust_permille)
          refuse = 1'b1;
        else
          refuse = tag_attempt[tag] == 0 && int'((line_hash(tag_line[tag]) >> 10) % 1000) < refusal_permille;
      end
      3: refuse = tag_attempt[tag] == 0 && s == refusal_slice && tag_line[tag] >= refusal_first
                  && tag_line[tag] <= refusal_last;
      4: refuse = tag_attempt[tag] == 0 && tag % 16 >= 8 && tag % 16 <= 11;
      default: refuse = 1'b0;
    endcase
    ack.stale = 1'b0;
    ack.data = {refuse ? refusal_code : 8'h00, 8'(tag)};
    ack.due = cycle + longint'(random_range(fabric_latency_low, fabric_latency_high));
    if (fabric_hold)
      fabric_held.push_back(ack);
    else begin
      int place = fabric_queue.size();
      while (place > 0 && fabric_queue[place - 1].due > ack.due)
        place--;
      fabric_queue.insert(place, ack);
    end
  endfunction

  // A tag counts against another's re-issue when it waits, refused and
  // not yet re-issued or freed, at any time in the other's wait, whatever
  // its slice. Two waits overlap when one begins inside the other, so
  // each refusal marks the pair with every tag that waits at that moment.
  function automatic void mark_waits_beside(int tag);
    tag_beside[tag] = '0;
    for (int t = 0; t < tag_count; t++)
      if (t != tag && tag_state[t] == TAG_REFUSED) begin
        tag_beside[tag][t] = 1'b1;
        tag_beside[t][tag] = 1'b1;
      end
  endfunction

  function automatic void time_reissue(int tag, int s);
    longint wait_cycles;
    int others;
    int limit;
    wait_cycles = cycle - tag_refused_cycle[tag];
    others = $countones(tag_beside[tag]);
    limit = REISSUE_ALONE + REISSUE_EACH_OTHER * others;
    reissues_timed++;
    if (wait_cycles > reissue_longest)
      reissue_longest = wait_cycles;
    note($sformatf("re-issue of tag %0d on slice %0d left %0d cycles after its refusal, %0d other refused tags waited meanwhile (limit %0d)",
                   tag, s, wait_cycles, others, limit));
    if (wait_cycles > limit)
      fail($sformatf("re-issue of tag %0d on slice %0d left %0d cycles after its refusal, limit %0d with %0d other refused tags waiting",
                     tag, s, wait_cycles, limit, others));
  endfunction

  function automatic void command_seen(int s, logic [47:0] data);
    int tag;
    logic [39:0] line;
    logic [41:0] key;
    line_t state;
    int r;
    tag = int'(data[47:40]);
    line = data[39:0];
    commands_seen[s]++;
    if (quarantine_strict && cycle < core_release_cycle + QUARANTINE_CYCLES)
      fail($sformatf("flush command (tag %0d, line %h) on slice %0d during the quarantine", tag, line, s));
    if (log_commands) begin
      log_cycle.push_back(cycle);
      log_slice.push_back(s);
      log_reissue.push_back(tag_state[tag] == TAG_REFUSED);
    end
    // A re-issue that had left before a stash answer freed its tag is
    // answered once more by the fabric, and that answer is stale.
    if (tag_state[tag] == TAG_FREE && tag_retired[tag]) begin
      tag_retired[tag] = 1'b0;
      if (tag_slice[tag] == s && tag_line[tag] == line && cycle <= tag_retired_cycle[tag] + 32) begin
        note($sformatf("re-issue of tag %0d left %0d cycles after a stash answer freed it",
                       tag, cycle - tag_retired_cycle[tag]));
        reissues_seen++;
        push_stale_ack(8'h00, 8'(tag));
        return;
      end
    end
    case (tag_state[tag])
      TAG_OUT: begin
        fail($sformatf("tag %0d sent on slice %0d (line %h) while still in flight for line %h",
                       tag, s, line, tag_line[tag]));
        return;
      end
      TAG_REFUSED: begin
        if (log_commands && cycle > tag_refused_cycle[tag] + 10) begin
          wait_start.push_back(tag_refused_cycle[tag] + 10);
          wait_end.push_back(cycle);
          wait_slice.push_back(s);
        end
        if (tag_slice[tag] != s || tag_line[tag] != line)
          fail($sformatf("re-issue of tag %0d went to slice %0d line %h, expected slice %0d line %h",
                         tag, s, line, tag_slice[tag], tag_line[tag]));
        if (time_reissues)
          time_reissue(tag, s);
        tag_state[tag] = TAG_OUT;
        tag_attempt[tag]++;
        reissues_seen++;
        schedule_ack(tag);
        return;
      end
      default: ;
    endcase

    key = {2'(s), line};
    r = -1;
    if (!lines.exists(key))
      fail($sformatf("slice %0d flushed line %h, which was never written since reset", s, line));
    else begin
      state = lines[key];
      r = int'(state.region);
      if (!walk_active(r))
        fail($sformatf("slice %0d flushed line %h of region %0d with no walk of it running", s, line, r));
      if (state.flushed)
        fail($sformatf("slice %0d flushed line %h twice in one walk of region %0d", s, line, r));
      else if (!dirty(state))
        fail($sformatf("slice %0d flushed line %h, which is not dirty", s, line));
      if (walk_last_valid[s][r] && line <= walk_last_line[s][r])
        fail($sformatf("slice %0d flushed line %h after line %h in one walk of region %0d",
                       s, line, walk_last_line[s][r], r));
      walk_last_valid[s][r] = 1'b1;
      walk_last_line[s][r] = line;
      state.maybe = (state.must || state.maybe) ? state.late != 0 : state.late > 1;
      state.must = 1'b0;
      state.late = 2'd0;
      state.flushed = 1'b1;
      lines[key] = state;
      if (log_flushes)
        flush_log[s].push_back(line);
    end
    tag_state[tag] = TAG_OUT;
    tag_slice[tag] = s;
    tag_line[tag] = line;
    tag_region[tag] = r;
    tag_attempt[tag] = 0;
    tags_out++;
    if (r >= 0)
      outstanding[r]++;
    schedule_ack(tag);
  endfunction

  function automatic void free_tag(int tag);
    int r;
    r = tag_region[tag];
    tag_state[tag] = TAG_FREE;
    tags_out--;

    // mark answers still owed for the tag stale
    foreach (fabric_queue[i])
      if (int'(fabric_queue[i].data[7:0]) == tag)
        fabric_queue[i].stale = 1'b1;
    foreach (fabric_held[i])
      if (int'(fabric_held[i].data[7:0]) == tag)
        fabric_held[i].stale = 1'b1;
    if (r < 0)
      return;
    outstanding[r]--;
    // A slice walks one region at a time, so time the release only when no other fence could hold its walks back.
    if (outstanding[r] == 0 && walk_active(r) && latency_armed && !fence_waiting[r]
        && required_lines(r) == 0 && !other_fences(r))
      deadline[r] = cycle + RELEASE_LATENCY;
  endfunction

  function automatic void ack_taken(ack_t ack);
    int tag;
    logic [7:0] code;
    tag = int'(ack.data[7:0]);
    code = ack.data[15:8];
    acks_sent++;
    if (ack.stale) begin
      expect_stale++;
      return;
    end
    if (tag_state[tag] == TAG_FREE) begin
      fail($sformatf("bench sent an acknowledgment for tag %0d, which is not in flight", tag));
      return;
    end

    // A stash answer also frees a tag that still waits for its re-issue.
    if (code == 8'h00) begin
      if (tag_state[tag] == TAG_REFUSED) begin
        tag_retired[tag] = 1'b1;
        tag_retired_cycle[tag] = cycle;
      end
      free_tag(tag);
      return;
    end
    if (tag_state[tag] != TAG_OUT) begin
      fail($sformatf("bench refused tag %0d, which waits for its re-issue", tag));
      return;
    end
    expect_refuse++;
    expect_last_code = code;
    tag_refused_cycle[tag] = cycle;
    refusal_cycles[tag_slice[tag]].push_back(cycle);
    if (tag_attempt[tag] == MAX_REISSUES) begin
      expect_abandon++;
      free_tag(tag);
    end else begin
      mark_waits_beside(tag);
      tag_state[tag] = TAG_REFUSED;
    end
  endfunction

  // core-side monitors and drivers

  always @(posedge clk) begin
    bit [SLICES-1:0] write_taken;
    bit ack_taken_now;
    bit fence_taken;
    bit done_taken;

    // reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == CORE_GRACE && !core_cleared) begin
        clear_core_state();
        core_cleared = 1'b1;
      end
    end else begin
      if (core_low_edges > 0) begin
        if (!core_cleared)
          clear_core_state();
        core_release_cycle = cycle;
        seen_write_ready = '0;
        seen_ack_ready = 1'b0;
        seen_fence_ready = 1'b0;
        core_ready_check = 1'b1;
      end
      core_low_edges = 0;
      core_cleared = 1'b0;
      core_high_edges++;
    end

    // ports quiet in reset
    if (!rst_n && core_low_edges > CORE_GRACE) begin
      if (l2_wr_ready != '0)
        fail($sformatf("l2_wr_ready %b high while the core is in reset", l2_wr_ready));
      if (l2_fl_valid != '0)
        fail($sformatf("l2_fl_valid %b high while the core is in reset", l2_fl_valid));
      if (fab_ack_ready)
        fail("fab_ack_ready high while the core is in reset");
      if (fence_req_ready)
        fail("fence_req_ready high while the core is in reset");
      if (fence_done_valid)
        fail("fence_done_valid high while the core is in reset");
    end

    // ready within sixteen cycles of the reset pin rising
    if (rst_n && core_ready_check) begin
      seen_write_ready |= l2_wr_ready;
      seen_ack_ready |= fab_ack_ready;
      seen_fence_ready |= fence_req_ready;
      if (core_high_edges == READY_WITHIN) begin
        core_ready_check = 1'b0;
        if (seen_write_ready != '1)
          fail($sformatf("l2_wr_ready %b not all high within %0d cycles of rst_n rising", seen_write_ready, READY_WITHIN));
        if (!seen_ack_ready)
          fail("fab_ack_ready not high within 16 cycles of rst_n rising");
        if (!seen_fence_ready)
          fail("fence_req_ready not high within 16 cycles of rst_n rising");
      end
    end
    if (rst_n && core_high_edges > READY_WITHIN && !fab_ack_ready)
      fail("fab_ack_ready low outside reset");

    // Outputs are not judged before the first reset has reached the logic.
    if (!core_live) begin
      last_fl_valid <= '0;
      last_done_valid <= 1'b0;
    end else begin

      // records
      for (int s = 0; s < slice_count; s++) begin
        if (rst_n && l2_wr_valid[s] && !l2_wr_ready[s])
          stall_cycles[s]++;
        write_taken[s] = l2_wr_valid[s] && l2_wr_ready[s];
        if (write_taken[s]) begin
          if (write_queue[s].size() == 0)
            fail($sformatf("slice %0d took a record that the bench never sent", s));
          else
            record_accepted(s, write_queue[s].pop_front());
        end
      end

      // fence requests
      fence_taken = fence_req_valid && fence_req_ready;
      if (fence_taken) begin
        fence_accepted(int'(fence_req_region));
        void'(fence_queue.pop_front());
      end
      for (int r = 0; r < region_count; r++)
        if (fence_waiting[r] && fence_req_ready && cycle > fence_accept_cycle[r])
          fail($sformatf("fence_req_ready high while a second request for region %0d waits", r));

      // fence releases
      done_taken = fence_done_valid && fence_done_ready;
      if (rst_n && last_done_valid && !last_done_ready
          && (!fence_done_valid || fence_done_region != last_done_region))
        fail("fence_done_valid dropped or its region changed before the release was taken");
      if (done_taken)
        fence_released(int'(fence_done_region));

      // release latency
      for (int r = 0; r < region_count; r++)
        if (deadline[r] != 0) begin
          if (!fence_done_ready)
            deadline[r] = 0;
          else if (done_taken && int'(fence_done_region) != r)
            deadline[r]++;
          else if (cycle >= deadline[r]) begin
            fail($sformatf("fence_done for region %0d not within %0d cycles of its last acknowledgment",
                           r, RELEASE_LATENCY));
            deadline[r] = 0;
          end
        end

      // flush commands
      for (int s = 0; s < slice_count; s++) begin
        if (rst_n && last_fl_valid[s] && !last_fl_ready[s]
            && (!l2_fl_valid[s] || l2_fl_data[REC_W*s +: REC_W] != last_fl_data[REC_W*s +: REC_W]))
          fail($sformatf("slice %0d withdrew or changed a flush command before it was taken", s));
        if (l2_fl_valid[s] && l2_fl_ready[s])
          command_seen(s, l2_fl_data[REC_W*s +: REC_W]);
      end

      // acknowledgments
      ack_taken_now = fab_ack_valid && fab_ack_ready;
      if (ack_taken_now) begin
        ack_taken(ack_current);
        ack_presented = 1'b0;
      end

      last_fl_valid <= l2_fl_valid;
      last_fl_ready <= l2_fl_ready;
      last_fl_data <= l2_fl_data;
      last_done_valid <= fence_done_valid;
      last_done_ready <= fence_done_ready;
      last_done_region <= fence_done_region;

      // drive write ports
      for (int s = 0; s < slice_count; s++)
        if (!l2_wr_valid[s] || write_taken[s]) begin
          if (write_queue[s].size() > 0 && !chance(write_gap_permille)) begin
            l2_wr_valid[s] <= 1'b1;
            l2_wr_data[REC_W*s +: REC_W] <= write_queue[s][0].record;
          end else
            l2_wr_valid[s] <= 1'b0;
        end

      // drive fence requests
      if (!fence_req_valid || fence_taken) begin
        if (fence_queue.size() > 0) begin
          check_kernel_written(fence_queue[0]);
          fence_req_valid <= 1'b1;
          fence_req_region <= RW'(fence_queue[0]);
        end else
          fence_req_valid <= 1'b0;
      end
      case (fence_ready_mode)
        0: fence_done_ready <= 1'b1;
        1: fence_done_ready <= chance(fence_ready_permille);
        default: fence_done_ready <= 1'b0;
      endcase

      // drive flush port readiness
      for (int s = 0; s < slice_count; s++)
        case (flush_ready_mode[s])
          0: l2_fl_ready[s] <= 1'b1;
          1: l2_fl_ready[s] <= chance(flush_ready_permille);
          default: l2_fl_ready[s] <= 1'b0;
        endcase

      // drive acknowledgments
      if (!ack_presented) begin
        if (stale_queue.size() > 0) begin
          ack_current = stale_queue.pop_front();
          ack_presented = 1'b1;
        end else if (fabric_queue.size() > 0 && fabric_queue[0].due <= cycle) begin
          ack_current = fabric_queue.pop_front();
          ack_presented = 1'b1;
        end
      end
      fab_ack_valid <= ack_presented;
      fab_ack_data <= ack_current.data;
    end
  end

  // A fence may be raised only once every record of its kernel has been accepted.
  function automatic void check_kernel_written(int r);
    for (int s = 0; s < slice_count; s++)
      foreach (write_queue[s][i])
        if (!write_queue[s][i].late && int'(write_queue[s][i].region) == r) begin
          fail($sformatf("bench raised fence_req_valid for region %0d with a record of its kernel still waiting on slice %0d", r, s));
          return;
        end
  endfunction

  // ring side

  typedef struct packed {
    logic [47:0] word;
    logic [31:0] id;
    logic request;
    logic [1:0] allow;
    logic forced;
    logic check;
    logic [31:0] mask;
    logic [31:0] value;
  } ring_t;

  ring_t ring_send_queue [$];
  ring_t ring_expect [$];
  logic [47:0] ring_response [int];
  bit ring_lost [int];
  int ring_next_id = 1;
  int ring_out_mode = 0;
  int ring_out_permille = 1000;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_cleared = 1'b0;
  bit ring_ready_check = 1'b0;
  bit seen_ring_ready = 1'b0;
  int ring_since_core_release = 0;
  logic last_ring_valid = 1'b0;
  logic last_ring_ready = 1'b0;
  logic [47:0] last_ring_data = '0;
  longint ring_words_out = 0;
  bit ring_live = 1'b0;

  function automatic bit in_window(logic [13:0] address);
    return address[13:11] == RING_WINDOW;
  endfunction

  // Words inside the station are lost. Words still queued upstream stay.
  function automatic void clear_ring_state();
    foreach (ring_expect[i])
      if (ring_expect[i].request)
        ring_lost[int'(ring_expect[i].id)] = 1'b1;
    ring_expect.delete();
    ring_live = 1'b1;
    note("ring reset reached the station: words in flight dropped");
  endfunction

  // A request in service when the core resets may get an error response.
  always @(negedge rst_n) begin
    foreach (ring_expect[i])
      if (ring_expect[i].request && !ring_expect[i].forced)
        ring_expect[i].allow = 2'b11;
  end

  always @(posedge ring_clk) begin
    ring_t item;
    bit taken;
    logic [1:0] op;

    // reset tracking
    if (!rst_n)
      ring_since_core_release = 0;
    else if (ring_since_core_release < 1000)
      ring_since_core_release++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == RING_GRACE && !ring_cleared) begin
        clear_ring_state();
        ring_cleared = 1'b1;
      end
    end else begin
      if (ring_low_edges > 0) begin
        if (!ring_cleared)
          clear_ring_state();
        seen_ring_ready = 1'b0;
        ring_ready_check = 1'b1;
      end
      ring_low_edges = 0;
      ring_cleared = 1'b0;
      ring_high_edges++;
    end

    if (!ring_rst_n && ring_low_edges > RING_GRACE) begin
      if (ring_in_ready)
        fail("ring_in_ready high while the ring is in reset");
      if (ring_out_valid)
        fail("ring_out_valid high while the ring is in reset");
    end
    if (ring_rst_n && ring_ready_check) begin
      seen_ring_ready |= ring_in_ready;
      if (ring_high_edges == READY_WITHIN) begin
        ring_ready_check = 1'b0;
        if (!seen_ring_ready)
          fail("ring_in_ready not high within 16 ring cycles of ring_rst_n rising");
      end
    end

    if (!ring_live) begin
      last_ring_valid <= 1'b0;
    end else begin

      // words into the station
      taken = ring_in_valid && ring_in_ready;
      if (taken) begin
        if (ring_send_queue.size() == 0)
          fail("station took a ring word that the bench never sent");
        else begin
          item = ring_send_queue.pop_front();
          if (item.request && !item.forced && (!rst_n || ring_since_core_release < 8))
            item.allow = 2'b11;
          ring_expect.push_back(item);
        end
      end

      // words out of the station
      if (ring_rst_n && last_ring_valid && !last_ring_ready
          && (!ring_out_valid || ring_out_data != last_ring_data))
        fail("ring_out_valid dropped or its word changed before it was taken");
      if (ring_out_valid && ring_out_ready) begin
        ring_words_out++;
        if (ring_expect.size() == 0)
          fail($sformatf("unexpected ring word %h", ring_out_data));
        else begin
          item = ring_expect.pop_front();
          op = ring_out_data[47:46];
          if (!item.request) begin
            if (ring_out_data != item.word)
              fail($sformatf("ring word %h passed as %h, or out of order", item.word, ring_out_data));
          end else begin
            if (ring_out_data[45:32] != item.word[45:32])
              fail($sformatf("response address %h for a request to %h", ring_out_data[45:32], item.word[45:32]));
            case (op)
              OP_RESP_OK: begin
                if (!item.allow[0])
                  fail($sformatf("done response %h where an error was due (request %h)", ring_out_data, item.word));
                else if (item.check && (ring_out_data[31:0] & item.mask) != (item.value & item.mask))
                  fail($sformatf("register %h read %h, expected %h under mask %h",
                                 item.word[45:32], ring_out_data[31:0], item.value, item.mask));
              end
              OP_RESP_ERR: begin
                if (!item.allow[1])
                  fail($sformatf("error response %h where done was due (request %h)", ring_out_data, item.word));
                if (ring_out_data[31:0] != 32'h0)
                  fail($sformatf("error response %h carries data", ring_out_data));
              end
              default:
                fail($sformatf("request %h left the station in its window unanswered", ring_out_data));
            endcase
            ring_response[int'(item.id)] = ring_out_data;
          end
        end
      end
      // No handshake is pending across the ring reset, whose assertion
      // reaches the station's output a few edges after the pin falls.
      last_ring_valid <= ring_rst_n && ring_out_valid;
      last_ring_ready <= ring_out_ready;
      last_ring_data <= ring_out_data;

      // drive the ring
      if (!ring_in_valid || taken) begin
        if (ring_send_queue.size() > 0) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_send_queue[0].word;
        end else
          ring_in_valid <= 1'b0;
      end
      case (ring_out_mode)
        0: ring_out_ready <= 1'b1;
        1: ring_out_ready <= chance(ring_out_permille);
        default: ring_out_ready <= 1'b0;
      endcase
    end
  end

  // test helpers

  bit last_lost = 1'b0;
  bit started = 1'b0;

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int ring_push(logic [1:0] op, logic [13:0] address, logic [31:0] data,
                                   logic [1:0] allow, bit check, logic [31:0] mask, logic [31:0] value);
    ring_t item;
    int id;
    id = ring_next_id++;
    item.word = {op, address, data};
    item.id = 32'(id);
    item.request = op[1] == 1'b0 && in_window(address);
    item.allow = allow;
    item.forced = allow != 2'b01;
    item.check = check;
    item.mask = mask;
    item.value = value;
    ring_send_queue.push_back(item);
    return id;
  endfunction

  function automatic int push_write(logic [13:0] address, logic [31:0] data);
    return ring_push(OP_WRITE, address, data, 2'b01, 1'b1, 32'hffff_ffff, data);
  endfunction

  function automatic int push_expect(logic [13:0] address, logic [31:0] mask, logic [31:0] value);
    return ring_push(OP_READ, address, 32'h0, 2'b01, 1'b1, mask, value);
  endfunction

  function automatic bit ring_answered(int id);
    return ring_response.exists(id) || ring_lost.exists(id);
  endfunction

  // Returns the response to a request and sets last_lost when it was lost or never came.
  function automatic logic [47:0] ring_take(int id);
    logic [47:0] response;
    response = '0;
    last_lost = 1'b1;
    if (ring_response.exists(id)) begin
      response = ring_response[id];
      ring_response.delete(id);
      last_lost = 1'b0;
    end else if (ring_lost.exists(id))
      ring_lost.delete(id);
    else
      fail($sformatf("no response to ring request %0d", id));
    return response;
  endfunction

  task automatic ring_wait(int id);
    longint limit;
    limit = cycle + 20000 + 200 * (ring_send_queue.size() + ring_expect.size());
    while (!ring_answered(id) && cycle < limit)
      @(posedge clk);
  endtask

  task automatic ring_sync(int id);
    ring_wait(id);
    void'(ring_take(id));
    if (last_lost)
      fail($sformatf("ring request %0d lost", id));
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    int id;
    id = ring_push(OP_READ, address, 32'h0, 2'b01, 1'b0, 32'h0, 32'h0);
    ring_wait(id);
    data = ring_take(id) >> 0;
    if (last_lost)
      fail($sformatf("read of %h lost", address));
  endtask

  task automatic reg_expect(logic [13:0] address, logic [31:0] mask, logic [31:0] value);
    ring_sync(push_expect(address, mask, value));
  endtask

  task automatic reg_write(logic [13:0] address, logic [31:0] data);
    ring_sync(push_write(address, data));
  endtask

  function automatic int push_error(logic [1:0] op, logic [13:0] address);
    return ring_push(op, address, 32'hdead_beef, 2'b10, 1'b0, 32'h0, 32'h0);
  endfunction

  function automatic logic [13:0] entry_address(int s, int r, int word);
    return 14'h1400 + 14'(s * 256 + r * 8 + word);
  endfunction

  function automatic logic [31:0] entry_word(entry_t entry);
    return {entry.enable, 7'b0, entry.stream, 6'b0, entry.bitmap_base};
  endfunction

  // Queues the writes that program entries first to last of the given slices.
  function automatic int push_entries(int first, int last, logic [SLICES-1:0] which);
    entry_t entry;
    int id;
    id = 0;
    note($sformatf("program entries %0d to %0d of slices %b", first, last, which));
    for (int s = 0; s < slice_count; s++)
      if (which[s])
        for (int r = first; r <= last; r++) begin
          entry = table_cfg[s][r];
          if (shadow[s][r].enable)
            void'(push_write(entry_address(s, r, 4), entry_word(entry) & 32'h7fff_ffff));
          void'(push_write(entry_address(s, r, 0), entry.base[31:0]));
          void'(push_write(entry_address(s, r, 1), 32'(entry.base[39:32])));
          void'(push_write(entry_address(s, r, 2), entry.limit[31:0]));
          void'(push_write(entry_address(s, r, 3), 32'(entry.limit[39:32])));
          id = push_write(entry_address(s, r, 4), entry_word(entry));
          shadow[s][r] = entry;
        end
    return id;
  endfunction

  // Queues entry 0 of every slice as one window over the whole bitmap.
  function automatic int push_full_window();
    entry_t entry;
    int id;
    id = 0;
    for (int s = 0; s < slice_count; s++) begin
      entry = table_cfg[s][0];
      entry.limit = entry.base + 40'd65535;
      entry.bitmap_base = 10'd0;
      entry.enable = 1'b1;
      table_cfg[s][0] = entry;
      void'(push_write(entry_address(s, 0, 0), entry.base[31:0]));
      void'(push_write(entry_address(s, 0, 1), 32'(entry.base[39:32])));
      void'(push_write(entry_address(s, 0, 2), entry.limit[31:0]));
      void'(push_write(entry_address(s, 0, 3), 32'(entry.limit[39:32])));
      id = push_write(entry_address(s, 0, 4), entry_word(entry));
      shadow[s][0] = entry;
    end
    return id;
  endfunction

  task automatic program_entries(int first, int last, logic [SLICES-1:0] which);
    ring_sync(push_entries(first, last, which));
  endtask

  function automatic int push_counters();
    void'(push_expect(A_STALE, 32'hffff_ffff, 32'(expect_stale)));
    void'(push_expect(A_REFUSE, 32'hffff_ffff, 32'(expect_refuse)));
    void'(push_expect(A_LAST_CODE, 32'hffff_ffff, 32'(expect_last_code)));
    for (int s = 0; s < slice_count; s++)
      void'(push_expect(entry_address(s, 31, 0), 32'hffff_ffff, 32'(expect_nohit[s])));
    note($sformatf("counters: %0d stale, %0d refusals, %0d abandoned, no-hit %0d %0d %0d %0d",
                   expect_stale, expect_refuse, expect_abandon,
                   expect_nohit[0], expect_nohit[1], expect_nohit[2], expect_nohit[3]));
    return push_expect(A_ABANDON, 32'hffff_ffff, 32'(expect_abandon));
  endfunction

  task automatic check_counters();
    ring_sync(push_counters());
  endtask

  function automatic bit acks_draining();
    return stale_queue.size() > 0 || ack_presented;
  endfunction

  task automatic wait_acks_drained();
    longint limit;
    limit = cycle + 20000;
    while (acks_draining() && cycle < limit)
      @(posedge clk);
  endtask

  task automatic end_quarantine();
    wait_acks_drained();
    quarantine_strict = 1'b0;
    void'(push_write(A_CTRL, 32'h3));
    ring_sync(push_expect(A_STATUS, 32'h1, 32'h0));
  endtask

  function automatic void push_record(int s, logic [7:0] stream, logic [39:0] line, bit late, int sequence_id);
    write_t item;
    int r;
    r = match(s, stream, line);
    item.record = {stream, line};
    item.region = r < 0 ? 8'hff : 8'(r);
    item.late = late;
    item.sequence_id = 16'(sequence_id);
    write_queue[s].push_back(item);
  endfunction

  function automatic void write_lines(int s, int r, int first, int count, int step = 1, bit late = 1'b0);
    for (int k = 0; k < count; k++)
      push_record(s, table_cfg[s][r].stream, line_at(s, r, first + k * step), late, 0);
  endfunction

  function automatic bit writes_waiting();
    for (int s = 0; s < slice_count; s++)
      if (write_queue[s].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_writes();
    longint limit;
    limit = cycle + 50000;
    while (writes_waiting() && cycle < limit)
      @(posedge clk);
    if (writes_waiting())
      fail("write records not accepted in time");
    cycles(8);
  endtask

  function automatic bit region_kernel_waiting(int r);
    for (int s = 0; s < slice_count; s++)
      foreach (write_queue[s][i])
        if (!write_queue[s][i].late && int'(write_queue[s][i].region) == r)
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic fence(int r);
    longint limit;
    limit = cycle + 50000;
    while (region_kernel_waiting(r) && cycle < limit)
      @(posedge clk);
    fence_queue.push_back(r);
  endtask

  task automatic fence_and_wait_accept(int r);
    longint count_start;
    count_start = fences_accepted + fence_queue.size();
    fence(r);
    while (fences_accepted <= count_start)
      @(posedge clk);
  endtask

  function automatic bit fences_pending();
    if (fence_queue.size() > 0 || fence_req_valid)
      return 1'b1;
    for (int r = 0; r < region_count; r++)
      if (fence_requests[r] > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report_fences();
    for (int r = 0; r < region_count; r++)
      if (fence_requests[r] > 0)
        fail($sformatf("fence for region %0d not released: %0d commands outstanding, %0d lines still due",
                       r, outstanding[r], required_lines(r)));
    if (fence_queue.size() > 0)
      fail("fence request not accepted");
  endfunction

  task automatic wait_fences();
    longint limit;
    limit = cycle + 60000;
    while (fences_pending() && cycle < limit)
      @(posedge clk);
    if (fences_pending())
      report_fences();
  endtask

  function automatic bit acks_owed();
    return tags_out > 0 || fabric_queue.size() > 0 || fabric_held.size() > 0 || ack_presented;
  endfunction

  task automatic wait_quiet();
    longint limit;
    wait_fences();
    limit = cycle + 60000;
    while (acks_owed() && cycle < limit)
      @(posedge clk);
    if (tags_out > 0)
      fail($sformatf("%0d tags still in flight", tags_out));
  endtask

  function automatic void release_acks(int count);
    ack_t ack;
    for (int i = 0; i < count && fabric_held.size() > 0; i++) begin
      ack = fabric_held.pop_front();
      ack.due = cycle;
      fabric_queue.push_back(ack);
    end
  endfunction

  function automatic void release_held();
    release_acks(fabric_held.size());
  endfunction

  task automatic release_slowly(int gap);
    while (fabric_held.size() > 0) begin
      release_acks(1);
      cycles(gap);
    end
  endtask

  function automatic void push_stale_ack(logic [7:0] code, logic [7:0] tag);
    ack_t ack;
    ack.stale = 1'b1;
    ack.data = {code, tag};
    ack.due = cycle;
    stale_queue.push_back(ack);
  endfunction

  function automatic void check_idle(logic [31:0] status, int busy_tags);
    if (status[20:17] != 4'h0)
      fail($sformatf("slices %b still walking", status[20:17]));
    if (busy_tags >= 0 && int'(status[16:8]) != busy_tags)
      fail($sformatf("STATUS shows %0d tags busy, expected %0d", status[16:8], busy_tags));
  endfunction

  task automatic inject_ack(logic [7:0] code, logic [7:0] tag);
    push_stale_ack(code, tag);
    wait_acks_drained();
  endtask

  task automatic wait_status_idle(int busy_tags);
    logic [31:0] status;
    longint limit;
    limit = cycle + 20000;
    reg_read(A_STATUS, status);
    while (status[20:17] != 4'h0 && cycle < limit)
      reg_read(A_STATUS, status);
    check_idle(status, busy_tags);
  endtask

  function automatic real reset_phase();
    return 0.13 + 0.01 * real'(random_range(0, 100));
  endfunction

  task automatic core_reset(real low_ns);
    note($sformatf("rst_n low for %0.1f ns", low_ns));
    #(reset_phase());
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real low_ns);
    note($sformatf("ring_rst_n low for %0.1f ns", low_ns));
    #(reset_phase());
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset(real low_ns);
    note($sformatf("rst_n and ring_rst_n low together for %0.1f ns", low_ns));
    #(reset_phase());
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!rst_n || core_high_edges < READY_WITHIN + 2)
      @(posedge clk);
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_high_edges < READY_WITHIN + 2)
      @(posedge ring_clk);
  endtask

  task automatic start(real core_low_ns, real ring_low_ns);
    note($sformatf("resets from time 0: rst_n %0.1f ns, ring_rst_n %0.1f ns", core_low_ns, ring_low_ns));
    fork
      begin
        #(ring_low_ns);
        ring_rst_n = 1'b1;
      end
      begin
        #(core_low_ns);
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    wait_ring_ready();
  endtask

  function automatic void log_start();
    wait_start.delete();
    wait_end.delete();
    wait_slice.delete();
    log_cycle.delete();
    log_slice.delete();
    log_reissue.delete();
    log_commands = 1'b1;
  endfunction

  // Checks that no window of the given length holds more commands than allowed.
  function automatic void check_window(int span, int allowed, string what);
    int first;
    int worst;
    first = 0;
    worst = 0;
    foreach (log_cycle[i]) begin
      while (log_cycle[i] - log_cycle[first] >= span)
        first++;
      if (i - first + 1 > worst)
        worst = i - first + 1;
    end
    note($sformatf("%s: at most %0d commands in any %0d cycles (limit %0d)", what, worst, span, allowed));
    if (worst > allowed)
      fail($sformatf("%s: %0d commands in %0d cycles, more than %0d", what, worst, span, allowed));
  endfunction

  // test: workload

  task automatic test_workload();
    longint count_start [SLICES];
    int permille;
    int lowest;
    int count;
    longint first;
    longint last;

    program_entries(0, 3, 4'b1111);
    end_quarantine();
    fabric_latency_low = 24;
    fabric_latency_high = 24;

    // dense phase, one stream per slice
    note("dense phase: one stream per slice into entry s of slice s");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, s, 0, 1500);
    while (records_accepted[0] < 200)
      @(posedge clk);
    for (int s = 0; s < slice_count; s++)
      count_start[s] = records_accepted[s];
    cycles(1000);
    lowest = 1000;
    for (int s = 0; s < slice_count; s++) begin
      permille = int'(records_accepted[s] - count_start[s]);
      note($sformatf("slice %0d accepted %0d records in 1000 cycles", s, permille));
      if (permille < lowest)
        lowest = permille;
    end
    $display("FIGURE write_permille %0d", lowest);
    if (lowest < 950)
      fail($sformatf("write rate %0d per 1000 cycles is under 950", lowest));
    wait_writes();

    // dense walk in one slice
    note("dense walk of region 0, all lines in slice 0, flush port ready, RATE 0, stashed after 24 cycles");
    latency_armed = 1'b1;
    log_start();
    fence(0);
    wait_fences();
    log_commands = 1'b0;
    count = log_cycle.size();
    first = log_cycle[0];
    last = log_cycle[count - 1];
    permille = int'((longint'(count - 1) * 1000) / (last - first));
    note($sformatf("%0d flush commands from cycle %0d to %0d", count, first, last));
    $display("FIGURE flush_permille %0d", permille);
    if (count != 1500)
      fail($sformatf("walk flushed %0d lines, 1500 written", count));
    if (permille < 900)
      fail($sformatf("flush rate %0d per 1000 cycles is under 900", permille));
    if (latency_checks == 0)
      fail("no release was timed against its last acknowledgment");

    // every slice busy, with ring traffic and a few refusals
    note("walks of regions 1 to 3 in slices 1 to 3 while slice 0 writes and the ring reads");
    refusal_mode = 2;
    refusal_permille = 10;
    refusal_code = 8'h3c;
    write_lines(0, 0, 1500, 500);
    fence(1);
    fence(2);
    fence(3);
    fork
      begin
        logic [31:0] value;
        while (fences_pending()) begin
          reg_read(A_STATUS, value);
          reg_read(entry_address(2, 2, 0), value);
        end
      end
    join_none
    wait_fences();
    wait_writes();
    fence(0);
    wait_quiet();
    latency_armed = 1'b0;
    cycles(40);
    check_counters();
    reg_expect(A_FENCE_PENDING, 32'hffff_ffff, 32'h0);
    note($sformatf("%0d commands, %0d re-issues, %0d releases", commands_seen[0] + commands_seen[1]
                   + commands_seen[2] + commands_seen[3], reissues_seen, fences_released));
  endtask

  // test: conflicts

  task automatic test_conflicts();
    int position;
    int sequence_count;
    int s;
    int count;
    int span;
    int measured;
    int tolerance;
    logic [63:0] word;
    logic [39:0] expected [SLICES][$];
    logic [39:0] base6;

    program_entries(4, 5, 4'b1111);
    program_entries(6, 9, 4'b0001);
    program_entries(15, 15, 4'b1000);
    end_quarantine();
    fabric_latency_low = 6;
    fabric_latency_high = 14;

    // sequences against the model's W3 schedule
    position = 0;
    sequence_count = 0;
    while (conflicts_file[position][63:60] == 4'h1) begin
      word = conflicts_file[position];
      s = int'(word[55:52]);
      count = int'(word[51:32]);
      span = int'(word[31:0]);
      sequence_count++;
      for (int k = 1; k <= count; k++)
        push_record(s, conflicts_file[position + k][47:40], conflicts_file[position + k][39:0], 1'b0,
                    sequence_count);
      position += count + 1;
      wait_writes();
      measured = int'(sequence_last[sequence_count] - sequence_first[sequence_count]);
      tolerance = 6 + span / 50;
      note($sformatf("sequence %0d on slice %0d: %0d records taken over %0d cycles, model %0d",
                     sequence_count, s, count, measured, span));
      if (measured < span - tolerance || measured > span + tolerance)
        fail($sformatf("sequence %0d took %0d cycles, the model gives %0d (tolerance %0d)",
                       sequence_count, measured, span, tolerance));
    end
    while (conflicts_file[position][63:60] == 4'h3) begin
      word = conflicts_file[position];
      expected[int'(word[57:56])].push_back(word[39:0]);
      position++;
    end

    // walks against the model's flush order
    note("walks of regions 4 and 5 against the model's flush lists");
    for (int t = 0; t < slice_count; t++)
      flush_log[t].delete();
    log_flushes = 1'b1;
    fence(4);
    wait_fences();
    fence(5);
    wait_fences();
    log_flushes = 1'b0;
    for (int t = 0; t < slice_count; t++) begin
      if (flush_log[t].size() != expected[t].size())
        fail($sformatf("slice %0d flushed %0d lines, the model %0d", t, flush_log[t].size(), expected[t].size()));
      else
        foreach (expected[t][i])
          if (flush_log[t][i] != expected[t][i]) begin
            fail($sformatf("slice %0d flush %0d is line %h, the model gives %h", t, i, flush_log[t][i], expected[t][i]));
            break;
          end
    end

    // region match: lowest hit, stream, limits, disabled and empty entries
    note("region match on slice 0: overlapping entries 6 and 7, misses, disabled entry 8, empty entry 9");
    base6 = table_cfg[0][6].base;
    push_record(0, 8'h30, base6 + 200, 1'b0, 0);
    push_record(0, 8'h30, base6 + 300, 1'b0, 0);
    push_record(0, 8'h30, base6 + 10, 1'b0, 0);
    push_record(0, 8'h30, base6 - 1, 1'b0, 0);
    push_record(0, 8'h30, table_cfg[0][6].limit, 1'b0, 0);
    push_record(0, 8'h30, table_cfg[0][7].limit, 1'b0, 0);
    push_record(0, 8'h30, table_cfg[0][7].limit + 1, 1'b0, 0);
    push_record(0, 8'h31, base6 + 20, 1'b0, 0);
    push_record(0, 8'h40, table_cfg[0][8].base + 5, 1'b0, 0);
    push_record(0, 8'h41, table_cfg[0][9].base, 1'b0, 0);
    push_record(0, 8'h30, base6 + 129, 1'b0, 0);
    push_record(0, 8'h30, base6 + 128, 1'b0, 0);
    wait_writes();
    reg_expect(entry_address(0, 31, 0), 32'hffff_ffff, 32'(expect_nohit[0]));
    fence(7);
    wait_fences();
    fence(6);
    fence(8);
    fence(9);
    wait_fences();

    // bitmap's last word
    note("entry 15 of slice 3 reaches the last bitmap word");
    write_lines(3, 15, 0, 1);
    write_lines(3, 15, 1023, 1);
    write_lines(3, 15, 511, 3);
    wait_writes();
    fence(15);
    wait_quiet();

    // no-hit counter clears on write
    check_counters();
    reg_write(entry_address(0, 31, 0), 32'h1234);
    expect_nohit[0] = 0;
    reg_expect(entry_address(0, 31, 0), 32'hffff_ffff, 32'h0);

    // Move every entry of slice 0 up by 0xfc0 lines. The bases in the region
    // file all have bits 6 to 11 clear, so those bits of the index were untested.
    note("bitmap index with base bits 6 to 11 set: every entry of slice 0 moved up by 0xfc0 lines");
    for (int r = 0; r < region_count; r++) begin
      table_cfg[0][r].base += 40'hfc0;
      table_cfg[0][r].limit += 40'hfc0;
    end
    program_entries(0, 15, 4'b0001);
    for (int r = 0; r < region_count; r++) begin
      span = int'(table_cfg[0][r].limit - table_cfg[0][r].base);
      if (table_cfg[0][r].enable && table_cfg[0][r].limit >= table_cfg[0][r].base) begin
        write_lines(0, r, 0, 1);
        write_lines(0, r, span / 2 + 1, 1);
        write_lines(0, r, span, 1);
      end
    end
    wait_writes();
    for (int r = 0; r < region_count; r++)
      fence(r);
    wait_quiet();
    check_counters();
  endtask

  // test: walk_race

  task automatic test_walk_race();
    int steps;
    int s;
    program_entries(10, 11, 4'b1111);
    end_quarantine();
    fabric_latency_low = 6;
    fabric_latency_high = 10;

    // sparse rows, a set at each offset after the fence
    note("sparse walk of region 10: a set to the row under walk at offsets 0 to 47");
    steps = 48;
    for (int k = 0; k < steps; k++) begin
      s = k % SLICES;
      write_lines(s, 10, 0, 8);
      write_lines(s, 10, 64, 8);
      write_lines(s, 10, 128, 4);
      if (k % 2 == 1) begin
        write_lines((s + 1) % SLICES, 10, 0, 4);
        write_lines((s + 1) % SLICES, 10, 128, 2);
      end
      wait_writes();
      fence_and_wait_accept(10);
      cycles(k);
      write_lines(s, 10, 140 + k % 20, 1, 1, 1'b1);
      if (k % 2 == 1)
        write_lines(s, 10, 128 + k % 4, 1, 1, 1'b1);
      if (k % 3 == 0)
        write_lines(s, 10, 256 + k, 1, 1, 1'b1);
      if (k % 4 == 2)
        write_lines((s + 1) % SLICES, 10, 129 + k % 8, 1, 1, 1'b1);
      wait_fences();
    end
    fence(10);
    wait_fences();

    // the model checking trace of DR-2: A set before the walk, B into its word and C into a clean word of its bank
    note("DR-2 trace: lines B and C at offsets 0 to 15 after the fence, A set before it");
    steps = 16;
    for (int k = 0; k < steps; k++) begin
      s = k % SLICES;
      write_lines(s, 10, 64, 1);
      wait_writes();
      fence_and_wait_accept(10);
      cycles(k);
      write_lines(s, 10, 65, 1, 1, 1'b1);
      write_lines(s, 10, 64 + 256, 1, 1, 1'b1);
      wait_fences();
    end
    fence(10);
    wait_fences();

    // the walker hold case: a line of the walked word every third record, a row of bank 0 between
    note("walker hold: word 1 of region 10 under walk while records alternate between it and bank 0");
    write_lines(0, 10, 64, 8);
    wait_writes();
    fence_and_wait_accept(10);
    steps = 100;
    for (int k = 0; k < steps; k++) begin
      write_lines(0, 10, 72 + k % 56, 1, 1, 1'b1);
      write_lines(0, 11, (2 * k) % 64, 1, 1, 1'b1);
      write_lines(0, 11, (2 * k + 1) % 64, 1, 1, 1'b1);
    end
    wait_fences();
    note($sformatf("walk done with %0d of 300 records still waiting", write_queue[0].size()));
    if (write_queue[0].size() == 0)
      fail("walk of region 10 ended only after the records into its word stopped");
    wait_writes();
    fence(10);
    fence(11);
    wait_fences();

    // dense rows, sets into the word being emitted and the words around it
    note("dense walk of region 11: sets into the words under walk at offsets 0 to 69");
    steps = 24;
    for (int k = 0; k < steps; k++) begin
      s = (k + 1) % SLICES;
      write_lines(s, 11, 0, 128);
      wait_writes();
      fence_and_wait_accept(11);
      cycles(3 * k);
      write_lines(s, 11, 64 + (k * 5) % 64, 1, 1, 1'b1);
      write_lines(s, 11, 128 + k, 1, 1, 1'b1);
      write_lines(s, 11, k % 64, 1, 1, 1'b1);
      write_lines(s, 11, 192 + 2 * k, 2, 1, 1'b1);
      wait_fences();
    end
    fence(11);
    wait_fences();

    // a dense stream through every bank must not starve a walk of the same slice
    note("walk of region 11 in slice 0 while a dense stream fills entry 14 of slice 0");
    program_entries(14, 14, 4'b0001);
    write_lines(0, 11, 0, 128);
    write_lines(0, 11, 256, 64);
    wait_writes();
    write_lines(0, 14, 0, 2000);
    while (records_accepted[0] < 200)
      @(posedge clk);
    fence(11);
    wait_fences();
    note($sformatf("walk done with %0d records of the stream still waiting", write_queue[0].size()));
    if (write_queue[0].size() < 200)
      fail("walk of region 11 finished only as the stream into its banks ran out");
    wait_writes();
    fence(14);
    fence(10);
    fence(11);
    wait_quiet();

    // two lines per word, bits k and k+1, one word for each k
    note("walk of region 14: 63 words holding two adjacent lines each, bits 0 and 1 up to 62 and 63");
    program_entries(14, 14, 4'b1111);
    steps = 63;
    for (int k = 0; k < steps; k++)
      write_lines(k % SLICES, 14, (k / SLICES) * 64 + k, 2);
    wait_writes();
    fence(14);
    wait_quiet();

    // records in the other three banks leave the walker's bank free
    steps = BANKS;
    for (int bank = 0; bank < steps; bank++)
      walk_beside_stream(bank);
    fence(10);
    wait_quiet();

    // a stream into one row of the walker's bank joins or forwards and never stalls
    for (int bank = 0; bank < steps; bank++)
      walk_under_row_stream(bank);
    check_counters();
  endtask

  // Walks eight words of one bank in slice 0, with or without a stream into
  // the other three banks, and returns the span of its flush commands.
  task automatic walk_one_bank(int bank, bit stream, output longint span);
    int words [$];
    int word;
    int steps;
    longint first;
    longint last;
    steps = 8;
    for (int i = 0; i < steps; i++)
      write_lines(0, 14, (4 * i + bank) * 64 + 9 * i, 1);
    wait_writes();
    for (int w = 0; w < steps; w++)
      if (w % BANKS != bank)
        words.push_back(w);
    if (stream) begin
      steps = 600;
      for (int j = 0; j < steps; j++) begin
        word = words[j % words.size()];
        write_lines(0, 10, word * 64 + (j / words.size()) % 64, 1, 1, 1'b1);
      end
      while (write_queue[0].size() > 550)
        @(posedge clk);
    end
    log_start();
    fence(14);
    wait_fences();
    log_commands = 1'b0;
    first = -1;
    last = -1;
    foreach (log_cycle[i])
      if (log_slice[i] == 0) begin
        if (first < 0)
          first = log_cycle[i];
        last = log_cycle[i];
      end
    span = last - first;
    if (stream && write_queue[0].size() == 0)
      fail($sformatf("stream into banks other than %0d ran out before the walk ended", bank));
    wait_writes();
  endtask

  // Walks eight rows of one bank in slice 0 while a stream sets lines of one
  // other row of that bank in every cycle. Each record of the stream joins
  // the row in W4 or takes it from W5, so no stall rule applies to it.
  task automatic walk_under_row_stream(int bank);
    longint stalls;
    int steps;
    steps = 8;
    for (int i = 0; i < steps; i++)
      write_lines(0, 14, (4 * i + bank) * 64 + 5 * i, 1);
    wait_writes();
    steps = 400;
    for (int j = 0; j < steps; j++)
      write_lines(0, 10, bank * 64 + j % 64, 1, 1, 1'b1);
    while (write_queue[0].size() > 300)
      @(posedge clk);
    stalls = stall_cycles[0];
    fence(14);
    wait_fences();
    stalls = stall_cycles[0] - stalls;
    note($sformatf("walk of bank %0d beside a stream into one of its other rows: %0d stall cycles, %0d records left",
                   bank, stalls, write_queue[0].size()));
    if (write_queue[0].size() == 0)
      fail($sformatf("stream into bank %0d ran out before the walk ended", bank));
    if (stalls != 0)
      fail($sformatf("stream into one row of bank %0d stalled %0d cycles while the walker read other rows",
                     bank, stalls));
    wait_writes();
    fence(10);
    wait_quiet();
  endtask

  task automatic walk_beside_stream(int bank);
    longint alone;
    longint beside;
    walk_one_bank(bank, 1'b0, alone);
    walk_one_bank(bank, 1'b1, beside);
    note($sformatf("eight words of bank %0d flushed over %0d cycles alone and %0d beside a stream into the other banks",
                   bank, alone, beside));
    if (beside > alone + 4)
      fail($sformatf("records into other banks delayed the walker's reads of bank %0d: %0d cycles, %0d alone",
                     bank, beside, alone));
  endtask

  // test: fences

  task automatic test_fences();
    logic [31:0] status;
    longint stall_start;
    longint count_before;
    int slice_one;
    longint others [SLICES];

    program_entries(10, 12, 4'b1111);
    program_entries(8, 9, 4'b0001);
    end_quarantine();
    fabric_latency_low = 5;
    fabric_latency_high = 60;

    // several regions at once
    note("fences on regions 10, 11 and 12 together, acknowledgments held");
    write_lines(0, 10, 0, 40);
    write_lines(1, 11, 3, 30, 3);
    write_lines(2, 11, 0, 30);
    write_lines(3, 12, 100, 50);
    write_lines(0, 12, 7, 10, 7);
    wait_writes();
    fabric_hold = 1'b1;
    fence(10);
    fence(11);
    fence(12);
    while (fence_queue.size() > 0 || fence_req_valid)
      @(posedge clk);
    cycles(200);
    reg_expect(A_FENCE_PENDING, 32'hffff_ffff, 32'h1c00);
    fabric_hold = 1'b0;
    release_slowly(1);
    wait_fences();
    reg_expect(A_FENCE_PENDING, 32'hffff_ffff, 32'h0);

    // a second request for a pending region waits for the first release
    note("second fence for region 11 while the first is pending, then region 12 behind it");
    write_lines(2, 11, 100, 64);
    wait_writes();
    fabric_hold = 1'b1;
    fence(11);
    fence(11);
    fence(12);
    while (!fence_waiting[11])
      @(posedge clk);
    write_lines(1, 11, 300, 8, 1, 1'b1);
    write_lines(3, 12, 200, 8, 1, 1'b1);
    wait_writes();
    cycles(100);
    fabric_hold = 1'b0;
    release_held();
    wait_fences();
    fence(12);
    wait_fences();

    note("second fence for region 11 some cycles after the first, region 12 right behind it");
    write_lines(2, 11, 200, 32);
    wait_writes();
    fabric_hold = 1'b1;
    fence_and_wait_accept(11);
    cycles(30);
    fence(11);
    fence(12);
    while (!fence_waiting[11])
      @(posedge clk);
    cycles(100);
    fabric_hold = 1'b0;
    release_held();
    wait_fences();

    note("regions 10 and 11 pending, then a second request for each back to back");
    write_lines(0, 10, 300, 16);
    write_lines(1, 11, 400, 16);
    wait_writes();
    fabric_hold = 1'b1;
    fence(10);
    fence(11);
    while (fence_requests[10] == 0 || fence_requests[11] == 0)
      @(posedge clk);
    cycles(30);
    fence(10);
    fence(11);
    cycles(100);
    fabric_hold = 1'b0;
    release_held();
    wait_fences();

    // flush port of slice 1 held low for 240 cycles
    note("flush port of slice 1 low for 240 cycles in a dense walk, RATE 3");
    reg_write(A_RATE, 32'd3);
    fabric_latency_low = 10;
    fabric_latency_high = 10;
    write_lines(1, 12, 300, 200);
    write_lines(0, 12, 300, 4);
    write_lines(2, 12, 300, 4);
    write_lines(3, 12, 300, 4);
    wait_writes();
    for (int s = 0; s < slice_count; s++)
      others[s] = commands_seen[s];
    flush_ready_mode[1] = 2;
    log_start();
    fence_and_wait_accept(12);
    stall_start = cycle;
    cycles(110);
    reg_read(A_STATUS, status);
    note($sformatf("during the stall STATUS shows %0d tags busy", status[16:8]));
    if (status[16:8] != 9'd8)
      fail($sformatf("%0d tags busy with slice 1 stalled and the others done, expected its 8 credits", status[16:8]));
    for (int s = 0; s < slice_count; s++)
      if (s != 1 && commands_seen[s] - others[s] != 4)
        fail($sformatf("slice %0d sent %0d of its 4 commands while slice 1 stalled", s, commands_seen[s] - others[s]));
    while (cycle < stall_start + 240)
      @(posedge clk);
    count_before = commands_seen[1];
    flush_ready_mode[1] = 0;
    cycles(41);
    slice_one = int'(commands_seen[1] - count_before);
    note($sformatf("slice 1 sent %0d commands in the 40 cycles after its port opened", slice_one));
    if (slice_one > ISSUE_CREDITS + REISSUE_SLOTS + 40 / 4 + 1)
      fail($sformatf("slice 1 sent %0d commands in 40 cycles: grants went on while its port stalled", slice_one));
    if (slice_one < ISSUE_CREDITS)
      fail($sformatf("slice 1 sent only %0d commands in 40 cycles after its port opened", slice_one));
    wait_fences();
    log_commands = 1'b0;
    check_window(64, 64 / 4 + 1 + ISSUE_CREDITS, "RATE 3 with a stalled port");
    reg_write(A_RATE, 32'd0);

    // grant stop: a refused tag waiting behind a stalled port stops only its own slice
    note("three refused commands of slice 0 with its flush port low, slice 1 walking");
    fabric_latency_low = 10;
    fabric_latency_high = 10;
    refusal_mode = 3;
    refusal_code = 8'h61;
    refusal_slice = 0;
    refusal_first = line_at(0, 12, 600);
    refusal_last = line_at(0, 12, 602);
    write_lines(0, 12, 600, 16);
    write_lines(1, 12, 600, 128);
    wait_writes();
    log_start();
    fence(12);
    while (refusal_cycles[0].size() == 0)
      @(posedge clk);
    flush_ready_mode[0] = 2;
    count_before = commands_seen[1];
    cycles(200);
    slice_one = int'(commands_seen[1] - count_before);
    note($sformatf("slice 1 sent %0d commands in 200 cycles with slice 0 stalled and its refused tags waiting", slice_one));
    if (slice_one <= ISSUE_CREDITS)
      fail("grants to slice 1 stopped while a refused tag of slice 0 waited");
    flush_ready_mode[0] = 0;
    wait_quiet();
    log_commands = 1'b0;
    refusal_mode = 0;
    for (int s = 0; s < slice_count; s++)
      refusal_cycles[s].delete();

    // empty walks
    note("fences on a disabled entry, an entry with limit under base, and an empty window");
    fence(8);
    fence(9);
    fence(10);
    wait_fences();

    // fence_done_ready held low
    note("fence_done_ready low while two releases wait");
    write_lines(2, 10, 50, 5);
    write_lines(3, 11, 50, 5);
    wait_writes();
    fabric_latency_low = 5;
    fabric_latency_high = 30;
    fence_ready_mode = 2;
    fence(10);
    fence(11);
    cycles(300);
    if (!fence_done_valid)
      fail("no release waiting at fence_done with fence_done_ready low");
    fence_ready_mode = 0;
    wait_fences();

    // random flush backpressure
    note("walk of region 12 with every flush port ready 70% of cycles");
    for (int s = 0; s < slice_count; s++) begin
      write_lines(s, 12, 500, 96);
      flush_ready_mode[s] = 1;
    end
    flush_ready_permille = 700;
    fence_ready_mode = 1;
    fence_ready_permille = 600;
    wait_writes();
    fence(12);
    wait_fences();
    for (int s = 0; s < slice_count; s++)
      flush_ready_mode[s] = 0;
    fence_ready_mode = 0;
    wait_quiet();
    if (releases[11] != 8)
      fail($sformatf("region 11 had 8 requests and %0d releases", releases[11]));
    check_counters();
  endtask

  // test: refusals

  task automatic test_refusals();
    int steps;
    int refuse_count;
    int abandon_count;
    int count;
    longint first;
    longint last;
    int permille;
    int bound;
    int gaps;
    longint waiting_from;
    longint acks_before;
    longint news [SLICES];
    ack_t refusal;
    ack_t stash;

    program_entries(13, 13, 4'b1111);
    end_quarantine();
    refusal_mode = 1;
    fabric_latency_low = 12;
    fabric_latency_high = 12;

    // re-issues under a low rate limit
    note("refusals at RATE 7: every third line refused once");
    reg_write(A_RATE, 32'd7);
    refusal_code = refusals_file[0][7:0];
    write_lines(0, 13, 0, 128);
    write_lines(3, 13, 0, 128);
    wait_writes();
    log_start();
    fence(13);
    wait_quiet();
    log_commands = 1'b0;
    count = log_cycle.size();
    check_window(64, 64 / 8 + 2, "RATE 7");
    first = log_cycle[0];
    last = log_cycle[count - 1];
    note($sformatf("%0d commands over %0d cycles", count, last - first));
    if (last - first > (longint'(count - 1) * 8 * 3) / 2)
      fail($sformatf("%0d commands took %0d cycles at RATE 7", count, last - first));
    refuse_count = int'(refusals_file[0][47:32]);
    if (expect_refuse != refuse_count)
      fail($sformatf("bench sent %0d refusals, the model expects %0d", expect_refuse, refuse_count));
    check_counters();

    // exact token spacing
    steps = 3;
    for (int rate = 1; rate <= steps; rate += 2) begin
      note($sformatf("token spacing at RATE %0d", rate));
      reg_write(A_RATE, 32'(rate));
      write_lines(0, 13, 700 + rate * 20, 40);
      wait_writes();
      log_start();
      fence(13);
      wait_quiet();
      log_commands = 1'b0;
      gaps = 0;
      for (int i = 1; i < log_cycle.size(); i++) begin
        if (log_cycle[i] - log_cycle[i - 1] < rate + 1)
          fail($sformatf("commands %0d cycles apart at RATE %0d", log_cycle[i] - log_cycle[i - 1], rate));
        if (log_cycle[i] - log_cycle[i - 1] > rate + 1)
          gaps++;
      end
      if (gaps > 2)
        fail($sformatf("%0d gaps longer than RATE+1 in a walk with candidates waiting", gaps));
    end
    reg_write(A_RATE, 32'd0);

    // refusals in a dense walk
    note("dense walk of 512 lines in slice 2 at RATE 0, one line in 16 refused once");
    reg_write(A_REFUSE, 32'h0);
    expect_refuse = 0;
    refusal_code = refusals_file[1][7:0];
    write_lines(2, 13, 128, 512);
    wait_writes();
    log_start();
    fence(13);
    wait_quiet();
    log_commands = 1'b0;
    count = log_cycle.size();
    first = log_cycle[0];
    last = log_cycle[count - 1];
    permille = int'((longint'(count - 1) * 1000) / (last - first));
    refuse_count = int'(refusals_file[1][47:32]);
    bound = (count * 1000) / (count + refuse_count * (fabric_latency_high + 24));
    note($sformatf("%0d commands with %0d refusals in %0d cycles: %0d per 1000 cycles (bound %0d)",
                   count, refuse_count, last - first, permille, bound));
    if (permille < bound)
      fail($sformatf("grant rate %0d per 1000 cycles with refusals, under %0d", permille, bound));
    if (expect_refuse != refuse_count)
      fail($sformatf("bench sent %0d refusals, the model expects %0d", expect_refuse, refuse_count));
    check_counters();

    // retry exhaustion
    note("retries run out: lines refused four, three and two times");
    reg_write(A_REFUSE, 32'h0);
    expect_refuse = 0;
    refusal_code = refusals_file[2][7:0];
    write_lines(1, 13, 640, 32);
    wait_writes();
    fence(13);
    wait_quiet();
    refuse_count = int'(refusals_file[2][47:32]);
    abandon_count = int'(refusals_file[2][31:16]);
    if (expect_refuse != refuse_count || expect_abandon != abandon_count)
      fail($sformatf("bench counted %0d refusals and %0d abandons, the model %0d and %0d",
                     expect_refuse, expect_abandon, refuse_count, abandon_count));
    check_counters();
    reg_write(A_ABANDON, 32'h0);
    expect_abandon = 0;
    reg_expect(A_ABANDON, 32'hffff_ffff, 32'h0);

    // all tags in flight, one flush port stalled, refusals queued
    note("all 256 tags in flight, refusals, and slice 3's flush port stalled");
    refusal_mode = 2;
    refusal_permille = 125;
    exhaust_permille = 0;
    refusal_code = 8'h44;
    fabric_hold = 1'b1;
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 13, 672, 96);
    wait_writes();
    fence(13);
    while (tags_out < TAGS)
      @(posedge clk);
    cycles(50);
    flush_ready_mode[3] = 2;
    acks_before = acks_sent;
    for (int s = 0; s < slice_count; s++)
      refusal_cycles[s].delete();
    log_start();
    fabric_hold = 1'b0;
    release_held();
    cycles(300);

    // judge the waits once the burst has passed
    while (fabric_queue.size() > 0 || ack_presented)
      @(posedge clk);
    cycles(150);
    for (int t = 0; t < tag_count; t++)
      if (tag_state[t] == TAG_REFUSED && tag_slice[t] != 3 && tag_refused_cycle[t] + 150 < cycle)
        fail($sformatf("refused tag %0d of slice %0d waited %0d cycles for its re-issue behind stalled slice 3",
                       t, tag_slice[t], cycle - tag_refused_cycle[t]));
    waiting_from = cycle + 3000;
    while (slice_lines_due(13, 0) + slice_lines_due(13, 1) + slice_lines_due(13, 2) > 0 && cycle < waiting_from)
      @(posedge clk);
    flush_ready_mode[3] = 0;
    log_commands = 1'b0;
    if (refusal_cycles[3].size() < REISSUE_SLOTS + 1)
      fail($sformatf("only %0d of slice 3's tags were refused while its port stalled", refusal_cycles[3].size()));
    else begin
      // A refused tag of slice 3 waits for good, and the other slices must finish their lines meanwhile.
      waiting_from = refusal_cycles[3][REISSUE_SLOTS] + 20;
      for (int s = 0; s < 3; s++) begin
        news[s] = 0;
        foreach (log_cycle[i])
          if (log_slice[i] == s && !log_reissue[i] && log_cycle[i] > waiting_from)
            news[s]++;
        note($sformatf("slice %0d sent %0d new commands while a refused tag of slice 3 waited, %0d lines left",
                       s, news[s], slice_lines_due(13, s)));
        if (slice_lines_due(13, s) != 0)
          fail($sformatf("slice %0d still owes %0d lines while only slice 3's port is stalled", s, slice_lines_due(13, s)));
      end
    end

    // While a refused tag of a slice waits, that slice gets no new grant.
    foreach (wait_start[i]) begin
      news[0] = 0;
      foreach (log_cycle[j])
        if (log_slice[j] == wait_slice[i] && !log_reissue[j] && log_cycle[j] > wait_start[i] && log_cycle[j] < wait_end[i])
          news[0]++;
      if (news[0] > ISSUE_CREDITS)
        fail($sformatf("slice %0d sent %0d new commands while its refused tag waited from cycle %0d to %0d",
                       wait_slice[i], news[0], wait_start[i], wait_end[i]));
    end
    note($sformatf("%0d waits for a re-issue checked against new grants to their slice", wait_start.size()));
    wait_quiet();
    check_counters();
    note($sformatf("%0d acknowledgments, fab_ack_ready high throughout", acks_sent - acks_before));

    // Refuse places 8 to 11 of every group of 16 tags, so that refused tags
    // of slice 1 sit right below refused tags of the other slices.
    note("all 256 tags in flight, tags 8 to 11 of every 16 refused, slice 1's flush port stalled");
    refusal_mode = 4;
    refusal_code = 8'h52;
    fabric_hold = 1'b1;
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 13, 768, 96);
    wait_writes();
    fence(13);
    while (tags_out < TAGS)
      @(posedge clk);
    cycles(50);
    flush_ready_mode[1] = 2;
    fabric_hold = 1'b0;
    release_held();
    while (fabric_queue.size() > 0 || ack_presented)
      @(posedge clk);

    // the other slices finish while slice 1 stays stalled
    waiting_from = cycle;
    count = 1;
    while (count > 0 && cycle < waiting_from + 3000) begin
      @(posedge clk);
      count = slice_lines_due(13, 0) + slice_lines_due(13, 2) + slice_lines_due(13, 3);
      for (int t = 0; t < tag_count; t++)
        if (tag_state[t] == TAG_REFUSED && tag_slice[t] != 1)
          count++;
    end
    count = 0;
    for (int t = 0; t < tag_count; t++)
      if (tag_state[t] == TAG_REFUSED && tag_slice[t] == 1)
        count++;
    note($sformatf("other slices done after %0d cycles, %0d refused tags of slice 1 waiting",
                   cycle - waiting_from, count));
    for (int t = 0; t < tag_count; t++)
      if (tag_state[t] == TAG_REFUSED && tag_slice[t] != 1)
        fail($sformatf("refused tag %0d of slice %0d waited %0d cycles for its re-issue beside slice 1's tags",
                       t, tag_slice[t], cycle - tag_refused_cycle[t]));
    for (int s = 0; s < slice_count; s++)
      if (s != 1 && slice_lines_due(13, s) != 0)
        fail($sformatf("slice %0d still owes %0d lines while only slice 1's port is stalled", s, slice_lines_due(13, s)));
    flush_ready_mode[1] = 0;
    refusal_mode = 0;
    wait_quiet();
    check_counters();

    // A stash answer for a refused tag frees it, whether or not its re-issue
    // has left yet. Grants to its slice must go on either way.
    note("stash answer for a refused tag of slice 2 at 1 to 12 cycles after the refusal");
    refusal_mode = 3;
    refusal_code = 8'h27;
    refusal_slice = 2;
    steps = 12;
    for (int k = 0; k < steps && errors == 0; k++) begin
      refusal_first = line_at(2, 13, 880 + k);
      refusal_last = refusal_first;
      write_lines(2, 13, 880 + k, 1);
      wait_writes();
      fabric_hold = 1'b1;
      fence(13);
      waiting_from = cycle;
      while (fabric_held.size() == 0 && cycle < waiting_from + 20000)
        @(posedge clk);
      if (fabric_held.size() == 0) begin
        fail($sformatf("no command of slice 2 within 20000 cycles after stash answers at offsets up to %0d", k));
        break;
      end
      refusal = fabric_held.pop_front();
      fabric_hold = 1'b0;
      release_held();
      refusal.due = cycle;
      stash = refusal;
      stash.data[15:8] = 8'h00;
      stash.due = cycle + longint'(k + 1);
      fabric_queue.push_back(refusal);
      fabric_queue.push_back(stash);
      wait_quiet();
    end
    refusal_mode = 0;
    write_lines(2, 13, 900, 8);
    wait_writes();
    fence(13);
    wait_quiet();
    check_counters();

    reissue_beside_answers();
  endtask

  // Entry 6 overlaps the first 128 lines of entry 7, so each is enabled
  // only in the slice that uses it.
  task automatic reissue_beside_answers();
    ack_t refusal;
    longint limit;
    longint count_before;

    program_entries(7, 7, 4'b0010);
    program_entries(6, 6, 4'b0100);
    reg_write(A_RATE, 32'd0);
    refusal_mode = 0;
    refusal_code = 8'h05;

    // case A: a refusal followed by an answer in every cycle, no grants
    note("re-issue case A: slice 2's command refused, then 240 held answers of slice 1, one per cycle");
    write_lines(1, 7, 0, 240);
    write_lines(2, 6, 0, 1);
    wait_writes();
    fabric_hold = 1'b1;
    fence(7);
    limit = cycle + 5000;
    while (fabric_held.size() < 240 && cycle < limit)
      @(posedge clk);
    fence(6);
    while (fabric_held.size() < 241 && cycle < limit)
      @(posedge clk);
    cycles(20);
    if (fabric_held.size() != 241 || tag_slice[int'(fabric_held[240].data[7:0])] != 2) begin
      fail($sformatf("%0d commands sent for case A, expected 240 of slice 1 and then 1 of slice 2",
                     fabric_held.size()));
      fabric_hold = 1'b0;
      release_held();
      wait_quiet();
      return;
    end
    refusal = fabric_held.pop_back();
    refusal.data[15:8] = refusal_code;
    refusal.due = cycle;
    reissues_timed = 0;
    reissue_longest = 0;
    time_reissues = 1'b1;
    fabric_hold = 1'b0;
    fabric_queue.push_back(refusal);
    release_held();
    wait_quiet();
    time_reissues = 1'b0;
    $display("FIGURE reissue_wait_answers %0d", reissue_longest);
    if (reissues_timed != 1)
      fail($sformatf("case A: %0d re-issues of the one refused command", reissues_timed));
    check_counters();

    // case B: one slice walks densely while refused commands of another wait
    note("re-issue case B: slice 1 walks 2000 dense lines answered 2 cycles after each command, slice 2's three lines refused once");
    table_cfg[1][7].limit = table_cfg[1][7].base + 40'd2047;
    program_entries(7, 7, 4'b0010);
    fabric_latency_low = 2;
    fabric_latency_high = 2;
    refusal_mode = 3;
    refusal_slice = 2;
    refusal_first = line_at(2, 6, 16);
    refusal_last = line_at(2, 6, 18);
    write_lines(1, 7, 0, 2000);
    write_lines(2, 6, 16, 3);
    wait_writes();
    reissues_timed = 0;
    reissue_longest = 0;
    time_reissues = 1'b1;
    count_before = commands_seen[1];
    fence(7);
    limit = cycle + 5000;
    while (commands_seen[1] < count_before + 200 && cycle < limit)
      @(posedge clk);
    fence(6);
    wait_quiet();
    time_reissues = 1'b0;
    $display("FIGURE reissue_wait_traffic %0d", reissue_longest);
    if (reissues_timed != 3)
      fail($sformatf("case B: %0d re-issues of the three refused commands", reissues_timed));
    refusal_mode = 0;
    fabric_latency_low = 12;
    fabric_latency_high = 12;
    check_counters();
  endtask

  // test: acks

  task automatic test_acks();
    int steps;
    longint count_before;
    logic [7:0] tags [$];
    int held;

    program_entries(10, 11, 4'b1111);
    program_entries(14, 14, 4'b1111);
    end_quarantine();
    fabric_latency_low = 8;
    fabric_latency_high = 20;

    // acknowledgments for free tags
    note("acknowledgments for free tags, grants disabled");
    reg_write(A_CTRL, 32'h0);
    inject_ack(8'h00, 8'd5);
    inject_ack(8'h40, 8'd77);
    inject_ack(8'h00, 8'd255);
    write_lines(0, 10, 0, 4);
    wait_writes();
    fence(10);
    cycles(200);
    if (commands_seen[0] != 0)
      fail("flush commands left with grants disabled");
    check_counters();
    reg_write(A_CTRL, 32'h1);
    wait_fences();
    reg_write(A_STALE, 32'h0);
    expect_stale = 0;
    reg_expect(A_STALE, 32'hffff_ffff, 32'h0);

    // duplicate acknowledgments
    note("duplicate acknowledgments after the tags were freed");
    log_start();
    write_lines(1, 10, 20, 4);
    wait_writes();
    fence(10);
    wait_quiet();
    log_commands = 1'b0;
    reg_write(A_CTRL, 32'h0);
    for (int t = 0; t < tag_count; t++)
      if (tag_state[t] == TAG_FREE && tag_line[t] >= line_at(1, 10, 20) && tag_line[t] < line_at(1, 10, 24)
          && tag_slice[t] == 1)
        tags.push_back(8'(t));
    foreach (tags[i])
      inject_ack(8'h00, tags[i]);
    if (tags.size() != 4)
      fail($sformatf("found %0d tags of the four lines", tags.size()));
    check_counters();
    reg_write(A_CTRL, 32'h1);

    // back-to-back acknowledgments against grants in every stage
    note("acknowledgments in bursts on one region while grants go on, RATE 0 to 4");
    steps = 4;
    for (int rate = 0; rate <= steps; rate++) begin
      reg_write(A_RATE, 32'(rate));
      write_lines(0, 11, 48 * rate, 48);
      write_lines(1, 11, 48 * rate, 48);
      wait_writes();
      fabric_hold = 1'b1;
      fence(11);
      fork
        begin
          int round = 0;
          while (fences_pending()) begin
            cycles(5 + rate);
            round++;
            release_acks(1 + (rate + round) % 5);
          end
        end
      join_none
      wait_fences();
      fabric_hold = 1'b0;
      release_held();
    end
    reg_write(A_RATE, 32'd0);
    wait_quiet();

    // pairs of acknowledgments at each offset from a grant
    note("two acknowledgments back to back at offsets 0 to 3 after each command, RATE 3");
    reg_write(A_RATE, 32'd3);
    write_lines(0, 11, 300, 40);
    write_lines(1, 11, 300, 40);
    wait_writes();
    fabric_hold = 1'b1;
    fence(11);
    fork
      begin
        longint seen;
        int round;
        round = 0;
        while (fences_pending()) begin
          seen = commands_seen[0] + commands_seen[1];
          while (commands_seen[0] + commands_seen[1] == seen && fences_pending())
            @(posedge clk);
          cycles(round % 4);
          release_acks(2);
          round++;
        end
      end
    join_none
    while (fences_pending() && fabric_held.size() < 60 && tags_out < 80)
      @(posedge clk);
    cycles(400);
    fabric_hold = 1'b0;
    release_held();
    wait_fences();
    reg_write(A_RATE, 32'd0);
    wait_quiet();

    // the model checking trace of DR-1: two answers back to back while a third tag is granted
    note("DR-1 trace: three lines, two answers back to back at offsets 0 to 3 from the second command, RATE 1 to 3");
    latency_armed = 1'b1;
    latency_checks = 0;
    steps = 12;
    for (int k = 0; k < steps; k++) begin
      reg_write(A_RATE, 32'(1 + k / 4));
      write_lines(2, 11, 400 + 3 * k, 3);
      wait_writes();
      fabric_hold = 1'b1;
      count_before = commands_seen[2];
      fence(11);
      while (commands_seen[2] < count_before + 2)
        @(posedge clk);
      cycles(k % 4);
      release_acks(2);
      while (commands_seen[2] < count_before + 3)
        @(posedge clk);
      wait_status_idle(1);
      fabric_hold = 1'b0;
      release_held();
      wait_fences();
    end
    if (latency_checks != steps)
      fail($sformatf("%0d of %0d releases were timed against their last answer", latency_checks, steps));
    latency_armed = 1'b0;
    reg_write(A_RATE, 32'd0);

    // release within five cycles of the last acknowledgment
    note("release latency: held acknowledgments sent back to back once the walks are done");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 10, 100, 16);
    wait_writes();
    fabric_hold = 1'b1;
    fence(10);
    while (tags_out < 64)
      @(posedge clk);
    wait_status_idle(64);
    latency_armed = 1'b1;
    latency_checks = 0;
    fabric_hold = 1'b0;
    release_held();
    wait_fences();
    if (latency_checks != 1)
      fail("release after back-to-back acknowledgments not timed");

    note("release latency: the last acknowledgment alone");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 10, 200, 4);
    wait_writes();
    fabric_hold = 1'b1;
    fence(10);
    while (tags_out < 16)
      @(posedge clk);
    wait_status_idle(16);
    held = fabric_held.size();
    for (int i = 0; i < held - 1; i++) begin
      ack_t ack;
      ack = fabric_held.pop_front();
      ack.due = cycle;
      fabric_queue.push_back(ack);
    end
    cycles(40);
    fabric_hold = 1'b0;
    release_held();
    wait_fences();
    if (latency_checks != 2)
      fail("release after a single last acknowledgment not timed");
    latency_armed = 1'b0;

    // every tag in flight
    note("all 256 tags in flight");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 14, 0, 96);
    wait_writes();
    fabric_hold = 1'b1;
    fence(14);
    while (tags_out < TAGS)
      @(posedge clk);
    cycles(150);
    reg_expect(A_STATUS, 32'h0001_ff00, 32'h0001_0000);
    fabric_hold = 1'b0;
    release_slowly(1);
    wait_quiet();
    check_counters();
  endtask

  // test: ring

  task automatic test_ring();
    int steps;
    logic [127:0] row;
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] pattern;
    int id;
    int ids [$];
    int kind;

    // reset values
    note("reset values of every core register, entry enables and slice status");
    reg_read(A_QUAR_LEFT, data);
    if (data[11:0] == 12'h0 || data[11:0] > 12'd2048)
      fail($sformatf("QUAR_LEFT reads %0d during the quarantine", data));
    steps = 512;
    for (int i = 0; i < steps; i++) begin
      row = registers_file[i];
      if (row[115:112] == 4'h0)
        break;
      address = row[109:96];
      if (row[31:0] != 32'h0)
        reg_expect(address, row[31:0], row[63:32]);
    end
    end_quarantine();

    // unmapped addresses
    note("reads and writes to window addresses with no register");
    steps = 64;
    for (int i = 0; i < steps; i++) begin
      if (unmapped_file[i] == 16'h0 || unmapped_file[i] === 16'hx)
        break;
      void'(push_error(OP_READ, unmapped_file[i][13:0]));
      id = push_error(OP_WRITE, unmapped_file[i][13:0]);
    end
    ring_sync(id);

    // read and write every register
    note("write and read back every read-write register");
    steps = 512;
    for (int i = 0; i < steps; i++) begin
      row = registers_file[i];
      kind = int'(row[115:112]);
      if (kind == 0) begin
        steps = i;
        break;
      end
      address = row[109:96];
      pattern = {address[7:0], ~address[7:0], address[7:0] ^ 8'h5a, 8'hc3} ^ 32'(i * 32'h01010101);
      if (address >= 14'h1400 && address[2:0] == 3'd4 && address[7:3] != 5'd31)
        pattern[31] = 1'b0;
      if (kind == 1 || kind == 3)
        id = push_write(address, pattern);
    end
    ring_sync(id);
    note("read back every register after all were written");
    for (int i = 0; i < steps; i++) begin
      row = registers_file[i];
      kind = int'(row[115:112]);
      if (kind == 0)
        break;
      address = row[109:96];
      pattern = {address[7:0], ~address[7:0], address[7:0] ^ 8'h5a, 8'hc3} ^ 32'(i * 32'h01010101);
      if (address >= 14'h1400 && address[2:0] == 3'd4 && address[7:3] != 5'd31)
        pattern[31] = 1'b0;
      if (kind == 1)
        id = push_expect(address, 32'hffff_ffff, pattern & row[95:64]);
      else if (kind == 3)
        id = push_expect(address, 32'hffff_ffff, 32'h0);
    end
    ring_sync(id);

    // A write that also loads another word of its entry shows only when the words are written in another order.
    note("write every read-write register again in reverse order, then read back");
    for (int i = steps - 1; i >= 0; i--) begin
      row = registers_file[i];
      address = row[109:96];
      if (row[115:112] == 4'd1) begin
        pattern = ~({address[7:0], ~address[7:0], address[7:0] ^ 8'h5a, 8'hc3} ^ 32'(i * 32'h01010101));
        if (address >= 14'h1400 && address[2:0] == 3'd4)
          pattern[31] = 1'b0;
        id = push_write(address, pattern);
      end
    end
    ring_sync(id);
    for (int i = 0; i < steps; i++) begin
      row = registers_file[i];
      address = row[109:96];
      if (row[115:112] == 4'd1) begin
        pattern = ~({address[7:0], ~address[7:0], address[7:0] ^ 8'h5a, 8'hc3} ^ 32'(i * 32'h01010101));
        if (address >= 14'h1400 && address[2:0] == 3'd4)
          pattern[31] = 1'b0;
        id = push_expect(address, 32'hffff_ffff, pattern & row[95:64]);
      end
    end
    ring_sync(id);
    reg_write(A_CTRL, 32'hffff_fffc);
    reg_expect(A_CTRL, 32'hffff_ffff, 32'h0);
    reg_write(A_CTRL, 32'hffff_ffff);
    reg_expect(A_CTRL, 32'hffff_ffff, 32'h1);
    reg_write(A_CTRL, 32'h2);
    reg_expect(A_CTRL, 32'hffff_ffff, 32'h0);
    reg_expect(A_STATUS, 32'h1, 32'h0);
    reg_write(A_CTRL, 32'h1);
    reg_write(A_RATE, 32'h0);

    // writes to read-only registers are answered done and change nothing
    note("writes of all ones to every read-only register");
    reg_write(A_STATUS, 32'hffff_ffff);
    reg_write(A_QUAR_LEFT, 32'hffff_ffff);
    reg_write(A_LAST_CODE, 32'hffff_ffff);
    reg_write(A_FENCE_PENDING, 32'hffff_ffff);
    for (int s = 0; s < slice_count; s++)
      void'(push_write(entry_address(s, 31, 1), 32'hffff_ffff));
    reg_expect(A_STATUS, 32'hffff_ffff, 32'h0);
    reg_expect(A_QUAR_LEFT, 32'hffff_ffff, 32'h0);
    reg_expect(A_LAST_CODE, 32'hffff_ffff, 32'h0);
    reg_expect(A_FENCE_PENDING, 32'hffff_ffff, 32'h0);
    for (int s = 0; s < slice_count; s++)
      void'(push_expect(entry_address(s, 31, 1), 32'hffff_ffff, 32'h0));
    reg_write(A_RATE, 32'h0);

    // back-to-back words, pass-through and responses in order
    note("48 ring words back to back with ring_out_ready random, then held low");
    ring_out_mode = 1;
    ring_out_permille = 550;
    steps = 48;
    for (int i = 0; i < steps; i++) begin
      case (i % 6)
        0: id = ring_push(2'(i % 2), 14'h0800 + 14'(i), 32'(i) * 32'h1111, 2'b01, 1'b0, 0, 0);
        1: id = ring_push(OP_RESP_OK, 14'h1001, 32'hface_0000 + 32'(i), 2'b01, 1'b0, 0, 0);
        2: id = ring_push(OP_READ, A_CTRL, 32'h0, 2'b01, 1'b1, 32'hffff_ffff, 32'h1);
        3: id = ring_push(OP_RESP_ERR, 14'h1400 + 14'(i), 32'h0, 2'b01, 1'b0, 0, 0);
        4: id = ring_push(2'(i % 2), 14'h1800 + 14'(i * 37), 32'hbeef_0000 + 32'(i), 2'b01, 1'b0, 0, 0);
        default: id = ring_push(OP_WRITE, A_RATE, 32'(i), 2'b01, 1'b1, 32'hffff_ffff, 32'(i));
      endcase
      ids.push_back(id);
      if (i == 30) begin
        while (ring_send_queue.size() > 12)
          @(posedge ring_clk);
        ring_out_mode = 2;
        repeat (40) @(posedge ring_clk);
        if (ring_in_ready && ring_send_queue.size() > 0 && ring_in_valid)
          note("station still taking words with ring_out_ready low for 40 cycles");
        ring_out_mode = 1;
      end
    end
    while (ring_send_queue.size() > 0 || ring_expect.size() > 0)
      @(posedge ring_clk);
    ring_out_mode = 0;
    foreach (ids[i])
      if (ring_response.exists(ids[i]))
        ring_response.delete(ids[i]);
    reg_write(A_RATE, 32'h0);

    // configuration during traffic
    note("l2_wr_ready around configuration writes to slice 1 during a dense stream");
    program_entries(0, 0, 4'b1111);
    write_lines(1, 0, 1000, 900);
    while (records_accepted[1] < 100)
      @(posedge clk);
    for (int s = 0; s < slice_count; s++)
      stall_cycles[s] = 0;
    reg_write(entry_address(1, 8, 0), 32'h5555_0001);
    reg_write(entry_address(1, 8, 2), 32'h5555_0002);
    reg_expect(entry_address(1, 8, 0), 32'hffff_ffff, 32'h5555_0001);
    reg_write(entry_address(1, 8, 1), 32'h0000_0033);
    reg_write(entry_address(1, 8, 4), 32'h0021_0100);
    cycles(20);
    note($sformatf("slice 1 held l2_wr_ready low for %0d cycles around 4 configuration writes", stall_cycles[1]));
    if (write_queue[1].size() == 0)
      fail("dense stream ended before the configuration writes");
    if (stall_cycles[1] > 8)
      fail($sformatf("l2_wr_ready of slice 1 low for %0d cycles around 4 configuration writes, at most 8", stall_cycles[1]));
    wait_writes();
    fence(0);
    wait_quiet();

    note("configuration writes while records stream in and a walk runs");
    fabric_latency_low = 4;
    fabric_latency_high = 40;
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 0, 600);
    fork
      begin
        for (int s = 0; s < slice_count; s++) begin
          reg_write(entry_address(s, 8, 0), 32'h1234_0000 + 32'(s));
          reg_write(entry_address(s, 8, 2), 32'h1234_1000 + 32'(s));
          reg_write(entry_address(s, 8, 4), 32'h0021_0100);
        end
        reg_write(A_RATE, 32'h0);
        reg_write(A_STALE, 32'h0);
      end
    join_none
    wait_writes();
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 600, 400, 1, 1'b1);
    fence(0);
    reg_write(entry_address(2, 0, 4), entry_word(table_cfg[2][0]));
    reg_write(entry_address(1, 0, 1), 32'(table_cfg[1][0].base[39:32]));
    wait_fences();
    wait_writes();
    fence(0);
    wait_quiet();
    for (int s = 0; s < slice_count; s++)
      reg_expect(entry_address(s, 8, 2), 32'hffff_ffff, 32'h1234_1000 + 32'(s));
    check_counters();
  endtask

  // test: reset_core

  task automatic test_reset_core();
    int id;
    int late_id;
    logic [47:0] response;
    bit lost;
    logic [31:0] data;
    longint release_cycle;
    longint first_command;
    longint count_start;

    program_entries(0, 0, 4'b1111);
    program_entries(12, 12, 4'b1111);
    end_quarantine();
    fabric_latency_low = 150;
    fabric_latency_high = 250;

    // mid-traffic reset at the minimum length
    note("core reset of 50 ns in mid-traffic with acknowledgments owed");
    for (int s = 0; s < slice_count; s++) begin
      write_lines(s, 12, 0, 64);
    end
    wait_writes();
    fence(12);
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 0, 600, 1, 1'b1);
    while (outstanding[12] < 40)
      @(posedge clk);
    id = ring_push(OP_READ, entry_address(1, 0, 0), 32'h0, 2'b11, 1'b0, 0, 0);
    cycles(3);
    fork
      core_reset(50.0);
      begin
        #(20.0);
        late_id = ring_push(OP_READ, A_RATE, 32'h0, 2'b11, 1'b1, 32'hffff_ffff, 32'h0);
        fence(3);
      end
    join
    ring_wait(id);
    response = ring_take(id);
    lost = last_lost;
    ring_wait(late_id);
    response = ring_take(late_id);
    lost = last_lost;
    wait_core_ready();

    // nothing granted in the quarantine, then a ring write ends it
    note("walk requested in the quarantine, ended by a write to CTRL[1]");
    fabric_latency_low = 10;
    fabric_latency_high = 30;
    program_entries(12, 12, 4'b0011);
    write_lines(0, 12, 64, 16);
    write_lines(1, 12, 64, 16);
    wait_writes();
    fence(12);
    cycles(200);
    reg_expect(A_STATUS, 32'h0001_ff01, 32'h1);
    reg_read(A_QUAR_LEFT, data);
    note($sformatf("QUAR_LEFT %0d at %0d cycles after the reset", data, cycle - core_release_cycle));
    if (data[11:0] == 12'h0 || int'(data[11:0]) > 2048 - int'(cycle - core_release_cycle) + 100)
      fail($sformatf("QUAR_LEFT reads %0d at %0d cycles after a core reset", data, cycle - core_release_cycle));
    wait_acks_drained();
    check_counters();
    reg_expect(A_FENCE_PENDING, 32'hffff_ffff, 32'h1000);
    reg_expect(A_CTRL, 32'hffff_ffff, 32'h1);
    if (cycle > core_release_cycle + 2000)
      fail("quarantine checks ran past the quarantine timer");
    end_quarantine();
    wait_quiet();
    for (int s = 0; s < slice_count; s++)
      reg_expect(entry_address(s, 0, 4), 32'h8000_0000, 32'h0);
    check_counters();

    // quarantine ended by its timer
    note("core reset of 50 ns, quarantine left to its 2048-cycle timer");
    core_reset(50.0);
    release_cycle = core_release_cycle;
    wait_core_ready();
    release_cycle = core_release_cycle;
    program_entries(12, 12, 4'b0011);
    write_lines(0, 12, 200, 8);
    write_lines(1, 12, 200, 8);
    wait_writes();
    fence(12);
    reg_read(A_QUAR_LEFT, data);
    note($sformatf("QUAR_LEFT %0d at %0d cycles after the reset", data, cycle - release_cycle));
    if (int'(data[11:0]) > 2048 - int'(cycle - release_cycle) + 200
        || int'(data[11:0]) < 2048 - int'(cycle - release_cycle) - 200)
      fail($sformatf("QUAR_LEFT reads %0d at %0d cycles after the reset", data, cycle - release_cycle));
    count_start = commands_seen[0] + commands_seen[1];
    while (cycle < release_cycle + 2040)
      @(posedge clk);
    quarantine_strict = 1'b0;
    if (commands_seen[0] + commands_seen[1] != count_start)
      fail("flush command before the quarantine timer ran out");
    while (commands_seen[0] + commands_seen[1] == count_start && cycle < release_cycle + 3000)
      @(posedge clk);
    first_command = cycle;
    note($sformatf("first command %0d cycles after rst_n rose", first_command - release_cycle));
    if (first_command < release_cycle + 2048 || first_command > release_cycle + 2048 + 100)
      fail($sformatf("first command %0d cycles after the reset, the quarantine is 2048",
                     first_command - release_cycle));
    wait_quiet();
    reg_expect(A_STATUS, 32'h1, 32'h0);

    // reset while a slice register access is in service
    note("core reset while a read of a slice register is in service");
    id = ring_push(OP_READ, entry_address(2, 12, 4), 32'h0, 2'b11, 1'b0, 0, 0);
    while (ring_send_queue.size() > 0)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    core_reset(50.0);
    ring_wait(id);
    response = ring_take(id);
    lost = last_lost;
    if (lost)
      fail("read in service during a core reset got no response");
    wait_core_ready();

    // ring requests in the first ring cycles after rst_n rises
    note("ring write to RATE as rst_n rises, and a read eight ring cycles later");
    fork
      core_reset(50.0);
      begin
        #(45.0);
        id = ring_push(OP_WRITE, A_RATE, 32'h21, 2'b11, 1'b0, 0, 0);
      end
    join
    repeat (9) @(posedge ring_clk);
    ring_wait(id);
    response = ring_take(id);
    lost = last_lost;
    if (lost)
      fail("write to RATE as rst_n rose got no response");
    reg_expect(A_RATE, 32'hffff_ffff, response[47:46] == OP_RESP_OK ? 32'h21 : 32'h0);
    wait_core_ready();
    reg_write(A_RATE, 32'h0);
    program_entries(12, 12, 4'b0100);
    write_lines(2, 12, 0, 32);
    wait_writes();
    fence(12);
    end_quarantine();
    wait_quiet();
    check_counters();
  endtask

  // test: reset_ring

  task automatic test_reset_ring();
    int steps;
    int s;
    int follow_id;
    int id;
    int ids [$];
    logic [47:0] response;
    bit lost;
    logic [31:0] value;
    logic [31:0] expected;
    real offset;

    program_entries(0, 0, 4'b1111);
    program_entries(12, 12, 4'b1111);
    end_quarantine();
    fabric_latency_low = 20;
    fabric_latency_high = 40;

    // ring reset alone in mid-traffic
    note("ring reset of 40 ns while ring words and core traffic are in flight");
    for (int s = 0; s < slice_count; s++) begin
      write_lines(s, 12, 0, 48);
      write_lines(s, 0, 0, 300);
    end
    wait_writes();
    fence(12);
    fence(0);
    for (int i = 0; i < 10; i++) begin
      if (i % 2 == 0)
        id = ring_push(OP_READ, entry_address(i % 4, 0, 0), 32'h0, 2'b01, 1'b1, 32'hffff_ffff,
                  table_cfg[i % 4][0].base[31:0]);
      else
        id = ring_push(OP_WRITE, 14'h2000 + 14'(i), 32'(i), 2'b01, 1'b0, 0, 0);
      ids.push_back(id);
    end
    while (ring_send_queue.size() > 7)
      @(posedge ring_clk);
    ring_reset(40.0);
    wait_ring_ready();
    while (ring_send_queue.size() > 0 || ring_expect.size() > 0)
      @(posedge ring_clk);
    foreach (ids[i]) begin
      if (ring_response.exists(ids[i]))
        ring_response.delete(ids[i]);
      if (ring_lost.exists(ids[i]))
        ring_lost.delete(ids[i]);
    end
    wait_fences();
    reg_expect(entry_address(3, 0, 0), 32'hffff_ffff, table_cfg[3][0].base[31:0]);

    // ring reset in each step of a ring-to-core transfer
    note("ring reset at 45 offsets across a write to a slice register");
    expected = 32'h0;
    reg_write(entry_address(0, 8, 0), 32'h0);
    steps = 45;
    for (int k = 0; k < steps; k++) begin
      offset = 2.5 * real'(k);
      if (k % 3 == 1)
        void'(ring_push(OP_READ, 14'h0400 + 14'(k), 32'(k), 2'b01, 1'b0, 0, 0));
      id = ring_push(OP_WRITE, entry_address(0, 8, 0), 32'h1000 + 32'(k), 2'b11, 1'b1, 32'hffff_ffff,
                32'h1000 + 32'(k));
      if (k % 3 == 1)
        void'(ring_push(OP_WRITE, 14'h3c00 + 14'(k), 32'(k), 2'b01, 1'b0, 0, 0));
      ring_out_mode = k % 3 == 2 ? 2 : 0;
      while (ring_send_queue.size() > 0)
        @(posedge ring_clk);
      #(offset);
      fork
        ring_reset(40.0);
        begin
          // Hold the next request on ring_in through the reset, so that it meets the old access.
          #(36.0);
          follow_id = ring_push(OP_READ, entry_address(0, 8, 0), 32'h0, 2'b01, 1'b0, 0, 0);
        end
      join
      ring_out_mode = 0;
      wait_ring_ready();
      ring_wait(id);
      response = ring_take(id);
      lost = last_lost;
      ring_sync(follow_id);
      reg_read(entry_address(0, 8, 0), value);
      if (value != expected && value != 32'h1000 + 32'(k))
        fail($sformatf("slice register reads %h after a ring reset during its write of %h (was %h)",
                       value, 32'h1000 + 32'(k), expected));
      if (!lost && response[47:46] == OP_RESP_ERR)
        fail("write to a slice register answered with an error with the core out of reset");
      if (!lost && value != 32'h1000 + 32'(k))
        fail($sformatf("write answered done but the register reads %h", value));
      expected = value;
    end

    // core reset in each step of a ring-to-core transfer
    note("core reset at 30 offsets across a write to RATE and 30 across a read of a slice counter");
    steps = 60;
    for (int k = 0; k < steps; k++) begin
      offset = 3.3 * real'(k / 2);
      s = (k / 2) % slice_count;
      if (k % 2 == 0)
        id = ring_push(OP_WRITE, A_RATE, 32'h40 + 32'(k), 2'b11, 1'b0, 0, 0);
      else begin
        // Give the slice's no-hit counter a value that the reset clears, then read it.
        push_record(s, 8'h77, 40'h12_3456_0000 + 40'(k), 1'b1, 0);
        push_record(s, 8'h77, 40'h12_3456_0100 + 40'(k), 1'b1, 0);
        push_record(s, 8'h77, 40'h12_3456_0200 + 40'(k), 1'b1, 0);
        wait_writes();
        id = ring_push(OP_READ, entry_address(s, 31, 0), 32'h0, 2'b11, 1'b0, 0, 0);
      end
      while (ring_send_queue.size() > 0)
        @(posedge ring_clk);
      #(offset);
      core_reset(50.0);
      ring_wait(id);
      response = ring_take(id);
      if (last_lost)
        fail($sformatf("access during a core reset at offset %0.1f ns got no response", offset));
      wait_core_ready();
      if (k % 2 == 0) begin
        reg_read(A_RATE, value);
        if (value != 32'h0 && value != 32'h40 + 32'(k))
          fail($sformatf("RATE reads %h after a core reset during its write of %h", value, 32'h40 + k));
        if (response[47:46] == OP_RESP_ERR && value != 32'h0)
          fail("write answered with an error but took effect");
      end else begin
        if (response[47:46] == OP_RESP_OK && response[31:0] != 32'h3 && response[31:0] != 32'h0)
          fail($sformatf("NOHIT_COUNT of slice %0d read %h around a core reset, expected 3 or 0", s, response[31:0]));
        reg_expect(entry_address(s, 31, 0), 32'hffff_ffff, 32'h0);
        reg_expect(entry_address((s + 1) % slice_count, 31, 0), 32'hffff_ffff, 32'h0);
      end
    end
    reg_write(A_RATE, 32'h0);

    // both resets together in mid-traffic
    note("both resets of 50 ns together in mid-traffic");
    program_entries(0, 0, 4'b1111);
    end_quarantine();
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 700, 300);
    cycles(100);
    id = ring_push(OP_READ, A_CTRL, 32'h0, 2'b11, 1'b0, 0, 0);
    both_reset(50.0);
    wait_core_ready();
    wait_ring_ready();
    ring_wait(id);
    response = ring_take(id);
    lost = last_lost;
    program_entries(0, 0, 4'b0110);
    for (int s = 1; s < 3; s++)
      write_lines(s, 0, 900, 64);
    wait_writes();
    fence(0);
    end_quarantine();
    wait_quiet();
    check_counters();
  endtask

  // test: random_start

  task automatic test_random_start();
    program_entries(12, 12, 4'b1111);
    program_entries(14, 15, 4'b1111);
    end_quarantine();
    fabric_latency_low = 5;
    fabric_latency_high = 25;

    // only lines written since reset are flushed
    note("sparse lines from a random start, then a fence on every region");
    for (int s = 0; s < slice_count; s++) begin
      for (int w = 0; w < 32; w += 3)
        write_lines(s, 14, w * 64 + (w * 13 + s) % 64, 1);
      write_lines(s, 12, 5 + s, 5, 9);
      write_lines(s, 15, 0, 1);
      write_lines(s, 15, 1023, 1);
    end
    wait_writes();
    for (int r = 0; r < region_count; r++)
      fence(r);
    wait_quiet();

    // bitmap contents written before a core reset are never flushed
    note("dense lines, then a core reset before any fence");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 12, 0, 256);
    wait_writes();
    core_reset(50.0);
    wait_core_ready();
    program_entries(12, 12, 4'b1111);
    end_quarantine();
    fence(12);
    wait_fences();
    note("one new line in each word that held lines before the reset");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 12, 3 + s, 4, 64);
    wait_writes();
    fence(12);
    wait_quiet();

    // ring reset alone and both resets at their minimum lengths
    ring_reset(40.0);
    wait_ring_ready();
    reg_expect(entry_address(1, 12, 4), 32'hffff_ffff, entry_word(table_cfg[1][12]));
    both_reset(50.0);
    wait_core_ready();
    wait_ring_ready();

    // every bitmap word, through one entry whose window is the whole bitmap
    note("one line in each of the 1024 words of every slice, walked");
    ring_sync(push_full_window());
    end_quarantine();
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 0, 1024, 64);
    wait_writes();
    fence(0);
    wait_quiet();
    note("one line in each word again, a core reset, then a new line in each word");
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 33, 1024, 64);
    wait_writes();
    core_reset(50.0);
    wait_core_ready();
    ring_sync(push_full_window());
    end_quarantine();
    for (int s = 0; s < slice_count; s++)
      write_lines(s, 0, 17 + s, 1024, 64);
    wait_writes();
    fence(0);
    wait_quiet();
    for (int s = 0; s < slice_count; s++)
      void'(push_write(entry_address(s, 0, 4), 32'h0));
    ring_sync(push_write(A_RATE, 32'h0));
    for (int s = 0; s < slice_count; s++)
      shadow[s][0].enable = 1'b0;

    program_entries(12, 12, 4'b1001);
    write_lines(0, 12, 900, 20);
    write_lines(3, 12, 900, 20);
    wait_writes();
    fence(12);
    wait_quiet();
    check_counters();
  endtask

  // test: mixed

  task automatic test_mixed();
    int regions [3] = '{10, 12, 13};
    int s;
    int r;
    int offset;
    longint stop;

    program_entries(10, 10, 4'b1111);
    program_entries(12, 13, 4'b1111);
    end_quarantine();
    fabric_latency_low = 1;
    fabric_latency_high = 60;
    refusal_mode = 2;
    refusal_permille = 40;
    exhaust_permille = 8;
    refusal_code = 8'h9d;
    for (int t = 0; t < slice_count; t++)
      flush_ready_mode[t] = 1;
    flush_ready_permille = 850;
    fence_ready_mode = 1;
    fence_ready_permille = 800;
    ring_out_mode = 1;
    ring_out_permille = 700;
    write_gap_permille = 100;

    note("random records, fences, refusals, backpressure and ring reads for 6000 cycles");
    stop = cycle + 6000;
    fork
      begin
        logic [31:0] value;
        while (!quarantine_strict && cycle < stop) begin
          reg_read(A_STATUS, value);
          reg_read(14'h1000 + 14'(random_range(0, 8)), value);
        end
      end
    join_none
    while (cycle < stop) begin
      @(posedge clk);
      s = random_range(0, SLICES - 1);
      if (write_queue[s].size() < 8 && chance(600)) begin
        r = regions[random_range(0, 2)];
        offset = random_range(0, 300);
        if (chance(30))
          push_record(s, 8'h77, line_at(s, r, offset), 1'b1, 0);
        else
          write_lines(s, r, offset, random_range(1, 6), 1, 1'b1);
      end
      if (fence_queue.size() == 0 && chance(8))
        fence(regions[random_range(0, 2)]);
    end
    write_gap_permille = 0;
    wait_writes();
    for (int t = 0; t < slice_count; t++)
      flush_ready_mode[t] = 0;
    fence_ready_mode = 0;
    ring_out_mode = 0;
    foreach (regions[i])
      fence(regions[i]);
    wait_quiet();
    foreach (regions[i])
      fence(regions[i]);
    wait_quiet();
    check_counters();
  endtask

  // main

  initial begin
    int seed;
    slice_count = SLICES;
    region_count = REGIONS;
    tag_count = TAGS;
    for (int s = 0; s < slice_count; s++) begin
      records_accepted[s] = 0;
      stall_cycles[s] = 0;
      commands_seen[s] = 0;
      expect_nohit[s] = 0;
      flush_ready_mode[s] = 0;
    end
    for (int r = 0; r < region_count; r++) begin
      fence_requests[r] = 0;
      fence_accept_cycle[r] = 0;
      releases[r] = 0;
      outstanding[r] = 0;
      fence_waiting[r] = 1'b0;
      deadline[r] = 0;
    end
    for (int t = 0; t < tag_count; t++) begin
      tag_state[t] = TAG_FREE;
      tag_slice[t] = 0;
      tag_line[t] = '0;
      tag_region[t] = -1;
      tag_attempt[t] = 0;
      tag_retired[t] = 1'b0;
    end
    ack_current = '0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);

    $readmemh("tests/cases/regions.hex", regions_file);
    $readmemh("tests/cases/registers.hex", registers_file);
    $readmemh("tests/cases/unmapped.hex", unmapped_file);
    $readmemh("tests/cases/conflicts.hex", conflicts_file);
    $readmemh("tests/cases/refusals.hex", refusals_file);
    for (int s = 0; s < slice_count; s++)
      for (int r = 0; r < region_count; r++) begin
        table_cfg[s][r] = file_entry(regions_file[s * 16 + r]);
        shadow[s][r] = table_cfg[s][r];
        shadow[s][r].enable = 1'b0;
      end

    note($sformatf("clk %0.3f ns, ring_clk %0.1f ns", period_ns, ring_period_ns));
    if (test_name == "random_start")
      start(50.0, 40.0);
    else
      start(60.0, 60.0);
    started = 1'b1;
  end

  function automatic void report_end();
    for (int r = 0; r < region_count; r++)
      if (fence_requests[r] != 0)
        fail($sformatf("region %0d ended with %0d fence requests unanswered", r, fence_requests[r]));
    note($sformatf("%0d records, %0d commands, %0d acknowledgments, %0d releases, %0d ring words out",
                   records_accepted[0] + records_accepted[1] + records_accepted[2] + records_accepted[3],
                   commands_seen[0] + commands_seen[1] + commands_seen[2] + commands_seen[3],
                   acks_sent, fences_released, ring_words_out));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

  task automatic finish_run();
    cycles(20);
    report_end();
    $finish;
  endtask

  // Each run is its own process, so that the simulator compiles the runs apart.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflicts") begin
      test_conflicts();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "walk_race") begin
      test_walk_race();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fences") begin
      test_fences();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "refusals") begin
      test_refusals();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "acks") begin
      test_acks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random_start") begin
      test_random_start();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "conflicts", "walk_race", "fences", "refusals", "acks", "ring",
                            "reset_core", "reset_ring", "random_start", "mixed"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
