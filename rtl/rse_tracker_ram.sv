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

  // read, data in the next cycle
  input  logic               read_enable,
  input  logic [TAG_W-1:0]   read_tag,
  output logic [LINE_W-1:0]  read_line,
  output logic [RW-1:0]      read_region,
  output logic [SLICE_W-1:0] read_slice
);

  localparam int WIDTH = 64;
  localparam int USED = LINE_W + RW + SLICE_W;

  logic [WIDTH-1:0] write_word;
  logic [WIDTH-1:0] low_word;
  logic [WIDTH-1:0] high_word;
  logic [WIDTH-1:0] read_word;
  logic             read_high;

  // entry layout
  assign write_word = {{(WIDTH - USED){1'b0}}, write_slice, write_region, write_line};

  // tag[7] picks the macro, tag[6:0] the entry
  fakeregfile_128x64 u_tracker_low (
    .rdata_out (low_word),
    .raddr_in  (read_tag[TAG_W-2:0]),
    .ren_in    (read_enable & ~read_tag[TAG_W-1]),
    .rclk      (clk),
    .waddr_in  (write_tag[TAG_W-2:0]),
    .wen_in    (write_enable & ~write_tag[TAG_W-1]),
    .wclk      (clk),
    .wdata_in  (write_word),
    .wmask_in  ({WIDTH{1'b1}})
  );

  fakeregfile_128x64 u_tracker_high (
    .rdata_out (high_word),
    .raddr_in  (read_tag[TAG_W-2:0]),
    .ren_in    (read_enable & read_tag[TAG_W-1]),
    .rclk      (clk),
    .waddr_in  (write_tag[TAG_W-2:0]),
    .wen_in    (write_enable & write_tag[TAG_W-1]),
    .wclk      (clk),
    .wdata_in  (write_word),
    .wmask_in  ({WIDTH{1'b1}})
  );

  // remember which macro was read, so the output holds between reads
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_high <= read_tag[TAG_W-1];
    end
  end

  assign read_word = read_high ? high_word : low_word;
  assign read_line = read_word[LINE_W-1:0];
  assign read_region = read_word[LINE_W +: RW];
  assign read_slice = read_word[LINE_W + RW +: SLICE_W];

endmodule
