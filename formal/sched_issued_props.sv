// -----------------------------------------------------------------------------
// sched_issued_props.sv    Step proof of the ISSUED count and its read
// -----------------------------------------------------------------------------

module sched_issued_props
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        reset_clear_n,
  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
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

  logic        acknowledge_level;
  logic [31:0] acknowledge_rdata;

  sched_regs dut (
    .clk                    (clk),
    .reset_clear_n          (reset_clear_n),
    .request_level          (request_level),
    .request_write          (request_write),
    .request_addr           (request_addr),
    .request_wdata          (request_wdata),
    .acknowledge_level      (acknowledge_level),
    .acknowledge_rdata      (acknowledge_rdata),
    .core_in_reset          (),
    .class_enable           (),
    .class_weight           (),
    .rdv_threshold          (),
    .limit_write            (),
    .class_write            (),
    .write_ctx              (),
    .write_value            (),
    .status_ctx             (),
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
  // Previous cycle
  // ---------------------------------------------------------------------------

  // The access in the core is the perform step of the held request. Any value
  // of the count, the wrap from 0xFFFFFFFF included, is a start state.
  logic        perform_issued;
  logic        past_valid = 1'b0;
  logic        past_reset_clear_n;
  logic        past_clear;
  logic        past_read;
  logic        past_pending;
  logic        past_transfer;
  logic [31:0] past_count;

  assign perform_issued = dut.perform && dut.held_addr == 16'h000C;

  always_ff @(posedge clk) begin
    past_valid         <= 1'b1;
    past_reset_clear_n <= reset_clear_n;
    past_clear         <= perform_issued && dut.held_write;
    past_read          <= perform_issued && !dut.held_write;
    past_pending       <= dut.issued_pending;
    past_transfer      <= count_work_issued;
    past_count         <= dut.issued;
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    if (past_valid) begin
      if (!past_reset_clear_n) begin
        assert (dut.issued == 32'd0);
        assert (!dut.issued_pending);
      end

      // A clear drops the count and the transfer of its own edge.
      if (past_reset_clear_n && past_clear) begin
        assert (dut.issued == 32'd0);
        assert (!dut.issued_pending);
      end

      // One more for a held transfer, modulo 2^32
      if (past_reset_clear_n && !past_clear) begin
        assert (dut.issued == past_count + {31'd0, past_pending});
        assert (dut.issued_pending == past_transfer);
      end

      // A read returns the count as it stood before the access.
      if (past_read)
        assert (acknowledge_rdata == past_count);
    end
  end

  // The wrap is reached from 0xFFFFFFFF with one held transfer.
  always_comb begin
    if (past_valid)
      cover (past_reset_clear_n && !past_clear && past_pending
             && past_count == 32'hFFFF_FFFF && dut.issued == 32'd0);
  end

endmodule
