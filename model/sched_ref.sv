// -----------------------------------------------------------------------------
// sched_ref.sv    Transaction-level reference model of the send scheduler
// -----------------------------------------------------------------------------

package sched_ref;

  import sched_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam longint TIME_OPEN = 64'h7fff_ffff_ffff_ffff;

  // Cycles from an event at the port to its effect on a counter or a count.
  // The bench allows the 6 cycles of the credit path plus the intake stages.
  localparam longint EVENT_LATENCY = 8;

  localparam int PHASE_IDLE     = 0;
  localparam int PHASE_WAIT_CTS = 1;
  localparam int PHASE_CTS_SENT = 2;
  localparam int PHASE_WAIT_DONE = 3;

  localparam int FLAG_SMALL   = 0;
  localparam int FLAG_LARGE   = 1;
  localparam int FLAG_EITHER  = 2;
  localparam int FLAG_OPEN    = 3;

  localparam int EVENT_AMBIGUOUS  = 0;
  localparam int EVENT_EXPECTED   = 1;
  localparam int EVENT_UNEXPECTED = 2;

  localparam int COUNTER_DROPPED_DESC     = 0;
  localparam int COUNTER_DROPPED_EVENT    = 1;
  localparam int COUNTER_UNEXPECTED_RDV   = 2;
  localparam int COUNTER_CREDIT_SATURATED = 3;

  localparam logic [15:0] ADDR_INFO             = 16'h0000;
  localparam logic [15:0] ADDR_CLASS_ENABLE     = 16'h0001;
  localparam logic [15:0] ADDR_CLASS_WEIGHT     = 16'h0002;
  localparam logic [15:0] ADDR_RDV_THRESHOLD    = 16'h0003;
  localparam logic [15:0] ADDR_DROPPED_DESC     = 16'h0008;
  localparam logic [15:0] ADDR_DROPPED_EVENT    = 16'h0009;
  localparam logic [15:0] ADDR_UNEXPECTED_RDV   = 16'h000A;
  localparam logic [15:0] ADDR_CREDIT_SATURATED = 16'h000B;
  localparam logic [15:0] ADDR_ISSUED           = 16'h000C;
  localparam logic [15:0] ADDR_CONTEXT_BASE     = 16'h1000;

  localparam logic [31:0] RESET_CLASS_ENABLE  = 32'h0000_000F;
  localparam logic [31:0] RESET_CLASS_WEIGHT  = 32'h0101_0101;
  localparam logic [31:0] RESET_RDV_THRESHOLD = 32'hFFFF_FFFF;

  localparam logic [31:0] INFO_VALUE = {8'(NUM_CONTEXTS / 16), 8'd16, 16'(NUM_CONTEXTS)};

  function automatic logic [15:0] context_address(int ctx, int offset);
    return 16'(32'h1000 + 4 * ctx + offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Register value history
  // ---------------------------------------------------------------------------

  // A write lands in the core at an unknown cycle between the raising of
  // cfg_req and the acknowledge, so both values stay possible in that window.
  class value_history;
    logic [31:0] values[$];
    longint      begins[$];
    longint      ends[$];

    function new(logic [31:0] value, longint now);
      reset(value, now);
    endfunction

    function void reset(logic [31:0] value, longint now);
      values.delete();
      begins.delete();
      ends.delete();
      values.push_back(value);
      begins.push_back(now);
      ends.push_back(TIME_OPEN);
    endfunction

    function void write_begin(logic [31:0] value, longint now);
      values.push_back(value);
      begins.push_back(now);
      ends.push_back(TIME_OPEN);
      if (values.size() > 64) begin
        void'(values.pop_front());
        void'(begins.pop_front());
        void'(ends.pop_front());
      end
    endfunction

    function void write_end(longint now);
      if (ends.size() >= 2)
        ends[ends.size() - 2] = now;
    endfunction

    function logic [31:0] current();
      return values[values.size() - 1];
    endfunction

    function bit possible(logic [31:0] value, logic [31:0] mask, longint first, longint last);
      foreach (values[i])
        if (((values[i] ^ value) & mask) == 0 && begins[i] <= last && ends[i] >= first)
          return 1;
      return 0;
    endfunction

    function logic [31:0] largest(logic [31:0] mask, longint first, longint last);
      logic [31:0] result = 0;
      foreach (values[i])
        if (begins[i] <= last && ends[i] >= first && (values[i] & mask) > result)
          result = values[i] & mask;
      return result;
    endfunction

    function int count_possible(longint first, longint last);
      int result = 0;
      foreach (values[i])
        if (begins[i] <= last && ends[i] >= first)
          result++;
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Status counter
  // ---------------------------------------------------------------------------

  // Keeps the port times of counted events since the last clear, so that a
  // read taken while events stream can be held to a lower and upper bound.
  class status_counter;
    longint events[$];
    longint clear_begin;
    longint clear_end;

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      events.delete();
      clear_begin = now;
      clear_end   = now;
    endfunction

    function void add(longint now);
      events.push_back(now);
    endfunction

    function void clear(longint first, longint last);
      longint keep[$];
      foreach (events[i])
        if (events[i] + EVENT_LATENCY >= first)
          keep.push_back(events[i]);
      events      = keep;
      clear_begin = first;
      clear_end   = last;
    endfunction

    function longint lower(longint read_begin);
      longint result = 0;
      foreach (events[i])
        if (events[i] > clear_end && events[i] + EVENT_LATENCY <= read_begin)
          result++;
      return result > 65535 ? 65535 : result;
    endfunction

    function longint upper(longint read_end);
      longint result = 0;
      foreach (events[i])
        if (events[i] + EVENT_LATENCY >= clear_begin && events[i] <= read_end)
          result++;
      return result > 65535 ? 65535 : result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Issued-request counter
  // ---------------------------------------------------------------------------

  // Counts at the work link itself, so there is no latency allowance. A read
  // counts the requests before the edge one cycle ahead of the edge that
  // performs it, and a clear drops those at or before the edge that performs
  // it. Both lie within the access, from the first edge after cfg_req rises
  // to the edge before cfg_ack is seen.
  class issued_counter;
    longint accepts[$];
    longint clear_first;
    longint clear_last;

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      accepts.delete();
      clear_first = now;
      clear_last  = now;
    endfunction

    function void add(longint now);
      accepts.push_back(now);
    endfunction

    function void clear(longint first, longint last);
      longint keep[$];
      foreach (accepts[i])
        if (accepts[i] >= first)
          keep.push_back(accepts[i]);
      accepts     = keep;
      clear_first = first;
      clear_last  = last;
    endfunction

    // Requests counted by a read that counts up to an edge from first to last
    function longint lower(longint first);
      longint result = 0;
      foreach (accepts[i])
        if (accepts[i] > clear_last && accepts[i] < first)
          result++;
      return result;
    endfunction

    function longint upper(longint last);
      longint result = 0;
      foreach (accepts[i])
        if (accepts[i] > clear_first && accepts[i] < last)
          result++;
      return result;
    endfunction

    // The value wraps at 2^32
    function bit allows(logic [31:0] value, longint first, longint last);
      longint low  = lower(first);
      longint high = upper(last);
      return high >= low && 32'(value - 32'(low)) <= 32'(high - low);
    endfunction

    // The edge before which a read returning value counted, or -1 when the
    // requests around it, or around the last clear, leave that open
    function longint read_edge(logic [31:0] value);
      longint counted = 0;
      longint previous = -1;
      foreach (accepts[i])
        if (accepts[i] > clear_first && accepts[i] <= clear_last)
          return -1;
      foreach (accepts[i])
        if (accepts[i] > clear_last) begin
          if (counted == longint'(value))
            return previous >= 0 && accepts[i] == previous + 1 ? accepts[i] : -1;
          counted++;
          previous = accepts[i];
        end
      return -1;
    endfunction

    // Requests counted up to read_at after a clear at clear_at
    function longint between(longint clear_at, longint read_at);
      longint result = 0;
      foreach (accepts[i])
        if (accepts[i] > clear_at && accepts[i] < read_at)
          result++;
      return result;
    endfunction

    // First edge from first to last without a request, or -1
    function longint first_gap(longint first, longint last);
      longint expected = first;
      foreach (accepts[i])
        if (accepts[i] >= first && accepts[i] <= last) begin
          if (accepts[i] != expected)
            return expected;
          expected++;
        end
      return expected <= last ? expected : -1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Context
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    int          slot;
    int          flag;
    longint      accepted;
    longint      allocated;
  } ring_entry_t;

  class context_state;
    ring_entry_t  ring[$];
    int           allocated_count;
    int           next_slot;
    int           phase;
    int           count;
    int           committed_limit;
    longint       last_floor;
    longint       sent;
    longint       returned;
    longint       last_activity;
    value_history limit;
    value_history traffic_class;

    function new(longint now);
      limit         = new(0, now);
      traffic_class = new(0, now);
      reset(now);
    endfunction

    function void reset(longint now);
      ring.delete();
      allocated_count = 0;
      next_slot     = 0;
      phase         = PHASE_IDLE;
      count         = 0;
      committed_limit = 0;
      last_floor    = now;
      sent          = 0;
      returned      = 0;
      last_activity = now;
      limit.reset(0, now);
      traffic_class.reset(0, now);
    endfunction

    function bit holds_large();
      foreach (ring[i])
        if (ring[i].flag != FLAG_SMALL)
          return 1;
      return 0;
    endfunction

    function int first_unallocated();
      foreach (ring[i])
        if (ring[i].allocated == TIME_OPEN)
          return i;
      return -1;
    endfunction

    function int rdv_state();
      return phase;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scheduler model
  // ---------------------------------------------------------------------------

  class sched_model;
    context_state  contexts[NUM_CONTEXTS];
    value_history  class_enable;
    value_history  class_weight;
    value_history  rdv_threshold;
    status_counter counters[4];
    issued_counter issued;
    int            intake[$];
    longint        accepted_total;
    longint        sent_total;

    function new();
      foreach (contexts[c])
        contexts[c] = new(0);
      class_enable  = new(RESET_CLASS_ENABLE, 0);
      class_weight  = new(RESET_CLASS_WEIGHT, 0);
      rdv_threshold = new(RESET_RDV_THRESHOLD, 0);
      foreach (counters[i])
        counters[i] = new();
      issued = new();
      reset(0);
    endfunction

    function void reset(longint now);
      foreach (contexts[c])
        contexts[c].reset(now);
      class_enable.reset(RESET_CLASS_ENABLE, now);
      class_weight.reset(RESET_CLASS_WEIGHT, now);
      rdv_threshold.reset(RESET_RDV_THRESHOLD, now);
      foreach (counters[i])
        counters[i].reset(now);
      issued.reset(now);
      intake.delete();
    endfunction

    // Descriptors leave the intake in port order, each once its ring has a
    // free slot. One held by a full ring holds every one behind it.
    function void advance_intake(longint now);
      context_state state;
      int           index;

      while (intake.size() != 0) begin
        if (intake[0] >= NUM_CONTEXTS) begin
          counters[COUNTER_DROPPED_DESC].add(now);
          void'(intake.pop_front());
          continue;
        end
        state = contexts[intake[0]];
        if (state.allocated_count >= SLOTS)
          return;
        index = state.first_unallocated();
        state.ring[index].allocated = now + EVENT_LATENCY;
        state.ring[index].flag      = large_flag(state.ring[index]);
        state.allocated_count++;
        void'(intake.pop_front());
      end
    endfunction

    // A threshold written while the descriptor is in the intake may apply
    function int large_flag(ring_entry_t entry);
      int large_count    = 0;
      int possible_count = 0;
      foreach (rdv_threshold.values[i])
        if (rdv_threshold.begins[i] <= entry.allocated && rdv_threshold.ends[i] >= entry.accepted) begin
          possible_count++;
          if (entry.data[31:0] > rdv_threshold.values[i])
            large_count++;
        end
      return large_count == 0 ? FLAG_SMALL : (large_count == possible_count ? FLAG_LARGE : FLAG_EITHER);
    endfunction

    // Descriptor intake
    function void accept_descriptor(int ctx, logic [63:0] data, longint now);
      context_state state;
      ring_entry_t  entry;

      accepted_total++;
      intake.push_back(ctx);
      if (ctx < NUM_CONTEXTS) begin
        state           = contexts[ctx];
        entry.data      = data;
        entry.slot      = state.next_slot;
        entry.flag      = FLAG_OPEN;
        entry.accepted  = now;
        entry.allocated = TIME_OPEN;
        state.ring.push_back(entry);
        state.next_slot     = (state.next_slot + 1) % SLOTS;
        state.last_activity = now;
      end
      advance_intake(now);
    endfunction

    function int occupancy(int ctx);
      return contexts[ctx].ring.size();
    endfunction

    // Descriptors in the ring that left the intake at least age cycles ago
    function int ready_depth(int ctx, longint now, longint age);
      int result = 0;
      foreach (contexts[ctx].ring[i])
        if (contexts[ctx].ring[i].allocated != TIME_OPEN && contexts[ctx].ring[i].allocated + age <= now)
          result++;
      return result;
    endfunction

    function int rendezvous_phase(int ctx);
      return contexts[ctx].phase;
    endfunction

    // Credit return as sampled at the port
    function void credit_return(int ctx, int amount, longint now);
      context_state state;
      int           limit;
      int           total;

      if (ctx >= NUM_CONTEXTS) begin
        counters[COUNTER_DROPPED_EVENT].add(now);
        return;
      end
      state = contexts[ctx];
      state.last_activity = now;
      if (amount == 0)
        return;
      limit = state.committed_limit;
      total = state.count + amount;
      if (total > limit) begin
        counters[COUNTER_CREDIT_SATURATED].add(now);
        state.returned += amount - (total - limit);
        state.count     = limit;
      end else begin
        state.returned += amount;
        state.count     = total;
      end
    endfunction

    // No grant of the context is possible until more credit arrives. Every
    // grant after the last request seen needed a limit above the requests
    // still outstanding at the port.
    function bit credit_blocked(int ctx, longint now);
      context_state state = contexts[ctx];
      return int'(state.limit.largest(32'hFF, state.last_floor, now)) <= state.sent - state.returned;
    endfunction

    // How a rendezvous event will be judged when it is applied
    function int classify_event(int ctx, bit done, bit link_busy, longint now);
      context_state state;

      if (ctx >= NUM_CONTEXTS)
        return EVENT_UNEXPECTED;
      state = contexts[ctx];
      if (!done) begin
        case (state.phase)
          PHASE_WAIT_CTS:
            return EVENT_EXPECTED;
          PHASE_IDLE:
            return ((state.holds_large() || link_busy) && !credit_blocked(ctx, now)) ? EVENT_AMBIGUOUS : EVENT_UNEXPECTED;
          default:
            return EVENT_UNEXPECTED;
        endcase
      end
      case (state.phase)
        PHASE_WAIT_DONE: return EVENT_EXPECTED;
        PHASE_CTS_SENT:  return credit_blocked(ctx, now) ? EVENT_UNEXPECTED : EVENT_AMBIGUOUS;
        default:         return EVENT_UNEXPECTED;
      endcase
    endfunction

    // Rendezvous event as sampled at the port; returns a message when the
    // bench has sent an event whose outcome the specification leaves open.
    function string rendezvous_event(int ctx, bit done, longint now);
      context_state state;
      int           judged;

      if (ctx >= NUM_CONTEXTS) begin
        counters[COUNTER_DROPPED_EVENT].add(now);
        return "";
      end
      state  = contexts[ctx];
      judged = classify_event(ctx, done, 0, now);
      state.last_activity = now;
      if (judged == EVENT_AMBIGUOUS)
        return $sformatf("bench sent an event of undecided outcome to context %0d", ctx);
      if (judged == EVENT_UNEXPECTED) begin
        counters[COUNTER_UNEXPECTED_RDV].add(now);
        return "";
      end
      state.phase = done ? PHASE_IDLE : PHASE_CTS_SENT;
      return "";
    endfunction

    // Work request as transferred at the port
    function string check_request(logic [79:0] request, longint now);
      context_state state;
      ring_entry_t  head;
      int           ctx;
      logic [1:0]   opcode;
      logic [1:0]   request_class;
      logic [1:0]   expected;
      int           largest_limit;

      opcode        = request[79:78];
      request_class = request[77:76];
      ctx       = int'(request[71:64]);

      if (opcode == 2'd3)
        return "opcode 3 is never sent";
      if (ctx >= NUM_CONTEXTS)
        return $sformatf("request for invalid context %0d", ctx);
      state = contexts[ctx];
      if (state.ring.size() == 0)
        return $sformatf("request for context %0d, which holds no descriptor", ctx);
      if (state.ring[0].allocated == TIME_OPEN)
        return $sformatf("request for context %0d, whose descriptor can't have left the intake", ctx);
      if (state.ring[0].flag == FLAG_EITHER || state.ring[0].flag == FLAG_OPEN)
        state.ring[0].flag = large_flag(state.ring[0]);
      head = state.ring[0];

      case (state.phase)
        PHASE_IDLE: begin
          if (head.flag == FLAG_EITHER)
            expected = opcode == OPCODE_RTS ? OPCODE_RTS : OPCODE_EAGER;
          else
            expected = head.flag == FLAG_LARGE ? OPCODE_RTS : OPCODE_EAGER;
        end
        PHASE_WAIT_CTS:
          return $sformatf("request for context %0d while it waits for CTS", ctx);
        PHASE_CTS_SENT:
          expected = OPCODE_DATA;
        default: begin
          if (head.flag == FLAG_LARGE)
            return $sformatf("request for context %0d with a large head while it waits for DONE", ctx);
          expected = OPCODE_EAGER;
        end
      endcase

      if (opcode != expected)
        return $sformatf("context %0d opcode %0d, expected %0d", ctx, opcode, expected);
      if (request[63:0] !== head.data)
        return $sformatf("context %0d descriptor %h, expected %h", ctx, request[63:0], head.data);
      if (int'(request[75:72]) != head.slot)
        return $sformatf("context %0d slot %0d, expected %0d", ctx, request[75:72], head.slot);
      if (!state.traffic_class.possible(32'(request_class), 32'h3, head.accepted, now))
        return $sformatf("context %0d class %0d, not its class since the descriptor was accepted", ctx, request_class);
      if (!class_enable.possible(32'h1 << request_class, 32'h1 << request_class, head.accepted, now))
        return $sformatf("context %0d granted in class %0d, which was disabled", ctx, request_class);

      largest_limit = int'(state.limit.largest(32'hFF, head.accepted, now));
      if (state.sent - state.returned >= largest_limit)
        return $sformatf("context %0d sent beyond its credit (%0d outstanding, limit %0d)",
                         ctx, state.sent - state.returned, largest_limit);

      // Effect of the grant
      state.last_floor = head.accepted;
      state.sent++;
      state.count--;
      state.last_activity = now;
      sent_total++;
      if (opcode == OPCODE_RTS) begin
        state.ring[0].flag = FLAG_LARGE;
        state.phase        = PHASE_WAIT_CTS;
      end else begin
        void'(state.ring.pop_front());
        state.allocated_count--;
        if (opcode == OPCODE_DATA)
          state.phase = PHASE_WAIT_DONE;
        advance_intake(now);
      end
      return "";
    endfunction

    // Register writes
    function void write_begin(logic [15:0] address, logic [31:0] data, longint now);
      int ctx;
      int offset;

      case (address)
        ADDR_CLASS_ENABLE:  class_enable.write_begin(data & 32'hF, now);
        ADDR_CLASS_WEIGHT:  class_weight.write_begin(data, now);
        ADDR_RDV_THRESHOLD: rdv_threshold.write_begin(data, now);
        default: ;
      endcase
      if (address >= ADDR_CONTEXT_BASE) begin
        ctx = (int'(address) - 32'h1000) / 4;
        offset  = int'(address[1:0]);
        if (ctx < NUM_CONTEXTS && offset == 0)
          contexts[ctx].limit.write_begin(data & 32'hFF, now);
        if (ctx < NUM_CONTEXTS && offset == 1)
          contexts[ctx].traffic_class.write_begin(data & 32'h3, now);
      end
    endfunction

    function void write_end(logic [15:0] address, logic [31:0] data, longint first, longint now);
      context_state state;
      int           ctx;
      int           offset;
      int           old_limit;
      int           new_limit;

      case (address)
        ADDR_CLASS_ENABLE:        class_enable.write_end(now);
        ADDR_CLASS_WEIGHT:        class_weight.write_end(now);
        ADDR_RDV_THRESHOLD:       rdv_threshold.write_end(now);
        ADDR_DROPPED_DESC:        counters[COUNTER_DROPPED_DESC].clear(first, now);
        ADDR_DROPPED_EVENT:       counters[COUNTER_DROPPED_EVENT].clear(first, now);
        ADDR_UNEXPECTED_RDV:      counters[COUNTER_UNEXPECTED_RDV].clear(first, now);
        ADDR_CREDIT_SATURATED:    counters[COUNTER_CREDIT_SATURATED].clear(first, now);
        ADDR_ISSUED:              issued.clear(first + 1, now);
        default: ;
      endcase
      if (address >= ADDR_CONTEXT_BASE) begin
        ctx = (int'(address) - 32'h1000) / 4;
        offset  = int'(address[1:0]);
        if (ctx < NUM_CONTEXTS && offset == 0) begin
          state     = contexts[ctx];
          old_limit = state.committed_limit;
          new_limit = int'(data[7:0]);
          state.committed_limit = new_limit;
          state.limit.write_end(now);
          state.count += new_limit - old_limit;
          if (state.count > new_limit)
            state.count = new_limit;
          state.last_activity = now;
        end
        if (ctx < NUM_CONTEXTS && offset == 1) begin
          contexts[ctx].traffic_class.write_end(now);
          contexts[ctx].last_activity = now;
        end
      end
    endfunction

    // A context whose state can't change without a new input
    function bit context_settled(int ctx, longint now, longint ready_since);
      context_state state;
      logic [1:0]   head_class;

      state = contexts[ctx];
      if (now - state.last_activity < 24 || now - ready_since < 24)
        return 0;
      if (state.ring.size() == 0 || state.count <= 0 || state.phase == PHASE_WAIT_CTS)
        return 1;
      if (state.phase == PHASE_WAIT_DONE && state.ring[0].flag == FLAG_LARGE)
        return 1;
      head_class = state.traffic_class.current();
      if (class_enable.count_possible(now - 24, now) == 1 && !class_enable.current()[head_class])
        return 1;
      return 0;
    endfunction

    // Register reads; returns a message on a mismatch
    function string check_read(logic [15:0] address, logic [31:0] data, longint first, longint now,
                               longint ready_since);
      context_state state;
      int           ctx;
      int           offset;
      int           index;
      longint       low;
      longint       high;
      logic [31:0]  expected;

      case (address)
        ADDR_INFO:
          return data === INFO_VALUE ? "" : $sformatf("INFO %h, expected %h", data, INFO_VALUE);
        ADDR_CLASS_ENABLE:
          return class_enable.possible(data, 32'hFFFF_FFFF, first, now) ? "" :
                 $sformatf("CLASS_ENABLE %h, expected %h", data, class_enable.current());
        ADDR_CLASS_WEIGHT:
          return class_weight.possible(data, 32'hFFFF_FFFF, first, now) ? "" :
                 $sformatf("CLASS_WEIGHT %h, expected %h", data, class_weight.current());
        ADDR_RDV_THRESHOLD:
          return rdv_threshold.possible(data, 32'hFFFF_FFFF, first, now) ? "" :
                 $sformatf("RDV_THRESHOLD %h, expected %h", data, rdv_threshold.current());
        ADDR_DROPPED_DESC, ADDR_DROPPED_EVENT, ADDR_UNEXPECTED_RDV, ADDR_CREDIT_SATURATED: begin
          index = int'(address) - int'(ADDR_DROPPED_DESC);
          low   = counters[index].lower(first);
          high  = counters[index].upper(now);
          if (data[31:16] != 0 || data[15:0] < low || data[15:0] > high)
            return $sformatf("counter %h reads %0d, expected %0d to %0d", address, data, low, high);
          return "";
        end
        ADDR_ISSUED:
          return issued.allows(data, first + 1, now) ? "" :
                 $sformatf("ISSUED reads %0d, expected %0d to %0d", data, issued.lower(first + 1), issued.upper(now));
        default: ;
      endcase

      if (address < ADDR_CONTEXT_BASE)
        return data === 0 ? "" : $sformatf("unmapped address %h reads %h", address, data);
      ctx = (int'(address) - 32'h1000) / 4;
      offset  = int'(address[1:0]);
      if (ctx >= NUM_CONTEXTS || offset == 3)
        return data === 0 ? "" : $sformatf("address %h reads %h, expected 0", address, data);
      state = contexts[ctx];

      if (offset == 0)
        return state.limit.possible(data, 32'hFFFF_FFFF, first, now) ? "" :
               $sformatf("CTX_LIMIT of context %0d reads %h, expected %h", ctx, data, state.limit.current());
      if (offset == 1)
        return state.traffic_class.possible(data, 32'hFFFF_FFFF, first, now) ? "" :
               $sformatf("CTX_CLASS of context %0d reads %h, expected %h", ctx, data, state.traffic_class.current());

      if (context_settled(ctx, first, ready_since)) begin
        expected = 0;
        expected[4:0]   = 5'(state.allocated_count);
        expected[24:16] = 9'(state.count);
        expected[29:28] = 2'(state.rdv_state());
        return data === expected ? "" :
               $sformatf("CTX_STATE of context %0d reads %h, expected %h", ctx, data, expected);
      end
      if ((data & ~32'h31FF_001F) != 0 || data[4:0] > 16)
        return $sformatf("CTX_STATE of context %0d reads %h, outside its fields", ctx, data);
      return "";
    endfunction

    // Register value that the next read must return, for directed checks
    function logic [31:0] config_value(logic [15:0] address);
      int ctx;
      case (address)
        ADDR_CLASS_ENABLE:  return class_enable.current();
        ADDR_CLASS_WEIGHT:  return class_weight.current();
        ADDR_RDV_THRESHOLD: return rdv_threshold.current();
        default: ;
      endcase
      ctx = (int'(address) - 32'h1000) / 4;
      if (address >= ADDR_CONTEXT_BASE && ctx < NUM_CONTEXTS && address[1:0] == 0)
        return contexts[ctx].limit.current();
      if (address >= ADDR_CONTEXT_BASE && ctx < NUM_CONTEXTS && address[1:0] == 1)
        return contexts[ctx].traffic_class.current();
      return 0;
    endfunction

    // Accepted descriptors that have not left yet
    function int pending_total();
      int result = 0;
      foreach (contexts[c])
        result += contexts[c].ring.size();
      return result;
    endfunction
  endclass

endpackage
