// L2 write port and skid buffer, W0

module rse_slice_intake import rse_pkg::*; (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // L2 write port
  input  logic             l2_wr_valid,
  output logic             l2_wr_ready,
  input  logic [REC_W-1:0] l2_wr_data,

  // W1 side
  input  logic             block,
  input  logic             take_block,
  input  logic             hold,
  output logic             out_valid,
  output logic [REC_W-1:0] out_record,
  output logic [1:0]       occupancy
);

  localparam int SKID = 2;

  logic             port_seen;
  logic             port_open;
  logic             port_valid;
  logic [REC_W-1:0] port_record;
  logic             port_clk;

  logic [REC_W-1:0] skid_record [SKID];
  logic [1:0]       skid_count;
  logic             skid_head;
  logic             skid_tail;
  logic             skid_empty;
  logic             push;
  logic             pop;
  logic [1:0]       backlog;
  logic             ready_next;

  // Capture the valid pin without reset so that no gate sits before the flop.
  // port_open is low in reset, so a stale value is never taken.
  always_ff @(posedge clk) begin
    port_seen <= l2_wr_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_open <= 1'b0;
    end else begin
      port_open <= l2_wr_ready;
    end
  end

  assign port_valid = port_seen && port_open;

  // port register, loaded while ready is high
  rse_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (l2_wr_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_record <= l2_wr_data;
  end

  // oldest record first: skid head, else the port register
  assign skid_empty = skid_count == 2'd0;
  assign skid_tail = skid_head ^ skid_count[0];
  assign out_valid = (!skid_empty || port_valid) && !hold && !take_block;
  assign out_record = skid_empty ? port_record : skid_record[skid_head];
  assign pop = out_valid && !skid_empty;
  assign push = port_valid && !(out_valid && skid_empty);
  assign occupancy = skid_count + {1'b0, port_valid};

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic             entry_load;
    logic             entry_clk;
    logic [REC_W-1:0] record;

    assign entry_load = push && skid_tail == entry[0];

    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= port_record;
    end

    assign skid_record[entry] = record;
  end

  // Keep ready high only while the skid can take the record in the port
  // register and one more arriving at this edge, with W1 stalled from now on.
  assign backlog = occupancy - {1'b0, out_valid};
  assign ready_next = !block && (backlog == 2'd0 || (backlog == 2'd1 && !l2_wr_ready));

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      l2_wr_ready <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      skid_head <= skid_head ^ pop;
      l2_wr_ready <= ready_next;
    end
  end

endmodule
