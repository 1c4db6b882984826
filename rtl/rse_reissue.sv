// Re-issue of refused tags

module rse_reissue
  import rse_pkg::*;
#(
  localparam int SLICE_W = $clog2(SLICES)
) (
  input  logic               clk,
  input  logic               rst_n,

  // A4 outcome for check_tag
  input  logic               check_valid,
  input  logic [TAG_W-1:0]   check_tag,
  input  logic [SLICE_W-1:0] check_slice,
  input  logic               mark_valid,
  input  logic               release_valid,

  // tracker read, data in the next cycle
  output logic               read_request,
  output logic [TAG_W-1:0]   read_tag,
  input  logic [LINE_W-1:0]  read_line,
  input  logic [SLICE_W-1:0] read_slice,

  // issue arbiter
  output logic [SLICES-1:0]  refused_wait,
  output logic               send_request,
  input  logic               send_fire,

  // re-issue ports of the slices
  output logic [SLICES-1:0]  rei_valid,
  output logic [TAG_W-1:0]   rei_tag,
  output logic [LINE_W-1:0]  rei_line,
  input  logic [SLICES-1:0]  rei_free
);

  localparam int GROUP_W = TAG_W / 2;
  localparam int GROUPS = 2 ** GROUP_W;
  localparam int GROUP_SIZE = TAGS / GROUPS;
  localparam int CREDIT_W = $clog2(REISSUE_SLOTS + 1);
  localparam int WAITING_W = TAG_W + 1;

  typedef enum logic [2:0] {
    FIND_GROUP,
    FIND_TAG,
    READ_ENTRY,
    TAKE_ENTRY,
    SEND
  } reissue_state_t;

  logic [TAGS-1:0]                  refused;
  logic [TAGS-1:0]                  check_mask;
  logic [TAGS-1:0]                  send_mask;
  logic [GROUPS-1:0]                group_refused;
  logic                             check_refused;
  logic                             mark_new;
  logic                             mark_dropped;
  logic [SLICES-1:0]                waiting_up;
  logic [SLICES-1:0][1:0]           waiting_down;
  logic [SLICES-1:0][WAITING_W-1:0] waiting;

  reissue_state_t                   state;
  logic [TAG_W-1:0]                 last_tag;
  logic [GROUP_W-1:0]               last_group;
  logic [GROUP_W-1:0]               last_index;
  logic [GROUP_SIZE-1:0]            above_last;
  logic                             last_group_above;
  logic [GROUPS-1:0]                rotated_groups;
  logic [GROUP_W-1:0]               rotated_pick;
  logic                             group_found;
  logic                             next_found;
  logic [GROUP_W-1:0]               next_group;
  logic                             next_above;
  logic [GROUP_W-1:0]               search_group;
  logic [GROUPS-1:0]                search_onehot;
  logic [GROUP_SIZE-1:0]            group_bits;
  logic [GROUP_SIZE-1:0]            lower_bits;
  logic [GROUP_SIZE-1:0]            index_onehot;
  logic                             search_above;
  logic [GROUP_SIZE-1:0]            search_bits;
  logic [GROUP_W-1:0]               pick_index;
  logic                             index_found;

  logic [TAG_W-1:0]                 candidate_tag;
  logic                             candidate_marked;
  logic [LINE_W-1:0]                candidate_line;
  logic [SLICE_W-1:0]               candidate_slice;
  logic                             conflict;

  logic [SLICES-1:0]                free_seen;
  logic [SLICES-1:0][CREDIT_W-1:0]  credit;
  logic                             credit_available;

  // refused marks
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      check_mask[tag] = check_tag == TAG_W'(tag);
      send_mask[tag] = send_fire & (candidate_tag == TAG_W'(tag));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else begin
      refused <= (check_mask & {TAGS{mark_valid}}) | (refused & ~(check_mask & {TAGS{release_valid}}) & ~send_mask);
    end
  end

  // group flags for the search, a cycle behind the marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_refused <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_refused[group] <= |refused[group * GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  // Count the marked tags of each slice, so that grants stop only for the
  // slice that owns one. A second refusal or a release of a marked tag
  // comes only from a faulty fabric, and it must not move the count twice.
  assign check_refused = refused[check_tag];
  assign mark_new = mark_valid & ~check_refused;
  assign mark_dropped = release_valid & check_refused;

  // A release in A4 and a re-issue can meet on one slice, so a count
  // can fall by two in a cycle.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      waiting_up[slice] = mark_new & (check_slice == SLICE_W'(slice));
      waiting_down[slice] = 2'(mark_dropped & (check_slice == SLICE_W'(slice)))
                            + 2'(send_fire & (candidate_slice == SLICE_W'(slice)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        waiting[slice] <= waiting[slice] + WAITING_W'(waiting_up[slice]) - WAITING_W'(waiting_down[slice]);
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_wait
    assign refused_wait[slice] = waiting[slice] != '0;
  end

  // search from the tag after the last one tried
  assign last_group = last_tag[TAG_W-1 -: GROUP_W];
  assign last_index = last_tag[GROUP_W-1:0];

  always_comb begin
    for (int index = 0; index < GROUP_SIZE; index++) begin
      above_last[index] = index > int'(last_index);
    end
  end

  assign last_group_above = |(refused[last_group * GROUP_SIZE +: GROUP_SIZE] & above_last);

  always_comb begin
    rotated_groups = (group_refused >> (last_group + 1'b1)) | (group_refused << (GROUP_W'(GROUPS - 1) - last_group));
    rotated_pick = '0;
    group_found = 1'b0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (rotated_groups[group]) begin
        rotated_pick = GROUP_W'(group);
        group_found = 1'b1;
      end
    end
  end

  // the chosen group is one-hot, and each bit's lower reduction is its own
  always_comb begin
    group_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_bits = group_bits | (refused[group * GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{search_onehot[group]}});
    end
  end

  assign search_bits = group_bits & (search_above ? above_last : '1);

  always_comb begin
    for (int index = 0; index < GROUP_SIZE; index++) begin
      lower_bits[index] = |(search_bits & ((GROUP_SIZE'(1) << index) - 1'b1));
    end
  end

  assign index_onehot = search_bits & ~lower_bits;
  assign index_found = |search_bits;

  always_comb begin
    pick_index = '0;
    for (int index = 0; index < GROUP_SIZE; index++) begin
      pick_index = pick_index | (GROUP_W'(index) & {GROUP_W{index_onehot[index]}});
    end
  end

  // the acknowledgment in A3 may free or mark the candidate at this edge
  assign conflict = check_valid & (check_tag == candidate_tag);
  assign credit_available = credit[candidate_slice] != '0;
  assign send_request = (state == SEND) & candidate_marked & credit_available & ~conflict;

  assign read_request = state == READ_ENTRY;
  assign read_tag = candidate_tag;

  // one candidate at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FIND_GROUP;
      last_tag <= '1;
      candidate_marked <= 1'b0;
    end else begin
      if (release_valid & (check_tag == candidate_tag)) begin
        candidate_marked <= 1'b0;
      end
      case (state)
        FIND_GROUP: begin
          if (next_found) begin
            state <= FIND_TAG;
          end
        end
        FIND_TAG: begin
          if (index_found) begin
            last_tag <= {search_group, pick_index};
            // A release of the picked tag at this edge leaves it unmarked, so
            // a freed tag is never sent and the slice counts stay exact.
            candidate_marked <= ~(release_valid & (check_tag == {search_group, pick_index}));
            state <= READ_ENTRY;
          end else begin
            state <= FIND_GROUP;
          end
        end
        READ_ENTRY: begin
          state <= TAKE_ENTRY;
        end
        TAKE_ENTRY: begin
          state <= SEND;
        end
        SEND: begin
          if (!candidate_marked | !credit_available | send_fire) begin
            state <= FIND_GROUP;
          end
        end
        default: begin
          state <= FIND_GROUP;
        end
      endcase
    end
  end

  // The next group is found every cycle and used a cycle later. A mark
  // cleared meanwhile only sends the search round once more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_found <= 1'b0;
    end else begin
      next_found <= last_group_above | group_found;
    end
  end

  always_ff @(posedge clk) begin
    next_group <= last_group_above ? last_group : last_group + rotated_pick + 1'b1;
    next_above <= last_group_above;
  end

  always_ff @(posedge clk) begin
    if (state == FIND_GROUP) begin
      search_group <= next_group;
      search_onehot <= GROUPS'(1) << next_group;
      search_above <= next_above;
    end
  end

  assign candidate_tag = last_tag;

  always_ff @(posedge clk) begin
    if (state == TAKE_ENTRY) begin
      candidate_line <= read_line;
      candidate_slice <= read_slice;
    end
  end

  // re-issue slots of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= '0;
    end else begin
      free_seen <= rei_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit[slice] <= CREDIT_W'(REISSUE_SLOTS);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (send_fire & (candidate_slice == SLICE_W'(slice))) begin
          credit[slice] <= credit[slice] - 1'b1 + CREDIT_W'(free_seen[slice]);
        end else begin
          credit[slice] <= credit[slice] + CREDIT_W'(free_seen[slice]);
        end
      end
    end
  end

  // re-issue port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rei_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        rei_valid[slice] <= send_fire & (candidate_slice == SLICE_W'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_fire) begin
      rei_tag <= candidate_tag;
      rei_line <= candidate_line;
    end
  end

endmodule
