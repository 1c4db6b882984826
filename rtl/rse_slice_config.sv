// Slice configuration access

module rse_slice_config import rse_pkg::*; (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // configuration port
  input  logic                    cfg_req_valid,
  input  logic                    cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_req_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_req_data,
  output logic                    cfg_rsp_valid,
  output logic                    cfg_rsp_error,
  output logic [CFG_DATA_W-1:0]   cfg_rsp_data,

  // write pipeline
  input  logic [1:0]              w0_occupancy,
  input  logic                    w0_take,
  input  logic                    w1_valid,
  input  logic                    w2_valid,
  input  logic                    hold,
  input  logic                    drop,
  output logic                    block,
  output logic                    take_block,

  // region table
  output logic                    table_write,
  output logic [CFG_ENTRY_W-1:0]  table_entry,
  output logic [CFG_WORD_W-1:0]   table_word,
  output logic [CFG_DATA_W-1:0]   table_data,
  input  logic                    table_busy,
  input  logic                    read_enable,
  input  logic [STREAM_W-1:0]     read_stream,
  input  logic [LINE_W-1:0]       read_base,
  input  logic [LINE_W-1:0]       read_limit,
  input  logic [WORD_INDEX_W-1:0] read_bitmap_base,

  // walker status
  input  logic                    walking,
  input  logic [RW-1:0]           walk_region
);

  localparam int COUNT_W = 16;
  localparam int HIGH_W = LINE_W - CFG_DATA_W;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_GAP,
    WRITE_DRAIN
  } write_state_t;

  logic                   request_seen;
  logic                   pending;
  logic                   active;
  logic                   request_load;
  logic                   request_clk;
  logic                   request_write;
  logic [CFG_ENTRY_W-1:0] request_entry;
  logic [CFG_WORD_W-1:0]  request_word;
  logic [CFG_DATA_W-1:0]  request_data;

  logic                   is_entry;
  logic                   is_nohit;
  logic                   is_status;
  logic                   respond;
  write_state_t           write_state;
  logic                   write_start;
  logic [1:0]             old_records;
  logic                   read_selected;
  logic [CFG_DATA_W-1:0]  read_data;
  logic [CFG_DATA_W-1:0]  entry_words [5];
  logic                   response_clk;

  logic [COUNT_W-1:0]     nohit_count;
  logic                   nohit_clear;
  logic                   nohit_load;
  logic                   nohit_clk;

  // Capture the valid pin without reset so that no gate sits before the flop.
  // It is ignored while the slice is in reset.
  always_ff @(posedge clk) begin
    request_seen <= cfg_req_valid;
  end

  // hold the request until it is answered
  assign active = (request_seen && !reset) || pending;
  assign request_load = !active;

  rse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_entry <= cfg_req_addr[CFG_ADDR_W-1 -: CFG_ENTRY_W];
    request_word <= cfg_req_addr[CFG_WORD_W-1:0];
    request_data <= cfg_req_data;
  end

  // decode the address
  assign is_entry = request_entry < CFG_ENTRY_W'(REGIONS) && request_word < CFG_WORD_W'(5);
  assign is_nohit = request_entry == CFG_ENTRY_W'(STATUS_ENTRY) && request_word == CFG_WORD_W'(0);
  assign is_status = request_entry == CFG_ENTRY_W'(STATUS_ENTRY) && request_word == CFG_WORD_W'(1);

  // A table write holds l2_wr_ready low for two cycles. Records taken
  // before the gap still match the old entry: the write waits until the
  // last of them leaves W2, and the records after the gap wait in W0.
  assign write_start = active && request_write && is_entry && write_state == WRITE_IDLE;
  assign block = write_start || write_state == WRITE_GAP;
  assign take_block = write_state == WRITE_DRAIN && old_records == 2'd0;
  assign table_write = take_block && !w1_valid && (!w2_valid || !hold);
  assign table_entry = request_entry;
  assign table_word = request_word;
  assign table_data = request_data;

  // a table read selects its entry in a cycle in which the walker does not, and answers in the next
  always_comb begin
    if (is_entry && request_write) begin
      respond = table_write;
    end else if (is_entry) begin
      respond = active && read_selected;
    end else begin
      respond = active;
    end
  end

  // entry words as software sees them
  assign entry_words[0] = read_base[CFG_DATA_W-1:0];
  assign entry_words[1] = CFG_DATA_W'(read_base[LINE_W-1 -: HIGH_W]);
  assign entry_words[2] = read_limit[CFG_DATA_W-1:0];
  assign entry_words[3] = CFG_DATA_W'(read_limit[LINE_W-1 -: HIGH_W]);
  assign entry_words[4] = {read_enable, 7'd0, read_stream, 6'd0, read_bitmap_base};

  // select the read word
  always_comb begin
    read_data = '0;
    if (request_write) begin
      read_data = request_data;
    end else if (is_entry) begin
      read_data = entry_words[request_word];
    end else if (is_nohit) begin
      read_data = CFG_DATA_W'(nohit_count);
    end else if (is_status) begin
      read_data = {23'd0, 5'(walk_region), 3'd0, walking};
    end
  end

  // response register
  rse_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_error <= !(is_entry || is_nohit || is_status);
    cfg_rsp_data <= (is_entry || is_nohit || is_status) ? read_data : '0;
  end

  // count the records left in W0 from before the gap
  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= WRITE_IDLE;
      old_records <= 2'd0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_start) begin
            write_state <= WRITE_GAP;
          end
        end
        WRITE_GAP: begin
          old_records <= w0_occupancy - {1'b0, w0_take};
          write_state <= WRITE_DRAIN;
        end
        default: begin
          old_records <= old_records - {1'b0, w0_take};
          if (table_write) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      read_selected <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      pending <= active && !respond;
      read_selected <= active && is_entry && !request_write && !table_busy && !read_selected;
      cfg_rsp_valid <= respond;
    end
  end

  // no-hit counter, saturating, cleared by any write
  assign nohit_clear = respond && request_write && is_nohit;
  assign nohit_load = reset || nohit_clear || (drop && nohit_count != '1);

  rse_clock_gate u_nohit_gate (
    .clk         (clk),
    .enable      (nohit_load),
    .test_enable (scan_en),
    .gated_clk   (nohit_clk)
  );

  always_ff @(posedge nohit_clk) begin
    if (reset || nohit_clear) begin
      nohit_count <= '0;
    end else begin
      nohit_count <= nohit_count + COUNT_W'(1);
    end
  end

endmodule
