module frq_free_pool #(
  parameter int ENTRIES = 256,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               avail_next,
  output logic [INDEX_W-1:0] index,
  input  logic               take,
  input  logic               free_valid,
  input  logic [INDEX_W-1:0] free_index
);

  localparam int GROUPS = ENTRIES / 16;
  localparam int GROUP_W = INDEX_W - 4;

  logic [ENTRIES-1:0] free_q;

  // one-hot decode from a group and an entry predecode
  function automatic logic [ENTRIES-1:0] decode(input logic [INDEX_W-1:0] at);
    logic [GROUPS-1:0] group;
    logic [15:0] entry;
    logic [ENTRIES-1:0] hot;
    group = GROUPS'(1) << at[INDEX_W-1:4];
    entry = 16'd1 << at[3:0];
    for (int i = 0; i < ENTRIES; i++) begin
      hot[i] = group[i / 16] && entry[i % 16];
    end
    return hot;
  endfunction

  // bit i is set when any bit below i is set, as a prefix tree
  function automatic logic [GROUPS-1:0] any_below(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  // group summaries, registered: any free entry, and the first one
  logic [GROUPS-1:0] any_q;
  logic [3:0] first_q [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] entries;
      entries = free_q[g*16 +: 16];
      any_q[g] <= |entries;
      first_q[g] <= '0;
      for (int i = 15; i >= 0; i--) begin
        if (entries[i]) begin
          first_q[g] <= 4'(i);
        end
      end
    end
  end

  // the summaries lag free_q by a cycle, so the group picked last cycle sits out
  logic [GROUPS-1:0] picked_q;
  logic [GROUPS-1:0] open_group;
  logic [GROUPS-1:0] pick_group;
  logic pick_valid;
  logic [INDEX_W-1:0] pick_at;

  assign open_group = any_q & ~picked_q;
  assign pick_group = open_group & ~any_below(open_group);
  assign pick_valid = |open_group;

  always_comb begin
    pick_at = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_at = pick_at | ({INDEX_W{pick_group[g]}} & {GROUP_W'(g), first_q[g]});
    end
  end

  // two prefetched entries, so that the pick depends only on registers and never on this cycle's take,
  // and the bypass of last cycle's free
  logic [1:0] next_valid_q;
  logic [INDEX_W-1:0] next_q [2];
  logic [1:0] next_valid_d;
  logic [INDEX_W-1:0] next_d [2];
  logic bypass_valid_q;
  logic [INDEX_W-1:0] bypass_q;
  logic take_bypass;
  logic take_next;
  logic refill;
  logic returned_q;
  logic [INDEX_W-1:0] returned_at_q;
  logic [GROUPS-1:0] refill_group;
  logic [ENTRIES-1:0] refill_hot;

  assign take_bypass = take && bypass_valid_q;
  assign take_next = take && !bypass_valid_q && next_valid_q[0];
  assign refill = pick_valid && !next_valid_q[1];

  // the entry leaving the vector is cleared from the one-hot group and each group's decoded first entry
  assign refill_group = next_valid_q[1] ? '0 : pick_group;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      refill_hot[i] = refill_group[i / 16] && first_q[i / 16] == 4'(i % 16);
    end
  end

  // the late take selects between the two outcomes, each prepared from registers
  logic [1:0] keep_valid;
  logic [INDEX_W-1:0] keep_next [2];
  logic [1:0] shift_valid;
  logic [INDEX_W-1:0] shift_next;

  assign keep_valid = refill ? {next_valid_q[0], 1'b1} : next_valid_q;
  assign keep_next[0] = (refill && !next_valid_q[0]) ? pick_at : next_q[0];
  assign keep_next[1] = (refill && next_valid_q[0]) ? pick_at : next_q[1];
  assign shift_valid = refill ? next_valid_q : {1'b0, next_valid_q[1]};
  assign shift_next = refill ? pick_at : next_q[1];

  assign next_valid_d = ({2{take_next}} & shift_valid) | ({2{!take_next}} & keep_valid);
  assign next_d[0] = ({INDEX_W{take_next}} & shift_next) | ({INDEX_W{!take_next}} & keep_next[0]);
  // the second entry is empty when a take meets a refill, so it takes the pick either way
  assign next_d[1] = keep_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      next_valid_q <= '0;
      next_q[0] <= '0;
      next_q[1] <= '0;
      bypass_valid_q <= 1'b0;
      bypass_q <= '0;
      returned_q <= 1'b0;
      returned_at_q <= '0;
      picked_q <= '0;
    end else begin
      // an unused bypass entry goes back to the vector a cycle later, away from the late take
      free_q <= (free_q & ~refill_hot) | (returned_q ? decode(returned_at_q) : '0);
      returned_q <= bypass_valid_q && !take_bypass;
      returned_at_q <= bypass_q;
      next_valid_q <= next_valid_d;
      next_q[0] <= next_d[0];
      next_q[1] <= next_d[1];
      bypass_valid_q <= free_valid;
      bypass_q <= free_index;
      picked_q <= refill_group;
    end
  end

  // avail_next is what avail will be in the next cycle, for registered grant conditions
  assign avail_next = rst_n && (next_valid_d[0] || free_valid);
  assign index = bypass_valid_q ? bypass_q : next_q[0];

endmodule
