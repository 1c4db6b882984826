// Shiel-RSE top

module rse_top
  import rse_pkg::*;
(
  input  logic                      clk,
  input  logic                      ring_clk,
  input  logic                      rst_n,
  input  logic                      ring_rst_n,

  // L2 write ports
  input  logic [SLICES-1:0]         l2_wr_valid,
  output logic [SLICES-1:0]         l2_wr_ready,
  input  logic [SLICES*REC_W-1:0]   l2_wr_data,

  // L2 flush ports
  output logic [SLICES-1:0]         l2_fl_valid,
  input  logic [SLICES-1:0]         l2_fl_ready,
  output logic [SLICES*REC_W-1:0]   l2_fl_data,

  // fabric acknowledgment
  input  logic                      fab_ack_valid,
  output logic                      fab_ack_ready,
  input  logic [ACK_W-1:0]          fab_ack_data,

  // fence handshake
  input  logic                      fence_req_valid,
  output logic                      fence_req_ready,
  input  logic [RW-1:0]             fence_req_region,
  output logic                      fence_done_valid,
  input  logic                      fence_done_ready,
  output logic [RW-1:0]             fence_done_region,

  // register ring
  input  logic                      ring_in_valid,
  output logic                      ring_in_ready,
  input  logic [RING_W-1:0]         ring_in_data,
  output logic                      ring_out_valid,
  input  logic                      ring_out_ready,
  output logic [RING_W-1:0]         ring_out_data,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int SLICE_W = $clog2(SLICES);
  localparam int OFFSET_W = RING_ADDR_W - 3;
  localparam int DATA_W = RING_W - 2 - RING_ADDR_W;

  logic                              core_reset_n;
  logic                              ring_reset_n;
  logic                              slice_reset_stage;
  logic                              slice_reset_n;

  logic                              core_request;
  logic                              core_write;
  logic [OFFSET_W-1:0]               core_address;
  logic [DATA_W-1:0]                 core_write_data;
  logic                              core_acknowledge;
  logic                              core_error;
  logic [DATA_W-1:0]                 core_read_data;
  logic                              core_up;

  logic [SLICES-1:0]                 cfg_req_valid;
  logic                              cfg_req_write;
  logic [CFG_ADDR_W-1:0]             cfg_req_addr;
  logic [CFG_DATA_W-1:0]             cfg_req_data;
  logic [SLICES-1:0]                 cfg_rsp_valid;
  logic [SLICES-1:0]                 cfg_rsp_error;
  logic [SLICES-1:0][CFG_DATA_W-1:0] cfg_rsp_data;

  logic                              grant_enable;
  logic                              quarantine;
  logic [7:0]                        rate;
  logic                              stale_event;
  logic                              refuse_event;
  logic                              abandon_event;
  logic [7:0]                        refuse_code;
  logic [TAG_W:0]                    busy_count;
  logic [SLICES-1:0]                 slices_walking;
  logic [REGIONS-1:0]                fence_pending;

  logic [SLICES-1:0]                 iss_valid;
  logic [SLICES-1:0][LINE_W-1:0]     iss_line;
  logic [SLICES-1:0][RW-1:0]         iss_region;
  logic [SLICES-1:0]                 gnt_valid;
  logic [TAG_W-1:0]                  gnt_tag;
  logic [SLICES-1:0]                 rei_valid;
  logic [TAG_W-1:0]                  rei_tag;
  logic [LINE_W-1:0]                 rei_line;
  logic [SLICES-1:0]                 rei_free;
  logic                              walk_start_valid;
  logic [RW-1:0]                     walk_start_region;
  logic [SLICES-1:0]                 walk_done_valid;
  logic [SLICES-1:0][RW-1:0]         walk_done_region;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  logic                              free_valid;
  logic [TAG_W-1:0]                  free_tag;
  logic                              free_take;
  logic                              record_valid;
  logic [TAG_W-1:0]                  record_tag;
  logic [LINE_W-1:0]                 record_line;
  logic [RW-1:0]                     record_region;
  logic [SLICE_W-1:0]                record_slice;

  logic                              ack_read_enable;
  logic [TAG_W-1:0]                  ack_read_tag;
  logic [RW-1:0]                     ack_read_region;
  logic [SLICE_W-1:0]                ack_read_slice;
  logic                              reissue_read_request;
  logic [TAG_W-1:0]                  reissue_read_tag;
  logic [LINE_W-1:0]                 reissue_read_line;
  logic [SLICE_W-1:0]                reissue_read_slice;

  logic                              check_valid;
  logic [TAG_W-1:0]                  check_tag;
  logic [REGIONS-1:0]                check_region;
  logic [SLICE_W-1:0]                check_slice;
  logic [TAG_W-1:0]                  lookup_tag;
  logic                              lookup_busy;
  logic [RETRY_W-1:0]                lookup_retry;
  logic                              release_valid;
  logic                              mark_valid;
  logic [RETRY_W-1:0]                mark_retry;

  logic [SLICES-1:0]                 refused_wait;
  logic                              reissue_request;
  logic                              reissue_fire;

  // resets
  rse_reset_pipe u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_reset_n)
  );

  rse_reset_pipe u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    slice_reset_stage <= core_reset_n;
    slice_reset_n <= slice_reset_stage;
  end

  // ring station and configuration
  rse_ring_station u_ring_station (
    .clk              (ring_clk),
    .rst_n            (ring_reset_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_read_data   (core_read_data),
    .core_up          (core_up)
  );

  rse_config u_config (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ring_request     (core_request),
    .ring_write       (core_write),
    .ring_address     (core_address),
    .ring_write_data  (core_write_data),
    .ring_acknowledge (core_acknowledge),
    .ring_error       (core_error),
    .ring_read_data   (core_read_data),
    .core_up          (core_up),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_data     (cfg_req_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_error    (cfg_rsp_error),
    .cfg_rsp_data     (cfg_rsp_data),
    .grant_enable     (grant_enable),
    .quarantine       (quarantine),
    .rate             (rate),
    .stale_event      (stale_event),
    .refuse_event     (refuse_event),
    .abandon_event    (abandon_event),
    .refuse_code      (refuse_code),
    .busy_count       (busy_count),
    .slices_walking   (slices_walking),
    .fence_pending    (fence_pending)
  );

  // grants
  rse_issue_arbiter u_issue_arbiter (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_line        (iss_line),
    .iss_region      (iss_region),
    .gnt_valid       (gnt_valid),
    .gnt_tag         (gnt_tag),
    .grant_enable    (grant_enable),
    .quarantine      (quarantine),
    .refused_wait    (refused_wait),
    .rate            (rate),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .free_take       (free_take),
    .reissue_request (reissue_request),
    .reissue_fire    (reissue_fire),
    .record_valid    (record_valid),
    .record_tag      (record_tag),
    .record_line     (record_line),
    .record_region   (record_region),
    .record_slice    (record_slice)
  );

  rse_tag_allocator u_tag_allocator (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .free_valid    (free_valid),
    .free_tag      (free_tag),
    .free_take     (free_take),
    .record_valid  (record_valid),
    .record_tag    (record_tag),
    .lookup_tag    (lookup_tag),
    .lookup_busy   (lookup_busy),
    .lookup_retry  (lookup_retry),
    .check_tag     (check_tag),
    .release_valid (release_valid),
    .refuse_valid  (mark_valid),
    .refuse_retry  (mark_retry),
    .busy_count    (busy_count)
  );

  // tracker, read by the acknowledgment pipe and by re-issue in any cycle
  rse_tracker_ram u_tracker (
    .clk                 (clk),
    .write_enable        (record_valid),
    .write_tag           (record_tag),
    .write_line          (record_line),
    .write_region        (record_region),
    .write_slice         (record_slice),
    .reissue_read_enable (reissue_read_request),
    .reissue_read_tag    (reissue_read_tag),
    .reissue_read_line   (reissue_read_line),
    .reissue_read_slice  (reissue_read_slice),
    .ack_read_enable     (ack_read_enable),
    .ack_read_tag        (ack_read_tag),
    .ack_read_region     (ack_read_region),
    .ack_read_slice      (ack_read_slice)
  );

  // acknowledgments
  rse_ack_pipe u_ack_pipe (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .fab_ack_valid (fab_ack_valid),
    .fab_ack_ready (fab_ack_ready),
    .fab_ack_data  (fab_ack_data),
    .read_enable   (ack_read_enable),
    .read_tag      (ack_read_tag),
    .read_region   (ack_read_region),
    .read_slice    (ack_read_slice),
    .lookup_tag    (lookup_tag),
    .lookup_busy   (lookup_busy),
    .lookup_retry  (lookup_retry),
    .check_valid   (check_valid),
    .check_tag     (check_tag),
    .check_region  (check_region),
    .check_slice   (check_slice),
    .quarantine    (quarantine),
    .release_valid (release_valid),
    .mark_valid    (mark_valid),
    .mark_retry    (mark_retry),
    .stale_event   (stale_event),
    .refuse_event  (refuse_event),
    .abandon_event (abandon_event),
    .refuse_code   (refuse_code)
  );

  rse_fence_control u_fence_control (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .fence_req_valid   (fence_req_valid),
    .fence_req_ready   (fence_req_ready),
    .fence_req_region  (fence_req_region),
    .fence_done_valid  (fence_done_valid),
    .fence_done_ready  (fence_done_ready),
    .fence_done_region (fence_done_region),
    .walk_start_valid  (walk_start_valid),
    .walk_start_region (walk_start_region),
    .walk_done_valid   (walk_done_valid),
    .walk_done_region  (walk_done_region),
    .grant_valid       (record_valid),
    .grant_region      (record_region),
    .release_valid     (release_valid),
    .release_region    (check_region),
    .fence_pending     (fence_pending),
    .slices_walking    (slices_walking)
  );

  rse_reissue u_reissue (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .check_valid   (check_valid),
    .check_tag     (check_tag),
    .check_slice   (check_slice),
    .mark_valid    (mark_valid),
    .release_valid (release_valid),
    .read_request  (reissue_read_request),
    .read_tag      (reissue_read_tag),
    .read_line     (reissue_read_line),
    .read_slice    (reissue_read_slice),
    .refused_wait  (refused_wait),
    .send_request  (reissue_request),
    .send_fire     (reissue_fire),
    .rei_valid     (rei_valid),
    .rei_tag       (rei_tag),
    .rei_line      (rei_line),
    .rei_free      (rei_free)
  );

  // scan chains pass through the slices in turn
  assign slice_scan_in[0] = scan_in[SLICE_CHAINS-1:0];

  for (genvar slice = 1; slice < SLICES; slice++) begin : gen_scan
    assign slice_scan_in[slice] = slice_scan_out[slice - 1];
  end

  // The flow stitches the top's own chains onto these outputs.
  assign scan_out[SLICE_CHAINS-1:0] = slice_scan_out[SLICES-1];
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS] = '0;

  // slices
  rse_slice u_slice_0 (
    .clk               (clk),
    .rst_n             (slice_reset_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[0]),
    .scan_out          (slice_scan_out[0]),
    .l2_wr_valid       (l2_wr_valid[0]),
    .l2_wr_ready       (l2_wr_ready[0]),
    .l2_wr_data        (l2_wr_data[0 * REC_W +: REC_W]),
    .l2_fl_valid       (l2_fl_valid[0]),
    .l2_fl_ready       (l2_fl_ready[0]),
    .l2_fl_data        (l2_fl_data[0 * REC_W +: REC_W]),
    .cfg_req_valid     (cfg_req_valid[0]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid[0]),
    .cfg_rsp_error     (cfg_rsp_error[0]),
    .cfg_rsp_data      (cfg_rsp_data[0]),
    .walk_start_valid  (walk_start_valid),
    .walk_start_region (walk_start_region),
    .walk_done_valid   (walk_done_valid[0]),
    .walk_done_region  (walk_done_region[0]),
    .iss_valid         (iss_valid[0]),
    .iss_line          (iss_line[0]),
    .iss_region        (iss_region[0]),
    .gnt_valid         (gnt_valid[0]),
    .gnt_tag           (gnt_tag),
    .rei_valid         (rei_valid[0]),
    .rei_tag           (rei_tag),
    .rei_line          (rei_line),
    .rei_free          (rei_free[0])
  );

  rse_slice u_slice_1 (
    .clk               (clk),
    .rst_n             (slice_reset_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[1]),
    .scan_out          (slice_scan_out[1]),
    .l2_wr_valid       (l2_wr_valid[1]),
    .l2_wr_ready       (l2_wr_ready[1]),
    .l2_wr_data        (l2_wr_data[1 * REC_W +: REC_W]),
    .l2_fl_valid       (l2_fl_valid[1]),
    .l2_fl_ready       (l2_fl_ready[1]),
    .l2_fl_data        (l2_fl_data[1 * REC_W +: REC_W]),
    .cfg_req_valid     (cfg_req_valid[1]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid[1]),
    .cfg_rsp_error     (cfg_rsp_error[1]),
    .cfg_rsp_data      (cfg_rsp_data[1]),
    .walk_start_valid  (walk_start_valid),
    .walk_start_region (walk_start_region),
    .walk_done_valid   (walk_done_valid[1]),
    .walk_done_region  (walk_done_region[1]),
    .iss_valid         (iss_valid[1]),
    .iss_line          (iss_line[1]),
    .iss_region        (iss_region[1]),
    .gnt_valid         (gnt_valid[1]),
    .gnt_tag           (gnt_tag),
    .rei_valid         (rei_valid[1]),
    .rei_tag           (rei_tag),
    .rei_line          (rei_line),
    .rei_free          (rei_free[1])
  );

  rse_slice u_slice_2 (
    .clk               (clk),
    .rst_n             (slice_reset_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[2]),
    .scan_out          (slice_scan_out[2]),
    .l2_wr_valid       (l2_wr_valid[2]),
    .l2_wr_ready       (l2_wr_ready[2]),
    .l2_wr_data        (l2_wr_data[2 * REC_W +: REC_W]),
    .l2_fl_valid       (l2_fl_valid[2]),
    .l2_fl_ready       (l2_fl_ready[2]),
    .l2_fl_data        (l2_fl_data[2 * REC_W +: REC_W]),
    .cfg_req_valid     (cfg_req_valid[2]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid[2]),
    .cfg_rsp_error     (cfg_rsp_error[2]),
    .cfg_rsp_data      (cfg_rsp_data[2]),
    .walk_start_valid  (walk_start_valid),
    .walk_start_region (walk_start_region),
    .walk_done_valid   (walk_done_valid[2]),
    .walk_done_region  (walk_done_region[2]),
    .iss_valid         (iss_valid[2]),
    .iss_line          (iss_line[2]),
    .iss_region        (iss_region[2]),
    .gnt_valid         (gnt_valid[2]),
    .gnt_tag           (gnt_tag),
    .rei_valid         (rei_valid[2]),
    .rei_tag           (rei_tag),
    .rei_line          (rei_line),
    .rei_free          (rei_free[2])
  );

  rse_slice u_slice_3 (
    .clk               (clk),
    .rst_n             (slice_reset_n),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[3]),
    .scan_out          (slice_scan_out[3]),
    .l2_wr_valid       (l2_wr_valid[3]),
    .l2_wr_ready       (l2_wr_ready[3]),
    .l2_wr_data        (l2_wr_data[3 * REC_W +: REC_W]),
    .l2_fl_valid       (l2_fl_valid[3]),
    .l2_fl_ready       (l2_fl_ready[3]),
    .l2_fl_data        (l2_fl_data[3 * REC_W +: REC_W]),
    .cfg_req_valid     (cfg_req_valid[3]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid[3]),
    .cfg_rsp_error     (cfg_rsp_error[3]),
    .cfg_rsp_data      (cfg_rsp_data[3]),
    .walk_start_valid  (walk_start_valid),
    .walk_start_region (walk_start_region),
    .walk_done_valid   (walk_done_valid[3]),
    .walk_done_region  (walk_done_region[3]),
    .iss_valid         (iss_valid[3]),
    .iss_line          (iss_line[3]),
    .iss_region        (iss_region[3]),
    .gnt_valid         (gnt_valid[3]),
    .gnt_tag           (gnt_tag),
    .rei_valid         (rei_valid[3]),
    .rei_tag           (rei_tag),
    .rei_line          (rei_line),
    .rei_free          (rei_free[3])
  );

endmodule
