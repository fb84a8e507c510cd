// ==============================================================================
// sch_head_bank.sv : head-stamp macro controller for four inputs
// ==============================================================================

module sch_head_bank
  import sch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [2:0]                            cycle,
  input  logic [SLOT_BITS-1:0]                  slot,

  // Match of position 0, unregistered in cycle 0
  input  logic                                  grant_valid,
  input  logic [3:0]                            grant_output,

  // Match copies of the four positions
  input  logic [3:0]                            match_valid,
  input  logic [3:0][3:0]                       match_output,

  // Enqueues that found their queue empty
  input  logic [3:0]                            enq_first,
  input  logic [3:0][3:0]                       proc_output,
  input  logic [3:0][2:0]                       proc_class,

  // Held acknowledgments
  input  logic [3:0]                            held_valid,
  input  logic [3:0][3:0]                       held_output,
  input  logic [3:0][2:0]                       held_class,
  input  logic [3:0][SLOT_BITS-1:0]             held_slot,
  input  logic [3:0]                            held_head,
  input  logic [3:0]                            held_older,
  output logic [3:0]                            ack_edge,

  // Queue and credit state
  input  logic [3:0][PORTS-1:0][CLASSES-1:0]    ge1,
  input  logic [PORTS*CREDIT_CLASSES-1:0]       credit_ok,

  // Choices
  output logic [3:0]                            choice_valid,
  output logic [3:0][2:0]                       choice_class,
  output logic [3:0]                            choice_credit,

  // Memory test port
  input  logic                                  test_active,
  input  logic [5:0]                            test_addr,
  input  logic                                  test_write,
  input  logic                                  test_read,
  input  logic [63:0]                           test_wdata,
  output logic [63:0]                           test_rdata
);

  // ----------------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------------
  // Cycles 0 to 3 read the matched pair of position k = cycle. Cycles 4 to 7
  // scrub word (k = cycle - 4, j = slot mod 16).

  logic       read_enable;
  logic [5:0] read_addr;
  logic [63:0] read_data;

  always_comb begin
    if (cycle == 3'd0) begin
      read_enable = grant_valid;
      read_addr   = {2'd0, grant_output};
    end else if (!cycle[2]) begin
      read_enable = match_valid[cycle[1:0]];
      read_addr   = {cycle[1:0], match_output[cycle[1:0]]};
    end else begin
      read_enable = 1'b1;
      read_addr   = {cycle[1:0], slot[3:0]};
    end
  end

  // ----------------------------------------------------------------------------
  // Write port
  // ----------------------------------------------------------------------------
  // Cycles 2 to 5 write enqueue stamps of position k = cycle - 2, cycles 6 to 1
  // write acknowledgments of position k = cycle - 6. Both give k = cycle + 2.

  logic                    enq_phase;
  logic [1:0]              write_position;
  logic                    write_enable;
  logic [3:0]              write_output;
  logic [2:0]              write_class;
  logic [STAMP_BITS-1:0]   write_stamp;
  logic [STAMP_BITS-1:0]   arrival;
  logic                    ack_aged;
  logic [63:0]             write_mask;

  assign enq_phase      = cycle[2] ^ cycle[1];
  assign write_position = cycle[1:0] + 2'd2;
  assign arrival        = slot[STAMP_BITS-1:0] - 1'b1;

  always_comb begin
    if (enq_phase) begin
      write_enable = enq_first[write_position];
      write_output = proc_output[write_position];
      write_class  = proc_class[write_position];
      write_stamp  = arrival;
    end else begin
      write_enable = held_valid[write_position] && held_head[write_position];
      write_output = held_output[write_position];
      write_class  = held_class[write_position];
      write_stamp  = held_slot[write_position][STAMP_BITS-1:0];
    end
  end

  // The mask is decoded class by class: a part select at a variable offset
  // is read by Yosys into shifts whose out-of-range bits other simulators
  // take as zero.
  always_comb begin
    write_mask = '0;
    for (int c = 0; c < CLASSES; c++) begin
      write_mask[c*STAMP_BITS +: STAMP_BITS] = {STAMP_BITS{write_class == 3'(c)}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ack_edge
    assign ack_edge[k] = !enq_phase && (write_position == 2'(k));
  end

  // Full 16-bit wait of an acknowledged head against SAT. The held slot is
  // picked by a one-hot select registered a cycle ahead, and the high part of
  // the wait is only tested for zero, using the borrow of the low part.
  localparam int WAIT_HIGH = SLOT_BITS - AGE_BITS;

  logic [3:0]              ack_select;
  logic [SLOT_BITS-1:0]    ack_slot;
  logic [WAIT_HIGH-1:0]    slot_high_less;
  logic                    wait_borrow;
  logic [AGE_BITS-1:0]     wait_low;
  logic                    wait_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_select <= '0;
    end else begin
      ack_select <= 4'b0001 << (cycle[1:0] + 2'd3);
    end
  end

  always_comb begin
    ack_slot = '0;
    for (int k = 0; k < 4; k++) begin
      ack_slot = ack_slot | (held_slot[k] & {SLOT_BITS{ack_select[k]}});
    end
  end

  assign slot_high_less            = slot[SLOT_BITS-1:AGE_BITS] - 1'b1;
  assign {wait_borrow, wait_low}   = {1'b0, slot[AGE_BITS-1:0]} - {1'b0, ack_slot[AGE_BITS-1:0]};
  assign wait_over                 = wait_borrow ? (ack_slot[SLOT_BITS-1:AGE_BITS] != slot_high_less)
                                                 : (ack_slot[SLOT_BITS-1:AGE_BITS] != slot[SLOT_BITS-1:AGE_BITS]);
  assign ack_aged                  = wait_over || (&wait_low);

  // ----------------------------------------------------------------------------
  // Head macro
  // ----------------------------------------------------------------------------

  sch_ram_2p64x64 u_ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   ({write_position, write_output}),
    .write_data   ({4'd0, {CLASSES{write_stamp}}}),
    .write_mask   (write_mask),
    .test_active  (test_active),
    .test_addr    (test_addr),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_wdata   (test_wdata)
  );

  assign test_rdata = read_data;

  // ----------------------------------------------------------------------------
  // Class choice
  // ----------------------------------------------------------------------------

  logic [CLASSES-1:0]                      stale;
  logic [3:0][PORTS-1:0][CLASSES-1:0]      aged;
  logic [3:0]                              ack_clear;

  // Only the acknowledgment of the entry's own command clears it: one taken
  // before the channel's next command left is older.
  assign ack_clear = ack_edge & held_valid & ~held_older;

  sch_class_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .now           (slot[STAMP_BITS-1:0]),
    .head_word     (read_data[CLASSES*STAMP_BITS-1:0]),
    .stale         (stale),
    .grant_valid   (grant_valid),
    .grant_output  (grant_output),
    .match_valid   (match_valid),
    .match_output  (match_output),
    .ge1           (ge1),
    .aged          (aged),
    .credit_ok     (credit_ok),
    .ack_clear     (ack_clear),
    .ack_output    (held_output),
    .ack_class     (held_class),
    .choice_valid  (choice_valid),
    .choice_class  (choice_class),
    .choice_credit (choice_credit)
  );

  // ----------------------------------------------------------------------------
  // Aged flags
  // ----------------------------------------------------------------------------
  // Each position takes one update per edge: an enqueue clears the flag at
  // E_{k+2}, the scrub sets stale heads at E_{k+5} and an acknowledgment loads
  // its wait test at E_{k+6}. The scrub data of position k is read at E_{k+4},
  // so its j is kept from cycle 4 for the update of position 3 in cycle 0.

  logic                scrub_phase;
  logic [1:0]          scrub_position;
  logic [3:0]          scrub_output;

  assign scrub_phase    = (cycle >= 3'd5) || (cycle == 3'd0);
  assign scrub_position = cycle[1:0] + 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_output <= '0;
    end else if (cycle == 3'd4) begin
      scrub_output <= slot[3:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_aged
    logic               from_write;
    logic               from_scrub;
    logic [3:0]         update_output;
    logic [CLASSES-1:0] update_select;
    logic [CLASSES-1:0] update_value;

    assign from_write    = write_enable && (write_position == 2'(k));
    assign from_scrub    = scrub_phase && (scrub_position == 2'(k));
    assign update_output = from_write ? write_output : scrub_output;

    // Reset clears every flag through the update path.
    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        if (!rst_n) begin
          update_select[c] = 1'b1;
          update_value[c]  = 1'b0;
        end else if (from_write) begin
          update_select[c] = (write_class == 3'(c));
          update_value[c]  = !enq_phase && ack_aged;
        end else begin
          update_select[c] = stale[c];
          update_value[c]  = 1'b1;
        end
      end
    end

    for (genvar j = 0; j < PORTS; j++) begin : g_pair
      logic               pair_clk;
      logic [CLASSES-1:0] flag_q;

      sch_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (!rst_n || ((from_write || from_scrub) && (update_output == 4'(j)))),
        .test_mode (test_mode),
        .gclk      (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (update_select[c]) begin
            flag_q[c] <= update_value[c];
          end
        end
      end

      assign aged[k][j] = flag_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // A word is never read and written at one edge.
  no_read_write_collision: assert property (@(posedge clk) disable iff (!rst_n || test_active)
    !(read_enable && write_enable && (read_addr == {write_position, write_output})));

endmodule
