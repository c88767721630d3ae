// -----------------------------------------------------------------------------
// sched_context.sv    Context table and ready bits
// -----------------------------------------------------------------------------

module sched_context
  import sched_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_clear_n,
  input  logic                                         scan_en,

  // Grant
  input  logic [NUM_CONTEXTS-1:0]                      grant,
  input  logic [GROUPS-1:0]                            group_candidate,

  // Credit update
  input  logic                                         update_valid,
  input  logic [CONTEXT_BITS-1:0]                      update_ctx,
  input  logic [CREDIT_BITS-1:0]                       update_spent,
  input  logic [CREDIT_BITS-1:0]                       update_spent_granted,

  // Slot allocation
  input  logic                                         intake_valid,
  input  logic [CONTEXT_BITS-1:0]                      intake_ctx,
  input  logic                                         allocate,
  input  logic                                         allocate_large,

  // Configuration
  input  logic [CLASSES-1:0]                           class_enable,
  input  logic                                         limit_write,
  input  logic                                         class_write,
  input  logic [CONTEXT_BITS-1:0]                      write_ctx,
  input  logic [7:0]                                   write_value,

  // Rendezvous
  input  logic [NUM_CONTEXTS-1:0][RDV_CODE_BITS-1:0]   rdv_state,
  output logic [NUM_CONTEXTS-1:0]                      head_large,

  // Arbiter
  output logic [NUM_CONTEXTS-1:0]                      ready,
  output logic [NUM_CONTEXTS-1:0]                      grantable,
  output logic [NUM_CONTEXTS-1:0][CLASS_BITS-1:0]      ctx_class,
  output logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0]       head,
  output logic [NUM_CONTEXTS-1:0][1:0]                 opcode,

  // Event and intake reads
  output logic [NUM_CONTEXTS-1:0][CREDIT_BITS-1:0]     spent,
  output logic [NUM_CONTEXTS-1:0]                      full,
  output logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0]       tail,

  // Status
  input  logic [CONTEXT_BITS-1:0]                      status_ctx,
  output logic [OCCUPANCY_BITS-1:0]                    status_occupancy,
  output logic [COUNT_BITS-1:0]                        status_credit,
  output logic [1:0]                                   status_rdv,
  output logic [CREDIT_BITS-1:0]                       status_limit,
  output logic [CLASS_BITS-1:0]                        status_class
);

  // ---------------------------------------------------------------------------
  // Group clock gates
  // ---------------------------------------------------------------------------

  // Every enable is a superset of the updates that its group can take in
  // this cycle, formed from registers only. A grant needs a level-1
  // candidate of its group, so the candidate flags cover grants.
  logic [GROUPS-1:0] config_clk;
  logic [GROUPS-1:0] slot_clk;
  logic [GROUPS-1:0] dynamic_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    logic write_here;
    logic intake_here;
    logic update_here;
    logic config_enable;
    logic slot_enable;
    logic dynamic_enable;

    assign write_here     = (limit_write | class_write) & write_ctx[CONTEXT_BITS-1:MEMBER_BITS] == GROUP_BITS'(g);
    assign intake_here    = intake_valid & intake_ctx[CONTEXT_BITS-1:MEMBER_BITS] == GROUP_BITS'(g);
    assign update_here    = update_valid & update_ctx[CONTEXT_BITS-1:MEMBER_BITS] == GROUP_BITS'(g);
    assign config_enable  = ~reset_clear_n | write_here;
    assign slot_enable    = ~reset_clear_n | intake_here;
    assign dynamic_enable = ~reset_clear_n | intake_here | update_here | group_candidate[g];

    sched_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_enable),
      .test_enable (scan_en),
      .gated_clk   (config_clk[g])
    );

    sched_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[g])
    );

    sched_clock_gate u_dynamic_gate (
      .clk         (clk),
      .enable      (dynamic_enable),
      .test_enable (scan_en),
      .gated_clk   (dynamic_clk[g])
    );

    // Every gated flop must see edges during reset
    assert property (@(posedge clk) reset_clear_n || (config_enable && slot_enable && dynamic_enable));
  end

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0][OCCUPANCY_BITS-1:0] occupancy_table;
  logic [NUM_CONTEXTS-1:0][CREDIT_BITS-1:0]    limit_table;

  // The count is kept as spent credits (limit less count), so a limit write
  // leaves it alone and a return never needs the limit.
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    localparam int GROUP = c / GROUP_SIZE;

    logic [CREDIT_BITS-1:0]    spent_q;
    logic [CREDIT_BITS-1:0]    limit_q;
    logic [CLASS_BITS-1:0]     class_q;
    logic [OCCUPANCY_BITS-1:0] occupancy_q;
    logic [SLOT_BITS-1:0]      head_q;
    logic [SLOT_BITS-1:0]      tail_q;
    logic [SLOTS-1:0]          large_q;
    logic                      ready_q;
    logic                      grantable_q;

    // Requests for this context
    logic update_hit;
    logic allocate_hit;
    logic limit_hit;
    logic class_hit;

    assign update_hit   = update_valid & update_ctx == CONTEXT_BITS'(c);
    assign allocate_hit = allocate & intake_ctx == CONTEXT_BITS'(c);
    assign limit_hit    = limit_write & write_ctx == CONTEXT_BITS'(c);
    assign class_hit    = class_write & write_ctx == CONTEXT_BITS'(c);

    // Head descriptor and rendezvous
    logic [SLOT_BITS-1:0] head_next_slot;
    logic                 head_is_large;
    logic                 next_is_large;
    logic                 wait_cts;
    logic                 cts_received;
    logic                 wait_done;
    logic                 send_rts;
    logic                 frees_slot;

    assign head_next_slot = head_q + 1'b1;
    assign head_is_large  = large_q[head_q];
    assign next_is_large  = large_q[head_next_slot];
    assign wait_cts       = rdv_state[c][0];
    assign cts_received   = rdv_state[c][1];
    assign wait_done      = rdv_state[c][2];
    assign send_rts       = rdv_state[c] == RDV_CODE_IDLE & head_is_large;
    assign frees_slot     = ~send_rts;

    always_comb begin
      if (cts_received)
        opcode[c] = OPCODE_DATA;
      else if (send_rts)
        opcode[c] = OPCODE_RTS;
      else
        opcode[c] = OPCODE_EAGER;
    end

    // Credit
    logic [CREDIT_BITS-1:0] spent_plus;
    logic                   credit_left;
    logic                   credit_left_granted;
    logic [CREDIT_BITS-1:0] spent_idle;
    logic [CREDIT_BITS-1:0] spent_granted;

    // A limit write takes effect on the ready bits in its own cycle: both
    // credit terms compare against the written value.
    logic [CREDIT_BITS-1:0] limit_next;

    assign limit_next          = limit_hit ? write_value : limit_q;
    assign spent_plus          = spent_q + 1'b1;
    assign credit_left         = spent_q < limit_next;
    assign credit_left_granted = {1'b0, spent_q} + 1'b1 < {1'b0, limit_next};
    assign spent_idle          = update_hit ? update_spent : spent_q;
    assign spent_granted       = update_hit ? update_spent_granted : spent_plus;

    // Ring
    logic [OCCUPANCY_BITS-1:0] occupancy_idle;
    logic [OCCUPANCY_BITS-1:0] occupancy_granted;
    logic [SLOT_BITS-1:0]      head_granted;

    assign occupancy_idle    = allocate_hit ? occupancy_q + 1'b1 : occupancy_q;
    assign occupancy_granted = !frees_slot  ? occupancy_idle
                             : allocate_hit ? occupancy_q
                             :                occupancy_q - 1'b1;
    assign head_granted      = frees_slot ? head_next_slot : head_q;

    // Ready without and with a grant in this cycle, from the present state,
    // this cycle's allocation and this cycle's limit write. Returns, events
    // and the other configuration writes are left out. They only add
    // readiness, so the bits may trail them by a cycle but never run ahead.
    logic enabled;
    logic into_empty;
    logic behind_head;
    logic head_large_idle;
    logic head_large_granted;
    logic ready_idle;
    logic ready_granted;
    logic fresh_granted;

    assign enabled            = class_enable[class_q];
    assign into_empty         = allocate_hit & occupancy_q == '0;
    assign behind_head        = allocate_hit & occupancy_q == OCCUPANCY_BITS'(1);
    assign head_large_idle    = into_empty ? allocate_large : head_is_large;
    assign head_large_granted = behind_head ? allocate_large : next_is_large;

    assign ready_idle    = (occupancy_q != '0 | allocate_hit)
                         & credit_left
                         & enabled
                         & ~wait_cts
                         & ~(wait_done & head_large_idle);
    assign ready_granted = (frees_slot ? occupancy_q > OCCUPANCY_BITS'(1) | allocate_hit : 1'b1)
                         & credit_left_granted
                         & enabled
                         & ~send_rts
                         & ~((cts_received | wait_done) & head_large_granted);
    assign fresh_granted = behind_head & frees_slot;

    // The ready bit lets level 1 pick a context whose head was allocated in
    // this cycle. The grantable bit holds such a head back for one cycle, so
    // that a slot is granted two cycles after its push at the earliest.
    always_ff @(posedge clk) begin
      if (grant[c]) begin
        ready_q     <= reset_clear_n & ready_granted;
        grantable_q <= reset_clear_n & ready_granted & ~fresh_granted;
      end else begin
        ready_q     <= reset_clear_n & ready_idle;
        grantable_q <= reset_clear_n & ready_idle & ~into_empty;
      end
    end

    always_ff @(posedge dynamic_clk[GROUP]) begin
      if (grant[c]) begin
        spent_q     <= reset_clear_n ? spent_granted : '0;
        occupancy_q <= reset_clear_n ? occupancy_granted : '0;
        head_q      <= reset_clear_n ? head_granted : '0;
      end else begin
        spent_q     <= reset_clear_n ? spent_idle : '0;
        occupancy_q <= reset_clear_n ? occupancy_idle : '0;
        head_q      <= reset_clear_n ? head_q : '0;
      end
    end

    always_ff @(posedge dynamic_clk[GROUP]) begin
      if (!reset_clear_n)
        tail_q <= '0;
      else if (allocate_hit)
        tail_q <= tail_q + 1'b1;
    end

    // Slot flags are not cleared. A slot is written when it is allocated,
    // before it can become the head of a non-empty ring.
    always_ff @(posedge slot_clk[GROUP]) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_hit && tail_q == SLOT_BITS'(s))
          large_q[s] <= allocate_large;
      end
    end

    // Configuration
    always_ff @(posedge config_clk[GROUP]) begin
      if (!reset_clear_n) begin
        limit_q <= '0;
        class_q <= '0;
      end else begin
        if (limit_hit)
          limit_q <= write_value;
        if (class_hit)
          class_q <= write_value[CLASS_BITS-1:0];
      end
    end

    // Outputs
    assign ready[c]      = ready_q;
    assign grantable[c]  = grantable_q;
    assign ctx_class[c]  = class_q;
    assign head[c]       = head_q;
    assign head_large[c] = head_is_large;
    assign spent[c]      = spent_q;
    assign full[c]       = occupancy_q[OCCUPANCY_BITS-1];
    assign tail[c]       = tail_q;

    assign occupancy_table[c] = occupancy_q;
    assign limit_table[c]     = limit_q;

    // Checks
    assert property (@(posedge clk) disable iff (!reset_clear_n) !grant[c] || spent_q < limit_q);
    assert property (@(posedge clk) disable iff (!reset_clear_n) !grant[c] || occupancy_q != '0);
    assert property (@(posedge clk) disable iff (!reset_clear_n) !grant[c] || !wait_cts);
    assert property (@(posedge clk) disable iff (!reset_clear_n) !grant[c] || !(wait_done && head_is_large));
    assert property (@(posedge clk) disable iff (!reset_clear_n) !allocate_hit || !occupancy_q[OCCUPANCY_BITS-1]);
  end

  // ---------------------------------------------------------------------------
  // Status read
  // ---------------------------------------------------------------------------

  // The read is split at the group boundary. Each group registers the entry
  // of its member named by status_ctx, next to its own state, and the group
  // is chosen after the register. A flat 128-to-1 read let synthesis pair
  // contexts of distant groups at its first levels, and its trees made the
  // largest share of the wiring over the context table.
  logic [GROUPS-1:0][OCCUPANCY_BITS-1:0] group_occupancy;
  logic [GROUPS-1:0][CREDIT_BITS-1:0]    group_spent;
  logic [GROUPS-1:0][CREDIT_BITS-1:0]    group_limit;
  logic [GROUPS-1:0][CLASS_BITS-1:0]     group_class;
  logic [GROUPS-1:0][RDV_CODE_BITS-1:0]  group_rdv;

  for (genvar g = 0; g < GROUPS; g++) begin : g_status
    logic [OCCUPANCY_BITS-1:0] member_occupancy;
    logic [CREDIT_BITS-1:0]    member_spent;
    logic [CREDIT_BITS-1:0]    member_limit;
    logic [CLASS_BITS-1:0]     member_class;
    logic [RDV_CODE_BITS-1:0]  member_rdv;

    always_comb begin
      member_occupancy = '0;
      member_spent     = '0;
      member_limit     = '0;
      member_class     = '0;
      member_rdv       = '0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        member_occupancy = member_occupancy | (occupancy_table[g * GROUP_SIZE + m]
                           & {OCCUPANCY_BITS{status_ctx[MEMBER_BITS-1:0] == MEMBER_BITS'(m)}});
        member_spent     = member_spent     | (spent[g * GROUP_SIZE + m]
                           & {CREDIT_BITS{status_ctx[MEMBER_BITS-1:0] == MEMBER_BITS'(m)}});
        member_limit     = member_limit     | (limit_table[g * GROUP_SIZE + m]
                           & {CREDIT_BITS{status_ctx[MEMBER_BITS-1:0] == MEMBER_BITS'(m)}});
        member_class     = member_class     | (ctx_class[g * GROUP_SIZE + m]
                           & {CLASS_BITS{status_ctx[MEMBER_BITS-1:0] == MEMBER_BITS'(m)}});
        member_rdv       = member_rdv       | (rdv_state[g * GROUP_SIZE + m]
                           & {RDV_CODE_BITS{status_ctx[MEMBER_BITS-1:0] == MEMBER_BITS'(m)}});
      end
    end

    always_ff @(posedge clk) begin
      group_occupancy[g] <= member_occupancy;
      group_spent[g]     <= member_spent;
      group_limit[g]     <= member_limit;
      group_class[g]     <= member_class;
      group_rdv[g]       <= member_rdv;
    end
  end

  // The group part of status_ctx is held for the whole access, so it still
  // names the same context one cycle after the group registers.
  logic [GROUP_BITS-1:0]     status_group;
  logic [OCCUPANCY_BITS-1:0] pick_occupancy;
  logic [CREDIT_BITS-1:0]    pick_spent;
  logic [CREDIT_BITS-1:0]    pick_limit;
  logic [CLASS_BITS-1:0]     pick_class;
  logic [RDV_CODE_BITS-1:0]  pick_rdv;

  assign status_group = status_ctx[CONTEXT_BITS-1:MEMBER_BITS];

  always_comb begin
    pick_occupancy = '0;
    pick_spent     = '0;
    pick_limit     = '0;
    pick_class     = '0;
    pick_rdv       = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_occupancy = pick_occupancy | (group_occupancy[g] & {OCCUPANCY_BITS{status_group == GROUP_BITS'(g)}});
      pick_spent     = pick_spent     | (group_spent[g] & {CREDIT_BITS{status_group == GROUP_BITS'(g)}});
      pick_limit     = pick_limit     | (group_limit[g] & {CREDIT_BITS{status_group == GROUP_BITS'(g)}});
      pick_class     = pick_class     | (group_class[g] & {CLASS_BITS{status_group == GROUP_BITS'(g)}});
      pick_rdv       = pick_rdv       | (group_rdv[g] & {RDV_CODE_BITS{status_group == GROUP_BITS'(g)}});
    end
  end

  logic [1:0] pick_rdv_view;

  always_comb begin
    case (pick_rdv)
      RDV_CODE_WAIT_CTS:     pick_rdv_view = RDV_WAIT_CTS;
      RDV_CODE_CTS_RECEIVED: pick_rdv_view = RDV_CTS_RECEIVED;
      RDV_CODE_WAIT_DONE:    pick_rdv_view = RDV_WAIT_DONE;
      default:               pick_rdv_view = RDV_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    status_occupancy <= pick_occupancy;
    status_credit    <= {1'b0, pick_limit} - {1'b0, pick_spent};
    status_rdv       <= pick_rdv_view;
    status_limit     <= pick_limit;
    status_class     <= pick_class;
  end

endmodule
