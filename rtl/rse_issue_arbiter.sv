// Issue arbiter

module rse_issue_arbiter
  import rse_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // candidates from the slices
  input  logic [SLICES-1:0]             iss_valid,
  input  logic [SLICES-1:0][LINE_W-1:0] iss_line,
  input  logic [SLICES-1:0][RW-1:0]     iss_region,

  // grants to the slices
  output logic [SLICES-1:0]             gnt_valid,
  output logic [TAG_W-1:0]              gnt_tag,

  // grant conditions
  input  logic                          grant_enable,
  input  logic                          quarantine,
  input  logic [SLICES-1:0]             refused_wait,
  input  logic [7:0]                    rate,

  // free tag
  input  logic                          free_valid,
  input  logic [TAG_W-1:0]              free_tag,
  output logic                          free_take,

  // re-issue, ahead of grants
  input  logic                          reissue_request,
  output logic                          reissue_fire,

  // grant record for the tracker, the tags and the counts
  output logic                          record_valid,
  output logic [TAG_W-1:0]              record_tag,
  output logic [LINE_W-1:0]             record_line,
  output logic [RW-1:0]                 record_region,
  output logic [SLICE_W-1:0]            record_slice
);

  logic [SLICES-1:0]             candidate_valid;
  logic [SLICES-1:0][LINE_W-1:0] candidate_line;
  logic [SLICES-1:0][RW-1:0]     candidate_region;

  logic [SLICES-1:0]             head_valid;
  logic [SLICES-1:0]             eligible;
  logic [SLICES-1:0][LINE_W-1:0] head_line;
  logic [SLICES-1:0][RW-1:0]     head_region;
  logic [SLICES-1:0]             pop;

  logic [SLICE_W-1:0]            last_slice;
  logic [SLICE_W-1:0]            choice;
  logic                          any_head;
  logic [7:0]                    rate_wait;
  logic                          token;
  logic                          grant_fire;

  // slice ports, captured every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_line <= iss_line;
    candidate_region <= iss_region;
  end

  // request queues, one per slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_queue
    rse_issue_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (candidate_valid[slice]),
      .push_line   (candidate_line[slice]),
      .push_region (candidate_region[slice]),
      .pop         (pop[slice]),
      .head_valid  (head_valid[slice]),
      .head_line   (head_line[slice]),
      .head_region (head_region[slice])
    );
  end

  // skip a slice while a refused tag of its own waits for re-issue
  assign eligible = head_valid & ~refused_wait;

  // round robin from the slice after the last grant
  always_comb begin
    choice = last_slice;
    any_head = 1'b0;
    for (int step = SLICES; step >= 1; step--) begin
      if (eligible[last_slice + SLICE_W'(step)]) begin
        choice = last_slice + SLICE_W'(step);
        any_head = 1'b1;
      end
    end
  end

  // rate limit, with the token kept in its own flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_wait <= '0;
      token <= 1'b1;
    end else if (reissue_fire | grant_fire) begin
      rate_wait <= rate;
      token <= rate == '0;
    end else if (!token) begin
      rate_wait <= rate_wait - 1'b1;
      token <= rate_wait == 8'd1;
    end
  end

  // grant decision
  assign reissue_fire = reissue_request & token;
  assign grant_fire = token & ~reissue_request & any_head & free_valid & grant_enable & ~quarantine;
  assign free_take = grant_fire;

  always_comb begin
    pop = '0;
    pop[choice] = grant_fire;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= '0;
      gnt_valid <= '0;
      record_valid <= 1'b0;
    end else begin
      gnt_valid <= pop;
      record_valid <= grant_fire;
      if (grant_fire) begin
        last_slice <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      record_tag <= free_tag;
      record_line <= head_line[choice];
      record_region <= head_region[choice];
      record_slice <= choice;
    end
  end

  assign gnt_tag = record_tag;

endmodule
