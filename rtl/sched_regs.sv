// -----------------------------------------------------------------------------
// sched_regs.sv    Configuration and status registers
// -----------------------------------------------------------------------------

module sched_regs
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        reset_clear_n,

  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_level,
  output logic [31:0] acknowledge_rdata,
  output logic        core_in_reset,

  output logic [3:0]  class_enable,
  output logic [31:0] class_weight,
  output logic [31:0] rdv_threshold,
  output logic        limit_write,
  output logic        class_write,
  output logic [7:0]  write_ctx,
  output logic [7:0]  write_value,
  output logic [7:0]  status_ctx,

  input  logic [4:0]  status_occupancy,
  input  logic [8:0]  status_credit,
  input  logic [1:0]  status_rdv,
  input  logic [7:0]  status_limit,
  input  logic [1:0]  status_class,

  input  logic        count_dropped_desc,
  input  logic [1:0]  count_dropped_event,
  input  logic        count_unexpected_rdv,
  input  logic        count_credit_saturated,
  input  logic        count_work_issued
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_INFO             = 16'h0000;
  localparam logic [15:0] ADDR_CLASS_ENABLE     = 16'h0001;
  localparam logic [15:0] ADDR_CLASS_WEIGHT     = 16'h0002;
  localparam logic [15:0] ADDR_RDV_THRESHOLD    = 16'h0003;
  localparam logic [15:0] ADDR_DROPPED_DESC     = 16'h0008;
  localparam logic [15:0] ADDR_DROPPED_EVENT    = 16'h0009;
  localparam logic [15:0] ADDR_UNEXPECTED_RDV   = 16'h000A;
  localparam logic [15:0] ADDR_CREDIT_SATURATED = 16'h000B;
  localparam logic [15:0] ADDR_ISSUED           = 16'h000C;
  localparam logic [3:0]  CONTEXT_PAGE          = 4'h1;

  localparam logic [1:0]  FIELD_LIMIT           = 2'd0;
  localparam logic [1:0]  FIELD_CLASS           = 2'd1;
  localparam logic [1:0]  FIELD_STATE           = 2'd2;

  localparam logic [3:0]  RESET_CLASS_ENABLE    = 4'hF;
  localparam logic [31:0] RESET_CLASS_WEIGHT    = 32'h0101_0101;
  localparam logic [31:0] RESET_RDV_THRESHOLD   = 32'hFFFF_FFFF;

  localparam logic [31:0] INFO_VALUE = {8'(BANKS), 8'(SLOTS), 16'(NUM_CONTEXTS)};

  localparam int COUNTERS = 4;

  logic                request_seen;
  logic                capture;
  logic [2:0]          phase;
  logic                perform;
  logic                held_write;
  logic [15:0]         held_addr;
  logic [31:0]         held_wdata;

  logic [9:0]          held_ctx;
  logic [1:0]          held_field;
  logic                ctx_valid;
  logic                ctx_limit_hit;
  logic                ctx_class_hit;
  logic                ctx_state_hit;
  logic                do_write;
  logic [31:0]         read_value;

  logic [15:0]         counter [COUNTERS];
  logic [1:0]          counter_increment [COUNTERS];
  logic [COUNTERS-1:0] counter_hit;

  logic                issued_hit;
  logic                issued_pending;
  logic [31:0]         issued;
  logic [31:0]         issued_next;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  sched_sync #(.WIDTH(1)) u_sync_request (
    .clk           (clk),
    .reset_clear_n (reset_clear_n),
    .d             (request_level),
    .q             (request_seen)
  );

  // Address, data and direction come from clk_cfg and are held there while
  // the request is raised. They are sampled only in the capture cycle.
  assign capture = request_seen && !acknowledge_level && (phase == 3'b000);

  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= request_write;
      held_addr  <= request_addr;
      held_wdata <= request_wdata;
    end
  end

  // The access is performed three cycles after capture, when the context
  // status for held_addr has passed through the status read pipeline.
  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      phase <= 3'b000;
    end else begin
      phase <= {phase[1:0], capture};
    end
  end

  assign perform = phase[2];

  // A withdrawn request still completes an access already captured, so the
  // core performs it whole and then drops the acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= perform || (acknowledge_level && request_seen);
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= !reset_clear_n;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign held_ctx      = held_addr[11:2];
  assign held_field    = held_addr[1:0];
  assign ctx_valid     = (held_addr[15:12] == CONTEXT_PAGE) && (held_ctx < 10'(NUM_CONTEXTS));
  assign ctx_limit_hit = ctx_valid && (held_field == FIELD_LIMIT);
  assign ctx_class_hit = ctx_valid && (held_field == FIELD_CLASS);
  assign ctx_state_hit = ctx_valid && (held_field == FIELD_STATE);
  assign do_write      = perform && held_write;

  assign counter_hit[0] = (held_addr == ADDR_DROPPED_DESC);
  assign counter_hit[1] = (held_addr == ADDR_DROPPED_EVENT);
  assign counter_hit[2] = (held_addr == ADDR_UNEXPECTED_RDV);
  assign counter_hit[3] = (held_addr == ADDR_CREDIT_SATURATED);
  assign issued_hit     = (held_addr == ADDR_ISSUED);

  assign status_ctx = held_addr[9:2];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      class_enable  <= RESET_CLASS_ENABLE;
      class_weight  <= RESET_CLASS_WEIGHT;
      rdv_threshold <= RESET_RDV_THRESHOLD;
    end else if (do_write) begin
      if (held_addr == ADDR_CLASS_ENABLE) begin
        class_enable <= held_wdata[3:0];
      end
      if (held_addr == ADDR_CLASS_WEIGHT) begin
        class_weight <= held_wdata;
      end
      if (held_addr == ADDR_RDV_THRESHOLD) begin
        rdv_threshold <= held_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      limit_write <= 1'b0;
      class_write <= 1'b0;
    end else begin
      limit_write <= do_write && ctx_limit_hit;
      class_write <= do_write && ctx_class_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      write_ctx <= 8'd0;
    end else if (do_write && (ctx_limit_hit || ctx_class_hit)) begin
      write_ctx <= held_ctx[7:0];
    end
  end

  assign write_value = held_wdata[7:0];

  write_ctx_valid: assert property (@(posedge clk) disable iff (!reset_clear_n)
    (limit_write || class_write) |-> (write_ctx < 8'(NUM_CONTEXTS)));

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  assign counter_increment[0] = {1'b0, count_dropped_desc};
  assign counter_increment[1] = count_dropped_event;
  assign counter_increment[2] = {1'b0, count_unexpected_rdv};
  assign counter_increment[3] = {1'b0, count_credit_saturated};

  // A clear in the same cycle as an increment wins.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[index]} + {15'd0, counter_increment[index]};

    always_ff @(posedge clk) begin
      if (!reset_clear_n) begin
        counter[index] <= 16'd0;
      end else if (do_write && counter_hit[index]) begin
        counter[index] <= 16'd0;
      end else if (sum[16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issued work requests
  // ---------------------------------------------------------------------------

  // The transfer is registered before it is counted, because work_ready
  // arrives late and synthesis puts the increment at the head of the carry
  // chain. A clear also drops the transfer that waits in this register.
  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      issued_pending <= 1'b0;
    end else begin
      issued_pending <= count_work_issued && !(do_write && issued_hit);
    end
  end

  // Wraps rather than saturates, so that software can take differences.
  assign issued_next = issued + 32'd1;

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      issued <= 32'd0;
    end else if (do_write && issued_hit) begin
      issued <= 32'd0;
    end else if (issued_pending) begin
      issued <= issued_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    if (held_addr == ADDR_INFO) begin
      read_value = INFO_VALUE;
    end
    if (held_addr == ADDR_CLASS_ENABLE) begin
      read_value[3:0] = class_enable;
    end
    if (held_addr == ADDR_CLASS_WEIGHT) begin
      read_value = class_weight;
    end
    if (held_addr == ADDR_RDV_THRESHOLD) begin
      read_value = rdv_threshold;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_hit[index]) begin
        read_value[15:0] = counter[index];
      end
    end
    if (issued_hit) begin
      read_value = issued;
    end
    if (ctx_limit_hit) begin
      read_value[7:0] = status_limit;
    end
    if (ctx_class_hit) begin
      read_value[1:0] = status_class;
    end
    if (ctx_state_hit) begin
      read_value[4:0]   = status_occupancy;
      read_value[24:16] = status_credit;
      read_value[29:28] = status_rdv;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      acknowledge_rdata <= read_value;
    end
  end

endmodule
