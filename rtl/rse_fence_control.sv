// Fence control

module rse_fence_control
  import rse_pkg::*;
#(
  localparam int COUNT_W = TAG_W + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // fence handshake
  input  logic                      fence_req_valid,
  output logic                      fence_req_ready,
  input  logic [RW-1:0]             fence_req_region,
  output logic                      fence_done_valid,
  input  logic                      fence_done_ready,
  output logic [RW-1:0]             fence_done_region,

  // walks in the slices
  output logic                      walk_start_valid,
  output logic [RW-1:0]             walk_start_region,
  input  logic [SLICES-1:0]         walk_done_valid,
  input  logic [SLICES-1:0][RW-1:0] walk_done_region,

  // count changes from grants and from A4
  input  logic                      grant_valid,
  input  logic [RW-1:0]             grant_region,
  input  logic                      release_valid,
  input  logic [REGIONS-1:0]        release_region,

  // status
  output logic [REGIONS-1:0]        fence_pending,
  output logic [SLICES-1:0]         slices_walking
);

  logic                            request_raw_valid;
  logic [RW-1:0]                   request_raw_region;
  logic                            request_ready_seen;
  logic                            request_take;
  logic                            hold_valid;
  logic                            hold_valid_next;
  logic [RW-1:0]                   hold_region;
  logic                            start;

  logic [REGIONS-1:0]              pending;
  logic [REGIONS-1:0][SLICES-1:0]  walks_done;
  logic [REGIONS-1:0][SLICES-1:0]  walks_done_now;
  logic [REGIONS-1:0]              released;
  logic [REGIONS-1:0]              release_ready;
  logic [REGIONS-1:0]              release_set;
  logic [REGIONS-1:0][COUNT_W-1:0] count;
  logic [REGIONS-1:0]              count_zero_next;
  logic [REGIONS-1:0]              increment;
  logic [REGIONS-1:0]              decrement;

  logic [SLICES-1:0]               done_valid;
  logic [SLICES-1:0][RW-1:0]       done_region;

  logic                            output_load;
  logic                            output_sequence;
  logic                            output_seen;
  logic                            consumed;
  logic [REGIONS-1:0]              consumed_mask;
  logic [REGIONS-1:0]              candidates;
  logic                            next_valid;
  logic [RW-1:0]                   next_region;
  logic                            done_ready_seen;
  logic                            done_valid_seen;
  logic [RW-1:0]                   done_region_seen;
  logic                            taken;

  // request port register, captured every cycle
  always_ff @(posedge clk) begin
    request_raw_valid <= fence_req_valid;
    request_raw_region <= fence_req_region;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready_seen <= 1'b0;
    end else begin
      request_ready_seen <= fence_req_ready;
    end
  end

  assign request_take = request_raw_valid & request_ready_seen;

  // The ready flop cannot see a request taken at this edge, so it stays
  // low for a cycle after every cycle in which it was high. A held request
  // keeps it low until the request starts.
  assign start = hold_valid & ~pending[hold_region];
  assign hold_valid_next = request_take | (hold_valid & ~start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      fence_req_ready <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      fence_req_ready <= ~fence_req_ready & ~hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      hold_region <= request_raw_region;
    end
  end

  // walk start to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start_valid <= 1'b0;
    end else begin
      walk_start_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_start_region <= hold_region;
    end
  end

  // walk done ports, captured every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= walk_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_region <= walk_done_region;
  end

  // A4 count update, in place, with zero detect on the new value
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      increment[region] = grant_valid & (grant_region == RW'(region));
      decrement[region] = release_valid & release_region[region];
      if (count[region] == '0) begin
        count_zero_next[region] = increment[region] == decrement[region];
      end else if (count[region] == COUNT_W'(1)) begin
        count_zero_next[region] = decrement[region] & ~increment[region];
      end else begin
        count_zero_next[region] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        if (increment[region] & ~decrement[region]) begin
          count[region] <= count[region] + 1'b1;
        end else if (decrement[region] & ~increment[region]) begin
          count[region] <= count[region] - 1'b1;
        end
      end
    end
  end

  // release once every walk is done and the count is zero
  for (genvar region = 0; region < REGIONS; region++) begin : gen_release
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_walk
      assign walks_done_now[region][slice] = walks_done[region][slice] | (done_valid[slice] & (done_region[slice] == RW'(region)));
    end

    assign release_set[region] = pending[region] & ~released[region] & ~release_ready[region] & (&walks_done_now[region]) & count_zero_next[region];
  end

  // A5: the region loaded at the last edge is masked until its flags clear
  assign consumed = output_sequence ^ output_seen;

  always_comb begin
    consumed_mask = '0;
    if (consumed) begin
      consumed_mask[fence_done_region] = 1'b1;
    end
  end

  assign candidates = release_ready & ~consumed_mask;

  always_comb begin
    next_valid = 1'b0;
    next_region = '0;
    for (int region = REGIONS - 1; region >= 0; region--) begin
      if (candidates[region]) begin
        next_valid = 1'b1;
        next_region = RW'(region);
      end
    end
  end

  assign output_load = ~fence_done_valid | fence_done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_done_valid <= 1'b0;
      output_sequence <= 1'b0;
      output_seen <= 1'b0;
    end else begin
      output_seen <= output_sequence;
      if (output_load) begin
        fence_done_valid <= next_valid;
        output_sequence <= output_sequence ^ next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load & next_valid) begin
      fence_done_region <= next_region;
    end
  end

  // release taken at the last edge
  always_ff @(posedge clk) begin
    done_ready_seen <= fence_done_ready;
    done_region_seen <= fence_done_region;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_seen <= 1'b0;
    end else begin
      done_valid_seen <= fence_done_valid;
    end
  end

  assign taken = done_ready_seen & done_valid_seen;

  // region state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      walks_done <= '0;
      released <= '0;
      release_ready <= '0;
    end else begin
      walks_done <= walks_done_now;
      release_ready <= release_ready | release_set;
      if (consumed) begin
        release_ready[fence_done_region] <= 1'b0;
        released[fence_done_region] <= 1'b1;
      end
      if (taken) begin
        pending[done_region_seen] <= 1'b0;
      end
      if (start) begin
        pending[hold_region] <= 1'b1;
        walks_done[hold_region] <= '0;
        released[hold_region] <= 1'b0;
      end
    end
  end

  assign fence_pending = pending;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_walking
    logic [REGIONS-1:0] walking;

    for (genvar region = 0; region < REGIONS; region++) begin : gen_region
      assign walking[region] = pending[region] & ~walks_done[region][slice];
    end

    assign slices_walking[slice] = |walking;
  end

endmodule
