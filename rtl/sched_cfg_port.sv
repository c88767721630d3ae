// -----------------------------------------------------------------------------
// sched_cfg_port.sv    Register port, clk_cfg side of the handshake
// -----------------------------------------------------------------------------

module sched_cfg_port (
  input  logic        clk_cfg,
  input  logic        reset_hold_n,
  input  logic        reset_clear_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] acknowledge_rdata,
  input  logic        core_in_reset
);

  logic request_pin;
  logic acknowledged;
  logic ack_flop;
  logic acknowledge_seen;
  logic core_reset_seen;
  logic start;
  logic complete;
  logic release_ack;
  logic acknowledged_next;

  // ---------------------------------------------------------------------------
  // Core signals
  // ---------------------------------------------------------------------------

  sched_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk           (clk_cfg),
    .reset_clear_n (reset_clear_n),
    .d             (acknowledge_level),
    .q             (acknowledge_seen)
  );

  sched_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk           (clk_cfg),
    .reset_clear_n (reset_clear_n),
    .d             (core_in_reset),
    .q             (core_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (!reset_clear_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= cfg_req;
    end
  end

  // Address, data and direction load only while no request is raised, so
  // they are held for the core from the edge that raises request_level.
  always_ff @(posedge clk_cfg) begin
    if (!request_level) begin
      request_write <= cfg_we;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------

  // A new request waits until the core has dropped its acknowledge of the
  // last one. An acknowledge seen while the core is in reset is ignored,
  // because the reset may have undone the access behind it. cfg_ack rises
  // only when an access completes and falls with the request or for good
  // when the core is seen in reset; acknowledged alone holds off the next
  // start until cfg_req has fallen.
  assign start       = request_pin && !request_level && !acknowledged && !acknowledge_seen;
  assign complete    = request_level && acknowledge_seen && !core_reset_seen;
  assign release_ack = acknowledged && !request_pin;

  assign acknowledged_next = complete || (acknowledged && !release_ack);

  always_ff @(posedge clk_cfg) begin
    if (!reset_clear_n) begin
      request_level <= 1'b0;
      acknowledged  <= 1'b0;
      ack_flop      <= 1'b0;
    end else begin
      request_level <= start || (request_level && !complete);
      acknowledged  <= acknowledged_next;
      ack_flop      <= (complete || (ack_flop && !release_ack)) && !core_reset_seen;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (complete) begin
      cfg_rdata <= acknowledge_rdata;
    end
  end

  assign cfg_ack = ack_flop && reset_hold_n;

endmodule
