// Tag allocator

module rse_tag_allocator
  import rse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // free tag for the next grant
  output logic               free_valid,
  output logic [TAG_W-1:0]   free_tag,
  input  logic               free_take,

  // grant record, one cycle after the grant
  input  logic               record_valid,
  input  logic [TAG_W-1:0]   record_tag,

  // acknowledgment pipe: state of the A2 tag as it will be in A4
  input  logic [TAG_W-1:0]   lookup_tag,
  output logic               lookup_busy,
  output logic [RETRY_W-1:0] lookup_retry,

  // acknowledgment pipe, stage A4
  input  logic [TAG_W-1:0]   check_tag,
  input  logic               release_valid,
  input  logic               refuse_valid,
  input  logic [RETRY_W-1:0] refuse_retry,

  output logic [TAG_W:0]     busy_count
);

  localparam int GROUP_W = TAG_W / 2;
  localparam int GROUPS = 2 ** GROUP_W;
  localparam int GROUP_SIZE = TAGS / GROUPS;

  logic [TAGS-1:0]               busy;
  logic [TAGS-1:0]               reserved;
  logic [TAGS-1:0][RETRY_W-1:0]  retry;
  logic [TAGS-1:0]               available;
  logic [TAGS-1:0]               record_mask;
  logic [TAGS-1:0]               check_mask;
  logic [TAGS-1:0]               pick_mask;
  logic                          lookup_record;
  logic                          lookup_check;

  logic [GROUPS-1:0]             group_free;
  logic [GROUP_W-1:0]            chosen_group;
  logic                          chosen_valid;
  logic [GROUP_W-1:0]            picked_group;
  logic                          picked_valid;
  logic                          launch;
  logic [GROUPS-1:0]             search_groups;
  logic [GROUP_W-1:0]            pick_group;
  logic                          group_found;
  logic [GROUP_SIZE-1:0]         group_bits;
  logic [GROUP_W-1:0]            pick_index;
  logic [GROUPS-1:0]             pick_onehot;
  logic [GROUPS-1:0]             chosen_onehot;
  logic [GROUP_SIZE-1:0]         lower_free;
  logic [GROUP_SIZE-1:0]         index_onehot;
  logic                          pick;
  logic [TAG_W-1:0]              pick_tag;

  logic [TAG_W-1:0]              slot [3];
  logic [1:0]                    slot_count;
  logic [1:0]                    count_after_take;

  // decode the tags that change
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      record_mask[tag] = record_valid & (record_tag == TAG_W'(tag));
      check_mask[tag] = check_tag == TAG_W'(tag);
    end
  end

  // A tag is reserved from the search until its grant record sets it busy,
  // so it is never offered twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      reserved <= '0;
    end else begin
      busy <= record_mask | (busy & ~(check_mask & {TAGS{release_valid}}));
      reserved <= pick_mask | (reserved & ~record_mask);
    end
  end

  // retry counts, cleared at grant and written with A4's new count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (record_mask[tag]) begin
          retry[tag] <= '0;
        end else if (refuse_valid & check_mask[tag]) begin
          retry[tag] <= refuse_retry;
        end
      end
    end
  end

  // Read the tag a cycle ahead and forward the release, refusal and grant
  // that land at the same edge, so A4 needs no 256-way read.
  assign lookup_record = record_valid & (record_tag == lookup_tag);
  assign lookup_check = check_tag == lookup_tag;
  assign lookup_busy = lookup_record | (busy[lookup_tag] & ~(release_valid & lookup_check));

  always_comb begin
    if (lookup_record) begin
      lookup_retry = '0;
    end else if (refuse_valid & lookup_check) begin
      lookup_retry = refuse_retry;
    end else begin
      lookup_retry = retry[lookup_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_count + {{TAG_W{1'b0}}, record_valid} - {{TAG_W{1'b0}}, release_valid};
    end
  end

  // search, first stage: which groups hold a free tag
  assign available = ~busy & ~reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_free[group] <= |available[group * GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  // Second stage: choose a group. The flags are two picks behind, so the
  // groups of those two picks are skipped.
  always_comb begin
    search_groups = group_free;
    if (chosen_valid) begin
      search_groups[chosen_group] = 1'b0;
    end
    if (picked_valid) begin
      search_groups[picked_group] = 1'b0;
    end
    pick_group = '0;
    pick_onehot = '0;
    group_found = 1'b0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (search_groups[group]) begin
        pick_group = GROUP_W'(group);
        pick_onehot = GROUPS'(1) << group;
        group_found = 1'b1;
      end
    end
  end

  assign launch = group_found & ({1'b0, slot_count} + {2'b0, chosen_valid} <= 3'd2);

  // Third stage: the lowest free tag of the chosen group. The group and the
  // index stay one-hot up to the reserved bits, which avoids an encode and
  // decode in series.
  always_comb begin
    group_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_bits = group_bits | (available[group * GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{chosen_onehot[group]}});
    end
  end

  // each bit's own reduction, so the search does not ripple
  always_comb begin
    for (int index = 0; index < GROUP_SIZE; index++) begin
      lower_free[index] = |(group_bits & ((GROUP_SIZE'(1) << index) - 1'b1));
    end
  end

  assign index_onehot = group_bits & ~lower_free;
  assign pick = chosen_valid & (|group_bits);

  always_comb begin
    pick_index = '0;
    for (int index = 0; index < GROUP_SIZE; index++) begin
      pick_index = pick_index | (GROUP_W'(index) & {GROUP_W{index_onehot[index]}});
    end
  end

  assign pick_tag = {chosen_group, pick_index};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      pick_mask[group * GROUP_SIZE +: GROUP_SIZE] = index_onehot & {GROUP_SIZE{pick & chosen_onehot[group]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      picked_valid <= 1'b0;
    end else begin
      chosen_valid <= launch;
      picked_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    chosen_group <= pick_group;
    chosen_onehot <= pick_onehot;
    picked_group <= chosen_group;
  end

  // Three found tags cover a pick in flight while grants leave every cycle.
  assign count_after_take = slot_count - {1'b0, free_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= count_after_take + {1'b0, pick};
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      slot[0] <= slot[1];
      slot[1] <= slot[2];
    end
    if (pick) begin
      slot[count_after_take] <= pick_tag;
    end
  end

  assign free_valid = slot_count != 2'd0;
  assign free_tag = slot[0];

endmodule
