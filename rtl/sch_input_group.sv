// ==============================================================================
// sch_input_group.sv : per-input logic and macros of eight inputs
// ==============================================================================

module sch_input_group
  import sch_pkg::*;
(
  input  logic          core_clk,
  input  logic          grp_rst_n,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    scan_out,

  // Ingress channels
  input  logic [7:0]    ing_enq_valid,
  output logic [7:0]    ing_enq_ready,
  input  logic [31:0]   ing_enq_output,
  input  logic [23:0]   ing_enq_class,
  input  logic [7:0]    ing_ack_valid,
  output logic [7:0]    ing_ack_ready,
  input  logic [31:0]   ing_ack_output,
  input  logic [23:0]   ing_ack_class,
  input  logic [127:0]  ing_ack_slot,
  input  logic [7:0]    ing_ack_head,
  output logic [7:0]    ing_deq_valid,
  output logic [31:0]   ing_deq_output,
  output logic [23:0]   ing_deq_class,

  // From the top
  input  logic [2:0]    top_cycle_next,
  input  logic [15:0]   top_slot_next,
  input  logic [79:0]   top_credit_ok,
  input  logic          top_bist_start,
  input  logic [7:0]    top_match_valid,
  input  logic [31:0]   top_match_output,

  // To the top
  output logic [127:0]  grp_avail1,
  output logic [127:0]  grp_avail2,
  output logic [127:0]  grp_avail3,
  output logic [7:0]    grp_choice_valid,
  output logic [23:0]   grp_choice_class,
  output logic [7:0]    grp_choice_credit,
  output logic          grp_bist_busy,
  output logic          grp_bist_done,
  output logic [5:0]    grp_bist_fail
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Reset and slot position
  // ----------------------------------------------------------------------------

  logic rst_sync;
  logic rst_n;

  sch_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (core_clk),
    .rst_n (grp_rst_n),
    .d     (1'b1),
    .q     (rst_sync)
  );

  // Test mode takes the reset straight from the pin.
  assign rst_n = test_mode ? grp_rst_n : rst_sync;

  logic [2:0]           cycle;
  logic [SLOT_BITS-1:0] slot;

  // The copy loads during reset too, so that u_group_hi leaving reset on a
  // CTRL write starts in step with the top's slot.
  always_ff @(posedge core_clk) begin
    cycle <= top_cycle_next;
    slot  <= top_slot_next;
  end

  // ----------------------------------------------------------------------------
  // Credit snapshot
  // ----------------------------------------------------------------------------
  // The top loads its snapshot at E_7 and holds it for the slot, and the
  // choices read it in cycles 1 to 4, so a copy here costs no cycle and keeps
  // the wire from the top off the path into the choice registers.

  logic [79:0] credit_ok;

  always_ff @(posedge core_clk) begin
    credit_ok <= top_credit_ok;
  end

  // ----------------------------------------------------------------------------
  // Match copy
  // ----------------------------------------------------------------------------
  // The top drives its final match in cycle 0 only.

  logic [7:0]      match_valid;
  logic [7:0][3:0] match_output;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      match_valid  <= '0;
      match_output <= '0;
    end else if (cycle == 3'd0) begin
      match_valid  <= top_match_valid;
      match_output <= top_match_output;
    end
  end

  // ----------------------------------------------------------------------------
  // Memory test
  // ----------------------------------------------------------------------------
  // Macro order: head 0, head 1, count 0 to 3.

  logic           test_active;
  logic [5:0]     test_addr;
  logic           test_write;
  logic           test_read;
  logic [63:0]    test_wdata;
  logic [5:0][63:0] test_rdata;
  logic           bist_hold;

  sch_mbist #(
    .MACROS    (6),
    .ADDR_BITS (6),
    .DATA_BITS (64)
  ) u_mbist (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .start       (top_bist_start),
    .busy        (grp_bist_busy),
    .done        (grp_bist_done),
    .fail        (grp_bist_fail),
    .test_active (test_active),
    .test_addr   (test_addr),
    .test_write  (test_write),
    .test_read   (test_read),
    .test_wdata  (test_wdata),
    .test_rdata  (test_rdata)
  );

  assign bist_hold = grp_bist_busy || top_bist_start;

  // ----------------------------------------------------------------------------
  // Ingress ports
  // ----------------------------------------------------------------------------

  logic [7:0]                   proc_valid;
  logic [7:0][3:0]              proc_output;
  logic [7:0][2:0]              proc_class;
  logic [7:0]                   held_valid;
  logic [7:0][3:0]              held_output;
  logic [7:0][2:0]              held_class;
  logic [7:0][SLOT_BITS-1:0]    held_slot;
  logic [7:0]                   held_head;
  logic [7:0]                   held_older;
  logic [7:0]                   ack_edge;
  logic [7:0]                   choice_valid;
  logic [7:0][2:0]              choice_class;
  logic [7:0]                   choice_credit;

  for (genvar li = 0; li < GROUP_PORTS; li++) begin : g_port
    sch_ingress_port u_port (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .slot_end      (cycle == 3'd7),
      .ack_edge      (ack_edge[li]),
      .bist_hold     (bist_hold),
      .enq_valid     (ing_enq_valid[li]),
      .enq_ready     (ing_enq_ready[li]),
      .enq_output    (ing_enq_output[4*li +: 4]),
      .enq_class     (ing_enq_class[3*li +: 3]),
      .proc_valid    (proc_valid[li]),
      .proc_output   (proc_output[li]),
      .proc_class    (proc_class[li]),
      .ack_valid     (ing_ack_valid[li]),
      .ack_ready     (ing_ack_ready[li]),
      .ack_output    (ing_ack_output[4*li +: 4]),
      .ack_class     (ing_ack_class[3*li +: 3]),
      .ack_slot      (ing_ack_slot[16*li +: 16]),
      .ack_head      (ing_ack_head[li]),
      .held_valid    (held_valid[li]),
      .held_output   (held_output[li]),
      .held_class    (held_class[li]),
      .held_slot     (held_slot[li]),
      .held_head     (held_head[li]),
      .held_older    (held_older[li]),
      .choice_valid  (choice_valid[li]),
      .choice_output (match_output[li]),
      .choice_class  (choice_class[li]),
      .deq_valid     (ing_deq_valid[li]),
      .deq_output    (ing_deq_output[4*li +: 4]),
      .deq_class     (ing_deq_class[3*li +: 3])
    );
  end

  assign grp_choice_valid  = choice_valid;
  assign grp_choice_class  = choice_class;
  assign grp_choice_credit = choice_credit;

  // ----------------------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------------------

  logic [3:0]                                     write_valid;
  logic [3:0]                                     write_input;
  logic [3:0][3:0]                                write_output;
  logic [3:0][2:0]                                write_class;
  logic [3:0][3:0]                                write_level;
  logic [3:0]                                     write_dequeue;
  logic [GROUP_PORTS-1:0][PORTS-1:0][CLASSES-1:0] ge1;

  sch_occupancy u_occupancy (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cycle         (cycle),
    .write_valid   (write_valid),
    .write_input   (write_input),
    .write_output  (write_output),
    .write_class   (write_class),
    .write_level   (write_level),
    .write_dequeue (write_dequeue),
    .ge1           (ge1),
    .avail1        (grp_avail1),
    .avail2        (grp_avail2),
    .avail3        (grp_avail3)
  );

  // ----------------------------------------------------------------------------
  // Count banks
  // ----------------------------------------------------------------------------
  // Bank b serves inputs 2b and 2b+1, at positions 0,1 or 2,3.

  logic [7:0] enq_first;

  for (genvar b = 0; b < 4; b++) begin : g_count
    sch_count_bank #(
      .BASE ((2 * b) % 4)
    ) u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .cycle         (cycle),
      .proc_valid    (proc_valid[2*b +: 2]),
      .proc_output   (proc_output[2*b +: 2]),
      .proc_class    (proc_class[2*b +: 2]),
      .choice_valid  (choice_valid[2*b +: 2]),
      .choice_class  (choice_class[2*b +: 2]),
      .match_output  (match_output[2*b +: 2]),
      .ge1           (ge1[2*b +: 2]),
      .write_valid   (write_valid[b]),
      .write_input   (write_input[b]),
      .write_output  (write_output[b]),
      .write_class   (write_class[b]),
      .write_level   (write_level[b]),
      .write_dequeue (write_dequeue[b]),
      .enq_first     (enq_first[2*b +: 2]),
      .test_active   (test_active),
      .test_addr     (test_addr),
      .test_write    (test_write),
      .test_read     (test_read),
      .test_wdata    (test_wdata),
      .test_rdata    (test_rdata[2 + b])
    );
  end

  // ----------------------------------------------------------------------------
  // Head banks
  // ----------------------------------------------------------------------------
  // Bank h serves inputs 4h to 4h+3, position k = li mod 4.

  for (genvar h = 0; h < 2; h++) begin : g_head
    sch_head_bank u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .cycle         (cycle),
      .slot          (slot),
      .grant_valid   (top_match_valid[4*h]),
      .grant_output  (top_match_output[16*h +: 4]),
      .match_valid   (match_valid[4*h +: 4]),
      .match_output  (match_output[4*h +: 4]),
      .enq_first     (enq_first[4*h +: 4]),
      .proc_output   (proc_output[4*h +: 4]),
      .proc_class    (proc_class[4*h +: 4]),
      .held_valid    (held_valid[4*h +: 4]),
      .held_output   (held_output[4*h +: 4]),
      .held_class    (held_class[4*h +: 4]),
      .held_slot     (held_slot[4*h +: 4]),
      .held_head     (held_head[4*h +: 4]),
      .held_older    (held_older[4*h +: 4]),
      .ack_edge      (ack_edge[4*h +: 4]),
      .ge1           (ge1[4*h +: 4]),
      .credit_ok     (credit_ok),
      .choice_valid  (choice_valid[4*h +: 4]),
      .choice_class  (choice_class[4*h +: 4]),
      .choice_credit (choice_credit[4*h +: 4]),
      .test_active   (test_active),
      .test_addr     (test_addr),
      .test_write    (test_write),
      .test_read     (test_read),
      .test_wdata    (test_wdata),
      .test_rdata    (test_rdata[h])
    );
  end

endmodule
