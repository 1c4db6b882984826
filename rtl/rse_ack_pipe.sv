// Acknowledgment pipe

module rse_ack_pipe
  import rse_pkg::*;
#(
  localparam int CODE_W = ACK_W - TAG_W,
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic               clk,
  input  logic               rst_n,

  // fabric port
  input  logic               fab_ack_valid,
  output logic               fab_ack_ready,
  input  logic [ACK_W-1:0]   fab_ack_data,

  // tracker read in A2
  output logic               read_enable,
  output logic [TAG_W-1:0]   read_tag,
  input  logic [RW-1:0]      read_region,
  input  logic [SLICE_W-1:0] read_slice,

  // tag state, read in A2 for A4
  output logic [TAG_W-1:0]   lookup_tag,
  input  logic               lookup_busy,
  input  logic [RETRY_W-1:0] lookup_retry,

  // A4 check against the tags
  output logic               check_valid,
  output logic [TAG_W-1:0]   check_tag,
  output logic [REGIONS-1:0] check_region,
  output logic [SLICE_W-1:0] check_slice,
  input  logic               quarantine,

  // A4 outcome
  output logic               release_valid,
  output logic               mark_valid,
  output logic [RETRY_W-1:0] mark_retry,

  // counter events, one cycle after A4
  output logic               stale_event,
  output logic               refuse_event,
  output logic               abandon_event,
  output logic [CODE_W-1:0]  refuse_code
);

  logic               a1_raw_valid;
  logic               a1_ready_seen;
  logic               a1_valid;
  logic [CODE_W-1:0]  a1_code;
  logic [TAG_W-1:0]   a1_tag;

  logic               a2_valid;
  logic [CODE_W-1:0]  a2_code;
  logic [TAG_W-1:0]   a2_tag;

  logic               a3_valid;
  logic [CODE_W-1:0]  a3_code;
  logic               a3_stashed;
  logic [TAG_W-1:0]   a3_tag;
  logic [REGIONS-1:0] a3_region;
  logic [SLICE_W-1:0] a3_slice;
  logic               a3_busy;
  logic [RETRY_W-1:0] a3_retry;

  logic               live;
  logic               last_retry;

  // A1: port register
  always_ff @(posedge clk) begin
    a1_raw_valid <= fab_ack_valid;
    {a1_code, a1_tag} <= fab_ack_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_ack_ready <= 1'b0;
      a1_ready_seen <= 1'b0;
    end else begin
      fab_ack_ready <= 1'b1;
      a1_ready_seen <= fab_ack_ready;
    end
  end

  assign a1_valid = a1_raw_valid & a1_ready_seen;
  assign read_enable = a1_valid;
  assign read_tag = a1_tag;

  // A2: tracker read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_code <= a1_code;
    a2_tag <= a1_tag;
  end

  assign lookup_tag = a2_tag;

  // A3: region decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_code <= a2_code;
    a3_stashed <= a2_code == '0;
    a3_tag <= a2_tag;
    a3_busy <= lookup_busy;
    a3_retry <= lookup_retry;
    a3_slice <= read_slice;
    for (int region = 0; region < REGIONS; region++) begin
      a3_region[region] <= read_region == RW'(region);
    end
  end

  assign check_valid = a3_valid;
  assign check_tag = a3_tag;
  assign check_region = a3_region;
  assign check_slice = a3_slice;

  // A4: busy check and outcome
  assign live = a3_valid & a3_busy & ~quarantine;
  assign last_retry = &a3_retry;
  assign release_valid = live & (a3_stashed | last_retry);
  assign mark_valid = live & ~a3_stashed & ~last_retry;
  assign mark_retry = a3_retry + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_event <= 1'b0;
      refuse_event <= 1'b0;
      abandon_event <= 1'b0;
    end else begin
      stale_event <= a3_valid & ~live;
      refuse_event <= live & ~a3_stashed;
      abandon_event <= live & ~a3_stashed & last_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (live & ~a3_stashed) begin
      refuse_code <= a3_code;
    end
  end

endmodule
