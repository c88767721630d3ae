// -----------------------------------------------------------------------------
// sched.sv    Credit-gated send scheduler
// -----------------------------------------------------------------------------

module sched
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Descriptors
  input  logic        desc_valid,
  input  logic [7:0]  desc_ctx,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  // Events
  input  logic        credit_valid,
  input  logic [7:0]  credit_ctx,
  input  logic [7:0]  credit_count,
  input  logic        rdv_valid,
  input  logic [7:0]  rdv_ctx,
  input  logic        rdv_kind,

  // Work requests
  output logic        work_valid,
  output logic [79:0] work_data,
  input  logic        work_ready,

  // Register port
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset_hold_n;
  logic reset_clear_n;
  logic cfg_reset_hold_n;
  logic cfg_reset_clear_n;

  sched_reset_sync u_reset_sync_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_hold_n  (reset_hold_n),
    .reset_clear_n (reset_clear_n)
  );

  sched_reset_sync u_reset_sync_cfg (
    .clk           (clk_cfg),
    .rst_n         (rst_cfg_n),
    .test_mode     (test_mode),
    .reset_hold_n  (cfg_reset_hold_n),
    .reset_clear_n (cfg_reset_clear_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic        request_level;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] acknowledge_rdata;
  logic        core_in_reset;

  sched_cfg_port u_cfg_port (
    .clk_cfg           (clk_cfg),
    .reset_hold_n      (cfg_reset_hold_n),
    .reset_clear_n     (cfg_reset_clear_n),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .acknowledge_rdata (acknowledge_rdata),
    .core_in_reset     (core_in_reset)
  );

  logic [CLASSES-1:0]               class_enable;
  logic [CLASSES*WEIGHT_BITS-1:0]   class_weight;
  logic [31:0]                      rdv_threshold;
  logic                             limit_write;
  logic                             class_write;
  logic [CONTEXT_BITS-1:0]          write_ctx;
  logic [7:0]                       write_value;
  logic [CONTEXT_BITS-1:0]          status_ctx;
  logic [OCCUPANCY_BITS-1:0]        status_occupancy;
  logic [COUNT_BITS-1:0]            status_credit;
  logic [1:0]                       status_rdv;
  logic [CREDIT_BITS-1:0]           status_limit;
  logic [CLASS_BITS-1:0]            status_class;
  logic                             count_dropped_desc;
  logic [1:0]                       count_dropped_event;
  logic                             count_unexpected_rdv;
  logic                             count_credit_saturated;
  logic                             count_work_issued;

  sched_regs u_regs (
    .clk                    (clk),
    .reset_clear_n          (reset_clear_n),
    .request_level          (request_level),
    .request_write          (request_write),
    .request_addr           (request_addr),
    .request_wdata          (request_wdata),
    .acknowledge_level      (acknowledge_level),
    .acknowledge_rdata      (acknowledge_rdata),
    .core_in_reset          (core_in_reset),
    .class_enable           (class_enable),
    .class_weight           (class_weight),
    .rdv_threshold          (rdv_threshold),
    .limit_write            (limit_write),
    .class_write            (class_write),
    .write_ctx              (write_ctx),
    .write_value            (write_value),
    .status_ctx             (status_ctx),
    .status_occupancy       (status_occupancy),
    .status_credit          (status_credit),
    .status_rdv             (status_rdv),
    .status_limit           (status_limit),
    .status_class           (status_class),
    .count_dropped_desc     (count_dropped_desc),
    .count_dropped_event    (count_dropped_event),
    .count_unexpected_rdv   (count_unexpected_rdv),
    .count_credit_saturated (count_credit_saturated),
    .count_work_issued      (count_work_issued)
  );

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0]                full;
  logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0] tail;
  logic                                   intake_valid;
  logic [CONTEXT_BITS-1:0]                intake_ctx;
  logic                                   allocate;
  logic                                   allocate_large;
  logic                                   wb_full;
  logic                                   wb_push;
  logic [CONTEXT_BITS-1:0]                wb_push_ctx;
  logic [SLOT_BITS-1:0]                   wb_push_slot;
  logic [63:0]                            wb_push_data;

  sched_intake u_intake (
    .clk                (clk),
    .reset_hold_n       (reset_hold_n),
    .reset_clear_n      (reset_clear_n),
    .desc_valid         (desc_valid),
    .desc_ctx           (desc_ctx),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .rdv_threshold      (rdv_threshold),
    .full               (full),
    .tail               (tail),
    .intake_valid       (intake_valid),
    .intake_ctx         (intake_ctx),
    .allocate           (allocate),
    .allocate_large     (allocate_large),
    .wb_full            (wb_full),
    .wb_push            (wb_push),
    .wb_push_ctx        (wb_push_ctx),
    .wb_push_slot       (wb_push_slot),
    .wb_push_data       (wb_push_data),
    .count_dropped_desc (count_dropped_desc)
  );

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0][CREDIT_BITS-1:0] spent;
  logic                                     grant_valid;
  logic [CONTEXT_BITS-1:0]                  grant_ctx;
  logic [SLOT_BITS-1:0]                     grant_slot;
  logic [1:0]                               grant_opcode;
  logic [CLASS_BITS-1:0]                    grant_class;
  logic                                     update_valid;
  logic [CONTEXT_BITS-1:0]                  update_ctx;
  logic [CREDIT_BITS-1:0]                   update_spent;
  logic [CREDIT_BITS-1:0]                   update_spent_granted;
  logic                                     rdv_event_valid;
  logic [CONTEXT_BITS-1:0]                  rdv_event_ctx;
  logic                                     rdv_event_kind;

  sched_event u_event (
    .clk                    (clk),
    .reset_clear_n          (reset_clear_n),
    .credit_valid           (credit_valid),
    .credit_ctx             (credit_ctx),
    .credit_count           (credit_count),
    .rdv_valid              (rdv_valid),
    .rdv_ctx                (rdv_ctx),
    .rdv_kind               (rdv_kind),
    .spent                  (spent),
    .grant_valid            (grant_valid),
    .grant_ctx              (grant_ctx),
    .update_valid           (update_valid),
    .update_ctx             (update_ctx),
    .update_spent           (update_spent),
    .update_spent_granted   (update_spent_granted),
    .rdv_event_valid        (rdv_event_valid),
    .rdv_event_ctx          (rdv_event_ctx),
    .rdv_event_kind         (rdv_event_kind),
    .count_dropped_event    (count_dropped_event),
    .count_credit_saturated (count_credit_saturated)
  );

  // ---------------------------------------------------------------------------
  // Context table and rendezvous state
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0]                    grant;
  logic [GROUPS-1:0]                          group_candidate;
  logic [NUM_CONTEXTS-1:0][RDV_CODE_BITS-1:0] rdv_state;
  logic [NUM_CONTEXTS-1:0]                    head_large;
  logic [NUM_CONTEXTS-1:0]                    ready;
  logic [NUM_CONTEXTS-1:0]                    grantable;
  logic [NUM_CONTEXTS-1:0][CLASS_BITS-1:0]    ctx_class;
  logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0]     head;
  logic [NUM_CONTEXTS-1:0][1:0]               opcode;

  sched_context u_context (
    .clk                  (clk),
    .reset_clear_n        (reset_clear_n),
    .scan_en              (scan_en),
    .grant                (grant),
    .group_candidate      (group_candidate),
    .update_valid         (update_valid),
    .update_ctx           (update_ctx),
    .update_spent         (update_spent),
    .update_spent_granted (update_spent_granted),
    .intake_valid         (intake_valid),
    .intake_ctx           (intake_ctx),
    .allocate             (allocate),
    .allocate_large       (allocate_large),
    .class_enable         (class_enable),
    .limit_write          (limit_write),
    .class_write          (class_write),
    .write_ctx            (write_ctx),
    .write_value          (write_value),
    .rdv_state            (rdv_state),
    .head_large           (head_large),
    .ready                (ready),
    .grantable            (grantable),
    .ctx_class            (ctx_class),
    .head                 (head),
    .opcode               (opcode),
    .spent                (spent),
    .full                 (full),
    .tail                 (tail),
    .status_ctx           (status_ctx),
    .status_occupancy     (status_occupancy),
    .status_credit        (status_credit),
    .status_rdv           (status_rdv),
    .status_limit         (status_limit),
    .status_class         (status_class)
  );

  sched_rdv u_rdv (
    .clk              (clk),
    .reset_clear_n    (reset_clear_n),
    .grant            (grant),
    .head_large       (head_large),
    .event_valid      (rdv_event_valid),
    .event_ctx        (rdv_event_ctx),
    .event_kind       (rdv_event_kind),
    .state            (rdv_state),
    .count_unexpected (count_unexpected_rdv)
  );

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  logic grant_admit;

  sched_arbiter u_arbiter (
    .clk             (clk),
    .reset_clear_n   (reset_clear_n),
    .ready           (ready),
    .grantable       (grantable),
    .ctx_class       (ctx_class),
    .head            (head),
    .opcode          (opcode),
    .class_weight    (class_weight),
    .grant_admit     (grant_admit),
    .grant           (grant),
    .group_candidate (group_candidate),
    .grant_valid     (grant_valid),
    .grant_ctx       (grant_ctx),
    .grant_slot      (grant_slot),
    .grant_opcode    (grant_opcode),
    .grant_class     (grant_class)
  );

  // ---------------------------------------------------------------------------
  // Issue and descriptor store
  // ---------------------------------------------------------------------------

  logic                    read_valid;
  logic [CONTEXT_BITS-1:0] read_ctx;
  logic [SLOT_BITS-1:0]    read_slot;
  logic                    read_frees_slot;
  logic [63:0]             read_data;

  sched_issue u_issue (
    .clk           (clk),
    .reset_hold_n  (reset_hold_n),
    .reset_clear_n (reset_clear_n),
    .grant_valid   (grant_valid),
    .grant_ctx     (grant_ctx),
    .grant_slot    (grant_slot),
    .grant_opcode  (grant_opcode),
    .grant_class   (grant_class),
    .grant_admit   (grant_admit),
    .work_valid    (work_valid),
    .work_data     (work_data),
    .work_ready    (work_ready),
    .read_valid    (read_valid),
    .read_ctx      (read_ctx),
    .read_slot     (read_slot),
    .read_frees_slot (read_frees_slot),
    .read_data     (read_data)
  );

  // Work requests accepted at the work link, counted in ISSUED
  assign count_work_issued = work_valid && work_ready;

  sched_store u_store (
    .clk           (clk),
    .reset_clear_n (reset_clear_n),
    .wb_push       (wb_push),
    .wb_push_ctx   (wb_push_ctx),
    .wb_push_slot  (wb_push_slot),
    .wb_push_data  (wb_push_data),
    .wb_full       (wb_full),
    .read_valid    (read_valid),
    .read_ctx      (read_ctx),
    .read_slot     (read_slot),
    .read_frees_slot (read_frees_slot),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  // The chains are stitched after synthesis and drive scan_out from then on.
  assign scan_out = '0;

endmodule
