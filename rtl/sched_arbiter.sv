// -----------------------------------------------------------------------------
// sched_arbiter.sv    Two-level arbiter with class weights
// -----------------------------------------------------------------------------

module sched_arbiter
  import sched_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_clear_n,

  // Context table
  input  logic [NUM_CONTEXTS-1:0]                  ready,
  input  logic [NUM_CONTEXTS-1:0]                  grantable,
  input  logic [NUM_CONTEXTS-1:0][CLASS_BITS-1:0]  ctx_class,
  input  logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0]   head,
  input  logic [NUM_CONTEXTS-1:0][1:0]             opcode,

  // Configuration
  input  logic [CLASSES*WEIGHT_BITS-1:0]           class_weight,

  // Grant
  input  logic                                     grant_admit,
  output logic [NUM_CONTEXTS-1:0]                  grant,
  output logic [GROUPS-1:0]                        group_candidate,
  output logic                                     grant_valid,
  output logic [CONTEXT_BITS-1:0]                  grant_ctx,
  output logic [SLOT_BITS-1:0]                     grant_slot,
  output logic [1:0]                               grant_opcode,
  output logic [CLASS_BITS-1:0]                    grant_class
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // The priority functions below are written as one AND term per output over
  // all lower requests, and the selects as masked ORs. Written as loops with
  // an early exit they synthesize to ripple chains across the whole width.

  // Index of the lowest set member of a group
  function automatic logic [MEMBER_BITS-1:0] lowest_member(input logic [GROUP_SIZE-1:0] members);
    logic [GROUP_SIZE-1:0] lowest;
    lowest_member = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      lowest[i]     = members[i] & (members & GROUP_SIZE'((1 << i) - 1)) == '0;
      lowest_member = lowest_member | (MEMBER_BITS'(i) & {MEMBER_BITS{lowest[i]}});
    end
  endfunction

  // One-hot of the lowest set request
  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] requests);
    for (int g = 0; g < GROUPS; g++)
      lowest_group[g] = requests[g] & (requests & GROUPS'((1 << g) - 1)) == '0;
  endfunction

  function automatic logic [CLASSES-1:0] lowest_class(input logic [CLASSES-1:0] requests);
    for (int k = 0; k < CLASSES; k++)
      lowest_class[k] = requests[k] & (requests & CLASSES'((1 << k) - 1)) == '0;
  endfunction

  // One-hot of the first set request at or after start, wrapping
  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0]     requests,
                                                    input logic [GROUP_BITS-1:0] start);
    logic [GROUPS-1:0] upper;
    for (int g = 0; g < GROUPS; g++)
      upper[g] = requests[g] & GROUP_BITS'(g) >= start;
    return upper != '0 ? lowest_group(upper) : lowest_group(requests);
  endfunction

  function automatic logic [CLASSES-1:0] first_class(input logic [CLASSES-1:0]    requests,
                                                     input logic [CLASS_BITS-1:0] start);
    logic [CLASSES-1:0] upper;
    for (int k = 0; k < CLASSES; k++)
      upper[k] = requests[k] & CLASS_BITS'(k) >= start;
    return upper != '0 ? lowest_class(upper) : lowest_class(requests);
  endfunction

  // ---------------------------------------------------------------------------
  // Level 1: one candidate per group and class
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][CLASSES-1:0][MEMBER_BITS-1:0] candidate;
  logic [GROUPS-1:0][CLASSES-1:0]                  candidate_valid;
  logic [GROUPS-1:0][CLASSES-1:0]                  taken;

  // Both picks come from registered ready bits. The taken case starts after
  // the candidate and reaches it last, so a lone ready context stays the
  // candidate. Level 2 checks it against the grantable bit, which already
  // includes the effect of the grant.
  for (genvar g = 0; g < GROUPS; g++) begin : g_level1
    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      logic [GROUP_SIZE-1:0]  members;
      logic [GROUP_SIZE-1:0]  from_candidate;
      logic [GROUP_SIZE-1:0]  past_candidate;
      logic [MEMBER_BITS-1:0] pick_kept;
      logic [MEMBER_BITS-1:0] pick_taken;

      for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_member
        assign members[i] = ready[g*GROUP_SIZE + i] & ctx_class[g*GROUP_SIZE + i] == CLASS_BITS'(k);
      end

      assign from_candidate = members & ({GROUP_SIZE{1'b1}} << candidate[g][k]);
      assign past_candidate = from_candidate & ~(GROUP_SIZE'(1) << candidate[g][k]);

      assign pick_kept  = from_candidate != '0 ? lowest_member(from_candidate) : lowest_member(members);
      assign pick_taken = past_candidate != '0 ? lowest_member(past_candidate) : lowest_member(members);

      always_ff @(posedge clk) begin
        if (taken[g][k])
          candidate[g][k] <= reset_clear_n ? pick_taken : '0;
        else
          candidate[g][k] <= reset_clear_n ? pick_kept : '0;
        candidate_valid[g][k] <= reset_clear_n & |members;
      end
    end

    assign group_candidate[g] = |candidate_valid[g];
  end

  // ---------------------------------------------------------------------------
  // Level 2: class by budget, group by round robin
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][CLASSES-1:0]  candidate_ok;
  logic [CLASSES-1:0][GROUPS-1:0]  class_groups;
  logic [CLASSES-1:0]              class_has;

  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      assign candidate_ok[g][k] = candidate_valid[g][k] & grantable[g*GROUP_SIZE + int'(candidate[g][k])];
      assign class_groups[k][g] = candidate_ok[g][k];
    end
  end

  for (genvar k = 0; k < CLASSES; k++) begin : g_has
    assign class_has[k] = |class_groups[k];
  end

  // Class choice
  logic [CLASSES-1:0][WEIGHT_BITS-1:0] budget;
  logic [CLASS_BITS-1:0]               class_pointer;
  logic [CLASS_BITS-1:0]               reload_pointer;
  logic [CLASSES-1:0]                  budget_left;
  logic [CLASSES-1:0]                  eligible;
  logic                                reload;
  logic [CLASSES-1:0]                  class_pick;
  logic                                granting;

  for (genvar k = 0; k < CLASSES; k++) begin : g_budget_left
    assign budget_left[k] = budget[k] != '0;
  end

  assign eligible   = class_has & budget_left;
  assign reload     = eligible == '0;
  logic [CLASSES-1:0] pick_eligible;
  logic [CLASSES-1:0] pick_any;

  // Budget grants take the eligible classes in turn from the class after the
  // last grant. Reload grants take the classes with a ready context in turn
  // from the class after the last reload grant, so budget grants between
  // reloads do not decide which class a reload serves.
  assign pick_eligible = first_class(eligible, class_pointer);
  assign pick_any      = first_class(class_has, reload_pointer);
  assign class_pick    = reload ? pick_any : pick_eligible;
  assign granting   = grant_admit & class_has != '0;

  // Group choice, one per class in parallel
  logic [CLASSES-1:0][GROUP_BITS-1:0] group_pointer;
  logic [CLASSES-1:0][GROUPS-1:0]     group_pick;

  for (genvar k = 0; k < CLASSES; k++) begin : g_group_pick
    assign group_pick[k] = first_group(class_groups[k], group_pointer[k]);
  end

  // Grant to group, class and context
  for (genvar g = 0; g < GROUPS; g++) begin : g_grant
    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      assign taken[g][k] = grant_admit & class_pick[k] & group_pick[k][g];
    end

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_member
      always_comb begin
        grant[g*GROUP_SIZE + i] = 1'b0;
        for (int k = 0; k < CLASSES; k++)
          grant[g*GROUP_SIZE + i] = grant[g*GROUP_SIZE + i] | (taken[g][k] & candidate[g][k] == MEMBER_BITS'(i));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant fields
  // ---------------------------------------------------------------------------

  // Each class forms the fields of its chosen group while the class choice
  // settles, and the class pick selects last.
  logic [CLASSES-1:0][CONTEXT_BITS-1:0] class_ctx;
  logic [CLASSES-1:0][SLOT_BITS-1:0]    class_slot;
  logic [CLASSES-1:0][1:0]              class_opcode;

  logic [GROUPS-1:0][CLASSES-1:0][SLOT_BITS-1:0] candidate_slot;
  logic [GROUPS-1:0][CLASSES-1:0][1:0]           candidate_opcode;

  for (genvar g = 0; g < GROUPS; g++) begin : g_fields
    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      assign candidate_slot[g][k]   = head[g*GROUP_SIZE + int'(candidate[g][k])];
      assign candidate_opcode[g][k] = opcode[g*GROUP_SIZE + int'(candidate[g][k])];
    end
  end

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      class_ctx[k]    = '0;
      class_slot[k]   = '0;
      class_opcode[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        class_ctx[k]    = class_ctx[k]    | ({GROUP_BITS'(g), candidate[g][k]} & {CONTEXT_BITS{group_pick[k][g]}});
        class_slot[k]   = class_slot[k]   | (candidate_slot[g][k] & {SLOT_BITS{group_pick[k][g]}});
        class_opcode[k] = class_opcode[k] | (candidate_opcode[g][k] & {2{group_pick[k][g]}});
      end
    end
  end

  always_comb begin
    grant_ctx    = '0;
    grant_slot   = '0;
    grant_opcode = '0;
    grant_class  = '0;
    for (int k = 0; k < CLASSES; k++) begin
      grant_ctx    = grant_ctx    | (class_ctx[k] & {CONTEXT_BITS{class_pick[k]}});
      grant_slot   = grant_slot   | (class_slot[k] & {SLOT_BITS{class_pick[k]}});
      grant_opcode = grant_opcode | (class_opcode[k] & {2{class_pick[k]}});
      grant_class  = grant_class  | (CLASS_BITS'(k) & {CLASS_BITS{class_pick[k]}});
    end
  end

  assign grant_valid = granting;

  // ---------------------------------------------------------------------------
  // Level 2 state
  // ---------------------------------------------------------------------------

  // A reload fills every budget from its weight and charges the grant to the
  // reloaded budget of its class, which stays at 0 for a weight of 0.
  for (genvar k = 0; k < CLASSES; k++) begin : g_class_state
    logic [WEIGHT_BITS-1:0] weight;
    logic [WEIGHT_BITS-1:0] weight_charged;
    logic [WEIGHT_BITS-1:0] budget_charged;
    logic [GROUP_BITS-1:0]  group_after;

    assign weight         = class_weight[k*WEIGHT_BITS +: WEIGHT_BITS];
    assign weight_charged = weight == '0 ? '0 : weight - 1'b1;
    assign budget_charged = budget[k] - 1'b1;

    always_comb begin
      group_after = '0;
      for (int g = 0; g < GROUPS; g++)
        group_after = group_after | (GROUP_BITS'((g + 1) % GROUPS) & {GROUP_BITS{group_pick[k][g]}});
    end

    always_ff @(posedge clk) begin
      if (!reset_clear_n)
        budget[k] <= '0;
      else if (granting && reload)
        budget[k] <= class_pick[k] ? weight_charged : weight;
      else if (granting && class_pick[k])
        budget[k] <= budget_charged;
    end

    always_ff @(posedge clk) begin
      if (!reset_clear_n)
        group_pointer[k] <= '0;
      else if (granting && class_pick[k])
        group_pointer[k] <= group_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_clear_n)
      class_pointer <= '0;
    else if (granting)
      class_pointer <= grant_class + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_clear_n)
      reload_pointer <= '0;
    else if (granting && reload)
      reload_pointer <= grant_class + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_clear_n) (grant & (grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!reset_clear_n) (grant != '0) == granting);
  assert property (@(posedge clk) disable iff (!reset_clear_n) (grant & ~grantable) == '0);

endmodule
