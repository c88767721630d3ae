// -----------------------------------------------------------------------------
// sched_issue.sv    Grant pipeline, output queue and work request port
// -----------------------------------------------------------------------------

module sched_issue
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        reset_hold_n,
  input  logic        reset_clear_n,

  input  logic        grant_valid,
  input  logic [7:0]  grant_ctx,
  input  logic [3:0]  grant_slot,
  input  logic [1:0]  grant_opcode,
  input  logic [1:0]  grant_class,
  output logic        grant_admit,

  output logic        work_valid,
  output logic [79:0] work_data,
  input  logic        work_ready,

  output logic        read_valid,
  output logic [7:0]  read_ctx,
  output logic [3:0]  read_slot,
  output logic        read_frees_slot,
  input  logic [63:0] read_data
);

  localparam int QUEUE_DEPTH = 3;
  localparam int CAPACITY    = QUEUE_DEPTH + 1;

  // Grant register (G+1)
  logic        address_valid;
  logic [7:0]  address_ctx;
  logic [3:0]  address_slot;
  logic [1:0]  address_opcode;
  logic [1:0]  address_class;

  // Read data stage (G+2)
  logic        data_valid;
  logic [7:0]  data_ctx;
  logic [3:0]  data_slot;
  logic [1:0]  data_opcode;
  logic [1:0]  data_class;
  logic [79:0] data_request;

  // Output queue and output register (G+3)
  logic [79:0]            queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [1:0]             queue_count;
  logic                   queue_empty;
  logic [79:0]            queue_head;
  logic                   output_valid;
  logic                   output_load;
  logic                   take_queue;
  logic                   bypass;
  logic                   queue_write;

  logic [2:0]             held_next;

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------

  // No logic and no reset in front: grant_* arrive late from the grant loop.
  // address_valid clears in reset because no grant is made while
  // grant_admit is 0.
  always_ff @(posedge clk) begin
    address_valid  <= grant_valid;
    address_ctx    <= grant_ctx;
    address_slot   <= grant_slot;
    address_opcode <= grant_opcode;
    address_class  <= grant_class;
  end

  assign read_valid      = address_valid;
  assign read_ctx        = address_ctx;
  assign read_slot       = address_slot;
  assign read_frees_slot = (address_opcode == OPCODE_EAGER) || (address_opcode == OPCODE_DATA);

  // ---------------------------------------------------------------------------
  // Read data stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    data_valid  <= address_valid;
    data_ctx    <= address_ctx;
    data_slot   <= address_slot;
    data_opcode <= address_opcode;
    data_class  <= address_class;
  end

  assign data_request = {data_opcode, data_class, data_slot, data_ctx, read_data};

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  // work_ready goes straight to the load enable and the read pointer, so an
  // accepted request is replaced at the same edge and never shown twice.
  assign queue_empty = (queue_count == 2'd0);
  assign output_load = !output_valid || work_ready;
  assign take_queue  = output_load && !queue_empty;
  assign bypass      = output_load && queue_empty;
  assign queue_write = data_valid && !bypass;

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_head = queue_head | (queue[entry] & {80{read_pointer[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_write && write_pointer[entry]) begin
        queue[entry] <= data_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer  <= QUEUE_DEPTH'(1);
      queue_count   <= 2'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
      end
      if (take_queue) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 2'(queue_write) - 2'(take_queue);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= !queue_empty || data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      work_data <= queue_empty ? data_request : queue_head;
    end
  end

  assign work_valid = output_valid && reset_hold_n;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // A grant in the next cycle is admitted if the queue and output register
  // can take it, the two grants behind it in the pipeline and one more in
  // the current cycle, with no request leaving in the meantime. The grant
  // of the current cycle is counted when it is admitted, whether or not it
  // is made, which keeps the late grant_valid out of this register.
  assign held_next = 3'(output_valid) + 3'(queue_count) + 3'(data_valid)
                   - 3'(output_valid && work_ready);

  always_ff @(posedge clk) begin
    if (!reset_clear_n) begin
      grant_admit <= 1'b0;
    end else begin
      grant_admit <= (held_next + 3'(address_valid) + 3'(grant_admit)) <= 3'(CAPACITY - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  grant_when_admitted: assert property (@(posedge clk) disable iff (!reset_clear_n)
    grant_valid |-> grant_admit);

  queue_no_overflow: assert property (@(posedge clk) disable iff (!reset_clear_n)
    queue_write |-> (queue_count < 2'(QUEUE_DEPTH)) || take_queue);

  queue_behind_output: assert property (@(posedge clk) disable iff (!reset_clear_n)
    !queue_empty |-> output_valid);

  request_held: assert property (@(posedge clk) disable iff (!reset_clear_n || !reset_hold_n)
    (work_valid && !work_ready) |=> (work_valid && $stable(work_data)));

  request_not_repeated: assert property (@(posedge clk) disable iff (!reset_clear_n || !reset_hold_n)
    (work_valid && work_ready) |=> !(work_valid && (work_data[79:64] == $past(work_data[79:64]))));

endmodule
