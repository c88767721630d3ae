// -----------------------------------------------------------------------------
// sched_tb.sv    Self-checking top-level testbench of the send scheduler
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sched_tb;

  import sched_pkg::*;
  import sched_ref::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  period_ns     = 1.176;
  real  cfg_period_ns = 10.0;
  logic clk           = 1'b0;
  logic clk_cfg       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The offset keeps the two clocks from sharing edges at any time in a run.
  // Edges are counted before they are made, so that a process woken by one
  // can tell its time in ps ($realtime gives whole ns in Verilator).
  real    cfg_start_ns = 3.1416;
  longint cfg_edges    = 0;

  initial begin
    #(cfg_start_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_edges++;
      clk_cfg = ~clk_cfg;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        rst_n        = 1'b0;
  logic        rst_cfg_n    = 1'b0;
  logic        desc_valid   = 1'b0;
  logic [7:0]  desc_ctx     = '0;
  logic [63:0] desc_data    = '0;
  logic        desc_ready;
  logic        credit_valid = 1'b0;
  logic [7:0]  credit_ctx   = '0;
  logic [7:0]  credit_count = '0;
  logic        rdv_valid    = 1'b0;
  logic [7:0]  rdv_ctx      = '0;
  logic        rdv_kind     = 1'b0;
  logic        work_valid;
  logic [79:0] work_data;
  logic        work_ready   = 1'b0;
  logic        cfg_req      = 1'b0;
  logic        cfg_we       = 1'b0;
  logic [15:0] cfg_addr     = '0;
  logic [31:0] cfg_wdata    = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;

  sched dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ctx     (desc_ctx),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .credit_valid (credit_valid),
    .credit_ctx   (credit_ctx),
    .credit_count (credit_count),
    .rdv_valid    (rdv_valid),
    .rdv_ctx      (rdv_ctx),
    .rdv_kind     (rdv_kind),
    .work_valid   (work_valid),
    .work_data    (work_data),
    .work_ready   (work_ready),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  sched_model model;
  string      test_name = "workload";
  int         trace_ctx = -1;
  int         seed      = 1;
  int         failures  = 0;
  int         case_failures_start = 0;
  bit         finished  = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void case_begin();
    case_failures_start = failures;
  endfunction

  function automatic void case_end(string id, bit passed, string detail);
    bit ok = passed && failures == case_failures_start;
    if (!passed)
      fail($sformatf("case %s: %s", id, detail));
    $display("CASE %s %s %s", id, ok ? "pass" : "fail", detail);
  endfunction

  // A running simulation stops at its first $error, so the failures are
  // counted and raised once in the final block.
  final begin
    if (!finished)
      fail("run ended before its last step");
    if (failures != 0)
      $error("%0d failures in run %s", failures, test_name);
    $display("BENCH %s", failures == 0 ? "PASS" : "FAIL");
  end

  // Twice the cycles of a passing run, so that a hung run ends quickly
  longint watchdog_cycles = 250_000;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  typedef struct {
    int          ctx;
    logic [63:0] data;
  } post_t;

  typedef struct {
    int     ctx;
    int     amount;
    longint due;
  } credit_t;

  typedef struct {
    int     ctx;
    bit     done;
    longint due;
  } rendezvous_t;

  longint      cycle        = 0;
  longint      core_edge    = 0;
  longint      ready_since  = 0;
  bit          checking     = 1'b0;
  post_t       post_queue[$];
  bit          desc_holding = 1'b0;
  credit_t     credit_queue[$];
  rendezvous_t rdv_queue[$];
  longint      serial       = 0;

  // Receiver behaviour
  bit          auto_credit      = 1'b0;
  bit          unit_credit      = 1'b0;
  bit          random_credit    = 1'b0;
  bit          auto_rendezvous  = 1'b0;
  bit          auto_rendezvous_context[NUM_CONTEXTS];
  int          rdv_delay_min    = 3;
  int          rdv_delay_max    = 3;
  int          owed[NUM_CONTEXTS];
  int          owed_pointer     = 0;
  int          inject_percent   = 0;
  int          inject_invalid_percent = 0;

  // Host behaviour
  int          feed_contexts[$];
  int          feed_level       = 0;
  int          feed_large_percent = 0;
  int          feed_invalid_percent = 0;
  int          feed_small_length = 64;
  int          feed_large_length = 8192;
  bit          feed_on          = 1'b0;
  int          feed_pointer     = 0;

  // Work request link
  int          ready_mode       = 0;
  int          ready_percent    = 100;
  int          stall_left       = 0;

  // Statistics
  longint      sends_total      = 0;
  longint      sends_context[NUM_CONTEXTS];
  longint      sends_class[4];
  longint      accepts_total    = 0;
  bit          send_now         = 1'b0;
  bit          accept_now       = 1'b0;
  logic [79:0] last_request     = '0;
  longint      last_send_cycle  = 0;
  longint      last_send_context_cycle[NUM_CONTEXTS];
  longint      last_return_context_cycle[NUM_CONTEXTS];
  int          idle_ready_cycles = 0;
  bit          record_on        = 1'b0;
  logic [79:0] record_data[$];
  longint      record_cycle[$];

  // Register port
  bit          cfg_busy         = 1'b0;
  bit          access_open      = 1'b0;
  int          acks_seen        = 0;
  longint      core_low_cycle   = -1000;
  realtime     core_low_time    = -1000.0;
  realtime     core_high_time   = 0.0;
  longint      core_high_cycle  = 0;
  longint      sends_at_core_low = 0;
  issued_counter issued_at_core_low;
  realtime     withdrawal_delay = 0.0;
  longint      cfg_request_cycle = 0;
  bit          cfg_start_now    = 1'b0;

  initial begin
    foreach (owed[c])
      owed[c] = 0;
    foreach (auto_rendezvous_context[c])
      auto_rendezvous_context[c] = 1'b0;
    foreach (sends_context[c])
      sends_context[c] = 0;
    foreach (last_send_context_cycle[c])
      last_send_context_cycle[c] = 0;
    foreach (last_return_context_cycle[c])
      last_return_context_cycle[c] = 0;
    foreach (sends_class[k])
      sends_class[k] = 0;
  end

  // ---------------------------------------------------------------------------
  // Descriptor helpers
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] make_descriptor(int ctx, int length);
    serial++;
    return {8'(ctx), 24'(serial), 32'(length)};
  endfunction

  function automatic int queued_for(int ctx);
    int result = 0;
    foreach (post_queue[i])
      if (post_queue[i].ctx == ctx)
        result++;
    if (desc_holding && int'(desc_ctx) == ctx)
      result++;
    return result;
  endfunction

  function automatic void post(int ctx, int length);
    post_t entry;
    entry.ctx     = ctx;
    entry.data    = make_descriptor(ctx, length);
    post_queue.push_back(entry);
  endfunction

  function automatic void post_data(int ctx, logic [63:0] data);
    post_t entry;
    entry.ctx     = ctx;
    entry.data    = data;
    post_queue.push_back(entry);
  endfunction

  function automatic void credit(int ctx, int amount, longint delay);
    credit_t entry;
    entry.ctx     = ctx;
    entry.amount  = amount;
    entry.due     = cycle + delay;
    credit_queue.push_back(entry);
  endfunction

  function automatic void rendezvous(int ctx, bit done, longint delay);
    rendezvous_t entry;
    entry.ctx     = ctx;
    entry.done    = done;
    entry.due     = cycle + delay;
    rdv_queue.push_back(entry);
  endfunction

  // ---------------------------------------------------------------------------
  // Arbitration order
  // ---------------------------------------------------------------------------

  // While order_on is set, the contexts marked in order_member stay ready
  // and no other context is. Within each class the granted groups must then
  // follow round-robin order over the groups with a ready member, and the
  // grants of each group round-robin order over its ready members.
  bit     order_on       = 1'b0;
  bit     order_member[NUM_CONTEXTS];
  int     order_class[NUM_CONTEXTS];
  int     order_size     = 0;
  int     order_last_group[CLASSES];
  int     order_last_member[GROUPS][CLASSES];
  longint order_checked  = 0;
  int     order_errors   = 0;

  // While busy_on is set, a request is due in every cycle in which both
  // busy contexts hold two descriptors in their rings.
  bit     busy_on        = 1'b0;
  int     busy_first     = 0;
  int     busy_second    = 0;

  function automatic void order_fail(string message);
    order_errors++;
    fail($sformatf("arbitration order: %s", message));
  endfunction

  function automatic void order_clear();
    foreach (order_last_group[k])
      order_last_group[k] = -1;
    foreach (order_last_member[g, k])
      order_last_member[g][k] = -1;
  endfunction

  function automatic bit order_has(int group, int member, int traffic_class);
    int ctx = group * GROUP_SIZE + member;
    return order_member[ctx] && order_class[ctx] == traffic_class;
  endfunction

  function automatic int order_next_group(int traffic_class, int group);
    for (int offset = 1; offset <= GROUPS; offset++)
      for (int i = 0; i < GROUP_SIZE; i++)
        if (order_has((group + offset) % GROUPS, i, traffic_class))
          return (group + offset) % GROUPS;
    return -1;
  endfunction

  function automatic int order_next_member(int traffic_class, int group, int member);
    for (int offset = 1; offset <= GROUP_SIZE; offset++)
      if (order_has(group, (member + offset) % GROUP_SIZE, traffic_class))
        return (member + offset) % GROUP_SIZE;
    return -1;
  endfunction

  function automatic void check_order(int ctx, int traffic_class);
    int group  = ctx / GROUP_SIZE;
    int member = ctx % GROUP_SIZE;
    int expected;

    if (!order_member[ctx] || order_class[ctx] != traffic_class) begin
      order_fail($sformatf("context %0d class %0d is not held ready", ctx, traffic_class));
      return;
    end
    if (order_last_group[traffic_class] >= 0) begin
      expected = order_next_group(traffic_class, order_last_group[traffic_class]);
      if (group != expected)
        order_fail($sformatf("class %0d granted group %0d after group %0d, expected group %0d",
                             traffic_class, group, order_last_group[traffic_class], expected));
    end
    if (order_last_member[group][traffic_class] >= 0) begin
      expected = group * GROUP_SIZE +
                 order_next_member(traffic_class, group, order_last_member[group][traffic_class]);
      if (ctx != expected)
        order_fail($sformatf("group %0d granted context %0d after context %0d, expected %0d", group, ctx,
                             group * GROUP_SIZE + order_last_member[group][traffic_class], expected));
    end
    order_last_group[traffic_class]         = group;
    order_last_member[group][traffic_class] = member;
    order_checked++;
  endfunction

  // Members hold at least two descriptors that have had time to reach the
  // ring, and every other context is empty.
  function automatic bit order_steady();
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (order_member[c] && model.ready_depth(c, cycle, 4) < 2)
        return 0;
      if (!order_member[c] && (model.occupancy(c) != 0 || cycle - last_send_context_cycle[c] < 12))
        return 0;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor
  // ---------------------------------------------------------------------------

  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [79:0] previous_data  = '0;
  logic        previous_rst   = 1'b0;

  always @(posedge clk) begin
    string message;
    int    ctx;

    cycle++;
    send_now   = 1'b0;
    accept_now = 1'b0;
    if (rst_n !== 1'b1)
      core_edge = 0;
    else
      core_edge++;
    if (work_ready !== 1'b1)
      ready_since = cycle;

    if (checking) begin
      // Known levels
      if ($isunknown({desc_ready, work_valid}))
        fail($sformatf("unknown output desc_ready=%b work_valid=%b", desc_ready, work_valid));
      if (work_valid === 1'b1 && $isunknown(work_data))
        fail($sformatf("unknown work_data %h", work_data));

      // Reset window of section 6.2
      if (rst_n !== 1'b1 && (desc_ready !== 1'b0 || work_valid !== 1'b0))
        fail("desc_ready or work_valid high while rst_n is low");
      if (rst_n === 1'b1 && core_edge <= 3 && desc_ready !== 1'b0)
        fail($sformatf("desc_ready high at edge %0d after reset", core_edge));

      // A request that waits holds still
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && previous_rst === 1'b1 && rst_n === 1'b1) begin
        if (work_valid !== 1'b1)
          fail("work_valid fell before the request was taken");
        else if (work_data !== previous_data)
          fail($sformatf("work_data changed while waiting: %h to %h", previous_data, work_data));
      end

      // Work request taken
      if (work_valid === 1'b1 && work_ready === 1'b1 && int'(work_data[71:64]) == trace_ctx)
        $display("TRACE %0d request %h", cycle, work_data);
      if (desc_valid === 1'b1 && desc_ready === 1'b1 && int'(desc_ctx) == trace_ctx)
        $display("TRACE %0d accept %h", cycle, desc_data);
      if (credit_valid === 1'b1 && int'(credit_ctx) == trace_ctx)
        $display("TRACE %0d credit %0d", cycle, credit_count);
      if (rdv_valid === 1'b1 && int'(rdv_ctx) == trace_ctx)
        $display("TRACE %0d rendezvous %0d", cycle, rdv_kind);
      if (work_valid === 1'b1 && work_ready === 1'b1) begin
        model.issued.add(cycle);
        message = model.check_request(work_data, cycle);
        if (message != "")
          fail(message);
        ctx = int'(work_data[71:64]);
        send_now        = 1'b1;
        last_request    = work_data;
        last_send_cycle = cycle;
        sends_total++;
        if (ctx < NUM_CONTEXTS) begin
          sends_context[ctx]++;
          last_send_context_cycle[ctx] = cycle;
          if (auto_credit)
            owed[ctx]++;
          if ((auto_rendezvous || auto_rendezvous_context[ctx]) && work_data[79:78] == OPCODE_RTS)
            rendezvous(ctx, 1'b0, $urandom_range(rdv_delay_max, rdv_delay_min));
          if ((auto_rendezvous || auto_rendezvous_context[ctx]) && work_data[79:78] == OPCODE_DATA)
            rendezvous(ctx, 1'b1, $urandom_range(rdv_delay_max, rdv_delay_min));
          if (order_on)
            check_order(ctx, int'(work_data[77:76]));
        end
        sends_class[work_data[77:76]]++;
        if (record_on) begin
          record_data.push_back(work_data);
          record_cycle.push_back(cycle);
        end
      end

      // Descriptor taken
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        model.accept_descriptor(int'(desc_ctx), desc_data, cycle);
        desc_holding = 1'b0;
        accept_now   = 1'b1;
        accepts_total++;
      end

      // Events are taken from edge 3 after reset
      if (rst_n === 1'b1 && core_edge >= 3) begin
        if (credit_valid === 1'b1) begin
          model.credit_return(int'(credit_ctx), int'(credit_count), cycle);
          if (int'(credit_ctx) < NUM_CONTEXTS)
            last_return_context_cycle[credit_ctx] = cycle;
        end
        if (rdv_valid === 1'b1) begin
          message = model.rendezvous_event(int'(rdv_ctx), rdv_kind, cycle);
          if (message != "")
            fail(message);
        end
      end
    end

    if (checking && order_on && !send_now && order_size >= 2)
      order_fail("no request in a cycle with two or more contexts ready");
    if (checking && busy_on && !send_now && model.ready_depth(busy_first, cycle, 4) >= 2 &&
        model.ready_depth(busy_second, cycle, 4) >= 2)
      order_fail($sformatf("no request while contexts %0d and %0d were ready", busy_first, busy_second));

    previous_valid = work_valid;
    previous_ready = work_ready;
    previous_data  = work_data;
    previous_rst   = rst_n;
  end

  // Outputs fall as soon as rst_n is asserted
  always @(negedge rst_n) begin
    core_low_cycle = cycle;
    core_low_time  = $realtime;
    sends_at_core_low = sends_total;
    #0.001;
    if (checking && (desc_ready !== 1'b0 || work_valid !== 1'b0))
      fail("desc_ready or work_valid still high just after rst_n fell");
  end

  always @(posedge rst_n) begin
    core_high_time  = $realtime;
    core_high_cycle = cycle;
  end

  always @(negedge rst_cfg_n) begin
    #0.001;
    if (checking && cfg_ack !== 1'b0)
      fail("cfg_ack still high just after rst_cfg_n fell");
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  function automatic void feed();
    int best;
    int best_level;
    int level;
    int ctx;
    int length;

    if (!feed_on || post_queue.size() >= 2)
      return;
    if (feed_invalid_percent != 0 && $urandom_range(99, 0) < feed_invalid_percent) begin
      post($urandom_range(255, NUM_CONTEXTS), $urandom_range(9000, 1));
      return;
    end
    best       = -1;
    best_level = feed_level;
    for (int i = 0; i < feed_contexts.size(); i++) begin
      ctx = feed_contexts[(feed_pointer + i) % feed_contexts.size()];
      level   = model.occupancy(ctx) + queued_for(ctx);
      if (level < best_level) begin
        best       = ctx;
        best_level = level;
      end
    end
    if (best < 0)
      return;
    feed_pointer = (feed_pointer + 1) % feed_contexts.size();
    length = feed_small_length;
    if (feed_large_percent != 0 && $urandom_range(99, 0) < feed_large_percent)
      length = feed_large_length;
    post(best, length);
  endfunction

  function automatic void return_owed();
    int ctx;
    int amount;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      ctx = (owed_pointer + i) % NUM_CONTEXTS;
      if (owed[ctx] > 0) begin
        amount = owed[ctx] > 255 ? 255 : owed[ctx];
        if (unit_credit)
          amount = 1;
        else if (random_credit)
          amount = $urandom_range(amount, 1);
        owed[ctx] -= amount;
        owed_pointer   = unit_credit ? ctx : (ctx + 1) % NUM_CONTEXTS;
        credit_valid   = 1'b1;
        credit_ctx     = 8'(ctx);
        credit_count   = 8'(amount);
        return;
      end
    end
  endfunction

  function automatic void inject_event();
    int ctx;
    bit done;
    bit busy;

    if (inject_invalid_percent != 0 && $urandom_range(99, 0) < inject_invalid_percent) begin
      rdv_valid = 1'b1;
      rdv_ctx   = 8'($urandom_range(255, NUM_CONTEXTS));
      rdv_kind  = 1'($urandom);
      return;
    end
    if (inject_percent == 0 || $urandom_range(99, 0) >= inject_percent)
      return;
    ctx = feed_contexts.size() != 0 && $urandom_range(3, 0) != 0 ?
              feed_contexts[$urandom_range(feed_contexts.size() - 1, 0)] : $urandom_range(NUM_CONTEXTS - 1, 0);
    done = 1'($urandom);
    busy = queued_for(ctx) != 0;
    foreach (rdv_queue[i])
      if (rdv_queue[i].ctx == ctx)
        busy = 1'b1;
    if (!busy && model.classify_event(ctx, done, busy, cycle) == EVENT_UNEXPECTED) begin
      rdv_valid = 1'b1;
      rdv_ctx   = 8'(ctx);
      rdv_kind  = done;
    end
  endfunction

  always @(negedge clk) begin
    post_t       post_entry;
    credit_t     credit_entry;
    rendezvous_t rdv_entry;

    // Descriptors
    feed();
    if (!desc_holding) begin
      if (post_queue.size() != 0) begin
        post_entry   = post_queue.pop_front();
        desc_valid   = 1'b1;
        desc_ctx     = 8'(post_entry.ctx);
        desc_data    = post_entry.data;
        desc_holding = 1'b1;
      end else begin
        desc_valid = 1'b0;
        desc_ctx   = 8'($urandom);
        desc_data  = {$urandom, $urandom};
      end
    end

    // Credit returns
    credit_valid = 1'b0;
    credit_ctx   = 8'($urandom);
    credit_count = 8'($urandom);
    if (credit_queue.size() != 0 && credit_queue[0].due <= cycle) begin
      credit_entry = credit_queue.pop_front();
      credit_valid = 1'b1;
      credit_ctx   = 8'(credit_entry.ctx);
      credit_count = 8'(credit_entry.amount);
    end else if (auto_credit && (!random_credit || $urandom_range(3, 0) != 0)) begin
      return_owed();
    end

    // Rendezvous events
    rdv_valid = 1'b0;
    rdv_ctx   = 8'($urandom);
    rdv_kind  = 1'($urandom);
    if (rdv_queue.size() != 0 && rdv_queue[0].due <= cycle) begin
      rdv_entry = rdv_queue.pop_front();
      rdv_valid = 1'b1;
      rdv_ctx   = 8'(rdv_entry.ctx);
      rdv_kind  = rdv_entry.done;
    end else begin
      inject_event();
    end

    // Work request ready
    case (ready_mode)
      0: work_ready = 1'b1;
      1: work_ready = $urandom_range(99, 0) < ready_percent;
      2: begin
        if (stall_left == 0)
          stall_left = $urandom_range(1, 0) != 0 ? -int'($urandom_range(200, 20)) : int'($urandom_range(12, 1));
        if (stall_left < 0) begin
          work_ready = 1'b0;
          stall_left++;
        end else begin
          work_ready = 1'b1;
          stall_left--;
        end
      end
      default: work_ready = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic   previous_req      = 1'b0;
  logic   previous_ack      = 1'b0;
  logic [31:0] previous_rdata = '0;
  int     cfg_edges_since_core_low = 1000;
  int     cfg_edges_in_core_reset  = 0;

  always @(posedge clk_cfg) begin
    if (rst_n !== 1'b1)
      cfg_edges_since_core_low = 0;
    else if (cfg_edges_since_core_low < 1000)
      cfg_edges_since_core_low++;
    if (rst_n !== 1'b1)
      cfg_edges_in_core_reset++;
    else
      cfg_edges_in_core_reset = 0;

    if (checking) begin
      if ($isunknown(cfg_ack))
        fail("unknown cfg_ack");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("unknown cfg_rdata %h", cfg_rdata));
      if (rst_cfg_n !== 1'b1 && cfg_ack !== 1'b0)
        fail("cfg_ack high while rst_cfg_n is low");

      // An access completed before a core reset may still be acknowledged
      // for 4 clk_cfg cycles after rst_n falls, and then cfg_ack is held at 0.
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1 && cfg_edges_in_core_reset > 4)
        fail("cfg_ack rose more than 4 clk_cfg cycles into a core reset");
      if (cfg_ack === 1'b1 && cfg_edges_in_core_reset > 8)
        fail("cfg_ack high while the core is in reset");

      // Four-phase rules
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
        acks_seen++;
        if (!access_open || previous_req !== 1'b1)
          fail("cfg_ack rose without an access");
      end
      if (cfg_ack !== 1'b1 && previous_ack === 1'b1 && previous_req === 1'b1 && rst_cfg_n === 1'b1 &&
          cfg_edges_since_core_low > 3)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack === 1'b1 && previous_ack === 1'b1 && cfg_rdata !== previous_rdata)
        fail("cfg_rdata changed while cfg_ack was high");
    end

    previous_req   = cfg_req;
    previous_ack   = cfg_ack;
    previous_rdata = cfg_rdata;
  end

  // One access: the write lands in the model between the raising of cfg_req
  // and the acknowledge. A read is checked against the model unless raw.
  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, bit raw,
                            output logic [31:0] read_data, output longint ack_cycle);
    longint request_cycle;
    int     waited;

    // Concurrent callers take the port in turn. With cfg_start_now the
    // caller is already at a falling edge of clk_cfg and starts there.
    if (cfg_start_now)
      cfg_start_now = 1'b0;
    else
      @(negedge clk_cfg);
    while (cfg_busy)
      @(negedge clk_cfg);
    cfg_busy    = 1'b1;
    cfg_we      = write;
    cfg_addr    = address;
    cfg_wdata   = write ? data : $urandom;
    cfg_req     = 1'b1;
    access_open = 1'b1;
    request_cycle = cycle;
    cfg_request_cycle = cycle;
    if (write && !raw)
      model.write_begin(address, data, request_cycle);
    if (trace_ctx >= 0)
      $display("TRACE %0d access %0d %h %h", cycle, write, address, data);

    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for the access to %h", address));
    read_data = cfg_rdata;
    ack_cycle = cycle;

    if (write && !raw)
      model.write_end(address, data, request_cycle, ack_cycle);
    if (!write && !raw) begin
      string message = model.check_read(address, read_data, request_cycle, ack_cycle, ready_since);
      if (message != "")
        fail(message);
    end

    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_we    = 1'($urandom);
    cfg_addr  = 16'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 400);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stayed high after the access to %h", address));
    access_open = 1'b0;
    cfg_busy    = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused_data;
    longint      unused_cycle;
    cfg_access(1'b1, address, data, 1'b0, unused_data, unused_cycle);
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] unused_data;
    longint      unused_cycle;
    cfg_access(1'b0, address, 0, 1'b0, unused_data, unused_cycle);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    longint unused_cycle;
    cfg_access(1'b0, address, 0, 1'b1, data, unused_cycle);
  endtask

  task automatic set_limit(int ctx, int limit);
    reg_write(context_address(ctx, 0), 32'(limit));
  endtask

  task automatic set_class(int ctx, int traffic_class);
    reg_write(context_address(ctx, 1), 32'(traffic_class));
  endtask

  task automatic check_state(int ctx);
    reg_check(context_address(ctx, 2));
  endtask

  task automatic check_counters();
    for (int i = 0; i < 5; i++)
      reg_check(16'(int'(ADDR_DROPPED_DESC) + i));
  endtask

  // ---------------------------------------------------------------------------
  // Issued-request counter
  // ---------------------------------------------------------------------------

  task automatic issued_read(output logic [31:0] value, output longint ack_cycle);
    cfg_access(1'b0, ADDR_ISSUED, 0, 1'b0, value, ack_cycle);
  endtask

  // Time of the latest clk_cfg edge in ps
  function automatic longint cfg_edge_ps();
    return longint'($rtoi(cfg_start_ns * 1000.0 + 0.5)) + cfg_edges * longint'($rtoi(cfg_period_ns * 500.0 + 0.5));
  endfunction

  // The core edge of an access follows from the order of the clk and clk_cfg
  // edges over its span. Two accesses that start where the edges of both
  // clocks interleave alike, for 12 clk_cfg cycles, are performed the same
  // number of clk cycles after cfg_req rises.
  localparam int ACCESS_SPAN = 24;

  function automatic bit same_interleaving(longint first, longint second);
    longint half     = longint'($rtoi(period_ns * 500.0 + 0.5));
    longint cfg_half = longint'($rtoi(cfg_period_ns * 500.0 + 0.5));
    if ((first / half) % 2 != (second / half) % 2)
      return 0;
    for (int i = 0; i <= ACCESS_SPAN; i++)
      if ((first + cfg_half * i) / half - first / half != (second + cfg_half * i) / half - second / half)
        return 0;
    return 1;
  endfunction

  // Closest approach of a clk_cfg edge to a clk edge over the span, in ps
  function automatic longint phase_margin(longint start);
    longint half     = longint'($rtoi(period_ns * 500.0 + 0.5));
    longint cfg_half = longint'($rtoi(cfg_period_ns * 500.0 + 0.5));
    longint result   = half;
    longint offset;
    for (int i = 0; i <= ACCESS_SPAN; i++) begin
      offset = (start + cfg_half * i) % half;
      if (offset < result)
        result = offset;
      if (half - offset < result)
        result = half - offset;
    end
    return result;
  endfunction

  // Waits for a falling edge of clk_cfg at which an access can start, either
  // with a wide margin to the clk edges (no reference) or interleaved as at
  // the reference. The caller then starts there with cfg_start_now.
  task automatic cfg_align(longint reference);
    int waited = 0;
    forever begin
      @(negedge clk_cfg);
      waited++;
      if (!cfg_busy && (reference < 0 ? phase_margin(cfg_edge_ps()) >= 100 : same_interleaving(reference, cfg_edge_ps())))
        return;
      if (waited > 400) begin
        fail("no clk_cfg edge interleaved with clk as at the reference access");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.001;
  endtask

  task automatic wait_quiet(int count = 30);
    step(count);
  endtask

  // Waits until every accepted descriptor has left and the host is idle
  task automatic drain(int limit_cycles, string label);
    int waited = 0;
    while ((model.pending_total() != 0 || post_queue.size() != 0 || desc_holding ||
            rdv_queue.size() != 0) && waited < limit_cycles) begin
      step();
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("%s: %0d descriptors never left", label, model.pending_total() + post_queue.size()));
  endtask

  task automatic wait_sends(int ctx, longint target, int limit_cycles, string label);
    int waited = 0;
    while (sends_context[ctx] < target && waited < limit_cycles) begin
      step();
      waited++;
    end
    if (sends_context[ctx] < target)
      fail($sformatf("%s: context %0d sent %0d of %0d", label, ctx, sends_context[ctx], target));
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    model.reset(cycle);
    clear_receiver();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int length);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (length) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  function automatic void clear_receiver();
    credit_queue.delete();
    rdv_queue.delete();
    foreach (owed[c])
      owed[c] = 0;
  endfunction

  task automatic stop_traffic();
    feed_on        = 1'b0;
    inject_percent = 0;
    inject_invalid_percent = 0;
    feed_invalid_percent   = 0;
  endtask

  // Returns all credit, completes every handshake and waits for the rings
  task automatic settle(int limit_cycles, string label);
    stop_traffic();
    auto_credit     = 1'b1;
    auto_rendezvous = 1'b1;
    ready_mode      = 0;
    drain(limit_cycles, label);
    step(40);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic measure_window(int length, string figure, int bar, output int result);
    longint  first_cycle;
    longint  start_sends;
    realtime first_time;
    realtime last_time;
    int      waited = 0;

    while (!send_now && waited < 1000) begin
      step();
      waited++;
    end
    first_cycle = cycle;
    first_time  = $realtime;
    start_sends = sends_total - 1;
    step(length - 1);
    last_time = $realtime;
    result = int'((sends_total - start_sends) * 1000 / length);
    $display("FIGURE %s %0d", figure, result);
    $display("WINDOW %s first %0.3f ns last %0.3f ns cycles %0d sends %0d", figure, first_time, last_time,
             cycle - first_cycle + 1, sends_total - start_sends);
    if (result < bar)
      fail($sformatf("%s %0d below %0d", figure, result, bar));
  endtask

  task automatic run_workload();
    int          multi;
    int          single;
    int          lone;
    int          contexts[$];
    logic [31:0] value;
    longint      ack_cycle;
    longint      start;

    case_begin();
    reg_write(ADDR_CLASS_ENABLE, 0);
    reg_write(ADDR_CLASS_WEIGHT, 32'h0403_0201);
    reg_write(ADDR_RDV_THRESHOLD, 4096);
    for (int g = 0; g < GROUPS; g++)
      for (int j = 0; j < 3; j++) begin
        int ctx = g * GROUP_SIZE + (j * 3 + g) % GROUP_SIZE;
        feed_contexts.push_back(ctx);
        set_limit(ctx, 24);
        set_class(ctx, ctx % 4);
      end

    // Rings filled before the classes are enabled
    feed_level         = 8;
    feed_large_percent = 4;
    feed_small_length  = 1500;
    feed_large_length  = 65536;
    feed_on            = 1'b1;
    auto_credit        = 1'b1;
    auto_rendezvous    = 1'b1;
    rdv_delay_min      = 20;
    rdv_delay_max      = 120;
    ready_mode         = 0;
    step(feed_contexts.size() * 8 + 20);
    reg_write(ADDR_CLASS_ENABLE, 32'hF);
    feed_level = 12;

    // Many contexts ready
    fork
      begin
        step(300);
        measure_window(6000, "sends_per_kcycle", 1000, multi);
      end
      begin
        repeat (12) begin
          reg_check(context_address(feed_contexts[$urandom_range(feed_contexts.size() - 1, 0)], 2));
          reg_check(ADDR_DROPPED_DESC + 16'($urandom_range(3, 0)));
        end
      end
    join

    // One context alone
    lone = feed_contexts[5];
    feed_on = 1'b0;
    drain(4000, "workload drain");
    contexts = feed_contexts;
    feed_contexts.delete();
    feed_contexts.push_back(lone);
    feed_large_percent = 0;
    feed_level = 16;
    feed_on    = 1'b1;
    step(100);
    measure_window(2000, "single_sends_per_kcycle", 500, single);

    settle(4000, "workload end");
    check_counters();
    case_end("O5", multi >= 1000 && single >= 500,
             $sformatf("sends_per_kcycle %0d single_sends_per_kcycle %0d", multi, single));

    // ISSUED after the workload
    case_begin();
    issued_read(value, ack_cycle);
    case_end("I1", value == sends_total,
             $sformatf("ISSUED reads %0d after the workload, %0d requests sent", value, sends_total));

    // Clear, traffic, read
    case_begin();
    reg_write(ADDR_ISSUED, $urandom);
    start = sends_total;
    for (int i = 0; i < 40; i++)
      post(contexts[i % 8], 100 + i);
    drain(2000, "ISSUED traffic");
    step(30);
    issued_read(value, ack_cycle);
    case_end("I2", value == 40 && sends_total - start == 40,
             $sformatf("ISSUED reads %0d after a clear and %0d requests", value, sends_total - start));

    issued_clear_in_stream(contexts);
    settle(4000, "ISSUED stream end");
  endtask

  // A clear of ISSUED while a request is accepted at every edge. Two reads
  // that start where the clocks interleave alike give the edge up to which a
  // read counts, one cycle ahead of the edge that performs it. The clear and
  // a further read start there as well, so the clear is performed at the
  // edge after that one and the model predicts exact values.
  task automatic issued_clear_in_stream(int contexts[$]);
    logic [31:0] value;
    logic [31:0] stream_value;
    longint      ack_cycle;
    longint      reference;
    longint      offset[2];
    longint      edge_seen;
    longint      clear_edge;
    longint      gap;
    longint      expected_stream;
    longint      expected_quiet;
    bit          met;

    // Rings filled before the classes are enabled, so that the stream has
    // no gap while the host keeps pace
    case_begin();
    reg_write(ADDR_CLASS_ENABLE, 0);
    feed_contexts      = contexts;
    feed_level         = 12;
    feed_large_percent = 0;
    feed_small_length  = 1500;
    feed_on            = 1'b1;
    auto_credit        = 1'b1;
    ready_mode         = 0;
    step(contexts.size() * 8 + 20);
    reg_write(ADDR_CLASS_ENABLE, 32'hF);
    step(200);

    // Edge up to which a read counts
    cfg_align(-1);
    reference = cfg_edge_ps();
    for (int i = 0; i < 2; i++) begin
      if (i != 0)
        cfg_align(reference);
      cfg_start_now = 1'b1;
      issued_read(value, ack_cycle);
      edge_seen = model.issued.read_edge(value);
      offset[i] = edge_seen < 0 ? -1 : edge_seen - cfg_request_cycle;
    end

    // Clear with a request at every edge of the access
    cfg_align(reference);
    cfg_start_now = 1'b1;
    cfg_access(1'b1, ADDR_ISSUED, $urandom, 1'b0, value, ack_cycle);
    clear_edge = cfg_request_cycle + offset[0] + 1;
    gap        = model.issued.first_gap(cfg_request_cycle + 1, ack_cycle);
    met        = gap < 0;
    if (!met)
      fail($sformatf("no request at edge %0d, %0d edges into the clear from cycle %0d to %0d", gap,
                     gap - cfg_request_cycle, cfg_request_cycle + 1, ack_cycle));

    // Read in the stream, then once it stops
    cfg_align(reference);
    cfg_start_now = 1'b1;
    issued_read(stream_value, ack_cycle);
    expected_stream = model.issued.between(clear_edge, cfg_request_cycle + offset[0]);
    feed_on = 1'b0;
    drain(4000, "ISSUED stream");
    step(30);
    issued_read(value, ack_cycle);
    expected_quiet = model.issued.between(clear_edge, cycle);

    case_end("I3", offset[0] > 0 && offset[0] == offset[1] && met && stream_value == expected_stream &&
             value == expected_quiet,
             $sformatf("reads count up to %0d and %0d edges after cfg_req, %0s, ISSUED %0d in the stream (expected %0d), %0d after it (expected %0d)",
                       offset[0], offset[1], met ? "requests at every edge of the clear" : "a gap in the requests",
                       stream_value, expected_stream, value, expected_quiet));
  endtask

  // ---------------------------------------------------------------------------
  // Run: weights
  // ---------------------------------------------------------------------------

  task automatic saturate(int contexts[$], int level);
    feed_contexts = contexts;
    feed_level    = level;
    feed_on       = 1'b1;
    auto_credit   = 1'b1;
    ready_mode    = 0;
    step(contexts.size() * level + 20);
  endtask

  // Counts grants over a window in which every cycle must carry a request
  task automatic grant_window(int length, ref longint counts[NUM_CONTEXTS], output int idle);
    longint start[NUM_CONTEXTS];
    start = sends_context;
    idle  = 0;
    repeat (length) begin
      step();
      if (!send_now)
        idle++;
    end
    foreach (counts[c])
      counts[c] = sends_context[c] - start[c];
  endtask

  task automatic run_weights();
    longint counts[NUM_CONTEXTS];
    int     idle;
    int     contexts[$];
    longint class_counts[4];
    longint class_last[4][NUM_CONTEXTS];
    longint class_total[4];
    int     gap_worst;

    // Two contexts of one group, weights 1 and 3
    case_begin();
    reg_write(ADDR_CLASS_ENABLE, 0);
    reg_write(ADDR_CLASS_WEIGHT, 32'h0101_0301);
    set_limit(0, 255);
    set_limit(1, 255);
    set_class(0, 0);
    set_class(1, 1);
    contexts = '{0, 1};
    saturate(contexts, 16);
    reg_write(ADDR_CLASS_ENABLE, 32'hF);
    step(100);
    grant_window(400, counts, idle);
    feed_on = 1'b0;
    drain(2000, "weights pair");
    case_end("O1", idle == 0 && counts[0] >= 99 && counts[0] <= 101 && counts[1] >= 299 && counts[1] <= 301,
             $sformatf("pair grants %0d:%0d in 400 cycles, %0d idle", counts[0], counts[1], idle));

    // Twenty-four contexts over all groups, weights 1 to 4
    case_begin();
    reg_write(ADDR_CLASS_ENABLE, 0);
    reg_write(ADDR_CLASS_WEIGHT, 32'h0403_0201);
    contexts.delete();
    for (int g = 0; g < GROUPS; g++)
      contexts.push_back(g * GROUP_SIZE + (g % 3) + 2);
    for (int g = 0; g < 8; g++)
      contexts.push_back(g * 2 * GROUP_SIZE + 7);
    foreach (contexts[i]) begin
      set_limit(contexts[i], 255);
      set_class(contexts[i], i % 4);
    end
    saturate(contexts, 8);
    reg_write(ADDR_CLASS_ENABLE, 32'hF);
    step(100);

    // Grants of each class between two grants of one context
    foreach (class_total[k])
      class_total[k] = 0;
    foreach (contexts[i])
      class_last[i % 4][contexts[i]] = 0;
    gap_worst = 0;
    idle      = 0;
    foreach (class_counts[k])
      class_counts[k] = 0;
    repeat (2000) begin
      step();
      if (!send_now) begin
        idle++;
      end else begin
        int ctx = int'(last_request[71:64]);
        int traffic_class = int'(last_request[77:76]);
        class_counts[traffic_class]++;
        class_total[traffic_class]++;
        if (class_total[traffic_class] - class_last[traffic_class][ctx] > gap_worst &&
            class_last[traffic_class][ctx] != 0)
          gap_worst = int'(class_total[traffic_class] - class_last[traffic_class][ctx]);
        class_last[traffic_class][ctx] = class_total[traffic_class];
      end
    end
    feed_on = 1'b0;
    drain(4000, "weights mixed");
    begin
      bit ratio_ok = 1'b1;
      for (int k = 0; k < 4; k++)
        if (class_counts[k] < 200 * (k + 1) - 10 || class_counts[k] > 200 * (k + 1) + 10)
          ratio_ok = 1'b0;
      case_end("O1", ratio_ok && idle == 0 && gap_worst <= NUM_CONTEXTS,
               $sformatf("mixed class grants %0d:%0d:%0d:%0d in 2000 cycles, %0d idle, longest wait %0d grants",
                         class_counts[0], class_counts[1], class_counts[2], class_counts[3], idle, gap_worst));
    end

    // Zero weights
    case_begin();
    reg_write(ADDR_CLASS_WEIGHT, 32'h0001_0001);
    set_limit(40, 255);
    set_limit(41, 255);
    set_limit(50, 255);
    set_class(40, 1);
    set_class(41, 1);
    set_class(50, 0);
    contexts = '{40, 41};
    saturate(contexts, 16);
    grant_window(300, counts, idle);
    begin
      int idle_alone = idle;
      longint alone_40 = counts[40];
      longint alone_41 = counts[41];
      contexts = '{40, 41, 50};
      feed_contexts = contexts;
      step(60);
      grant_window(300, counts, idle);
      feed_on = 1'b0;
      drain(3000, "weights zero");
      case_end("L3", idle_alone == 0 && idle == 0 && alone_40 > 100 && alone_41 > 100 && counts[50] > 0 &&
               counts[40] + counts[41] > 0,
               $sformatf("weight 0 alone %0d:%0d, %0d idle; with class 0 %0d:%0d:%0d, %0d idle",
                         alone_40, alone_41, idle_alone, counts[40], counts[41], counts[50], idle));
    end

    // Reload grants in turn over the classes
    // Between two reloads at most the sum S of the weights is granted from
    // budget, so N grants hold at least N / (S + 1) reloads. Reloads take the
    // four classes in turn, so each must get a quarter of them, less one for
    // the ends of the window.
    case_begin();
    begin
      logic [31:0] weight_sets[2] = '{32'h0000_0001, 32'h0100_0500};
      bit          share_ok = 1'b1;
      int          unready = 0;
      string       outcomes = "";

      reg_write(ADDR_CLASS_ENABLE, 0);
      contexts.delete();
      for (int i = 0; i < 16; i++) begin
        contexts.push_back(i * GROUP_SIZE + i % BANKS);
        set_limit(i * GROUP_SIZE + i % BANKS, 255);
        set_class(i * GROUP_SIZE + i % BANKS, i % CLASSES);
      end
      reg_write(ADDR_CLASS_WEIGHT, weight_sets[0]);
      saturate(contexts, SLOTS);
      reg_write(ADDR_CLASS_ENABLE, 32'hF);

      foreach (weight_sets[w]) begin
        longint start[4];
        longint total = 0;
        longint least;
        int     weight_sum = 0;

        if (w != 0)
          reg_write(ADDR_CLASS_WEIGHT, weight_sets[w]);
        step(50);
        for (int k = 0; k < CLASSES; k++)
          weight_sum += int'(weight_sets[w][8 * k +: 8]);
        start = sends_class;
        idle  = 0;
        repeat (2000) begin
          bit held[CLASSES] = '{default: 1'b0};
          step();
          if (!send_now)
            idle++;
          foreach (contexts[i])
            if (model.ready_depth(contexts[i], cycle, 4) >= 2)
              held[i % CLASSES] = 1'b1;
          foreach (held[k])
            if (!held[k])
              unready++;
        end
        foreach (class_counts[k]) begin
          class_counts[k] = sends_class[k] - start[k];
          total += class_counts[k];
        end
        least = total / ((weight_sum + 1) * CLASSES) - 1;
        for (int k = 0; k < CLASSES; k++)
          if (class_counts[k] < least)
            share_ok = 1'b0;
        if (idle != 0)
          share_ok = 1'b0;
        if (outcomes != "")
          outcomes = {outcomes, "; "};
        outcomes = {outcomes, $sformatf("weights %0d,%0d,%0d,%0d: %0d:%0d:%0d:%0d, at least %0d each, %0d idle",
                                        weight_sets[w][7:0], weight_sets[w][15:8], weight_sets[w][23:16],
                                        weight_sets[w][31:24], class_counts[0], class_counts[1], class_counts[2],
                                        class_counts[3], least, idle)};
      end
      feed_on = 1'b0;
      drain(3000, "reload turns");
      case_end("reload_turns", share_ok && unready == 0,
               $sformatf("16 contexts, 4 in each class, 2000 cycles: %s; %0d cycles with a class not ready", outcomes,
                         unready));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  // 1 when fewer than two of the contexts hold two grantable descriptors
  function automatic int streaming_short(int contexts[$]);
    int streaming = 0;
    foreach (contexts[i])
      if (model.ready_depth(contexts[i], cycle, 4) >= 2)
        streaming++;
    return streaming < 2;
  endfunction

  task automatic run_backpressure();
    int contexts[$];

    case_begin();
    reg_write(ADDR_RDV_THRESHOLD, 2048);
    for (int i = 0; i < 16; i++) begin
      int ctx = (i * 37 + 3) % NUM_CONTEXTS;
      contexts.push_back(ctx);
      set_limit(ctx, 48);
      set_class(ctx, i % 4);
    end
    feed_contexts      = contexts;
    feed_level         = 12;
    feed_large_percent = 10;
    feed_small_length  = 512;
    feed_large_length  = 4096;
    feed_on            = 1'b1;
    auto_credit        = 1'b1;
    auto_rendezvous    = 1'b1;
    rdv_delay_min      = 2;
    rdv_delay_max      = 40;

    ready_mode = 0;
    step(1500);
    ready_mode    = 1;
    ready_percent = 50;
    step(2500);
    ready_percent = 10;
    step(1500);
    ready_mode = 2;
    step(4000);

    settle(6000, "backpressure");
    foreach (contexts[i])
      check_state(contexts[i]);
    case_end("O2", 1'b1, $sformatf("%0d requests through high, random and stalled work_ready", sends_total));

    case_begin();
    begin
      logic [31:0] value;
      longint      ack_cycle;
      issued_read(value, ack_cycle);
      case_end("I1", value == sends_total,
               $sformatf("ISSUED reads %0d after back-pressure, %0d requests sent", value, sends_total));
    end

    // Stalls of work_ready with six contexts streaming
    case_begin();
    begin
      int    stalls[$] = '{1, 2, 3, 5, 8, 20, 100};
      int    idle_total = 0;
      int    unready = 0;
      string outcomes = "";

      contexts.delete();
      for (int i = 0; i < 6; i++) begin
        contexts.push_back(i * 21 + 5);
        set_limit(i * 21 + 5, 255);
      end
      feed_large_percent = 0;
      feed_small_length  = 64;
      reg_write(ADDR_CLASS_ENABLE, 0);
      saturate(contexts, SLOTS);
      reg_write(ADDR_CLASS_ENABLE, 32'hF);
      step(40);
      foreach (stalls[i]) begin
        int idle_before = 0;
        int idle_after = 0;

        repeat (30) begin
          step();
          if (!send_now)
            idle_before++;
          unready += streaming_short(contexts);
        end
        ready_mode = 3;
        step(stalls[i]);
        ready_mode = 0;
        repeat (40) begin
          step();
          if (!send_now)
            idle_after++;
          unready += streaming_short(contexts);
        end
        if (idle_before + idle_after != 0)
          fail($sformatf("stall of %0d cycles: %0d cycles without a request before it and %0d after it, work_ready 1",
                         stalls[i], idle_before, idle_after));
        idle_total += idle_before + idle_after;
        outcomes = {outcomes, outcomes == "" ? "" : ",", $sformatf("%0d", idle_before + idle_after)};
      end
      settle(2000, "stalls");
      case_end("stall_end", idle_total == 0 && unready == 0,
               $sformatf("six contexts streaming, work_ready 0 for 1, 2, 3, 5, 8, 20 and 100 cycles: cycles without a request around each stall %s, %0d cycles with fewer than two rings of 2",
                         outcomes, unready));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: bank_pair
  // ---------------------------------------------------------------------------

  task automatic run_bank_pair();
    int          result;
    int          posted = 0;
    longint      sends_16;
    bit          rts_seen;
    logic [63:0] large_descriptor;

    reg_write(ADDR_RDV_THRESHOLD, 1000);
    set_limit(0, 255);
    set_limit(8, 255);
    set_limit(16, 8);
    auto_credit = 1'b1;
    ready_mode  = 0;

    fork
      begin
        // One descriptor per cycle, alternating
        longint limit_cycle = cycle + 20000;
        while (posted < 10000 && cycle < limit_cycle) begin
          if (post_queue.size() < 2) begin
            post(posted % 2 == 0 ? 0 : 8, 64);
            posted++;
          end
          step();
        end
      end
      begin
        case_begin();
        step(200);
        measure_window(8000, "bank_pair_sends_per_kcycle", 1000, result);
        case_end("O3", result >= 1000, $sformatf("contexts 0 and 8 in bank 0, %0d sends per 1000 cycles", result));

        // Large descriptor for a third context of bank 0 while 0 and 8 stream
        case_begin();
        large_descriptor = make_descriptor(16, 5000);
        sends_16 = sends_context[16];
        post_data(16, large_descriptor);
        wait_sends(16, sends_16 + 1, 200, "S1 RTS");
        rts_seen = sends_context[16] == sends_16 + 1;
        step(60);
        rendezvous(16, 1'b0, 0);
        wait_sends(16, sends_16 + 2, 200, "S1 data send");
        step(10);
        rendezvous(16, 1'b1, 0);
      end
    join

    settle(4000, "bank_pair");
    check_state(16);
    case_end("S1", rts_seen && sends_context[16] == sends_16 + 2,
             $sformatf("RTS and data send of %h while contexts 0 and 8 stream", large_descriptor));
  endtask

  // ---------------------------------------------------------------------------
  // Run: full_ring
  // ---------------------------------------------------------------------------

  task automatic run_full_ring();
    longint accepts_before;
    bit     ready_seen = 1'b0;
    longint first_5;
    longint first_other;

    // Every context read at occupancy 15 and 16
    // Limits are still at their reset value of 0, so nothing is sent. The
    // 16th descriptor of a context is posted just after its read at 15, and
    // the reset then empties every ring without a send.
    case_begin();
    begin
      int unsettled = 0;
      int waited    = 0;

      for (int c = 0; c < NUM_CONTEXTS; c++)
        for (int i = 0; i < SLOTS - 1; i++)
          post(c, 64 + i);
      for (int level = SLOTS - 1; level <= SLOTS; level++)
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          while ((model.occupancy(c) != level || !model.context_settled(c, cycle, ready_since)) && waited < 4000) begin
            step();
            waited++;
          end
          if (!model.context_settled(c, cycle, ready_since))
            unsettled++;
          check_state(c);
          if (level < SLOTS)
            post(c, 80);
        end
      core_reset(32);
      step(4);
      case_end("R4", unsettled == 0 && sends_total == 0,
               $sformatf("every context read settled at occupancy 15 and 16 with no credit, %0d not settled",
                         unsettled));
    end

    case_begin();
    set_limit(20, 8);
    set_limit(33, 8);
    for (int i = 0; i < 16; i++)
      post(5, 100 + i);
    step(40);
    if (model.occupancy(5) != 16)
      fail($sformatf("context 5 took %0d descriptors", model.occupancy(5)));
    check_state(5);

    // The seventeenth blocks the link for every context. The intake registers
    // desc_ctx at the pin and desc_ready leaves a flop, so the seventeenth and
    // the descriptor after it are taken before the link stops.
    post(5, 116);
    post(20, 200);
    post(33, 330);
    accepts_before = accepts_total;
    record_on = 1'b1;
    step(10);
    repeat (300) begin
      step();
      if (desc_ready === 1'b1)
        ready_seen = 1'b1;
    end
    if (accepts_total > accepts_before + 2 || ready_seen)
      fail($sformatf("%0d descriptors taken while context 5 was full", accepts_total - accepts_before));

    // One credit to context 5 frees one slot
    set_limit(5, 1);
    auto_credit = 1'b1;
    step(100);
    set_limit(5, 16);
    drain(2000, "full_ring");
    record_on   = 1'b0;
    first_5     = -1;
    first_other = -1;
    foreach (record_data[i]) begin
      if (record_data[i][71:64] == 5 && first_5 < 0)
        first_5 = record_cycle[i];
      if ((record_data[i][71:64] == 20 || record_data[i][71:64] == 33) && first_other < 0)
        first_other = record_cycle[i];
    end
    step(40);
    check_state(5);
    case_end("O4", !ready_seen && accepts_total == accepts_before + 3 && first_5 > 0 && first_other > first_5 && sends_context[5] == 17 &&
             sends_context[20] == 1 && sends_context[33] == 1,
             $sformatf("desc_ready low for 300 cycles, first grant of 5 at cycle %0d, 20 and 33 from cycle %0d",
                       first_5, first_other));
  endtask

  // ---------------------------------------------------------------------------
  // Run: credit
  // ---------------------------------------------------------------------------

  task automatic run_credit();
    longint sent_before;
    int     latency_worst;
    int     bad_offsets;

    // Limit lowered with credits held
    case_begin();
    set_limit(3, 16);
    for (int i = 0; i < 10; i++)
      post(3, 64);
    wait_sends(3, 10, 200, "L5 first sends");
    set_limit(3, 4);
    for (int i = 0; i < 10; i++)
      post(3, 64);
    step(100);
    sent_before = sends_context[3];
    credit(3, 6, 0);
    step(60);
    begin
      longint after_six = sends_context[3];
      credit(3, 1, 0);
      step(60);
      check_state(3);
      case_end("L5", sent_before == 10 && after_six == 10 && sends_context[3] == 11,
               $sformatf("limit 16 to 4 with 10 outstanding: %0d sends, %0d after 6 returned, %0d after 7",
                         sent_before - 10, after_six - 10, sends_context[3] - 10));
    end
    auto_credit = 1'b1;
    owed[3] = 4;
    drain(1000, "L5 drain");
    auto_credit = 1'b0;

    // Pause and restore
    case_begin();
    set_limit(6, 8);
    set_limit(6, 0);
    set_limit(6, 8);
    for (int i = 0; i < 12; i++)
      post(6, 64);
    step(80);
    check_state(6);
    begin
      longint first = sends_context[6];
      set_limit(7, 8);
      for (int i = 0; i < 3; i++)
        post(7, 64);
      step(40);
      set_limit(7, 0);
      for (int i = 0; i < 10; i++)
        post(7, 64);
      step(60);
      begin
        longint paused = sends_context[7];
        set_limit(7, 8);
        step(60);
        check_state(7);
        case_end("S3", first == 8 && paused == 3 && sends_context[7] == 8,
                 $sformatf("limit 8, 0, 8: %0d sends from idle, %0d then %0d with 3 outstanding",
                           first, paused, sends_context[7]));
      end
    end
    auto_credit = 1'b1;
    owed[6] = int'(sends_context[6]);
    owed[7] = int'(sends_context[7]);
    drain(1000, "S3 drain");
    auto_credit = 1'b0;

    // Credit return against a limit write, over a range of offsets. A return
    // that lands before the write may let up to 4 requests out under the old
    // limit. Every iteration must still send exactly 8 and cut nothing.
    case_begin();
    bad_offsets = 0;
    set_limit(10, 8);
    for (int i = 0; i < 8; i++)
      post(10, 64);
    wait_sends(10, 8, 200, "S4 start");
    for (int offset = -6; offset <= 24; offset++) begin
      longint start;
      longint early;
      for (int i = 0; i < 8; i++)
        post(10, 64);
      step(30);
      start = sends_context[10];
      if (offset < 0) begin
        credit(10, 4, 0);
        step(-offset);
        set_limit(10, 4);
      end else begin
        fork
          set_limit(10, 4);
          begin
            @(posedge cfg_req);
            step(offset);
            credit(10, 4, 0);
          end
        join
      end
      step(40);
      early = sends_context[10] - start;
      if (early > 4) begin
        bad_offsets++;
        fail($sformatf("S4 offset %0d: %0d sends around the limit write", offset, early));
      end
      check_state(10);
      credit(10, 4, 0);
      step(30);
      set_limit(10, 8);
      step(40);
      if (sends_context[10] != start + 8) begin
        bad_offsets++;
        fail($sformatf("S4 offset %0d: %0d sends, expected 8", offset, sends_context[10] - start));
      end
      reg_check(ADDR_CREDIT_SATURATED);
    end
    check_state(10);
    case_end("S4", bad_offsets == 0,
             $sformatf("limit 8 to 4 against a return of 4 at 31 offsets, %0d wrong", bad_offsets));

    // Returns back to back while the context is granted, and return latency
    case_begin();
    set_limit(12, 20);
    set_limit(13, 20);
    auto_credit = 1'b1;
    unit_credit = 1'b1;
    for (int i = 0; i < 120; i++)
      post(i % 3 == 2 ? 13 : 12, 64);
    drain(2000, "B2 stream");
    unit_credit = 1'b0;
    step(40);
    check_state(12);
    check_state(13);
    auto_credit = 1'b0;
    latency_worst = 0;
    set_limit(14, 1);
    post(14, 64);
    wait_sends(14, 1, 100, "B2 first");

    // Latency counts from the edge that samples the return
    for (int i = 0; i < 8; i++) begin
      longint returned_cycle;
      longint target = sends_context[14] + 1;
      post(14, 64);
      step(30 + i);
      credit(14, 1, 0);
      step();
      returned_cycle = last_return_context_cycle[14];
      if (returned_cycle != cycle)
        fail($sformatf("B2: return to context 14 sampled at cycle %0d, expected %0d", returned_cycle, cycle));
      while (sends_context[14] < target && cycle < returned_cycle + 40)
        step();
      if (sends_context[14] < target) begin
        latency_worst = 40;
        fail($sformatf("B2: no request of context 14 within 40 cycles of the return at cycle %0d", returned_cycle));
      end else if (int'(last_send_context_cycle[14] - returned_cycle) > latency_worst) begin
        latency_worst = int'(last_send_context_cycle[14] - returned_cycle);
      end
    end
    case_end("B2", latency_worst <= 9,
             $sformatf("back-to-back returns to contexts 12 and 13 while granted, request %0d cycles after the edge that samples a return (at most 9)",
                       latency_worst));

    // A return that the limit cuts
    case_begin();
    set_limit(15, 4);
    credit(15, 3, 0);
    step(20);
    check_state(15);
    check_counters();
    reg_write(ADDR_CREDIT_SATURATED, 0);
    step(10);
    check_counters();
    case_end("B2", 1'b1, "a return above the limit is cut and counted");

    // Limit writes to streaming contexts
    case_begin();
    begin
      int    values[$] = '{200, 150, 255, 200, 150, 255};
      int    worst_alone = 0;
      int    idle_pair = 0;
      int    unready = 0;
      string alone = "";
      string pair = "";

      set_limit(20, 200);
      set_limit(45, 200);
      feed_level  = SLOTS;
      auto_credit = 1'b1;
      unit_credit = 1'b1;
      ready_mode  = 0;

      // The host posts one descriptor per cycle, as many as leave, so the
      // rings are filled while every class is disabled and keep their depth.
      for (int pass = 0; pass < 2; pass++) begin
        reg_write(ADDR_CLASS_ENABLE, 0);
        feed_contexts = '{20};
        if (pass != 0)
          feed_contexts.push_back(45);
        feed_on = 1'b1;
        step(2 * SLOTS + 20);
        reg_write(ADDR_CLASS_ENABLE, 32'hF);
        step(80);
        foreach (values[i]) begin
          int run_idle = 0;
          int worst = 0;
          int idle = 0;

          // From cfg_req to 40 cycles after the handshake. The streaming
          // contexts must keep two descriptors each over the window, or it
          // proves nothing.
          fork
            set_limit(20, values[i]);
            begin
              int after = 0;
              @(posedge cfg_req);
              while (after < 40) begin
                step();
                if (cfg_req !== 1'b1 && cfg_ack !== 1'b1)
                  after++;
                if (model.occupancy(20) < 2 || (pass != 0 && model.occupancy(45) < 2))
                  unready++;
                if (!send_now) begin
                  idle++;
                  run_idle++;
                  if (run_idle > worst)
                    worst = run_idle;
                end else begin
                  run_idle = 0;
                end
              end
            end
          join

          if (pass == 0) begin
            if (worst > worst_alone)
              worst_alone = worst;
            if (worst >= 2)
              fail($sformatf("limit write of %0d to context 20 streaming alone: %0d cycles in a row without a request",
                             values[i], worst));
            alone = {alone, alone == "" ? "" : ",", $sformatf("%0d", worst)};
          end else begin
            idle_pair += idle;
            if (idle != 0)
              fail($sformatf("limit write of %0d to context 20 beside context 45: %0d cycles without a request",
                             values[i], idle));
            pair = {pair, pair == "" ? "" : ",", $sformatf("%0d", idle)};
          end
        end
      end
      feed_on = 1'b0;
      drain(1000, "limit writes");
      unit_credit = 1'b0;
      step(40);
      auto_credit = 1'b0;
      check_state(20);
      check_state(45);
      case_end("limit_write", worst_alone < 2 && idle_pair == 0 && unready == 0,
               $sformatf("limits 200, 150, 255 written twice to a streaming context: longest run without a request %s alone, cycles without one %s beside a second context, %0d cycles with a ring below 2",
                         alone, pair, unready));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: rendezvous
  // ---------------------------------------------------------------------------

  task automatic expect_no_send(int ctx, int length, string label);
    longint sent_before = sends_context[ctx];
    step(length);
    if (sends_context[ctx] != sent_before)
      fail($sformatf("%s: context %0d sent while it should wait", label, ctx));
  endtask

  task automatic run_rendezvous();
    case_begin();
    reg_write(ADDR_RDV_THRESHOLD, 1000);
    set_limit(20, 16);
    post(20, 100);
    post(20, 2000);
    post(20, 300);
    post(20, 400);
    post(20, 3000);
    post(20, 500);

    // RTS, then the context waits for CTS
    wait_sends(20, 2, 100, "first RTS");
    expect_no_send(20, 60, "WAIT_CTS");
    check_state(20);
    rendezvous(20, 1'b0, 0);

    // Data send, two small ones in WAIT_DONE, then the large one waits
    wait_sends(20, 5, 100, "data send and small sends");
    expect_no_send(20, 60, "WAIT_DONE with a large head");
    check_state(20);
    rendezvous(20, 1'b1, 0);
    wait_sends(20, 6, 100, "second RTS");
    rendezvous(20, 1'b0, 5);
    wait_sends(20, 8, 100, "second data send");
    rendezvous(20, 1'b1, 5);
    step(20);
    check_state(20);

    // Unexpected events
    rendezvous(21, 1'b0, 0);
    rendezvous(21, 1'b1, 0);
    rendezvous(20, 1'b1, 0);
    step(20);
    check_counters();
    check_state(21);

    // Events before the RTS is seen, with no credit to send it
    post(22, 5000);
    step(20);
    rendezvous(22, 1'b0, 0);
    rendezvous(22, 1'b1, 0);
    step(20);
    set_limit(22, 1);
    wait_sends(22, 1, 100, "RTS of 22");
    step(10);
    rendezvous(22, 1'b0, 0);
    step(20);
    check_state(22);
    rendezvous(22, 1'b1, 0);
    step(20);
    check_state(22);
    credit(22, 1, 0);
    wait_sends(22, 2, 100, "data send of 22");
    rendezvous(22, 1'b1, 5);
    step(20);
    check_counters();

    // A credit return and a rendezvous event to one context in one cycle
    set_limit(23, 1);
    post(23, 5000);
    post(23, 6000);
    wait_sends(23, 1, 100, "RTS of 23");
    step(10);
    credit(23, 1, 0);
    rendezvous(23, 1'b0, 0);
    wait_sends(23, 2, 40, "data send of 23 on a shared cycle");
    step(10);
    credit(23, 1, 0);
    rendezvous(23, 1'b1, 0);
    wait_sends(23, 3, 40, "RTS of 23 after DONE on a shared cycle");
    step(10);
    check_state(23);
    credit(23, 1, 0);
    rendezvous(23, 1'b0, 0);
    wait_sends(23, 4, 40, "second data send of 23");
    step(10);
    rendezvous(23, 1'b1, 0);
    credit(23, 1, 0);
    step(30);
    check_state(23);
    check_counters();
    case_end("S1", sends_context[23] == 4,
             "context 23: RTS and data sends of descriptors posted with credit, on shared event cycles");
    if (sends_context[20] != 8 || sends_context[22] != 2)
      fail($sformatf("contexts 20 and 22 sent %0d and %0d requests, expected 8 and 2",
                     sends_context[20], sends_context[22]));
  endtask

  // ---------------------------------------------------------------------------
  // Run: invalid
  // ---------------------------------------------------------------------------

  task automatic run_invalid();
    logic [31:0] value;
    logic [15:0] unmapped[$];

    case_begin();
    set_limit(2, 16);
    auto_credit = 1'b1;
    for (int c = NUM_CONTEXTS; c < 256; c++) begin
      post(c, 64);
      if (c % 8 == 0)
        post(2, 64);
    end
    for (int c = NUM_CONTEXTS; c < 256; c += 3) begin
      credit(c, 1 + c % 200, 0);
      rendezvous(c, c % 2, 0);
    end
    step(300);
    if (post_queue.size() != 0 || desc_holding)
      fail("descriptors to invalid contexts were not all taken");
    auto_credit = 1'b0;
    drain(200, "invalid");
    step(20);
    check_counters();

    // Unmapped and invalid addresses read 0, writes there change nothing
    reg_write(ADDR_CLASS_WEIGHT, 32'h0201_0304);
    set_limit(127, 200);
    set_class(127, 3);
    unmapped = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h000D, 16'h000F, 16'h0010, 16'h0800, 16'h0FFF,
                 16'h1003, 16'h11FF, 16'h1200, 16'h1201, 16'h1202, 16'h13FC, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    reg_write(ADDR_INFO, 0);
    reg_check(ADDR_INFO);
    reg_write(context_address(127, 2), 32'hFFFF_FFFF);
    check_state(127);
    reg_check(ADDR_CLASS_WEIGHT);
    reg_check(context_address(127, 0));
    reg_check(context_address(127, 1));
    reg_check(context_address(126, 0));

    // Unlisted bits read 0
    reg_write(ADDR_CLASS_ENABLE, 32'hFFFF_FFFF);
    reg_check(ADDR_CLASS_ENABLE);
    reg_write(context_address(126, 0), 32'hFFFF_FF0A);
    reg_check(context_address(126, 0));
    reg_write(context_address(126, 1), 32'hFFFF_FFFE);
    reg_check(context_address(126, 1));
    reg_write(ADDR_RDV_THRESHOLD, 32'h8765_4321);
    reg_check(ADDR_RDV_THRESHOLD);
    reg_read(ADDR_INFO, value);
    if (value !== INFO_VALUE)
      fail($sformatf("INFO %h", value));
    $display("CHECK invalid contexts dropped and counted, unmapped reads 0, %0d failures", failures);

    // Counters saturate at 0xFFFF and clear on a write
    case_begin();
    set_limit(60, 0);
    // Both event ports feed DROPPED_EVENT in the second pass, so it needs half as long
    for (int i = 0; i < 2; i++) begin
      longint start = cycle;
      longint length = i == 0 ? 66000 : 33500;
      fork
        begin
          while (cycle < start + length) begin
            if (post_queue.size() < 2)
              post(NUM_CONTEXTS + int'(cycle % 100), 64);
            if (credit_queue.size() < 2)
              credit(i == 0 ? 60 : NUM_CONTEXTS + 7, 3, 0);
            if (rdv_queue.size() < 2)
              rendezvous(i == 0 ? 61 : NUM_CONTEXTS + 9, 1'b0, 0);
            step();
          end
        end
        begin
          step(length / 2);
          check_counters();
        end
      join
      step(20);
      check_counters();
    end
    reg_read(ADDR_DROPPED_DESC, value);
    if (value !== 32'hFFFF)
      fail($sformatf("DROPPED_DESC %h, expected FFFF", value));
    for (int i = 0; i < 4; i++)
      reg_write(16'(int'(ADDR_DROPPED_DESC) + i), $urandom);
    check_counters();
    post(NUM_CONTEXTS, 64);
    credit(NUM_CONTEXTS + 1, 1, 0);
    step(20);
    check_counters();
    $display("CHECK status counters saturate and clear, %0d failures", failures);
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  // Random configuration and traffic on a set of contexts
  task automatic scramble(ref int contexts[$], input int length);
    contexts.delete();
    for (int i = 0; i < 8; i++)
      contexts.push_back($urandom_range(NUM_CONTEXTS - 1, 0));
    foreach (contexts[i]) begin
      set_limit(contexts[i], $urandom_range(30, 1));
      set_class(contexts[i], $urandom_range(3, 0));
    end
    reg_write(ADDR_CLASS_WEIGHT, $urandom);
    reg_write(ADDR_RDV_THRESHOLD, $urandom_range(3000, 500));
    feed_contexts      = contexts;
    feed_level         = 10;
    feed_large_percent = 20;
    feed_small_length  = 100;
    feed_large_length  = 4000;
    feed_invalid_percent = 3;
    feed_on            = 1'b1;
    auto_credit        = 1'b1;
    auto_rendezvous    = 1'b1;
    rdv_delay_min      = 2;
    rdv_delay_max      = 20;
    ready_mode         = 1;
    ready_percent      = 70;
    step(length);
  endtask

  task automatic check_registers(int contexts[$]);
    reg_check(ADDR_CLASS_ENABLE);
    reg_check(ADDR_CLASS_WEIGHT);
    reg_check(ADDR_RDV_THRESHOLD);
    check_counters();
    foreach (contexts[i]) begin
      reg_check(context_address(contexts[i], 0));
      reg_check(context_address(contexts[i], 1));
    end
  endtask

  // After rst_n the core is empty, so every register reads its reset value
  task automatic after_core_reset(int contexts[$], string label);
    step(4);
    check_registers(contexts);
    foreach (contexts[i])
      check_state(contexts[i]);
    set_limit(contexts[0], 4);
    post(contexts[0], 64);
    wait_sends(contexts[0], sends_context[contexts[0]] + 1, 200, label);
  endtask

  task automatic stop_for_reset();
    stop_traffic();
    auto_rendezvous = 1'b0;
    auto_credit     = 1'b0;
  endtask

  // Sends one access and asserts a reset part of the way through it
  task automatic interrupted_access(bit core, int offset_steps, bit write, logic [15:0] address,
                                    logic [31:0] value, output logic [31:0] read_data, output longint ack_cycle,
                                    output bit acked, output realtime ack_time);
    int      waited;
    realtime request_time;
    acked     = 1'b0;
    ack_time  = 0.0;
    read_data = 'x;
    fork
      begin
        @(negedge clk_cfg);
        cfg_we      = write;
        cfg_addr    = address;
        cfg_wdata   = value;
        cfg_req     = 1'b1;
        access_open = 1'b1;
        request_time      = $realtime;
        cfg_request_cycle = cycle;
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
          if (!core && rst_cfg_n !== 1'b1)
            break;
        end while (cfg_ack !== 1'b1 && waited < 400);
        if (cfg_ack === 1'b1) begin
          acked     = 1'b1;
          ack_time  = $realtime;
          ack_cycle = cycle;
          read_data = cfg_rdata;
        end
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        waited  = 0;
        while (cfg_ack !== 1'b0 && waited < 400) begin
          @(posedge clk_cfg);
          waited++;
        end
        access_open = 1'b0;
      end
      begin
        if (core) begin
          @(posedge cfg_req);
          repeat (offset_steps) @(posedge clk);
          #(period_ns * (0.15 + 0.1 * (offset_steps % 7)));
          rst_n = 1'b0;
          issued_at_core_low = new model.issued;
          model.reset(cycle);
          repeat (32) @(negedge clk);
          rst_n = 1'b1;
        end else begin
          @(posedge cfg_req);
          repeat (offset_steps / 2) @(posedge clk_cfg);
          #(offset_steps % 2 == 0 ? 1.0 : 6.0);
          rst_cfg_n = 1'b0;
          cfg_req   = 1'b0;
          withdrawal_delay = $realtime - request_time;
          repeat (4) @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
      end
    join
  endtask

  // Clears of ISSUED withdrawn by rst_cfg_n, with no traffic. A clear that
  // is acknowledged all the same must have been performed.
  task automatic issued_withdrawn_clear(int ctx);
    int          offsets[$] = '{0, 1, 3, 5, 7, 9};
    int          wrong = 0;
    int          withdrawn = 0;
    logic [31:0] unused_data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    longint      request_cycle;
    longint      ack_cycle;
    longint      count;
    longint      target;
    bit          acked;
    bit          allowed;
    realtime     ack_time;
    string       outcomes = "";

    case_begin();
    auto_credit = 1'b1;
    ready_mode  = 0;
    set_limit(ctx, 16);
    foreach (offsets[i]) begin
      target = sends_context[ctx] + 3;
      for (int j = 0; j < 3; j++)
        post(ctx, 64);
      wait_sends(ctx, target, 200, "ISSUED before a withdrawn clear");
      step(20);
      count = model.issued.upper(cycle);

      interrupted_access(1'b0, offsets[i], 1'b1, ADDR_ISSUED, $urandom, unused_data, ack_cycle, acked, ack_time);
      request_cycle = cfg_request_cycle;
      reg_read(ADDR_ISSUED, first_value);
      if (first_value == 0)
        model.write_end(ADDR_ISSUED, 0, request_cycle, cycle);
      issued_read(second_value, ack_cycle);

      if (!acked)
        withdrawn++;
      allowed = count != 0 && second_value == first_value && (first_value == 0 || (!acked && first_value == count));
      if (outcomes != "")
        outcomes = {outcomes, ", "};
      outcomes = {outcomes, $sformatf("%0d ns %0d of %0d", int'(withdrawal_delay), first_value, count)};
      if (acked)
        outcomes = {outcomes, " (acknowledged)"};
      if (!allowed) begin
        wrong++;
        fail($sformatf("clear of ISSUED %0s %0.1f ns after cfg_req: reads %0d and %0d, expected %0s",
                       acked ? "acknowledged before rst_cfg_n" : "withdrawn by rst_cfg_n", withdrawal_delay,
                       first_value, second_value, acked ? "0" : $sformatf("%0d or 0", count)));
      end
    end
    case_end("I6", wrong == 0 && withdrawn != 0,
             $sformatf("clear of ISSUED withdrawn by rst_cfg_n after cfg_req rises, reads: %s", outcomes));
  endtask

  // Reads of ISSUED performed before rst_n falls return the count before
  // the reset, also when acknowledged after the fall. A read performed after
  // the release returns 0.
  task automatic issued_read_in_reset(int ctx);
    int          offsets[$] = '{20, 28, 36, 44};
    int          wrong = 0;
    int          late = 0;
    logic [31:0] value;
    logic [31:0] after_value;
    longint      request_cycle;
    longint      ack_cycle;
    longint      low;
    longint      high;
    longint      target;
    bit          acked;
    bit          allowed;
    realtime     ack_time;
    string       outcomes = "";

    case_begin();
    foreach (offsets[i]) begin
      set_limit(ctx, 16);
      target = sends_context[ctx] + 3;
      for (int j = 0; j < 3; j++)
        post(ctx, 64);
      wait_sends(ctx, target, 200, "ISSUED before a read across rst_n");
      step(20);

      interrupted_access(1'b1, offsets[i], 1'b0, ADDR_ISSUED, 0, value, ack_cycle, acked, ack_time);
      request_cycle = cfg_request_cycle;
      step(4);
      issued_read(after_value, ack_cycle);

      if (acked && ack_time <= core_low_time + 4.0 * cfg_period_ns) begin
        low     = issued_at_core_low.lower(request_cycle + 1);
        high    = issued_at_core_low.upper(ack_cycle);
        allowed = issued_at_core_low.allows(value, request_cycle + 1, ack_cycle);
        if (ack_time > core_low_time)
          late++;
      end else begin
        low     = model.issued.lower(request_cycle + 1);
        high    = model.issued.upper(ack_cycle);
        allowed = acked && ack_time >= core_high_time && model.issued.allows(value, request_cycle + 1, ack_cycle);
      end
      if (outcomes != "")
        outcomes = {outcomes, ", "};
      outcomes = {outcomes, $sformatf("%0.1f ns %0d of %0d", ack_time - core_low_time, value, high)};
      if (!allowed || after_value != 0) begin
        wrong++;
        fail($sformatf("read of ISSUED with rst_n %0d edges after cfg_req: %0s %0.1f ns after rst_n fell, reads %0d (expected %0d to %0d), %0d after the release",
                       offsets[i], acked ? "acknowledged" : "not acknowledged", ack_time - core_low_time, value,
                       low, high, after_value));
      end
    end
    case_end("I7", wrong == 0 && late != 0,
             $sformatf("read of ISSUED acknowledged after rst_n falls, reads: %s; %0d of %0d within 4 clk_cfg cycles of the fall, 0 after each release",
                       outcomes, late, offsets.size()));
  endtask

  // A write of CTX_LIMIT with rst_n falling fall_ns after cfg_req rises.
  // The host lowers cfg_req host_delay cycles after it sees cfg_ack and
  // starts a read of INFO in the cycle after it sees cfg_ack at 0.
  task automatic ack_across_reset(real fall_ns, int host_delay, output string problem);
    logic [15:0] address = context_address(104, 0);
    logic [31:0] value   = 32'h28;
    logic [31:0] info    = {8'(BANKS), 8'(SLOTS), 16'(NUM_CONTEXTS)};
    logic [31:0] info_read;
    logic [31:0] limit_read;
    int          acks_before;
    int          write_acks = 0;
    int          read_acks = 0;
    int          late_acks;
    realtime     ack_time = -1.0;
    int          waited;

    problem = "";
    @(negedge clk_cfg);
    cfg_busy    = 1'b1;
    cfg_we      = 1'b1;
    cfg_addr    = address;
    cfg_wdata   = value;
    cfg_req     = 1'b1;
    access_open = 1'b1;
    acks_before = acks_seen;
    fork
      begin
        #(fall_ns);
        rst_n = 1'b0;
        model.reset(cycle);
        clear_receiver();
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
        end while (cfg_ack !== 1'b1 && waited < 400);
        if (cfg_ack === 1'b1)
          ack_time = $realtime;
        repeat (host_delay) @(posedge clk_cfg);
        @(negedge clk_cfg);
        cfg_req   = 1'b0;
        cfg_we    = 1'($urandom);
        cfg_addr  = 16'($urandom);
        cfg_wdata = $urandom;
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
        end while (cfg_ack !== 1'b0 && waited < 400);
        access_open = 1'b0;
        cfg_busy    = 1'b0;
        write_acks  = acks_seen - acks_before;

        acks_before = acks_seen;
        reg_read(ADDR_INFO, info_read);
        read_acks = acks_seen - acks_before;
      end
    join

    acks_before = acks_seen;
    repeat (6) @(posedge clk_cfg);
    late_acks = acks_seen - acks_before;
    step(4);
    reg_read(address, limit_read);

    if (write_acks != 1)
      problem = $sformatf("%0d acknowledges of the write", write_acks);
    else if (read_acks != 1 || late_acks != 0 || info_read !== info)
      problem = $sformatf("%0d acknowledges of the INFO read, reading %h, and %0d after it", read_acks, info_read,
                          late_acks);
    else if (ack_time <= core_low_time + 4.0 * cfg_period_ns && limit_read !== 0)
      problem = $sformatf("limit %h after a write acknowledged %0.1f ns after rst_n fell", limit_read,
                          ack_time - core_low_time);
    else if (ack_time > core_low_time + 4.0 * cfg_period_ns && (ack_time < core_high_time || limit_read !== value))
      problem = $sformatf("limit %h after a write acknowledged %0.1f ns after rst_n fell", limit_read,
                          ack_time - core_low_time);
    if (limit_read === value) begin
      model.write_begin(address, value, cycle);
      model.write_end(address, value, cycle, cycle);
    end
  endtask

  task automatic run_resets();
    int          contexts[$];
    int          wrong;
    int          points;
    logic [31:0] value;
    logic [31:0] read_value;
    longint      ack_cycle;
    bit          acked;
    realtime     ack_time;
    int          issued_wrong = 0;
    int          edge_failures = 0;
    logic [31:0] edge_value = 0;
    logic [31:0] quiet_value[2];
    longint      quiet_expected[2];

    // Context 9 trace: stale slots never reappear
    case_begin();
    for (int i = 0; i < 5; i++)
      post(9, 64);
    step(30);
    check_state(9);
    core_reset(32);
    step(4);
    set_limit(9, 8);
    record_on = 1'b1;
    for (int i = 0; i < 3; i++)
      post(9, 64);
    wait_sends(9, 3, 200, "context 9 after reset");
    step(40);
    record_on = 1'b0;
    check_state(9);
    case_end("L2", sends_context[9] == 3 && record_data.size() == 3 && record_data[0][75:72] == 0,
             "context 9 holds 5 descriptors across rst_n, then sends 3 new ones from slot 0");

    // Descriptors held in the intake by a full ring are lost in a core reset
    case_begin();
    begin
      longint accepts_before = accepts_total;
      for (int i = 0; i < SLOTS + 2; i++)
        post(11, 64);
      step(60);
      $display("CHECK %0d descriptors taken for the full ring of context 11", accepts_total - accepts_before);
    end
    core_reset(32);
    step(4);
    set_limit(11, 8);
    step(60);
    check_state(11);
    record_on = 1'b1;
    record_data.delete();
    post(11, 64);
    post(11, 64);
    wait_sends(11, 2, 200, "context 11 after reset");
    step(30);
    record_on = 1'b0;
    check_state(11);
    case_end("L2", sends_context[11] == 2 && record_data.size() == 2 && record_data[0][75:72] == 0,
             "context 11 full with two descriptors held behind it across rst_n, then two new ones sent from slot 0");

    // Every register after rst_n, with every context configured and busy
    case_begin();
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      set_limit(c, 1 + (c * 37) % 255);
      set_class(c, 1 + c % 3);
    end
    reg_write(ADDR_CLASS_WEIGHT, 32'h0302_0104);
    reg_write(ADDR_RDV_THRESHOLD, 2500);
    reg_write(ADDR_CLASS_ENABLE, 32'hB);
    contexts.delete();
    for (int i = 0; i < 16; i++)
      contexts.push_back(i * 8 + i % 8);
    feed_contexts      = contexts;
    feed_level         = 10;
    feed_large_percent = 20;
    feed_small_length  = 100;
    feed_large_length  = 4000;
    feed_invalid_percent = 3;
    feed_on            = 1'b1;
    auto_credit        = 1'b1;
    auto_rendezvous    = 1'b1;
    rdv_delay_min      = 2;
    rdv_delay_max      = 20;
    ready_mode         = 1;
    ready_percent      = 70;
    step(600);
    stop_for_reset();

    // ISSUED across rst_n, the second read waiting in the reset
    begin
      logic [31:0] before_value;
      logic [31:0] pending_value;
      longint      pending_request;
      longint      pending_ack;
      int          failures_before = failures;
      int          register_case_start = case_failures_start;

      issued_read(before_value, ack_cycle);
      fork
        core_reset(32);
        begin
          @(negedge rst_n);
          issued_read(pending_value, pending_ack);
          pending_request = cfg_request_cycle;
        end
      join
      case_end("I4", before_value != 0 && pending_value == 0 && failures == failures_before,
               $sformatf("ISSUED reads %0d in traffic and %0d after rst_n", before_value, pending_value));
      case_begin();
      case_end("I5", pending_request < core_high_cycle && pending_ack > core_high_cycle && pending_value == 0,
               $sformatf("read of ISSUED requested in rst_n at cycle %0d, acknowledged %0d cycles after release, reads %0d",
                         pending_request, pending_ack - core_high_cycle, pending_value));
      case_failures_start = register_case_start;
    end
    step(30);
    ready_mode = 0;
    step(30);
    check_all_registers();
    for (int c = 0; c < NUM_CONTEXTS; c++)
      if (model.occupancy(c) != 0)
        set_limit(c, 16);
    settle(2000, "after the read-back");
    case_end("L2", 1'b1, "every register of the core and of every context reads its reset value after rst_n in traffic");

    // Each reset alone in mid-traffic, at its minimum length
    case_begin();
    for (int round = 0; round < 2; round++) begin
      scramble(contexts, 400);
      stop_for_reset();
      issued_read(value, ack_cycle);
      fork
        core_reset(32);
        begin
          @(posedge rst_n);
          reg_check(ADDR_CLASS_ENABLE);
        end
      join
      after_core_reset(contexts, "traffic after rst_n");
      settle(3000, "after rst_n");

      // ISSUED keeps counting in rst_cfg_n. In the first round it is read
      // with cfg_req already high at edge 1 after the release.
      scramble(contexts, 400);
      issued_read(value, ack_cycle);
      fork
        cfg_reset(4);
        begin
          @(posedge rst_cfg_n);
          if (round == 0) begin
            edge_failures = failures;
            cfg_start_now = 1'b1;
            issued_read(edge_value, ack_cycle);
            edge_failures = failures - edge_failures;
          end
          reg_check(ADDR_CLASS_WEIGHT);
          if (round != 0)
            issued_read(value, ack_cycle);
        end
      join
      step(200);
      check_registers(contexts);
      settle(3000, "after rst_cfg_n");
      issued_read(quiet_value[round], ack_cycle);
      quiet_expected[round] = sends_total - sends_at_core_low;
      if (quiet_value[round] != quiet_expected[round]) begin
        issued_wrong++;
        fail($sformatf("ISSUED %0d after rst_cfg_n, %0d requests since rst_n", quiet_value[round],
                       quiet_expected[round]));
      end

      scramble(contexts, 400);
      stop_for_reset();
      fork
        core_reset(32);
        cfg_reset(4);
      join
      after_core_reset(contexts, "traffic after both resets");
      settle(3000, "after both resets");
    end
    case_end("L1", 1'b1, "rst_n, rst_cfg_n and both at minimum length from random states, two rounds");
    case_begin();
    case_end("I4", issued_wrong == 0,
             $sformatf("ISSUED reads %0d and %0d after rst_cfg_n in traffic, %0d and %0d requests since rst_n",
                       quiet_value[0], quiet_value[1], quiet_expected[0], quiet_expected[1]));
    case_begin();
    case_end("I5", edge_failures == 0 && edge_value != 0,
             $sformatf("read of ISSUED with cfg_req high at edge 1 after rst_cfg_n reads %0d", edge_value));

    // rst_n at offsets within a clk cycle while descriptors stream. The
    // descriptor on the link at the reset is held and taken at edge 4.
    case_begin();
    wrong = 0;
    for (int offset = 0; offset < 5; offset++) begin
      longint accepted;
      for (int i = 0; i < 40; i++)
        post(NUM_CONTEXTS + i, 64);
      step(10);
      @(posedge clk);
      #(period_ns * (0.1 + 0.2 * offset));
      rst_n = 1'b0;
      model.reset(cycle);
      clear_receiver();
      accepted = accepts_total;
      repeat (32) @(negedge clk);
      rst_n = 1'b1;
      step(3);
      if (accepts_total != accepted) begin
        wrong++;
        fail($sformatf("descriptor taken within 3 edges of release at offset %0d", offset));
      end
      step();
      if (accepts_total != accepted + 1) begin
        wrong++;
        fail($sformatf("held descriptor not taken at edge 4 at offset %0d", offset));
      end
      drain(100, "descriptors after reset");
      step(20);
      reg_check(ADDR_DROPPED_DESC);
    end

    // Events at the first four edges after release
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(negedge clk);
      rst_n = 1'b0;
      model.reset(cycle);
      clear_receiver();
      repeat (32) @(negedge clk);
      rst_n = 1'b1;
      repeat (edge_index - 1) @(negedge clk);
      credit_queue.push_back('{ctx: 30, amount: 1, due: 0});
      rdv_queue.push_back('{ctx: 200, done: 1'b0, due: 0});
      step(30);
      reg_read(ADDR_CREDIT_SATURATED, read_value);
      if (read_value !== (edge_index >= 3 ? 1 : 0)) begin
        wrong++;
        fail($sformatf("credit return at edge %0d: CREDIT_SATURATED %0d", edge_index, read_value));
      end
      reg_read(ADDR_DROPPED_EVENT, read_value);
      if (read_value !== (edge_index >= 3 ? 1 : 0)) begin
        wrong++;
        fail($sformatf("event at edge %0d: DROPPED_EVENT %0d", edge_index, read_value));
      end
    end
    case_end("L4", wrong == 0, "rst_n at 5 offsets with desc_valid high, events at edges 1 to 4 after release");

    // rst_n asserted in test mode, with desc_ready and work_valid high
    // test_mode changes only where both arms of the reset selects agree:
    // before the fall, and once the synchronizer stages have cleared.
    case_begin();
    begin
      bit high_before;
      bit low_after;
      int waited = 0;

      set_limit(70, 4);
      ready_mode = 3;
      post(70, 64);
      post(70, 64);
      while ((work_valid !== 1'b1 || desc_ready !== 1'b1 || post_queue.size() != 0 || desc_holding) &&
             waited < 200) begin
        step();
        waited++;
      end

      @(negedge clk);
      test_mode = 1'b1;
      @(posedge clk);
      #(period_ns * 0.4);
      high_before = desc_ready === 1'b1 && work_valid === 1'b1;
      rst_n = 1'b0;
      model.reset(cycle);
      clear_receiver();
      #0.001;
      low_after = desc_ready === 1'b0 && work_valid === 1'b0;
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
      repeat (28) @(negedge clk);
      rst_n = 1'b1;
      ready_mode = 0;

      step(4);
      set_limit(70, 4);
      post(70, 64);
      wait_sends(70, sends_context[70] + 1, 200, "after the test-mode reset");
      case_end("L4", high_before && low_after,
               "rst_n in test mode with desc_ready and work_valid high, both low at once");
    end

    // rst_n in each cycle of a register access
    case_begin();
    wrong  = 0;
    points = 0;
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < 60; offset += 3) begin
        int ctx = 100 + offset / 3;
        value = 32'(offset + 1 + parity * 100);
        set_limit(ctx, 7);
        if (parity != 0)
          reg_check(ADDR_INFO);
        interrupted_access(1'b1, offset, 1'b1, context_address(ctx, 0), value, read_value, ack_cycle, acked,
                           ack_time);
        step(4);
        reg_read(context_address(ctx, 0), read_value);
        points++;
        if (!acked) begin
          wrong++;
          fail($sformatf("rst_n at %0d: write never acknowledged", offset));
        end else if (ack_time < core_low_time || ack_time <= core_low_time + 4.0 * cfg_period_ns) begin
          if (ack_time >= core_low_time && read_value !== 0 && read_value !== value) begin
            wrong++;
            fail($sformatf("rst_n at %0d: limit %0d after a write acknowledged as reset fell", offset, read_value));
          end
          if (ack_time < core_low_time && read_value !== 0) begin
            wrong++;
            fail($sformatf("rst_n at %0d: limit %0d after a reset that followed the write", offset, read_value));
          end
        end else if (ack_time < core_high_time) begin
          wrong++;
          fail($sformatf("rst_n at %0d: cfg_ack rose while rst_n was low", offset));
        end else if (read_value !== value) begin
          wrong++;
          fail($sformatf("rst_n at %0d: limit %0d, the pending write of %0d was not performed once",
                         offset, read_value, value));
        end
        if (read_value === value) begin
          model.write_begin(context_address(ctx, 0), value, cycle);
          model.write_end(context_address(ctx, 0), value, cycle, cycle);
        end
        reg_check(16'(int'(ADDR_DROPPED_DESC) + points % 4));
        reg_check(context_address(ctx, 1));
      end
    case_end("L1", wrong == 0, $sformatf("rst_n at %0d points across a register write, after odd and even counts",
                                         points));

    // rst_cfg_n in each cycle of a register access
    case_begin();
    wrong  = 0;
    points = 0;
    set_limit(90, 0);
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < 24; offset++) begin
        int          ctx = 91 + offset % 8;
        logic [31:0] old_value;
        value = 32'(200 + offset);
        reg_write(ADDR_DROPPED_DESC, 0);
        for (int i = 0; i < 3; i++)
          post(NUM_CONTEXTS + i, 64);
        step(20);
        if (parity != 0)
          reg_check(ADDR_INFO);
        old_value = model.config_value(context_address(ctx, 0));
        interrupted_access(1'b0, offset, 1'b1, context_address(ctx, 0), value, read_value, ack_cycle, acked,
                           ack_time);
        reg_read(context_address(ctx, 0), read_value);
        points++;
        if (read_value !== old_value && read_value !== value) begin
          wrong++;
          fail($sformatf("rst_cfg_n at %0d: limit %h is neither %h nor %h", offset, read_value, old_value, value));
        end
        if (read_value === value && old_value !== value) begin
          model.write_begin(context_address(ctx, 0), value, cycle);
          model.write_end(context_address(ctx, 0), value, cycle, cycle);
        end
        reg_check(ADDR_DROPPED_DESC);
        reg_check(16'(int'(ADDR_DROPPED_EVENT) + points % 3));
        reg_check(context_address(ctx, 1));
        reg_check(points % 2 == 0 ? context_address((ctx + 1) % NUM_CONTEXTS, 0) : context_address(90, 0));
      end
    case_end("S2", wrong == 0, $sformatf("rst_cfg_n at %0d points across a register write: whole or not at all",
                                         points));

    // ISSUED against a reset within the access
    issued_withdrawn_clear(99);
    issued_read_in_reset(99);

    // rst_n while a write is acknowledged, host slow to lower cfg_req
    case_begin();
    wrong  = 0;
    points = 0;
    for (int i = 0; i < 8; i++)
      for (int host_delay = 0; host_delay <= 3; host_delay++) begin
        real   fall_ns = 27.5 + 1.5 * i;
        string problem;
        ack_across_reset(fall_ns, host_delay, problem);
        points++;
        if (problem != "") begin
          wrong++;
          fail($sformatf("rst_n %0.1f ns after cfg_req, cfg_req lowered %0d cycles after cfg_ack: %s", fall_ns,
                         host_delay, problem));
        end
      end
    case_end("single_ack", wrong == 0,
             $sformatf("rst_n 27.5 to 38 ns into a write of CTX_LIMIT, cfg_req lowered 0 to 3 cycles after cfg_ack, then a read of INFO: %0d of %0d points wrong",
                       wrong, points));
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  task automatic random_register_access(int contexts[$]);
    int choice = $urandom_range(99, 0);
    int ctx = $urandom_range(3, 0) == 0 ? $urandom_range(NUM_CONTEXTS - 1, 0) :
                  contexts[$urandom_range(contexts.size() - 1, 0)];
    if (choice < 30)
      reg_check(context_address(ctx, $urandom_range(2, 0)));
    else if (choice < 40)
      reg_check(16'($urandom_range(12, 0)));
    else if (choice < 58)
      set_limit(ctx, $urandom_range(40, 0));
    else if (choice < 68)
      set_class(ctx, $urandom_range(3, 0));
    else if (choice < 76)
      reg_write(ADDR_CLASS_ENABLE, $urandom_range(15, 1) | ($urandom_range(3, 0) == 0 ? 0 : 32'hF));
    else if (choice < 84)
      reg_write(ADDR_CLASS_WEIGHT, $urandom & 32'h0707_0707);
    else if (choice < 92)
      reg_write(ADDR_RDV_THRESHOLD, $urandom_range(6000, 100));
    else if (choice < 96)
      reg_write(16'(int'(ADDR_DROPPED_DESC) + $urandom_range(4, 0)), $urandom);
    else
      reg_write(16'($urandom_range(16'hFFFF, 16'h1200)), $urandom);
  endtask

  task automatic run_random();
    int every[$];
    int contexts[$];
    int touched[NUM_CONTEXTS];

    // Each phase feeds 32 contexts of a shuffled list, and the phases
    // together cover every context.
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      every.push_back(c);
      touched[c] = 0;
    end
    every.shuffle();

    case_begin();
    for (int i = 0; i < 32; i++) begin
      int ctx = every[i];
      contexts.push_back(ctx);
      touched[ctx] = 1;
      set_limit(ctx, $urandom_range(40, 1));
      set_class(ctx, $urandom_range(3, 0));
    end
    reg_write(ADDR_RDV_THRESHOLD, $urandom_range(3000, 200));
    feed_contexts        = contexts;
    feed_level           = 17;
    feed_large_percent   = 25;
    feed_small_length    = $urandom_range(200, 1);
    feed_large_length    = 6000;
    feed_invalid_percent = 3;
    feed_on              = 1'b1;
    auto_credit          = 1'b1;
    random_credit        = 1'b1;
    auto_rendezvous      = 1'b1;
    rdv_delay_min        = 1;
    rdv_delay_max        = 30;
    inject_percent       = 10;
    inject_invalid_percent = 2;
    ready_mode           = 1;
    ready_percent        = 80;

    fork
      begin
        for (int phase = 0; phase < 6; phase++) begin
          longint phase_end = cycle + 1500;
          ready_mode    = phase % 3 == 2 ? 2 : 1;
          ready_percent = phase % 3 == 0 ? 95 : 40;
          feed_small_length = $urandom_range(2000, 1);

          // The next phase's new contexts are configured while this one runs
          if (phase < 5) begin
            contexts.delete();
            for (int i = 0; i < 32; i++)
              contexts.push_back(every[((phase + 1) * 22 + i) % NUM_CONTEXTS]);
            foreach (contexts[i])
              if (touched[contexts[i]] == 0) begin
                touched[contexts[i]] = 1;
                set_limit(contexts[i], $urandom_range(40, 1));
                set_class(contexts[i], $urandom_range(3, 0));
              end
          end
          while (cycle < phase_end)
            step();
          feed_contexts = contexts;
        end
      end
      begin
        repeat (80)
          random_register_access(feed_contexts);
      end
    join

    // End state: every context free to send, all credit returned
    stop_traffic();
    reg_write(ADDR_CLASS_ENABLE, 32'hF);
    for (int c = 0; c < NUM_CONTEXTS; c++)
      if (model.occupancy(c) != 0)
        set_limit(c, 16);
    settle(8000, "random");
    random_credit = 1'b0;
    step(200);
    for (int i = 88; i < 142; i++)
      check_state(every[i % NUM_CONTEXTS]);
    check_counters();
    $display("CHECK seed %0d: %0d descriptors accepted, %0d requests, %0d failures", seed, accepts_total,
             sends_total, failures);
  endtask

  // ---------------------------------------------------------------------------
  // Run: sweep
  // ---------------------------------------------------------------------------

  // Every register, with each context's three registers
  task automatic check_all_registers();
    for (int address = 0; address <= int'(ADDR_ISSUED); address++)
      reg_check(16'(address));
    for (int c = 0; c < NUM_CONTEXTS; c++)
      for (int field = 0; field < 3; field++)
        reg_check(context_address(c, field));
  endtask

  // Lone context: 16 descriptors held by a limit of 0, then class and limit
  // written. Consecutive requests may be at most 2 cycles apart.
  task automatic sweep_setup(int ctx, inout int gap_worst);
    longint start = sends_context[ctx];
    longint previous;
    int     gap;

    while (model.occupancy(ctx) < SLOTS)
      step();
    set_class(ctx, (ctx / GROUP_SIZE) % CLASSES);

    // The limit lands before the acknowledge, so the requests are timed alongside
    fork
      set_limit(ctx, 255 - ctx % 64);
      begin
        wait_sends(ctx, start + 1, 200, "sweep first send");
        previous = last_send_context_cycle[ctx];
        while (sends_context[ctx] < start + SLOTS && cycle - previous <= 40) begin
          step();
          if (last_send_context_cycle[ctx] != previous) begin
            gap = int'(last_send_context_cycle[ctx] - previous);
            if (gap > gap_worst)
              gap_worst = gap;
            if (gap > 2)
              fail($sformatf("lone context %0d: requests %0d cycles apart", ctx, gap));
            previous = last_send_context_cycle[ctx];
          end
        end
      end
    join
    if (sends_context[ctx] != start + SLOTS)
      fail($sformatf("lone context %0d sent %0d of %0d", ctx, sends_context[ctx] - start, SLOTS));

    // The next context fills while this one is read back
    if (ctx + 1 < NUM_CONTEXTS)
      for (int i = 0; i < SLOTS; i++)
        post(ctx + 1, 64 + i);
    reg_check(context_address(ctx, 0));
    reg_check(context_address(ctx, 1));
  endtask

  // One window of the arbitration order check. Group g holds the members
  // of mask (shift + g) mod 6, all in one class.
  task automatic order_window(int shift, string label);
    int     masks[6] = '{8'hFF, 8'h01, 8'h80, 8'h5A, 8'hA5, 8'h3C};
    int     members[$];
    int     steady = 0;
    int     waited = 0;
    int     length;
    longint checked_before = order_checked;

    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      order_member[c] = masks[(shift + c / GROUP_SIZE) % 6][c % GROUP_SIZE];
      if (order_member[c])
        members.push_back(c);
    end
    order_size    = members.size();

    // Rings filled with every class disabled
    reg_write(ADDR_CLASS_ENABLE, 0);
    feed_contexts = members;
    feed_level    = 6;
    feed_on       = 1'b1;
    foreach (members[i])
      while (model.ready_depth(members[i], cycle, 4) < 4 && waited < 4000) begin
        step();
        waited++;
      end
    reg_write(ADDR_CLASS_ENABLE, 32'hF);
    while (steady < 8 && waited < 4000) begin
      step();
      waited++;
      steady = order_steady() ? steady + 1 : 0;
    end
    if (steady < 8)
      fail($sformatf("%s: rings never settled for the window", label));

    order_clear();
    order_on = 1'b1;
    length   = 4 * order_size + 40;
    for (int i = 0; i < length && order_steady(); i++)
      step();
    order_on = 1'b0;
    feed_on  = 1'b0;
    if (order_checked - checked_before < length - 1)
      fail($sformatf("%s: window ended after %0d of %0d grants", label, order_checked - checked_before, length));
    drain(2000, label);
  endtask

  task automatic read_quiet_state(int ctx);
    while (owed[ctx] != 0)
      step();
    step(30);
    check_state(ctx);
  endtask

  function automatic bit rendezvous_pending(int ctx);
    foreach (rdv_queue[i])
      if (rdv_queue[i].ctx == ctx)
        return 1;
    return 0;
  endfunction

  // Handshakes, unexpected events and both flags in every slot of one context
  task automatic sweep_rendezvous(int ctx);
    longint start = sends_context[ctx];
    int     waited;

    // Large descriptor into an empty ring, a small one behind it
    post(ctx, 5000);
    wait_sends(ctx, start + 1, 4000, "sweep RTS");
    post(ctx, 100);
    rendezvous(ctx, 1'b1, 0);
    if (ctx % 2 == 0)
      read_quiet_state(ctx);
    else
      step(20);
    rendezvous(ctx, 1'b0, 0);
    wait_sends(ctx, start + 3, 4000, "sweep data send");

    // Large descriptor into the empty ring while DONE is awaited
    post(ctx, 6000);
    post(ctx, 200);
    while (model.occupancy(ctx) < 2)
      step();
    rendezvous(ctx, 1'b0, 0);
    if (ctx % 2 != 0)
      read_quiet_state(ctx);
    else
      step(20);
    if (sends_context[ctx] != start + 3)
      fail($sformatf("context %0d sent a large head while waiting for DONE", ctx));
    rendezvous(ctx, 1'b1, 0);
    wait_sends(ctx, start + 4, 4000, "sweep RTS after DONE");
    rendezvous(ctx, 1'b0, 3);
    wait_sends(ctx, start + 6, 4000, "sweep second data send");
    rendezvous(ctx, 1'b1, 3);

    // Two laps of the ring, each slot large in one lap and small in the other
    auto_rendezvous_context[ctx] = 1'b1;
    for (int i = 0; i < 2 * SLOTS; i++) begin
      bit long_one = (((i + ctx) % 3) == 0) ^ (i >= SLOTS);
      while (model.occupancy(ctx) + queued_for(ctx) >= SLOTS)
        step();
      post(ctx, long_one ? 7000 : 300);
    end
    waited = 0;
    while ((model.occupancy(ctx) != 0 || queued_for(ctx) != 0 || model.rendezvous_phase(ctx) != PHASE_IDLE ||
            rendezvous_pending(ctx)) && waited < 20000) begin
      step();
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("context %0d did not finish its laps", ctx));
    auto_rendezvous_context[ctx] = 1'b0;

    // Unexpected events in IDLE
    step(10);
    rendezvous(ctx, 1'b0, 0);
    rendezvous(ctx, 1'b1, 0);
    step(10);
  endtask

  // Two members of one group ready alone, held behind an RTS until both
  // rings are full. The lower member lies in the upper half of the group, so
  // the wrap back to it needs bit 2 of the member index.
  task automatic sweep_pair(int group, int round, inout int misses);
    int first  = group * GROUP_SIZE + 4 + round % 2;
    int second = first + 2;
    int waited = 0;

    post(first, 5000);
    post(second, 5000);
    for (int i = 0; i < SLOTS - 1; i++) begin
      post(first, 64);
      post(second, 64);
    end
    while ((model.rendezvous_phase(first) != PHASE_WAIT_CTS || model.rendezvous_phase(second) != PHASE_WAIT_CTS ||
            model.ready_depth(first, cycle, 4) < SLOTS || model.ready_depth(second, cycle, 4) < SLOTS) &&
           waited < 400) begin
      step();
      waited++;
    end
    rendezvous(first, 1'b0, 0);
    rendezvous(second, 1'b0, 0);
    while ((model.rendezvous_phase(first) != PHASE_WAIT_DONE || model.rendezvous_phase(second) != PHASE_WAIT_DONE) &&
           waited < 400) begin
      step();
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("pair %0d and %0d never streamed", first, second));

    // A request is due in every cycle while both rings hold two
    while (model.ready_depth(first, cycle, 4) >= 2 && model.ready_depth(second, cycle, 4) >= 2 && waited < 400) begin
      step();
      waited++;
      if (!send_now && model.ready_depth(first, cycle, 4) >= 2 && model.ready_depth(second, cycle, 4) >= 2) begin
        misses++;
        if (misses <= 8)
          $display("PAIR cycle %0d: no request while contexts %0d and %0d were ready", cycle, first, second);
      end
    end
    rendezvous(first, 1'b1, 2);
    rendezvous(second, 1'b1, 2);
    drain(400, "pair drain");
  endtask

  // Large descriptors enter the empty ring of a context that waits for DONE,
  // while its two neighbours in the group stream. The context must not be
  // offered to the arbiter, which would cost the group a grant.
  task automatic sweep_wait_done_entry(int ctx);
    int     base   = ctx / GROUP_SIZE * GROUP_SIZE;
    longint start  = sends_context[ctx];
    int     waited = 0;

    // Each neighbour waits for CTS while its ring fills behind an RTS
    busy_first  = base + (ctx + GROUP_SIZE - 1) % GROUP_SIZE;
    busy_second = base + (ctx + 1) % GROUP_SIZE;
    post(busy_first, 5000);
    post(busy_second, 5000);
    for (int i = 0; i < 10; i++) begin
      post(busy_first, 64);
      post(busy_second, 64);
    end
    while ((model.rendezvous_phase(busy_first) != PHASE_WAIT_CTS || model.rendezvous_phase(busy_second) != PHASE_WAIT_CTS ||
            model.ready_depth(busy_first, cycle, 4) < 8 || model.ready_depth(busy_second, cycle, 4) < 8) &&
           waited < 400) begin
      step();
      waited++;
    end
    feed_contexts = '{busy_first, busy_second};
    feed_level    = 12;
    feed_on       = 1'b1;
    rendezvous(busy_first, 1'b0, 0);
    rendezvous(busy_second, 1'b0, 0);
    while ((model.rendezvous_phase(busy_first) != PHASE_WAIT_DONE ||
            model.rendezvous_phase(busy_second) != PHASE_WAIT_DONE) && waited < 400) begin
      step();
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("neighbours of context %0d never streamed", ctx));
    busy_on = 1'b1;

    post(ctx, 5000);
    wait_sends(ctx, start + 1, 400, "neighbour RTS");
    rendezvous(ctx, 1'b0, 2);
    wait_sends(ctx, start + 2, 400, "neighbour data send");

    // Posted once after each neighbour, to meet both phases of the alternation
    for (int i = 0; i < 2; i++) begin
      int trigger = i == 0 ? busy_first : busy_second;
      feed_on = 1'b0;
      waited  = 0;
      while ((post_queue.size() != 0 || desc_holding || int'(last_request[71:64]) != trigger || !send_now) &&
             waited < 100) begin
        step();
        waited++;
      end
      post(ctx, 6000);
      while (model.occupancy(ctx) == 0)
        step();
      feed_on = 1'b1;
      step(12);
      rendezvous(ctx, 1'b1, 0);
      wait_sends(ctx, start + 3 + 2 * i, 400, "neighbour RTS after DONE");
      rendezvous(ctx, 1'b0, 2);
      wait_sends(ctx, start + 4 + 2 * i, 400, "neighbour data send after DONE");
    end
    busy_on = 1'b0;
    feed_on = 1'b0;
    rendezvous(ctx, 1'b1, 2);
    rendezvous(busy_first, 1'b1, 2);
    rendezvous(busy_second, 1'b1, 2);
    drain(400, "neighbour drain");
  endtask

  int sweep_done = 0;

  task automatic run_sweep();
    int gap_worst   = 0;
    int pair_misses = 0;

    // Reset values
    case_begin();
    step(30);
    check_all_registers();
    case_end("L2", 1'b1, "every register and every context's registers read their reset values");

    // Lone contexts
    case_begin();
    reg_write(ADDR_RDV_THRESHOLD, 1000);
    auto_credit = 1'b1;
    for (int i = 0; i < SLOTS; i++)
      post(0, 64 + i);
    for (int c = 0; c < NUM_CONTEXTS; c++)
      sweep_setup(c, gap_worst);
    case_end("O5", gap_worst <= 2,
             $sformatf("every context alone: class and limit written and read, requests at most %0d cycles apart",
                       gap_worst));

    // Round-robin order, every group in every class
    case_begin();
    for (int round = 0; round < CLASSES; round++) begin
      if (round != 0) begin
        feed_on = 1'b0;
        for (int c = 0; c < NUM_CONTEXTS; c++)
          set_class(c, (c / GROUP_SIZE + round) % CLASSES);
      end
      for (int c = 0; c < NUM_CONTEXTS; c++)
        order_class[c] = (c / GROUP_SIZE + round) % CLASSES;
      for (int window = 0; window < 4; window++)
        order_window((round + window) % 6, $sformatf("order round %0d window %0d", round, window));
      for (int g = 0; g < GROUPS; g++)
        sweep_pair(g, round, pair_misses);
    end
    feed_on = 1'b0;
    drain(2000, "order drain");
    case_end("O1", order_errors == 0,
             $sformatf("round-robin order of groups and members in 16 windows, %0d grants checked", order_checked));

    // Pairs of one group, every group in every class
    case_begin();
    case_end("O5", pair_misses == 0,
             $sformatf("two contexts of one group ready alone, %0d pairs, %0d cycles without a request",
                       GROUPS * CLASSES, pair_misses));

    // Large head into an empty ring in WAIT_DONE beside two streaming contexts
    case_begin();
    rdv_delay_min = 2;
    rdv_delay_max = 20;
    order_errors  = 0;
    for (int c = 0; c < NUM_CONTEXTS; c++)
      sweep_wait_done_entry(c);
    case_end("S1", order_errors == 0, "each context waits for DONE with large heads entering its empty ring, no grant lost");

    // Rendezvous on every context at once
    case_begin();
    rdv_delay_min = 2;
    rdv_delay_max = 20;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      automatic int ctx = c;
      fork
        begin
          sweep_rendezvous(ctx);
          sweep_done++;
        end
      join_none
    end
    wait (sweep_done == NUM_CONTEXTS);
    step(40);
    check_counters();
    case_end("S1", 1'b1, "RTS, CTS, data send, DONE, unexpected events and both flags in all 16 slots of every context");

    // Every context read back in CTS_RECEIVED, held there by a disabled class
    case_begin();
    begin
      bit all_waiting;
      int waited = 0;

      for (int c = 0; c < NUM_CONTEXTS; c++)
        post(c, 5000);
      do begin
        step();
        waited++;
        all_waiting = 1'b1;
        for (int c = 0; c < NUM_CONTEXTS; c++)
          if (model.rendezvous_phase(c) != PHASE_WAIT_CTS)
            all_waiting = 1'b0;
      end while (!all_waiting && waited < 2000);

      reg_write(ADDR_CLASS_ENABLE, 0);
      for (int c = 0; c < NUM_CONTEXTS; c++)
        rendezvous(c, 1'b0, 0);
      step(NUM_CONTEXTS + 30);
      for (int c = 0; c < NUM_CONTEXTS; c++)
        check_state(c);

      auto_rendezvous = 1'b1;
      reg_write(ADDR_CLASS_ENABLE, 32'hF);
      drain(4000, "CTS_RECEIVED drain");
      auto_rendezvous = 1'b0;
      step(40);
      case_end("S1", all_waiting, "every context read back in CTS_RECEIVED with its class disabled");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_ctx));
    void'($urandom(seed));
    $display("RUN %s seed %d period %0.3f ns", test_name, seed, period_ns);

    // Power-up reset of both domains
    repeat (40) @(negedge clk);
    checking = 1'b1;
    model.reset(cycle);
    fork
      begin
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    step(4);

    case (test_name)
      "workload":     watchdog_cycles = 44_000;
      "weights":      watchdog_cycles = 32_000;
      "backpressure": watchdog_cycles = 28_000;
      "bank_pair":    watchdog_cycles = 22_000;
      "full_ring":    watchdog_cycles = 42_000;
      "credit":       watchdog_cycles = 36_000;
      "rendezvous":   watchdog_cycles = 6_000;
      "invalid":      watchdog_cycles = 215_000;
      "resets":       watchdog_cycles = 215_000;
      "random":       watchdog_cycles = 90_000;
      "sweep":        watchdog_cycles = 270_000;
      default: ;
    endcase

    case (test_name)
      "workload":     run_workload();
      "weights":      run_weights();
      "backpressure": run_backpressure();
      "bank_pair":    run_bank_pair();
      "full_ring":    run_full_ring();
      "credit":       run_credit();
      "rendezvous":   run_rendezvous();
      "invalid":      run_invalid();
      "resets":       run_resets();
      "random":       run_random();
      "sweep":        run_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    step(20);
    if (model.pending_total() != 0)
      fail($sformatf("%0d accepted descriptors never left", model.pending_total()));
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $finish;
  end

endmodule
