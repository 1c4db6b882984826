// Issue request queue

module rse_issue_queue
  import rse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [LINE_W-1:0] push_line,
  input  logic [RW-1:0]     push_region,

  input  logic              pop,
  output logic              head_valid,
  output logic [LINE_W-1:0] head_line,
  output logic [RW-1:0]     head_region
);

  localparam int DEPTH = ISSUE_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = LINE_W + RW;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_next;
  logic [ENTRY_W-1:0]   entry [DEPTH];

  // entries, each behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] word;

    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_region, push_line};
    end

    assign entry[index] = word;
  end

  // pointers and fill
  assign count_next = count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign {head_region, head_line} = entry[read_pointer];

endmodule
