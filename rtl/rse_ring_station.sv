// Register ring station

module rse_ring_station
  import rse_pkg::*;
#(
  localparam int OFFSET_W = RING_ADDR_W - 3,
  localparam int DATA_W = RING_W - 2 - RING_ADDR_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ring ports
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [RING_W-1:0]   ring_out_data,

  // request to the core, held while core_request is high
  output logic                core_request,
  output logic                core_write,
  output logic [OFFSET_W-1:0] core_address,
  output logic [DATA_W-1:0]   core_write_data,

  // answer from the core, held while core_acknowledge is high
  input  logic                core_acknowledge,
  input  logic                core_error,
  input  logic [DATA_W-1:0]   core_read_data,
  input  logic                core_up
);

  localparam int OP_MSB = RING_W - 1;
  localparam int ADDRESS_LSB = DATA_W;
  localparam int WINDOW_LSB = DATA_W + RING_ADDR_W - 3;

  typedef enum logic {
    SERVICE_IDLE,
    SERVICE_WAIT
  } service_state_t;

  logic                input_valid;
  logic [RING_W-1:0]   input_word;
  logic                input_ready_seen;
  logic                input_take;
  logic                input_is_request;

  logic [1:0]          slot_valid;
  logic [1:0]          slot_request;
  logic                slot0_clk;
  logic                slot1_clk;
  logic [RING_W-1:0]   slot0_word;
  logic [RING_W-1:0]   slot1_word;
  logic                read_slot;
  logic                write_slot;

  logic [RING_W-1:0]   head_word;
  logic [RING_W-1:0]   next_word;
  logic                head_valid;
  logic                head_request;
  logic                next_valid;
  logic                next_request;
  logic [1:0]          slot_valid_next;
  logic [1:0]          slot_request_next;
  logic [1:0]          occupancy_next;
  logic                ready_next;

  logic                output_sequence;
  logic                output_seen;
  logic                consumed;
  logic                output_load;
  logic                offer_valid;
  logic [RING_W-1:0]   offer_word;
  logic                output_clk;

  logic                acknowledge_sync;
  logic                core_up_sync;
  logic [1:0]          primed;
  service_state_t      service_state;
  logic                serve_head;
  logic                raise_request;
  logic                hold_clk;
  logic                response_valid;
  logic                response_error;
  logic [DATA_W-1:0]   response_data;

  // port register, captured every cycle
  always_ff @(posedge clk) begin
    input_valid <= ring_in_valid;
    input_word <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_ready_seen <= 1'b0;
    end else begin
      input_ready_seen <= ring_in_ready;
    end
  end

  assign input_take = input_valid & input_ready_seen;
  assign input_is_request = ~input_word[OP_MSB] & (input_word[WINDOW_LSB +: 3] == RING_WINDOW);

  // two-word buffer
  assign head_valid = slot_valid[read_slot];
  assign head_request = slot_request[read_slot];
  assign next_valid = slot_valid[~read_slot];
  assign next_request = slot_request[~read_slot];

  rse_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (input_take & ~write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  rse_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (input_take & write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_word <= input_word;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_word <= input_word;
  end

  assign head_word = read_slot ? slot1_word : slot0_word;
  assign next_word = read_slot ? slot0_word : slot1_word;

  // the word in the output register left the buffer at the last edge
  assign consumed = output_sequence ^ output_seen;

  always_comb begin
    slot_valid_next = slot_valid;
    slot_request_next = slot_request;
    if (consumed) begin
      slot_valid_next[read_slot] = 1'b0;
    end
    if (input_take) begin
      slot_valid_next[write_slot] = 1'b1;
      slot_request_next[write_slot] = input_is_request;
    end
  end

  // Keep room for a word taken at this edge and one at the next, since the
  // ready flop cannot see either. Ready stays low while a request waits.
  assign occupancy_next = {1'b0, slot_valid_next[0]} + {1'b0, slot_valid_next[1]} + {1'b0, ring_in_ready};
  assign ready_next = (occupancy_next <= 2'd1) & ~|(slot_valid_next & slot_request_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_request <= 2'b00;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_request <= slot_request_next;
      ring_in_ready <= ready_next;
      if (consumed) begin
        read_slot <= ~read_slot;
      end
      if (input_take) begin
        write_slot <= ~write_slot;
      end
    end
  end

  // offer the head, or the word behind it once the head has gone
  always_comb begin
    offer_valid = 1'b0;
    offer_word = head_word;
    if (consumed) begin
      offer_valid = next_valid & ~next_request;
      offer_word = next_word;
    end else if (head_valid) begin
      offer_valid = ~head_request | response_valid;
      if (head_request) begin
        offer_word = {(response_error ? OP_RESP_ERR : OP_RESP_OK), head_word[ADDRESS_LSB +: RING_ADDR_W], response_data};
      end
    end
  end

  // output register, loaded under ring_out_ready
  assign output_load = ~ring_out_valid | ring_out_ready;

  rse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load & offer_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ring_out_data <= offer_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      output_sequence <= 1'b0;
      output_seen <= 1'b0;
    end else begin
      output_seen <= output_sequence;
      if (output_load) begin
        ring_out_valid <= offer_valid;
        output_sequence <= output_sequence ^ offer_valid;
      end
    end
  end

  // core state and acknowledge
  rse_sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  rse_sync_bit u_core_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  // wait until both synchronizers hold real values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // request service
  assign serve_head = head_valid & head_request & ~consumed & ~response_valid & primed[1];
  assign raise_request = (service_state == SERVICE_IDLE) & serve_head & core_up_sync & ~acknowledge_sync;

  rse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (raise_request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_write <= head_word[OP_MSB-1];
    core_address <= head_word[ADDRESS_LSB +: OFFSET_W];
    core_write_data <= head_word[DATA_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_state <= SERVICE_IDLE;
      core_request <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (consumed & head_request) begin
        response_valid <= 1'b0;
      end
      case (service_state)
        SERVICE_IDLE: begin
          if (serve_head & ~core_up_sync) begin
            response_valid <= 1'b1;
            response_error <= 1'b1;
          end else if (raise_request) begin
            core_request <= 1'b1;
            service_state <= SERVICE_WAIT;
          end
        end
        SERVICE_WAIT: begin
          if (acknowledge_sync) begin
            response_valid <= 1'b1;
            response_error <= core_error;
            core_request <= 1'b0;
            service_state <= SERVICE_IDLE;
          end else if (!core_up_sync) begin
            response_valid <= 1'b1;
            response_error <= 1'b1;
            core_request <= 1'b0;
            service_state <= SERVICE_IDLE;
          end
        end
        default: begin
          service_state <= SERVICE_IDLE;
        end
      endcase
    end
  end

  // response data: read data, the written data, or zero on an error
  always_ff @(posedge clk) begin
    if (service_state == SERVICE_IDLE) begin
      if (serve_head & ~core_up_sync) begin
        response_data <= '0;
      end
    end else if (acknowledge_sync) begin
      if (core_error) begin
        response_data <= '0;
      end else if (core_write) begin
        response_data <= core_write_data;
      end else begin
        response_data <= core_read_data;
      end
    end else if (!core_up_sync) begin
      response_data <= '0;
    end
  end

endmodule
