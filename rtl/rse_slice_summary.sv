// Row summary vectors

module rse_slice_summary import rse_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // set by W5, cleared after a walker read
  input  logic                    set_valid,
  input  logic [BANK_W-1:0]       set_bank,
  input  logic [ROW_W-1:0]        set_row,
  input  logic                    clear_valid,
  input  logic [BANK_W-1:0]       clear_bank,
  input  logic [ROW_W-1:0]        clear_row,

  // W3 lookup, with the row decoded in two one-hot halves
  input  logic [BANK_W-1:0]       lookup_bank,
  input  logic [ROW_GROUPS-1:0]   lookup_group,
  input  logic [ROW_GROUP-1:0]    lookup_row,
  output logic                    lookup_dirty,

  // walker scan, one group of words per cycle
  input  logic [SCAN_GROUP_W-1:0] scan_group,
  output logic [SCAN_WORDS-1:0]   scan_dirty
);

  localparam int GATE_ROWS = ROW_GROUP;
  localparam int GATE_W = ROW_GROUP_W;
  localparam int GATES = ROW_GROUPS;
  localparam int GROUP_ROWS = SCAN_WORDS / BANKS;
  localparam int GROUP_ROW_W = $clog2(GROUP_ROWS);

  logic [BANKS*ROWS-1:0] dirty;
  logic [GATE_ROWS-1:0]  set_low;
  logic [GATE_ROWS-1:0]  clear_low;
  logic [BANKS-1:0]      bank_dirty;

  // decode the row within a gate group
  assign set_low = GATE_ROWS'(1) << set_row[GATE_W-1:0];
  assign clear_low = GATE_ROWS'(1) << clear_row[GATE_W-1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [GATES-1:0] group_dirty;

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      logic                 set_here;
      logic                 clear_here;
      logic                 rows_load;
      logic                 rows_clk;
      logic [GATE_ROWS-1:0] rows;

      assign set_here = set_valid && set_bank == BANK_W'(bank) && set_row[ROW_W-1:GATE_W] == (ROW_W - GATE_W)'(gate);
      assign clear_here = clear_valid && clear_bank == BANK_W'(bank) && clear_row[ROW_W-1:GATE_W] == (ROW_W - GATE_W)'(gate);
      assign rows_load = reset | set_here | clear_here;

      rse_clock_gate u_rows_gate (
        .clk         (clk),
        .enable      (rows_load),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
      );

      // a set and a clear can meet in one group, never on one row
      always_ff @(posedge rows_clk) begin
        if (reset) begin
          rows <= '0;
        end else begin
          rows <= (rows & ~({GATE_ROWS{clear_here}} & clear_low)) | ({GATE_ROWS{set_here}} & set_low);
        end
      end

      assign dirty[bank*ROWS + gate*GATE_ROWS +: GATE_ROWS] = rows;
      assign group_dirty[gate] = (rows & lookup_row) != '0;
    end

    assign bank_dirty[bank] = (group_dirty & lookup_group) != '0;
  end

  // AND-OR lookup keeps the select fanout low
  assign lookup_dirty = bank_dirty[lookup_bank];

  // word w of a group is row {group, w[3:2]} of bank w[1:0]
  for (genvar word = 0; word < SCAN_WORDS; word++) begin : g_scan
    localparam int BANK = word % BANKS;
    localparam int ROW_LOW = word / BANKS;

    assign scan_dirty[word] = dirty[{BANK_W'(BANK), scan_group, GROUP_ROW_W'(ROW_LOW)}];
  end

endmodule
