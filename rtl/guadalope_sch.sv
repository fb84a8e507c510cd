// ==============================================================================
// guadalope_sch.sv : 16-port virtual-output-queue cell scheduler
// ==============================================================================

module guadalope_sch
  import sch_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  // Ingress channels
  input  logic [15:0]   ing_enq_valid,
  output logic [15:0]   ing_enq_ready,
  input  logic [63:0]   ing_enq_output,
  input  logic [47:0]   ing_enq_class,
  input  logic [15:0]   ing_ack_valid,
  output logic [15:0]   ing_ack_ready,
  input  logic [63:0]   ing_ack_output,
  input  logic [47:0]   ing_ack_class,
  input  logic [255:0]  ing_ack_slot,
  input  logic [15:0]   ing_ack_head,
  output logic [15:0]   ing_deq_valid,
  output logic [63:0]   ing_deq_output,
  output logic [47:0]   ing_deq_class,
  output logic [15:0]   ing_slot,

  // Crossbar
  output logic [15:0]   xbar_valid,
  output logic [63:0]   xbar_input,
  input  logic [15:0]   xbar_bp,

  // Register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_error
);

  // The top's own chains 0 to 3 are stitched after placement.
  assign scan_out[3:0] = '0;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_reset_sync;
  logic reg_reset_sync;
  logic core_rst;
  logic reg_rst;
  logic hi_reset;
  logic hi_group_rst_n;

  sch_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_sync)
  );

  sch_sync #(.WIDTH(1)) u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (1'b1),
    .q     (reg_reset_sync)
  );

  // Test mode takes each reset straight from its pin.
  assign core_rst = test_mode ? core_rst_n : core_reset_sync;
  assign reg_rst  = test_mode ? reg_rst_n : reg_reset_sync;

  // The switched group is held in reset by the core reset or by CTRL.hi_reset.
  assign hi_group_rst_n = core_rst_n & ~hi_reset;

  // ----------------------------------------------------------------------------
  // Slot timer
  // ----------------------------------------------------------------------------

  logic [2:0]           cycle;
  logic                 slot_first;
  logic                 slot_last;
  logic [SLOT_BITS-1:0] slot;
  logic                 refill_slot;
  logic [3:0]           refill_output;
  logic                 refill_next_slot;
  logic [3:0]           refill_next_output;
  logic [2:0]           top_cycle_next;
  logic [SLOT_BITS-1:0] top_slot_next;
  logic [15:0]          frame_slots;

  sch_slot_timer u_slot_timer (
    .core_clk           (core_clk),
    .rst_n              (core_rst),
    .frame_slots        (frame_slots),
    .cycle              (cycle),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .slot               (slot),
    .refill_slot        (refill_slot),
    .refill_output      (refill_output),
    .refill_next_slot   (refill_next_slot),
    .refill_next_output (refill_next_output),
    .top_cycle_next     (top_cycle_next),
    .top_slot_next      (top_slot_next)
  );

  assign ing_slot = slot;

  // ----------------------------------------------------------------------------
  // Input groups
  // ----------------------------------------------------------------------------

  logic [79:0]  credit_ok;
  logic         bist_start;
  logic [15:0]  match_valid;
  logic [63:0]  match_output;

  logic [127:0] lo_avail1;
  logic [127:0] lo_avail2;
  logic [127:0] lo_avail3;
  logic [7:0]   lo_choice_valid;
  logic [23:0]  lo_choice_class;
  logic [7:0]   lo_choice_credit;
  logic         lo_bist_busy;
  logic         lo_bist_done;
  logic [5:0]   lo_bist_fail;
  logic [1:0]   lo_scan_out;

  sch_input_group u_group_lo (
    .core_clk          (core_clk),
    .grp_rst_n         (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (lo_scan_out),
    .ing_enq_valid     (ing_enq_valid[7:0]),
    .ing_enq_ready     (ing_enq_ready[7:0]),
    .ing_enq_output    (ing_enq_output[31:0]),
    .ing_enq_class     (ing_enq_class[23:0]),
    .ing_ack_valid     (ing_ack_valid[7:0]),
    .ing_ack_ready     (ing_ack_ready[7:0]),
    .ing_ack_output    (ing_ack_output[31:0]),
    .ing_ack_class     (ing_ack_class[23:0]),
    .ing_ack_slot      (ing_ack_slot[127:0]),
    .ing_ack_head      (ing_ack_head[7:0]),
    .ing_deq_valid     (ing_deq_valid[7:0]),
    .ing_deq_output    (ing_deq_output[31:0]),
    .ing_deq_class     (ing_deq_class[23:0]),
    .top_cycle_next    (top_cycle_next),
    .top_slot_next     (top_slot_next),
    .top_credit_ok     (credit_ok),
    .top_bist_start    (bist_start),
    .top_match_valid   (match_valid[7:0]),
    .top_match_output  (match_output[31:0]),
    .grp_avail1        (lo_avail1),
    .grp_avail2        (lo_avail2),
    .grp_avail3        (lo_avail3),
    .grp_choice_valid  (lo_choice_valid),
    .grp_choice_class  (lo_choice_class),
    .grp_choice_credit (lo_choice_credit),
    .grp_bist_busy     (lo_bist_busy),
    .grp_bist_done     (lo_bist_done),
    .grp_bist_fail     (lo_bist_fail)
  );

  // Switched group, raw side of the clamps
  logic [7:0]   hi_enq_valid;
  logic [7:0]   hi_ack_valid;
  logic [1:0]   hi_raw_scan_out;
  logic [7:0]   hi_raw_enq_ready;
  logic [7:0]   hi_raw_ack_ready;
  logic [7:0]   hi_raw_deq_valid;
  logic [31:0]  hi_raw_deq_output;
  logic [23:0]  hi_raw_deq_class;
  logic [127:0] hi_raw_avail1;
  logic [127:0] hi_raw_avail2;
  logic [127:0] hi_raw_avail3;
  logic [7:0]   hi_raw_choice_valid;
  logic [23:0]  hi_raw_choice_class;
  logic [7:0]   hi_raw_choice_credit;
  logic         hi_raw_bist_busy;
  logic         hi_raw_bist_done;
  logic [5:0]   hi_raw_bist_fail;

  sch_input_group u_group_hi (
    .core_clk          (core_clk),
    .grp_rst_n         (hi_group_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (hi_raw_scan_out),
    .ing_enq_valid     (hi_enq_valid),
    .ing_enq_ready     (hi_raw_enq_ready),
    .ing_enq_output    (ing_enq_output[63:32]),
    .ing_enq_class     (ing_enq_class[47:24]),
    .ing_ack_valid     (hi_ack_valid),
    .ing_ack_ready     (hi_raw_ack_ready),
    .ing_ack_output    (ing_ack_output[63:32]),
    .ing_ack_class     (ing_ack_class[47:24]),
    .ing_ack_slot      (ing_ack_slot[255:128]),
    .ing_ack_head      (ing_ack_head[15:8]),
    .ing_deq_valid     (hi_raw_deq_valid),
    .ing_deq_output    (hi_raw_deq_output),
    .ing_deq_class     (hi_raw_deq_class),
    .top_cycle_next    (top_cycle_next),
    .top_slot_next     (top_slot_next),
    .top_credit_ok     (credit_ok),
    .top_bist_start    (bist_start),
    .top_match_valid   (match_valid[15:8]),
    .top_match_output  (match_output[63:32]),
    .grp_avail1        (hi_raw_avail1),
    .grp_avail2        (hi_raw_avail2),
    .grp_avail3        (hi_raw_avail3),
    .grp_choice_valid  (hi_raw_choice_valid),
    .grp_choice_class  (hi_raw_choice_class),
    .grp_choice_credit (hi_raw_choice_credit),
    .grp_bist_busy     (hi_raw_bist_busy),
    .grp_bist_done     (hi_raw_bist_done),
    .grp_bist_fail     (hi_raw_bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Clamps of the switched group
  // ----------------------------------------------------------------------------

  logic         hi_clamp;
  logic [127:0] hi_avail1;
  logic [127:0] hi_avail2;
  logic [127:0] hi_avail3;
  logic [7:0]   hi_choice_valid;
  logic [23:0]  hi_choice_class;
  logic [7:0]   hi_choice_credit;
  logic         hi_bist_busy;
  logic         hi_bist_done;
  logic [5:0]   hi_bist_fail;
  logic [1:0]   hi_scan_out;

  sch_clamp u_clamp (
    .hi_clamp          (hi_clamp),
    .test_mode         (test_mode),
    .enq_valid_in      (ing_enq_valid[15:8]),
    .enq_valid_out     (hi_enq_valid),
    .ack_valid_in      (ing_ack_valid[15:8]),
    .ack_valid_out     (hi_ack_valid),
    .scan_out_in       (hi_raw_scan_out),
    .scan_out_out      (hi_scan_out),
    .enq_ready_in      (hi_raw_enq_ready),
    .enq_ready_out     (ing_enq_ready[15:8]),
    .ack_ready_in      (hi_raw_ack_ready),
    .ack_ready_out     (ing_ack_ready[15:8]),
    .deq_valid_in      (hi_raw_deq_valid),
    .deq_valid_out     (ing_deq_valid[15:8]),
    .deq_output_in     (hi_raw_deq_output),
    .deq_output_out    (ing_deq_output[63:32]),
    .deq_class_in      (hi_raw_deq_class),
    .deq_class_out     (ing_deq_class[47:24]),
    .avail1_in         (hi_raw_avail1),
    .avail1_out        (hi_avail1),
    .avail2_in         (hi_raw_avail2),
    .avail2_out        (hi_avail2),
    .avail3_in         (hi_raw_avail3),
    .avail3_out        (hi_avail3),
    .choice_valid_in   (hi_raw_choice_valid),
    .choice_valid_out  (hi_choice_valid),
    .choice_class_in   (hi_raw_choice_class),
    .choice_class_out  (hi_choice_class),
    .choice_credit_in  (hi_raw_choice_credit),
    .choice_credit_out (hi_choice_credit),
    .bist_busy_in      (hi_raw_bist_busy),
    .bist_busy_out     (hi_bist_busy),
    .bist_done_in      (hi_raw_bist_done),
    .bist_done_out     (hi_bist_done),
    .bist_fail_in      (hi_raw_bist_fail),
    .bist_fail_out     (hi_bist_fail)
  );

  // Chains 4 to 7 are the groups' own
  assign scan_out[5:4] = lo_scan_out;
  assign scan_out[7:6] = hi_scan_out;

  // ----------------------------------------------------------------------------
  // Matcher and crossbar
  // ----------------------------------------------------------------------------

  logic        hi_enable;
  logic [15:0] xbar_match_valid;
  logic [63:0] xbar_match_input;

  sch_matcher u_matcher (
    .core_clk         (core_clk),
    .rst_n            (core_rst),
    .slot_first       (slot_first),
    .slot_last        (slot_last),
    .cycle_next       (top_cycle_next),
    .slot_low         (slot[3:0]),
    .avail1           ({hi_avail1, lo_avail1}),
    .avail2           ({hi_avail2, lo_avail2}),
    .avail3           ({hi_avail3, lo_avail3}),
    .hi_enable        (hi_enable),
    .xbar_bp          (xbar_bp),
    .match_valid      (match_valid),
    .match_output     (match_output),
    .xbar_match_valid (xbar_match_valid),
    .xbar_match_input (xbar_match_input)
  );

  sch_xbar_port u_xbar_port (
    .core_clk    (core_clk),
    .rst_n       (core_rst),
    .slot_first  (slot_first),
    .match_valid (xbar_match_valid),
    .match_input (xbar_match_input),
    .xbar_valid  (xbar_valid),
    .xbar_input  (xbar_input)
  );

  // ----------------------------------------------------------------------------
  // Credit meters and rate table
  // ----------------------------------------------------------------------------

  logic                   refill_valid;
  logic [3:0]             refill_word_output;
  logic [2:0]             refill_class;
  logic [CREDIT_BITS-1:0] refill_rate;
  logic [CREDIT_BITS-1:0] refill_burst;
  logic [3:0]             credit_output;
  logic [2:0]             credit_class;
  logic [CREDIT_BITS-1:0] credit_level;

  sch_credit_meter u_credit_meter (
    .core_clk      (core_clk),
    .rst_n         (core_rst),
    .test_mode     (test_mode),
    .slot_last     (slot_last),
    .cycle         (cycle),
    .refill_valid  (refill_valid),
    .refill_output (refill_word_output),
    .refill_class  (refill_class),
    .refill_rate   (refill_rate),
    .refill_burst  (refill_burst),
    .served_valid  (xbar_valid),
    .served_input  (xbar_input),
    .choice_valid  ({hi_choice_valid, lo_choice_valid}),
    .choice_class  ({hi_choice_class, lo_choice_class}),
    .choice_credit ({hi_choice_credit, lo_choice_credit}),
    .read_output   (credit_output),
    .read_class    (credit_class),
    .read_level    (credit_level),
    .credit_ok     (credit_ok)
  );

  logic        rate_start;
  logic        rate_write;
  logic [6:0]  rate_word;
  logic [31:0] rate_wdata;
  logic        rate_done;
  logic [31:0] rate_rdata;
  logic        test_active;
  logic [6:0]  test_addr;
  logic        test_write;
  logic        test_read;
  logic [63:0] test_wdata;
  logic [63:0] test_rdata;

  sch_rate_bank u_rate_bank (
    .core_clk           (core_clk),
    .rst_n              (core_rst),
    .cycle              (cycle),
    .refill_slot        (refill_slot),
    .refill_output      (refill_output),
    .refill_next_slot   (refill_next_slot),
    .refill_next_output (refill_next_output),
    .access_start       (rate_start),
    .access_write       (rate_write),
    .access_word        (rate_word),
    .access_wdata       (rate_wdata),
    .access_done        (rate_done),
    .access_rdata       (rate_rdata),
    .refill_valid       (refill_valid),
    .refill_word_output (refill_word_output),
    .refill_class       (refill_class),
    .refill_rate        (refill_rate),
    .refill_burst       (refill_burst),
    .test_active        (test_active),
    .test_addr          (test_addr),
    .test_write         (test_write),
    .test_read          (test_read),
    .test_wdata         (test_wdata),
    .test_rdata         (test_rdata)
  );

  // ----------------------------------------------------------------------------
  // Memory test of the rate table
  // ----------------------------------------------------------------------------

  logic top_bist_busy;
  logic top_bist_done;
  logic top_bist_fail;

  sch_mbist #(.MACROS(1), .ADDR_BITS(7)) u_mbist (
    .core_clk    (core_clk),
    .rst_n       (core_rst),
    .start       (bist_start),
    .busy        (top_bist_busy),
    .done        (top_bist_done),
    .fail        (top_bist_fail),
    .test_active (test_active),
    .test_addr   (test_addr),
    .test_write  (test_write),
    .test_read   (test_read),
    .test_wdata  (test_wdata),
    .test_rdata  (test_rdata)
  );

  // ----------------------------------------------------------------------------
  // Register port and registers
  // ----------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  // The port takes the core release from the synchroniser in test mode too,
  // which is never earlier than the pin's release that the core then uses.
  sch_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst),
    .reg_clear_n    (reg_rst_n),
    .core_clk       (core_clk),
    .core_clear_n   (core_rst_n),
    .core_released  (core_reset_sync),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  sch_csr u_csr (
    .core_clk       (core_clk),
    .rst_n          (core_rst),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .slot_last      (slot_last),
    .slot           (slot),
    .hi_enable      (hi_enable),
    .hi_clamp       (hi_clamp),
    .hi_reset       (hi_reset),
    .frame_slots    (frame_slots),
    .credit_output  (credit_output),
    .credit_class   (credit_class),
    .credit_level   (credit_level),
    .rate_start     (rate_start),
    .rate_write     (rate_write),
    .rate_word      (rate_word),
    .rate_wdata     (rate_wdata),
    .rate_done      (rate_done),
    .rate_rdata     (rate_rdata),
    .bist_start     (bist_start),
    .top_bist_busy  (top_bist_busy),
    .top_bist_done  (top_bist_done),
    .top_bist_fail  (top_bist_fail),
    .lo_bist_busy   (lo_bist_busy),
    .lo_bist_done   (lo_bist_done),
    .lo_bist_fail   (lo_bist_fail),
    .hi_bist_busy   (hi_bist_busy),
    .hi_bist_done   (hi_bist_done),
    .hi_bist_fail   (hi_bist_fail)
  );

endmodule
