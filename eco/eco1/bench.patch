--- a/model/sched_ref.sv
+++ b/model/sched_ref.sv
@@ -43,6 +43,7 @@
   localparam logic [15:0] ADDR_DROPPED_EVENT    = 16'h0009;
   localparam logic [15:0] ADDR_UNEXPECTED_RDV   = 16'h000A;
   localparam logic [15:0] ADDR_CREDIT_SATURATED = 16'h000B;
+  localparam logic [15:0] ADDR_ISSUED           = 16'h000C;
   localparam logic [15:0] ADDR_CONTEXT_BASE     = 16'h1000;
 
   localparam logic [31:0] RESET_CLASS_ENABLE  = 32'h0000_000F;
@@ -176,6 +177,108 @@
   endclass
 
   // ---------------------------------------------------------------------------
+  // Issued-request counter
+  // ---------------------------------------------------------------------------
+
+  // Counts at the work link itself, so there is no latency allowance. A read
+  // counts the requests before the edge one cycle ahead of the edge that
+  // performs it, and a clear drops those at or before the edge that performs
+  // it. Both lie within the access, from the first edge after cfg_req rises
+  // to the edge before cfg_ack is seen.
+  class issued_counter;
+    longint accepts[$];
+    longint clear_first;
+    longint clear_last;
+
+    function new();
+      reset(0);
+    endfunction
+
+    function void reset(longint now);
+      accepts.delete();
+      clear_first = now;
+      clear_last  = now;
+    endfunction
+
+    function void add(longint now);
+      accepts.push_back(now);
+    endfunction
+
+    function void clear(longint first, longint last);
+      longint keep[$];
+      foreach (accepts[i])
+        if (accepts[i] >= first)
+          keep.push_back(accepts[i]);
+      accepts     = keep;
+      clear_first = first;
+      clear_last  = last;
+    endfunction
+
+    // Requests counted by a read that counts up to an edge from first to last
+    function longint lower(longint first);
+      longint result = 0;
+      foreach (accepts[i])
+        if (accepts[i] > clear_last && accepts[i] < first)
+          result++;
+      return result;
+    endfunction
+
+    function longint upper(longint last);
+      longint result = 0;
+      foreach (accepts[i])
+        if (accepts[i] > clear_first && accepts[i] < last)
+          result++;
+      return result;
+    endfunction
+
+    // The value wraps at 2^32
+    function bit allows(logic [31:0] value, longint first, longint last);
+      longint low  = lower(first);
+      longint high = upper(last);
+      return high >= low && 32'(value - 32'(low)) <= 32'(high - low);
+    endfunction
+
+    // The edge before which a read returning value counted, or -1 when the
+    // requests around it, or around the last clear, leave that open
+    function longint read_edge(logic [31:0] value);
+      longint counted = 0;
+      longint previous = -1;
+      foreach (accepts[i])
+        if (accepts[i] > clear_first && accepts[i] <= clear_last)
+          return -1;
+      foreach (accepts[i])
+        if (accepts[i] > clear_last) begin
+          if (counted == longint'(value))
+            return previous >= 0 && accepts[i] == previous + 1 ? accepts[i] : -1;
+          counted++;
+          previous = accepts[i];
+        end
+      return -1;
+    endfunction
+
+    // Requests counted up to read_at after a clear at clear_at
+    function longint between(longint clear_at, longint read_at);
+      longint result = 0;
+      foreach (accepts[i])
+        if (accepts[i] > clear_at && accepts[i] < read_at)
+          result++;
+      return result;
+    endfunction
+
+    // First edge from first to last without a request, or -1
+    function longint first_gap(longint first, longint last);
+      longint expected = first;
+      foreach (accepts[i])
+        if (accepts[i] >= first && accepts[i] <= last) begin
+          if (accepts[i] != expected)
+            return expected;
+          expected++;
+        end
+      return expected <= last ? expected : -1;
+    endfunction
+  endclass
+
+  // ---------------------------------------------------------------------------
   // Context
   // ---------------------------------------------------------------------------
 
@@ -251,6 +354,7 @@
     value_history  class_weight;
     value_history  rdv_threshold;
     status_counter counters[4];
+    issued_counter issued;
     int            intake[$];
     longint        accepted_total;
     longint        sent_total;
@@ -263,6 +367,7 @@
       rdv_threshold = new(RESET_RDV_THRESHOLD, 0);
       foreach (counters[i])
         counters[i] = new();
+      issued = new();
       reset(0);
     endfunction
 
@@ -274,6 +379,7 @@
       rdv_threshold.reset(RESET_RDV_THRESHOLD, now);
       foreach (counters[i])
         counters[i].reset(now);
+      issued.reset(now);
       intake.delete();
     endfunction
 
@@ -548,6 +654,7 @@
         ADDR_DROPPED_EVENT:       counters[COUNTER_DROPPED_EVENT].clear(first, now);
         ADDR_UNEXPECTED_RDV:      counters[COUNTER_UNEXPECTED_RDV].clear(first, now);
         ADDR_CREDIT_SATURATED:    counters[COUNTER_CREDIT_SATURATED].clear(first, now);
+        ADDR_ISSUED:              issued.clear(first + 1, now);
         default: ;
       endcase
       if (address >= ADDR_CONTEXT_BASE) begin
@@ -620,6 +727,9 @@
             return $sformatf("counter %h reads %0d, expected %0d to %0d", address, data, low, high);
           return "";
         end
+        ADDR_ISSUED:
+          return issued.allows(data, first + 1, now) ? "" :
+                 $sformatf("ISSUED reads %0d, expected %0d to %0d", data, issued.lower(first + 1), issued.upper(now));
         default: ;
       endcase
 
--- a/tb/sched_tb.sv
+++ b/tb/sched_tb.sv
@@ -24,9 +24,18 @@
   end
 
   // The offset keeps the two clocks from sharing edges at any time in a run.
+  // Edges are counted before they are made, so that a process woken by one
+  // can tell its time in ps ($realtime gives whole ns in Verilator).
+  real    cfg_start_ns = 3.1416;
+  longint cfg_edges    = 0;
+
   initial begin
-    #(3.1416);
-    forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
+    #(cfg_start_ns);
+    forever begin
+      #(cfg_period_ns / 2.0);
+      cfg_edges++;
+      clk_cfg = ~clk_cfg;
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -218,6 +227,12 @@
   longint      core_low_cycle   = -1000;
   realtime     core_low_time    = -1000.0;
   realtime     core_high_time   = 0.0;
+  longint      core_high_cycle  = 0;
+  longint      sends_at_core_low = 0;
+  issued_counter issued_at_core_low;
+  realtime     withdrawal_delay = 0.0;
+  longint      cfg_request_cycle = 0;
+  bit          cfg_start_now    = 1'b0;
 
   initial begin
     foreach (owed[c])
@@ -429,6 +444,7 @@
       if (rdv_valid === 1'b1 && int'(rdv_ctx) == trace_ctx)
         $display("TRACE %0d rendezvous %0d", cycle, rdv_kind);
       if (work_valid === 1'b1 && work_ready === 1'b1) begin
+        model.issued.add(cycle);
         message = model.check_request(work_data, cycle);
         if (message != "")
           fail(message);
@@ -492,13 +508,16 @@
   always @(negedge rst_n) begin
     core_low_cycle = cycle;
     core_low_time  = $realtime;
+    sends_at_core_low = sends_total;
     #0.001;
     if (checking && (desc_ready !== 1'b0 || work_valid !== 1'b0))
       fail("desc_ready or work_valid still high just after rst_n fell");
   end
 
-  always @(posedge rst_n)
-    core_high_time = $realtime;
+  always @(posedge rst_n) begin
+    core_high_time  = $realtime;
+    core_high_cycle = cycle;
+  end
 
   always @(negedge rst_cfg_n) begin
     #0.001;
@@ -716,8 +735,12 @@
     longint request_cycle;
     int     waited;
 
-    // Concurrent callers take the port in turn
-    @(negedge clk_cfg);
+    // Concurrent callers take the port in turn. With cfg_start_now the
+    // caller is already at a falling edge of clk_cfg and starts there.
+    if (cfg_start_now)
+      cfg_start_now = 1'b0;
+    else
+      @(negedge clk_cfg);
     while (cfg_busy)
       @(negedge clk_cfg);
     cfg_busy    = 1'b1;
@@ -727,6 +750,7 @@
     cfg_req     = 1'b1;
     access_open = 1'b1;
     request_cycle = cycle;
+    cfg_request_cycle = cycle;
     if (write && !raw)
       model.write_begin(address, data, request_cycle);
     if (trace_ctx >= 0)
@@ -796,11 +820,74 @@
   endtask
 
   task automatic check_counters();
-    for (int i = 0; i < 4; i++)
+    for (int i = 0; i < 5; i++)
       reg_check(16'(int'(ADDR_DROPPED_DESC) + i));
   endtask
 
   // ---------------------------------------------------------------------------
+  // Issued-request counter
+  // ---------------------------------------------------------------------------
+
+  task automatic issued_read(output logic [31:0] value, output longint ack_cycle);
+    cfg_access(1'b0, ADDR_ISSUED, 0, 1'b0, value, ack_cycle);
+  endtask
+
+  // Time of the latest clk_cfg edge in ps
+  function automatic longint cfg_edge_ps();
+    return longint'($rtoi(cfg_start_ns * 1000.0 + 0.5)) + cfg_edges * longint'($rtoi(cfg_period_ns * 500.0 + 0.5));
+  endfunction
+
+  // The core edge of an access follows from the order of the clk and clk_cfg
+  // edges over its span. Two accesses that start where the edges of both
+  // clocks interleave alike, for 12 clk_cfg cycles, are performed the same
+  // number of clk cycles after cfg_req rises.
+  localparam int ACCESS_SPAN = 24;
+
+  function automatic bit same_interleaving(longint first, longint second);
+    longint half     = longint'($rtoi(period_ns * 500.0 + 0.5));
+    longint cfg_half = longint'($rtoi(cfg_period_ns * 500.0 + 0.5));
+    if ((first / half) % 2 != (second / half) % 2)
+      return 0;
+    for (int i = 0; i <= ACCESS_SPAN; i++)
+      if ((first + cfg_half * i) / half - first / half != (second + cfg_half * i) / half - second / half)
+        return 0;
+    return 1;
+  endfunction
+
+  // Closest approach of a clk_cfg edge to a clk edge over the span, in ps
+  function automatic longint phase_margin(longint start);
+    longint half     = longint'($rtoi(period_ns * 500.0 + 0.5));
+    longint cfg_half = longint'($rtoi(cfg_period_ns * 500.0 + 0.5));
+    longint result   = half;
+    longint offset;
+    for (int i = 0; i <= ACCESS_SPAN; i++) begin
+      offset = (start + cfg_half * i) % half;
+      if (offset < result)
+        result = offset;
+      if (half - offset < result)
+        result = half - offset;
+    end
+    return result;
+  endfunction
+
+  // Waits for a falling edge of clk_cfg at which an access can start, either
+  // with a wide margin to the clk edges (no reference) or interleaved as at
+  // the reference. The caller then starts there with cfg_start_now.
+  task automatic cfg_align(longint reference);
+    int waited = 0;
+    forever begin
+      @(negedge clk_cfg);
+      waited++;
+      if (!cfg_busy && (reference < 0 ? phase_margin(cfg_edge_ps()) >= 100 : same_interleaving(reference, cfg_edge_ps())))
+        return;
+      if (waited > 400) begin
+        fail("no clk_cfg edge interleaved with clk as at the reference access");
+        return;
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sequencing
   // ---------------------------------------------------------------------------
 
@@ -904,9 +991,13 @@
   endtask
 
   task automatic run_workload();
-    int multi;
-    int single;
-    int lone;
+    int          multi;
+    int          single;
+    int          lone;
+    int          contexts[$];
+    logic [31:0] value;
+    longint      ack_cycle;
+    longint      start;
 
     case_begin();
     reg_write(ADDR_CLASS_ENABLE, 0);
@@ -953,6 +1044,7 @@
     lone = feed_contexts[5];
     feed_on = 1'b0;
     drain(4000, "workload drain");
+    contexts = feed_contexts;
     feed_contexts.delete();
     feed_contexts.push_back(lone);
     feed_large_percent = 0;
@@ -965,6 +1057,101 @@
     check_counters();
     case_end("O5", multi >= 1000 && single >= 500,
              $sformatf("sends_per_kcycle %0d single_sends_per_kcycle %0d", multi, single));
+
+    // ISSUED after the workload
+    case_begin();
+    issued_read(value, ack_cycle);
+    case_end("I1", value == sends_total,
+             $sformatf("ISSUED reads %0d after the workload, %0d requests sent", value, sends_total));
+
+    // Clear, traffic, read
+    case_begin();
+    reg_write(ADDR_ISSUED, $urandom);
+    start = sends_total;
+    for (int i = 0; i < 40; i++)
+      post(contexts[i % 8], 100 + i);
+    drain(2000, "ISSUED traffic");
+    step(30);
+    issued_read(value, ack_cycle);
+    case_end("I2", value == 40 && sends_total - start == 40,
+             $sformatf("ISSUED reads %0d after a clear and %0d requests", value, sends_total - start));
+
+    issued_clear_in_stream(contexts);
+    settle(4000, "ISSUED stream end");
+  endtask
+
+  // A clear of ISSUED while a request is accepted at every edge. Two reads
+  // that start where the clocks interleave alike give the edge up to which a
+  // read counts, one cycle ahead of the edge that performs it. The clear and
+  // a further read start there as well, so the clear is performed at the
+  // edge after that one and the model predicts exact values.
+  task automatic issued_clear_in_stream(int contexts[$]);
+    logic [31:0] value;
+    logic [31:0] stream_value;
+    longint      ack_cycle;
+    longint      reference;
+    longint      offset[2];
+    longint      edge_seen;
+    longint      clear_edge;
+    longint      gap;
+    longint      expected_stream;
+    longint      expected_quiet;
+    bit          met;
+
+    // Rings filled before the classes are enabled, so that the stream has
+    // no gap while the host keeps pace
+    case_begin();
+    reg_write(ADDR_CLASS_ENABLE, 0);
+    feed_contexts      = contexts;
+    feed_level         = 12;
+    feed_large_percent = 0;
+    feed_small_length  = 1500;
+    feed_on            = 1'b1;
+    auto_credit        = 1'b1;
+    ready_mode         = 0;
+    step(contexts.size() * 8 + 20);
+    reg_write(ADDR_CLASS_ENABLE, 32'hF);
+    step(200);
+
+    // Edge up to which a read counts
+    cfg_align(-1);
+    reference = cfg_edge_ps();
+    for (int i = 0; i < 2; i++) begin
+      if (i != 0)
+        cfg_align(reference);
+      cfg_start_now = 1'b1;
+      issued_read(value, ack_cycle);
+      edge_seen = model.issued.read_edge(value);
+      offset[i] = edge_seen < 0 ? -1 : edge_seen - cfg_request_cycle;
+    end
+
+    // Clear with a request at every edge of the access
+    cfg_align(reference);
+    cfg_start_now = 1'b1;
+    cfg_access(1'b1, ADDR_ISSUED, $urandom, 1'b0, value, ack_cycle);
+    clear_edge = cfg_request_cycle + offset[0] + 1;
+    gap        = model.issued.first_gap(cfg_request_cycle + 1, ack_cycle);
+    met        = gap < 0;
+    if (!met)
+      fail($sformatf("no request at edge %0d, %0d edges into the clear from cycle %0d to %0d", gap,
+                     gap - cfg_request_cycle, cfg_request_cycle + 1, ack_cycle));
+
+    // Read in the stream, then once it stops
+    cfg_align(reference);
+    cfg_start_now = 1'b1;
+    issued_read(stream_value, ack_cycle);
+    expected_stream = model.issued.between(clear_edge, cfg_request_cycle + offset[0]);
+    feed_on = 1'b0;
+    drain(4000, "ISSUED stream");
+    step(30);
+    issued_read(value, ack_cycle);
+    expected_quiet = model.issued.between(clear_edge, cycle);
+
+    case_end("I3", offset[0] > 0 && offset[0] == offset[1] && met && stream_value == expected_stream &&
+             value == expected_quiet,
+             $sformatf("reads count up to %0d and %0d edges after cfg_req, %0s, ISSUED %0d in the stream (expected %0d), %0d after it (expected %0d)",
+                       offset[0], offset[1], met ? "requests at every edge of the clear" : "a gap in the requests",
+                       stream_value, expected_stream, value, expected_quiet));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1143,6 +1330,15 @@
     foreach (contexts[i])
       check_state(contexts[i]);
     case_end("O2", 1'b1, $sformatf("%0d requests through high, random and stalled work_ready", sends_total));
+
+    case_begin();
+    begin
+      logic [31:0] value;
+      longint      ack_cycle;
+      issued_read(value, ack_cycle);
+      case_end("I1", value == sends_total,
+               $sformatf("ISSUED reads %0d after back-pressure, %0d requests sent", value, sends_total));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1595,7 +1791,7 @@
     reg_write(ADDR_CLASS_WEIGHT, 32'h0201_0304);
     set_limit(127, 200);
     set_class(127, 3);
-    unmapped = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h000C, 16'h000F, 16'h0010, 16'h0800, 16'h0FFF,
+    unmapped = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h000D, 16'h000F, 16'h0010, 16'h0800, 16'h0FFF,
                  16'h1003, 16'h11FF, 16'h1200, 16'h1201, 16'h1202, 16'h13FC, 16'h8000, 16'hFFFF};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
@@ -1723,20 +1919,25 @@
     auto_credit     = 1'b0;
   endtask
 
-  // Sends one write and asserts a reset part of the way through it
-  task automatic interrupted_write(bit core, int offset_steps, int ctx, logic [31:0] value,
-                                   output longint ack_cycle, output bit acked, output realtime ack_time);
-    int waited;
-    acked    = 1'b0;
-    ack_time = 0.0;
+  // Sends one access and asserts a reset part of the way through it
+  task automatic interrupted_access(bit core, int offset_steps, bit write, logic [15:0] address,
+                                    logic [31:0] value, output logic [31:0] read_data, output longint ack_cycle,
+                                    output bit acked, output realtime ack_time);
+    int      waited;
+    realtime request_time;
+    acked     = 1'b0;
+    ack_time  = 0.0;
+    read_data = 'x;
     fork
       begin
         @(negedge clk_cfg);
-        cfg_we      = 1'b1;
-        cfg_addr    = context_address(ctx, 0);
+        cfg_we      = write;
+        cfg_addr    = address;
         cfg_wdata   = value;
         cfg_req     = 1'b1;
         access_open = 1'b1;
+        request_time      = $realtime;
+        cfg_request_cycle = cycle;
         waited = 0;
         do begin
           @(posedge clk_cfg);
@@ -1748,6 +1949,7 @@
           acked     = 1'b1;
           ack_time  = $realtime;
           ack_cycle = cycle;
+          read_data = cfg_rdata;
         end
         @(negedge clk_cfg);
         cfg_req = 1'b0;
@@ -1764,6 +1966,7 @@
           repeat (offset_steps) @(posedge clk);
           #(period_ns * (0.15 + 0.1 * (offset_steps % 7)));
           rst_n = 1'b0;
+          issued_at_core_low = new model.issued;
           model.reset(cycle);
           repeat (32) @(negedge clk);
           rst_n = 1'b1;
@@ -1773,6 +1976,7 @@
           #(offset_steps % 2 == 0 ? 1.0 : 6.0);
           rst_cfg_n = 1'b0;
           cfg_req   = 1'b0;
+          withdrawal_delay = $realtime - request_time;
           repeat (4) @(negedge clk_cfg);
           rst_cfg_n = 1'b1;
         end
@@ -1780,6 +1984,121 @@
     join
   endtask
 
+  // Clears of ISSUED withdrawn by rst_cfg_n, with no traffic. A clear that
+  // is acknowledged all the same must have been performed.
+  task automatic issued_withdrawn_clear(int ctx);
+    int          offsets[$] = '{0, 1, 3, 5, 7, 9};
+    int          wrong = 0;
+    int          withdrawn = 0;
+    logic [31:0] unused_data;
+    logic [31:0] first_value;
+    logic [31:0] second_value;
+    longint      request_cycle;
+    longint      ack_cycle;
+    longint      count;
+    longint      target;
+    bit          acked;
+    bit          allowed;
+    realtime     ack_time;
+    string       outcomes = "";
+
+    case_begin();
+    auto_credit = 1'b1;
+    ready_mode  = 0;
+    set_limit(ctx, 16);
+    foreach (offsets[i]) begin
+      target = sends_context[ctx] + 3;
+      for (int j = 0; j < 3; j++)
+        post(ctx, 64);
+      wait_sends(ctx, target, 200, "ISSUED before a withdrawn clear");
+      step(20);
+      count = model.issued.upper(cycle);
+
+      interrupted_access(1'b0, offsets[i], 1'b1, ADDR_ISSUED, $urandom, unused_data, ack_cycle, acked, ack_time);
+      request_cycle = cfg_request_cycle;
+      reg_read(ADDR_ISSUED, first_value);
+      if (first_value == 0)
+        model.write_end(ADDR_ISSUED, 0, request_cycle, cycle);
+      issued_read(second_value, ack_cycle);
+
+      if (!acked)
+        withdrawn++;
+      allowed = count != 0 && second_value == first_value && (first_value == 0 || (!acked && first_value == count));
+      if (outcomes != "")
+        outcomes = {outcomes, ", "};
+      outcomes = {outcomes, $sformatf("%0d ns %0d of %0d", int'(withdrawal_delay), first_value, count)};
+      if (acked)
+        outcomes = {outcomes, " (acknowledged)"};
+      if (!allowed) begin
+        wrong++;
+        fail($sformatf("clear of ISSUED %0s %0.1f ns after cfg_req: reads %0d and %0d, expected %0s",
+                       acked ? "acknowledged before rst_cfg_n" : "withdrawn by rst_cfg_n", withdrawal_delay,
+                       first_value, second_value, acked ? "0" : $sformatf("%0d or 0", count)));
+      end
+    end
+    case_end("I6", wrong == 0 && withdrawn != 0,
+             $sformatf("clear of ISSUED withdrawn by rst_cfg_n after cfg_req rises, reads: %s", outcomes));
+  endtask
+
+  // Reads of ISSUED performed before rst_n falls return the count before
+  // the reset, also when acknowledged after the fall. A read performed after
+  // the release returns 0.
+  task automatic issued_read_in_reset(int ctx);
+    int          offsets[$] = '{20, 28, 36, 44};
+    int          wrong = 0;
+    int          late = 0;
+    logic [31:0] value;
+    logic [31:0] after_value;
+    longint      request_cycle;
+    longint      ack_cycle;
+    longint      low;
+    longint      high;
+    longint      target;
+    bit          acked;
+    bit          allowed;
+    realtime     ack_time;
+    string       outcomes = "";
+
+    case_begin();
+    foreach (offsets[i]) begin
+      set_limit(ctx, 16);
+      target = sends_context[ctx] + 3;
+      for (int j = 0; j < 3; j++)
+        post(ctx, 64);
+      wait_sends(ctx, target, 200, "ISSUED before a read across rst_n");
+      step(20);
+
+      interrupted_access(1'b1, offsets[i], 1'b0, ADDR_ISSUED, 0, value, ack_cycle, acked, ack_time);
+      request_cycle = cfg_request_cycle;
+      step(4);
+      issued_read(after_value, ack_cycle);
+
+      if (acked && ack_time <= core_low_time + 4.0 * cfg_period_ns) begin
+        low     = issued_at_core_low.lower(request_cycle + 1);
+        high    = issued_at_core_low.upper(ack_cycle);
+        allowed = issued_at_core_low.allows(value, request_cycle + 1, ack_cycle);
+        if (ack_time > core_low_time)
+          late++;
+      end else begin
+        low     = model.issued.lower(request_cycle + 1);
+        high    = model.issued.upper(ack_cycle);
+        allowed = acked && ack_time >= core_high_time && model.issued.allows(value, request_cycle + 1, ack_cycle);
+      end
+      if (outcomes != "")
+        outcomes = {outcomes, ", "};
+      outcomes = {outcomes, $sformatf("%0.1f ns %0d of %0d", ack_time - core_low_time, value, high)};
+      if (!allowed || after_value != 0) begin
+        wrong++;
+        fail($sformatf("read of ISSUED with rst_n %0d edges after cfg_req: %0s %0.1f ns after rst_n fell, reads %0d (expected %0d to %0d), %0d after the release",
+                       offsets[i], acked ? "acknowledged" : "not acknowledged", ack_time - core_low_time, value,
+                       low, high, after_value));
+      end
+    end
+    case_end("I7", wrong == 0 && late != 0,
+             $sformatf("read of ISSUED acknowledged after rst_n falls, reads: %s; %0d of %0d within 4 clk_cfg cycles of the fall, 0 after each release",
+                       outcomes, late, offsets.size()));
+  endtask
+
   task automatic run_resets();
     int          contexts[$];
     int          wrong;
@@ -1789,6 +2108,11 @@
     longint      ack_cycle;
     bit          acked;
     realtime     ack_time;
+    int          issued_wrong = 0;
+    int          edge_failures = 0;
+    logic [31:0] edge_value = 0;
+    logic [31:0] quiet_value[2];
+    longint      quiet_expected[2];
 
     // Context 9 trace: stale slots never reappear
     case_begin();
@@ -1861,7 +2185,33 @@
     ready_percent      = 70;
     step(600);
     stop_for_reset();
-    core_reset(32);
+
+    // ISSUED across rst_n, the second read waiting in the reset
+    begin
+      logic [31:0] before_value;
+      logic [31:0] pending_value;
+      longint      pending_request;
+      longint      pending_ack;
+      int          failures_before = failures;
+      int          register_case_start = case_failures_start;
+
+      issued_read(before_value, ack_cycle);
+      fork
+        core_reset(32);
+        begin
+          @(negedge rst_n);
+          issued_read(pending_value, pending_ack);
+          pending_request = cfg_request_cycle;
+        end
+      join
+      case_end("I4", before_value != 0 && pending_value == 0 && failures == failures_before,
+               $sformatf("ISSUED reads %0d in traffic and %0d after rst_n", before_value, pending_value));
+      case_begin();
+      case_end("I5", pending_request < core_high_cycle && pending_ack > core_high_cycle && pending_value == 0,
+               $sformatf("read of ISSUED requested in rst_n at cycle %0d, acknowledged %0d cycles after release, reads %0d",
+                         pending_request, pending_ack - core_high_cycle, pending_value));
+      case_failures_start = register_case_start;
+    end
     step(30);
     ready_mode = 0;
     step(30);
@@ -1877,6 +2227,7 @@
     for (int round = 0; round < 2; round++) begin
       scramble(contexts, 400);
       stop_for_reset();
+      issued_read(value, ack_cycle);
       fork
         core_reset(32);
         begin
@@ -1887,17 +2238,35 @@
       after_core_reset(contexts, "traffic after rst_n");
       settle(3000, "after rst_n");
 
+      // ISSUED keeps counting in rst_cfg_n. In the first round it is read
+      // with cfg_req already high at edge 1 after the release.
       scramble(contexts, 400);
+      issued_read(value, ack_cycle);
       fork
         cfg_reset(4);
         begin
           @(posedge rst_cfg_n);
+          if (round == 0) begin
+            edge_failures = failures;
+            cfg_start_now = 1'b1;
+            issued_read(edge_value, ack_cycle);
+            edge_failures = failures - edge_failures;
+          end
           reg_check(ADDR_CLASS_WEIGHT);
+          if (round != 0)
+            issued_read(value, ack_cycle);
         end
       join
       step(200);
       check_registers(contexts);
       settle(3000, "after rst_cfg_n");
+      issued_read(quiet_value[round], ack_cycle);
+      quiet_expected[round] = sends_total - sends_at_core_low;
+      if (quiet_value[round] != quiet_expected[round]) begin
+        issued_wrong++;
+        fail($sformatf("ISSUED %0d after rst_cfg_n, %0d requests since rst_n", quiet_value[round],
+                       quiet_expected[round]));
+      end
 
       scramble(contexts, 400);
       stop_for_reset();
@@ -1909,6 +2278,13 @@
       settle(3000, "after both resets");
     end
     case_end("L1", 1'b1, "rst_n, rst_cfg_n and both at minimum length from random states, two rounds");
+    case_begin();
+    case_end("I4", issued_wrong == 0,
+             $sformatf("ISSUED reads %0d and %0d after rst_cfg_n in traffic, %0d and %0d requests since rst_n",
+                       quiet_value[0], quiet_value[1], quiet_expected[0], quiet_expected[1]));
+    case_begin();
+    case_end("I5", edge_failures == 0 && edge_value != 0,
+             $sformatf("read of ISSUED with cfg_req high at edge 1 after rst_cfg_n reads %0d", edge_value));
 
     // rst_n at offsets within a clk cycle while descriptors stream. The
     // descriptor on the link at the reset is held and taken at edge 4.
@@ -2021,7 +2397,8 @@
         set_limit(ctx, 7);
         if (parity != 0)
           reg_check(ADDR_INFO);
-        interrupted_write(1'b1, offset, ctx, value, ack_cycle, acked, ack_time);
+        interrupted_access(1'b1, offset, 1'b1, context_address(ctx, 0), value, read_value, ack_cycle, acked,
+                           ack_time);
         step(4);
         reg_read(context_address(ctx, 0), read_value);
         points++;
@@ -2072,7 +2449,8 @@
         if (parity != 0)
           reg_check(ADDR_INFO);
         old_value = model.config_value(context_address(ctx, 0));
-        interrupted_write(1'b0, offset, ctx, value, ack_cycle, acked, ack_time);
+        interrupted_access(1'b0, offset, 1'b1, context_address(ctx, 0), value, read_value, ack_cycle, acked,
+                           ack_time);
         reg_read(context_address(ctx, 0), read_value);
         points++;
         if (read_value !== old_value && read_value !== value) begin
@@ -2090,6 +2468,10 @@
       end
     case_end("S2", wrong == 0, $sformatf("rst_cfg_n at %0d points across a register write: whole or not at all",
                                          points));
+
+    // ISSUED against a reset within the access
+    issued_withdrawn_clear(99);
+    issued_read_in_reset(99);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2103,7 +2485,7 @@
     if (choice < 30)
       reg_check(context_address(ctx, $urandom_range(2, 0)));
     else if (choice < 40)
-      reg_check(16'($urandom_range(11, 0)));
+      reg_check(16'($urandom_range(12, 0)));
     else if (choice < 58)
       set_limit(ctx, $urandom_range(40, 0));
     else if (choice < 68)
@@ -2115,7 +2497,7 @@
     else if (choice < 92)
       reg_write(ADDR_RDV_THRESHOLD, $urandom_range(6000, 100));
     else if (choice < 96)
-      reg_write(16'(int'(ADDR_DROPPED_DESC) + $urandom_range(3, 0)), $urandom);
+      reg_write(16'(int'(ADDR_DROPPED_DESC) + $urandom_range(4, 0)), $urandom);
     else
       reg_write(16'($urandom_range(16'hFFFF, 16'h1200)), $urandom);
   endtask
@@ -2212,7 +2594,7 @@
 
   // Every register, with each context's three registers
   task automatic check_all_registers();
-    for (int address = 0; address <= int'(ADDR_CREDIT_SATURATED); address++)
+    for (int address = 0; address <= int'(ADDR_ISSUED); address++)
       reg_check(16'(address));
     for (int c = 0; c < NUM_CONTEXTS; c++)
       for (int field = 0; field < 3; field++)
@@ -2636,7 +3018,7 @@
     step(4);
 
     case (test_name)
-      "workload":     watchdog_cycles = 36_000;
+      "workload":     watchdog_cycles = 44_000;
       "weights":      watchdog_cycles = 18_000;
       "backpressure": watchdog_cycles = 28_000;
       "bank_pair":    watchdog_cycles = 22_000;
