// Injection tracker

module rse_tracker_ram
  import rse_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic               clk,

  // write at grant
  input  logic               write_enable,
  input  logic [TAG_W-1:0]   write_tag,
  input  logic [LINE_W-1:0]  write_line,
  input  logic [RW-1:0]      write_region,
  input  logic [SLICE_W-1:0] write_slice,

  // re-issue read, data in the next cycle
  input  logic               reissue_read_enable,
  input  logic [TAG_W-1:0]   reissue_read_tag,
  output logic [LINE_W-1:0]  reissue_read_line,
  output logic [SLICE_W-1:0] reissue_read_slice,

  // acknowledgment read, data in the next cycle
  input  logic               ack_read_enable,
  input  logic [TAG_W-1:0]   ack_read_tag,
  output logic [RW-1:0]      ack_read_region,
  output logic [SLICE_W-1:0] ack_read_slice
);

  localparam int WIDTH = 64;
  localparam int ADDR_W = TAG_W - 1;
  localparam int FIELD_W = SLICE_W + RW;
  localparam int USED = LINE_W + 2 * FIELD_W;

  logic [FIELD_W-1:0]          write_field;
  logic [WIDTH-1:0]            write_word;
  logic [1:0][WIDTH-1:0]       write_mask;
  logic [1:0]                  read_enable;
  logic [1:0][ADDR_W-1:0]      read_row;
  logic [1:0][WIDTH-1:0]       read_word;

  logic                        reissue_half;
  logic                        ack_half;
  logic                        ack_slot;
  logic [USED-1:0]             reissue_word;
  logic [2*FIELD_W-1:0]        ack_fields;
  logic [FIELD_W-1:0]          ack_field;

  // Row tag[6:0] of macro tag[7] holds the line of the tag. Every row of
  // both macros also holds {slice, region} of tags {0, row} and {1, row},
  // so the acknowledgment can read the macro that re-issue leaves free.
  assign write_field = {write_slice, write_region};
  assign write_word = {{(WIDTH - USED){1'b0}}, write_field, write_field, write_line};

  // mask the line into its own macro and the field into both
  for (genvar half = 0; half < 2; half++) begin : gen_mask
    assign write_mask[half][LINE_W-1:0] = {LINE_W{write_tag[TAG_W-1] == 1'(half)}};
    assign write_mask[half][LINE_W +: FIELD_W] = {FIELD_W{~write_tag[TAG_W-1]}};
    assign write_mask[half][LINE_W + FIELD_W +: FIELD_W] = {FIELD_W{write_tag[TAG_W-1]}};
    assign write_mask[half][WIDTH-1:USED] = '0;
  end

  // Re-issue reads macro R[7] and the acknowledgment the other one. The
  // choice hangs on the re-issue tag alone, a flop, so the acknowledgment
  // address in A1 sees one mux.
  for (genvar half = 0; half < 2; half++) begin : gen_read
    assign read_enable[half] = reissue_read_tag[TAG_W-1] == 1'(half) ? reissue_read_enable : ack_read_enable;
    assign read_row[half] = reissue_read_tag[TAG_W-1] == 1'(half) ? reissue_read_tag[ADDR_W-1:0] : ack_read_tag[ADDR_W-1:0];
  end

  fakeregfile_128x64 u_tracker_low (
    .rdata_out (read_word[0]),
    .raddr_in  (read_row[0]),
    .ren_in    (read_enable[0]),
    .rclk      (clk),
    .waddr_in  (write_tag[ADDR_W-1:0]),
    .wen_in    (write_enable),
    .wclk      (clk),
    .wdata_in  (write_word),
    .wmask_in  (write_mask[0])
  );

  fakeregfile_128x64 u_tracker_high (
    .rdata_out (read_word[1]),
    .raddr_in  (read_row[1]),
    .ren_in    (read_enable[1]),
    .rclk      (clk),
    .waddr_in  (write_tag[ADDR_W-1:0]),
    .wen_in    (write_enable),
    .wclk      (clk),
    .wdata_in  (write_word),
    .wmask_in  (write_mask[1])
  );

  // remember the macro and slot of each read
  always_ff @(posedge clk) begin
    if (reissue_read_enable) begin
      reissue_half <= reissue_read_tag[TAG_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (ack_read_enable) begin
      ack_half <= ~reissue_read_tag[TAG_W-1];
      ack_slot <= ack_read_tag[TAG_W-1];
    end
  end

  // re-issue output
  assign reissue_word = reissue_half ? read_word[1][USED-1:0] : read_word[0][USED-1:0];
  assign reissue_read_line = reissue_word[LINE_W-1:0];
  assign reissue_read_slice = reissue_half ? reissue_word[LINE_W + FIELD_W + RW +: SLICE_W] : reissue_word[LINE_W + RW +: SLICE_W];

  // acknowledgment output
  assign ack_fields = ack_half ? read_word[1][LINE_W +: 2 * FIELD_W] : read_word[0][LINE_W +: 2 * FIELD_W];
  assign ack_field = ack_slot ? ack_fields[FIELD_W +: FIELD_W] : ack_fields[FIELD_W-1:0];
  assign ack_read_region = ack_field[RW-1:0];
  assign ack_read_slice = ack_field[RW +: SLICE_W];

endmodule
