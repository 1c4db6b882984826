// Command buffer, issue credits and flush port

module rse_slice_commands import rse_pkg::*; (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // candidates from the walker
  input  logic              take,
  input  logic              iss_valid,
  input  logic [LINE_W-1:0] iss_line,
  output logic              credit_ok,
  output logic              all_granted,

  // grants and re-issues from the top
  input  logic              gnt_valid,
  input  logic [TAG_W-1:0]  gnt_tag,
  input  logic              rei_valid,
  input  logic [TAG_W-1:0]  rei_tag,
  input  logic [LINE_W-1:0] rei_line,
  output logic              rei_free,

  // L2 flush port
  output logic              l2_fl_valid,
  input  logic              l2_fl_ready,
  output logic [REC_W-1:0]  l2_fl_data
);

  localparam int COMMANDS = ISSUE_CREDITS;
  localparam int INDEX_W = $clog2(COMMANDS);
  localparam int POINTER_W = INDEX_W + 1;
  localparam int REISSUE_W = $clog2(REISSUE_SLOTS);
  localparam int CREDIT_W = $clog2(ISSUE_CREDITS + 1);

  // captured top inputs
  logic                 grant_seen;
  logic [TAG_W-1:0]     grant_tag;
  logic                 grant;
  logic                 reissue_seen;
  logic [TAG_W-1:0]     reissue_tag;
  logic [LINE_W-1:0]    reissue_line;
  logic                 reissue;

  // new commands, in candidate order
  logic [LINE_W-1:0]    command_line [COMMANDS];
  logic [TAG_W-1:0]     command_tag [COMMANDS];
  logic [POINTER_W-1:0] command_head;
  logic [POINTER_W-1:0] command_tail;
  logic [POINTER_W-1:0] grant_pointer;
  logic [POINTER_W-1:0] command_head_now;
  logic [INDEX_W-1:0]   command_index;
  logic                 command_ready;
  logic [TAG_W-1:0]     head_tag;

  // re-issued commands
  logic [REC_W-1:0]     reissue_command [REISSUE_SLOTS];
  logic [REISSUE_W:0]   reissue_head;
  logic [REISSUE_W:0]   reissue_tail;
  logic [REISSUE_W:0]   reissue_head_now;
  logic                 reissue_ready;

  // offer to the flush output register
  logic                 offer_valid;
  logic                 offer_reissue;
  logic [REC_W-1:0]     offer_command;
  logic                 offered;
  logic                 offered_reissue;
  logic                 consumed;
  logic                 consumed_reissue;
  logic                 consumed_command;
  logic                 flush_load;
  logic                 flush_clk;
  logic                 flush_reissue;

  // departures, seen a cycle late from registered copies of the port
  logic                 ready_seen;
  logic                 flush_valid_before;
  logic                 flush_reissue_before;
  logic                 departed;
  logic                 departed_command;

  logic [CREDIT_W-1:0]  credits;

  // Capture the top's valid pins without reset so that no gate sits before
  // the flops. They are ignored while the slice is in reset.
  always_ff @(posedge clk) begin
    grant_seen <= gnt_valid;
    grant_tag <= gnt_tag;
    reissue_seen <= rei_valid;
    reissue_tag <= rei_tag;
    reissue_line <= rei_line;
    ready_seen <= l2_fl_ready;
  end

  assign grant = grant_seen && !reset;
  assign reissue = reissue_seen && !reset;

  // The output register loads at the edge without the buffer seeing it, so
  // the entry offered in the last cycle is removed here when it was taken.
  assign consumed = offered && (ready_seen || !flush_valid_before);
  assign consumed_reissue = consumed && offered_reissue;
  assign consumed_command = consumed && !offered_reissue;
  assign departed = ready_seen && flush_valid_before;
  assign departed_command = departed && !flush_reissue_before;

  // re-issues go first
  assign reissue_head_now = reissue_head + (REISSUE_W + 1)'(consumed_reissue);
  assign reissue_ready = reissue_tail != reissue_head_now;

  // A granted head can leave. A head granted in this cycle leaves with the captured tag.
  assign command_head_now = command_head + POINTER_W'(consumed_command);
  assign command_index = command_head_now[INDEX_W-1:0];
  assign command_ready = command_tail != command_head_now && (command_head_now != grant_pointer || grant);
  assign head_tag = command_head_now == grant_pointer ? grant_tag : command_tag[command_index];

  assign offer_valid = reissue_ready || command_ready;
  assign offer_reissue = reissue_ready;
  assign offer_command = reissue_ready ? reissue_command[reissue_head_now[REISSUE_W-1:0]] : {head_tag, command_line[command_index]};

  // l2_fl_ready drives the load enable of the output register directly
  assign flush_load = (l2_fl_ready || !l2_fl_valid) && offer_valid;

  rse_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_load),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    l2_fl_data <= offer_command;
    flush_reissue <= offer_reissue;
  end

  // command entries: line at allocation, tag at grant
  for (genvar entry = 0; entry < COMMANDS; entry++) begin : g_command
    logic              line_load;
    logic              line_clk;
    logic              tag_load;
    logic              tag_clk;
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0]  tag;

    assign line_load = iss_valid && command_tail[INDEX_W-1:0] == INDEX_W'(entry);
    assign tag_load = grant && grant_pointer[INDEX_W-1:0] == INDEX_W'(entry);

    rse_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_load),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= iss_line;
    end

    assign command_line[entry] = line;

    rse_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= grant_tag;
    end

    assign command_tag[entry] = tag;
  end

  // re-issue slots
  for (genvar slot = 0; slot < REISSUE_SLOTS; slot++) begin : g_reissue
    logic             slot_load;
    logic             slot_clk;
    logic [REC_W-1:0] command;

    assign slot_load = reissue && reissue_tail[REISSUE_W-1:0] == REISSUE_W'(slot);

    rse_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      command <= {reissue_tag, reissue_line};
    end

    assign reissue_command[slot] = command;
  end

  // a credit that returns in this cycle can be taken at once
  assign credit_ok = credits != '0 || departed_command;
  assign all_granted = command_tail == grant_pointer && !iss_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_fl_valid <= 1'b0;
    end else if (l2_fl_ready || !l2_fl_valid) begin
      l2_fl_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_head <= '0;
      command_tail <= '0;
      grant_pointer <= '0;
      reissue_head <= '0;
      reissue_tail <= '0;
      offered <= 1'b0;
      offered_reissue <= 1'b0;
      flush_valid_before <= 1'b0;
      flush_reissue_before <= 1'b0;
      credits <= CREDIT_W'(ISSUE_CREDITS);
      rei_free <= 1'b0;
    end else begin
      command_head <= command_head_now;
      command_tail <= command_tail + POINTER_W'(iss_valid);
      grant_pointer <= grant_pointer + POINTER_W'(grant);
      reissue_head <= reissue_head_now;
      reissue_tail <= reissue_tail + (REISSUE_W + 1)'(reissue);
      offered <= offer_valid;
      offered_reissue <= offer_reissue;
      flush_valid_before <= l2_fl_valid;
      flush_reissue_before <= flush_reissue;
      credits <= credits - CREDIT_W'(take) + CREDIT_W'(departed_command);
      rei_free <= departed && flush_reissue_before;
    end
  end

endmodule
