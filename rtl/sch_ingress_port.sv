// ==============================================================================
// sch_ingress_port.sv : enqueue, acknowledgment and dequeue registers
// ==============================================================================

module sch_ingress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,
  input  logic        ack_edge,
  input  logic        bist_hold,

  // Enqueue notice
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [3:0]  enq_output,
  input  logic [2:0]  enq_class,
  output logic        proc_valid,
  output logic [3:0]  proc_output,
  output logic [2:0]  proc_class,

  // Acknowledgment
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [3:0]  ack_output,
  input  logic [2:0]  ack_class,
  input  logic [15:0] ack_slot,
  input  logic        ack_head,
  output logic        held_valid,
  output logic [3:0]  held_output,
  output logic [2:0]  held_class,
  output logic [15:0] held_slot,
  output logic        held_head,
  output logic        held_older,

  // Dequeue command
  input  logic        choice_valid,
  input  logic [3:0]  choice_output,
  input  logic [2:0]  choice_class,
  output logic        deq_valid,
  output logic [3:0]  deq_output,
  output logic [2:0]  deq_class
);

  // ----------------------------------------------------------------------------
  // Enqueue hold and process registers
  // ----------------------------------------------------------------------------

  logic       enq_take;
  logic       enq_held;
  logic [3:0] enq_held_output;
  logic [2:0] enq_held_class;
  logic       enq_ready_q;

  assign enq_take  = enq_valid && enq_ready;
  assign enq_ready = enq_ready_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_held        <= 1'b0;
      enq_held_output <= '0;
      enq_held_class  <= '0;
      enq_ready_q     <= 1'b1;
    end else begin
      enq_held    <= !slot_end && (enq_held || enq_take);
      enq_ready_q <= !bist_hold && (slot_end || !(enq_held || enq_take));
      if (enq_take) begin
        enq_held_output <= enq_output;
        enq_held_class  <= enq_class;
      end
    end
  end

  // A notice taken in the last cycle of a slot goes straight to the process
  // register, so it is processed in the next slot like any other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proc_valid  <= 1'b0;
      proc_output <= '0;
      proc_class  <= '0;
    end else if (slot_end) begin
      proc_valid  <= enq_held || enq_take;
      proc_output <= enq_take ? enq_output : enq_held_output;
      proc_class  <= enq_take ? enq_class  : enq_held_class;
    end
  end

  // ----------------------------------------------------------------------------
  // Acknowledgment hold register
  // ----------------------------------------------------------------------------

  logic ack_take;
  logic ack_ready_q;

  assign ack_take  = ack_valid && ack_ready;
  assign ack_ready = ack_ready_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_output <= '0;
      held_class  <= '0;
      held_slot   <= '0;
      held_head   <= 1'b0;
      ack_ready_q <= 1'b1;
    end else begin
      held_valid  <= ack_take || (held_valid && !ack_edge);
      ack_ready_q <= !bist_hold && !ack_take && (ack_edge || !held_valid);
      if (ack_take) begin
        held_output <= ack_output;
        held_class  <= ack_class;
        held_slot   <= ack_slot;
        held_head   <= ack_head;
      end
    end
  end

  // An acknowledgment still held when the channel's next command leaves
  // belongs to an older command, so it must not clear the class choice's
  // outstanding entry, which the choice of that next command has already set.
  // The command leaves in cycle k+3 and position k writes at E(k+6), so no
  // write falls between a choice and its command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_older <= 1'b0;
    end else if (ack_take || !held_valid || ack_edge) begin
      held_older <= 1'b0;
    end else if (deq_valid) begin
      held_older <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Dequeue command register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid  <= 1'b0;
      deq_output <= '0;
      deq_class  <= '0;
    end else begin
      deq_valid <= choice_valid;
      if (choice_valid) begin
        deq_output <= choice_output;
        deq_class  <= choice_class;
      end
    end
  end

endmodule
