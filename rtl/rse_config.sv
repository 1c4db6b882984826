// Configuration registers

module rse_config
  import rse_pkg::*;
#(
  localparam int OFFSET_W = RING_ADDR_W - 3,
  localparam int DATA_W = RING_W - 2 - RING_ADDR_W,
  localparam int SLICE_W = $clog2(SLICES),
  localparam int COUNT_W = 16,
  localparam int QUARANTINE_W = $clog2(QUARANTINE_CYCLES) + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // access from the ring station
  input  logic                          ring_request,
  input  logic                          ring_write,
  input  logic [OFFSET_W-1:0]           ring_address,
  input  logic [DATA_W-1:0]             ring_write_data,
  output logic                          ring_acknowledge,
  output logic                          ring_error,
  output logic [DATA_W-1:0]             ring_read_data,
  output logic                          core_up,

  // slice configuration buses
  output logic [SLICES-1:0]             cfg_req_valid,
  output logic                          cfg_req_write,
  output logic [CFG_ADDR_W-1:0]         cfg_req_addr,
  output logic [CFG_DATA_W-1:0]         cfg_req_data,
  input  logic [SLICES-1:0]             cfg_rsp_valid,
  input  logic [SLICES-1:0]             cfg_rsp_error,
  input  logic [SLICES-1:0][CFG_DATA_W-1:0] cfg_rsp_data,

  // controls
  output logic                          grant_enable,
  output logic                          quarantine,
  output logic [7:0]                    rate,

  // events from the acknowledgment pipe
  input  logic                          stale_event,
  input  logic                          refuse_event,
  input  logic                          abandon_event,
  input  logic [7:0]                    refuse_code,

  // status
  input  logic [TAG_W:0]                busy_count,
  input  logic [SLICES-1:0]             slices_walking,
  input  logic [REGIONS-1:0]            fence_pending
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SLICE,
    ACCESS_DONE
  } access_state_t;

  // core register offsets
  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] RATE = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] QUAR_LEFT = 4'h3;
  localparam logic [3:0] STALE_COUNT = 4'h4;
  localparam logic [3:0] REFUSE_COUNT = 4'h5;
  localparam logic [3:0] LAST_CODE = 4'h6;
  localparam logic [3:0] ABANDON_COUNT = 4'h7;
  localparam logic [3:0] FENCE_PENDING = 4'h8;

  logic                          request_sync;
  logic [1:0]                    primed;
  logic                          armed;
  access_state_t                 access_state;
  logic                          access_start;
  logic                          capture_clk;
  logic                          access_write;
  logic [OFFSET_W-1:0]           access_address;
  logic [DATA_W-1:0]             access_data;
  logic                          access_slice_space;
  logic                          access_core_space;

  logic                          slice_space;
  logic [SLICE_W-1:0]            access_slice;
  logic                          core_space;
  logic [3:0]                    offset;
  logic                          core_write;
  logic [DATA_W-1:0]             read_value;

  logic [SLICES-1:0]             response_valid;
  logic [SLICES-1:0]             response_error;
  logic [SLICES-1:0][CFG_DATA_W-1:0] response_data;

  logic [QUARANTINE_W-1:0]       quarantine_left;
  logic [QUARANTINE_W-1:0]       quarantine_left_next;
  logic                          end_quarantine;
  logic [COUNT_W-1:0]            stale_count;
  logic [COUNT_W-1:0]            refuse_count;
  logic [COUNT_W-1:0]            abandon_count;
  logic [7:0]                    last_code;

  // core state for the ring domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // ring request
  rse_sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // A request still high from before a core reset must not be served again,
  // so accesses wait until the synchronizer has shown the request low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 2'b00;
      armed <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      if (primed[1] & ~request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign access_start = (access_state == ACCESS_IDLE) & armed & request_sync;

  // capture the held request
  rse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The address space is decoded as the request is captured. Decoded
  // from the captured address, it shared gates with the slice requests
  // and was placed along the whole strip, far from the core registers.
  always_ff @(posedge capture_clk) begin
    access_write <= ring_write;
    access_address <= ring_address;
    access_data <= ring_write_data;
    access_slice_space <= ring_address[OFFSET_W-1];
    access_core_space <= (ring_address[OFFSET_W-1:4] == '0) & (ring_address[3:0] <= FENCE_PENDING);
  end

  // address decode
  assign slice_space = access_slice_space;
  assign access_slice = access_address[CFG_ADDR_W +: SLICE_W];
  assign offset = access_address[3:0];
  assign core_space = access_core_space;
  assign core_write = (access_state == ACCESS_DECODE) & core_space & access_write;

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (offset)
      CTRL: read_value[0] = grant_enable;
      RATE: read_value[7:0] = rate;
      STATUS: begin
        read_value[0] = quarantine;
        read_value[16:8] = busy_count;
        read_value[20:17] = slices_walking;
      end
      QUAR_LEFT: read_value[QUARANTINE_W-1:0] = quarantine_left;
      STALE_COUNT: read_value[COUNT_W-1:0] = stale_count;
      REFUSE_COUNT: read_value[COUNT_W-1:0] = refuse_count;
      LAST_CODE: read_value[7:0] = last_code;
      ABANDON_COUNT: read_value[COUNT_W-1:0] = abandon_count;
      FENCE_PENDING: read_value[REGIONS-1:0] = fence_pending;
      default: read_value = '0;
    endcase
  end

  // slice responses, captured every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= cfg_rsp_error;
    response_data <= cfg_rsp_data;
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ring_acknowledge <= 1'b0;
      cfg_req_valid <= '0;
    end else begin
      cfg_req_valid <= '0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (slice_space) begin
            cfg_req_valid[access_slice] <= 1'b1;
            access_state <= ACCESS_SLICE;
          end else begin
            ring_acknowledge <= 1'b1;
            access_state <= ACCESS_DONE;
          end
        end
        ACCESS_SLICE: begin
          if (response_valid[access_slice]) begin
            ring_acknowledge <= 1'b1;
            access_state <= ACCESS_DONE;
          end
        end
        ACCESS_DONE: begin
          if (!request_sync) begin
            ring_acknowledge <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // answer, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      ring_error <= ~core_space & ~slice_space;
      ring_read_data <= core_space ? read_value : '0;
    end else if ((access_state == ACCESS_SLICE) & response_valid[access_slice]) begin
      ring_error <= response_error[access_slice];
      ring_read_data <= response_data[access_slice];
    end
  end

  // slice request
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_DECODE) & slice_space) begin
      cfg_req_write <= access_write;
      cfg_req_addr <= access_address[CFG_ADDR_W-1:0];
      cfg_req_data <= access_data;
    end
  end

  // quarantine timer
  assign end_quarantine = core_write & (offset == CTRL) & access_data[1];

  always_comb begin
    quarantine_left_next = quarantine_left;
    if (end_quarantine) begin
      quarantine_left_next = '0;
    end else if (quarantine_left != '0) begin
      quarantine_left_next = quarantine_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine_left <= QUARANTINE_W'(QUARANTINE_CYCLES);
      quarantine <= 1'b1;
    end else begin
      quarantine_left <= quarantine_left_next;
      quarantine <= quarantine_left_next != '0;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_enable <= 1'b1;
      rate <= '0;
    end else begin
      if (core_write & (offset == CTRL)) begin
        grant_enable <= access_data[0];
      end
      if (core_write & (offset == RATE)) begin
        rate <= access_data[7:0];
      end
    end
  end

  // counters, cleared by any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
      refuse_count <= '0;
      abandon_count <= '0;
      last_code <= '0;
    end else begin
      if (core_write & (offset == STALE_COUNT)) begin
        stale_count <= '0;
      end else if (stale_event & (stale_count != '1)) begin
        stale_count <= stale_count + 1'b1;
      end
      if (core_write & (offset == REFUSE_COUNT)) begin
        refuse_count <= '0;
      end else if (refuse_event & (refuse_count != '1)) begin
        refuse_count <= refuse_count + 1'b1;
      end
      if (core_write & (offset == ABANDON_COUNT)) begin
        abandon_count <= '0;
      end else if (abandon_event & (abandon_count != '1)) begin
        abandon_count <= abandon_count + 1'b1;
      end
      if (refuse_event) begin
        last_code <= refuse_code;
      end
    end
  end

endmodule
