// ==============================================================================
// sch_credit_meter.sv : per-output token buckets for EF and AF1 to AF4
// ==============================================================================

module sch_credit_meter
  import sch_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              slot_last,
  input  logic [2:0]                        cycle,
  input  logic                              refill_valid,
  input  logic [3:0]                        refill_output,
  input  logic [2:0]                        refill_class,
  input  logic [CREDIT_BITS-1:0]            refill_rate,
  input  logic [CREDIT_BITS-1:0]            refill_burst,
  input  logic [PORTS-1:0]                  served_valid,
  input  logic [4*PORTS-1:0]                served_input,
  input  logic [PORTS-1:0]                  choice_valid,
  input  logic [3*PORTS-1:0]                choice_class,
  input  logic [PORTS-1:0]                  choice_credit,
  input  logic [3:0]                        read_output,
  input  logic [2:0]                        read_class,
  output logic [CREDIT_BITS-1:0]            read_level,
  output logic [PORTS*CREDIT_CLASSES-1:0]   credit_ok
);

  logic [CREDIT_BITS-1:0] bucket [PORTS][CREDIT_CLASSES];

  // ----------------------------------------------------------------------------
  // Refill stage
  // ----------------------------------------------------------------------------

  // The rate-table word is registered before it is used, and the headroom
  // burst - rate is formed here, so the update cycle holds one add and one
  // compare side by side. Bit 16 of the headroom is set when rate > burst.
  logic                   fill_valid;
  logic [3:0]             fill_output;
  logic [2:0]             fill_class;
  logic [CREDIT_BITS-1:0] fill_rate;
  logic [CREDIT_BITS-1:0] fill_burst;
  logic [CREDIT_BITS:0]   fill_room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= refill_valid;
    end
    fill_output <= refill_output;
    fill_class  <= refill_class;
    fill_rate   <= refill_rate;
    fill_burst  <= refill_burst;
    fill_room   <= {1'b0, refill_burst} - {1'b0, refill_rate};
  end

  // ----------------------------------------------------------------------------
  // Shared level read
  // ----------------------------------------------------------------------------

  // Each refilled bucket is read a cycle ahead of its update, in the cycle of
  // refill_valid, and held in fill_level. No bucket is written at the edge
  // between the read and the update: refills of one slot go to five different
  // buckets, and consumption lands only at E6. Register reads take the read in
  // cycle 7 with a select registered in cycle 6, which the register block
  // holds unchanged for at least a cycle before it reads the level (an
  // invariant in sch_csr).
  logic [3:0]             read_select_output;
  logic [2:0]             read_select_class;
  logic [3:0]             select_output;
  logic [2:0]             select_class;
  logic [CREDIT_BITS-1:0] level;
  logic [CREDIT_BITS-1:0] fill_level;
  logic [CREDIT_BITS-1:0] refilled;

  always_ff @(posedge core_clk) begin
    read_select_output <= read_output;
    read_select_class  <= read_class;
  end

  assign select_output = refill_valid ? refill_output : read_select_output;
  assign select_class  = refill_valid ? refill_class  : read_select_class;

  always_comb begin
    level = '0;
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < CREDIT_CLASSES; k++) begin
        if (select_output == 4'(j) && select_class == 3'(k)) begin
          level = bucket[j][k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    fill_level <= level;
  end

  assign read_level = level;
  assign refilled   = (fill_room[CREDIT_BITS] || fill_level > fill_room[CREDIT_BITS-1:0])
                    ? fill_burst
                    : fill_level + fill_rate;

  // ----------------------------------------------------------------------------
  // Choices by credit, collected per input
  // ----------------------------------------------------------------------------

  logic [PORTS-1:0] taken;
  logic [2:0]       taken_class      [PORTS];
  logic [PORTS-1:0] taken_next;
  logic [2:0]       taken_class_next [PORTS];

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      if (!rst_n || cycle == 3'd6) begin
        taken_next[i]       = 1'b0;
        taken_class_next[i] = '0;
      end else if (choice_valid[i]) begin
        taken_next[i]       = choice_credit[i];
        taken_class_next[i] = choice_class[3*i +: 3];
      end else begin
        taken_next[i]       = taken[i];
        taken_class_next[i] = taken_class[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    taken       <= taken_next;
    taken_class <= taken_class_next;
  end

  // ----------------------------------------------------------------------------
  // Consumption, one class per output at the end of cycle 6
  // ----------------------------------------------------------------------------

  // The consumed class of each output is decoded a cycle early, from the
  // served input and the choices as they will stand in cycle 6, so the update
  // at E6 starts from a register. The served inputs are held from E0.
  logic                       consume_edge;
  logic [CREDIT_CLASSES-1:0]  consume     [PORTS];
  logic [CREDIT_BITS-1:0]     spent       [PORTS];
  logic [CREDIT_BITS-1:0]     update      [PORTS];

  assign consume_edge = (cycle == 3'd6);

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < CREDIT_CLASSES; k++) begin
        consume[j][k] <= served_valid[j] && taken_next[served_input[4*j +: 4]]
                      && taken_class_next[served_input[4*j +: 4]] == 3'(k);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      spent[j] = '0;
      for (int k = 0; k < CREDIT_CLASSES; k++) begin
        if (consume[j][k]) begin
          spent[j] = bucket[j][k];
        end
      end
      if (spent[j] != '0) begin
        spent[j] = spent[j] - 1'b1;
      end
      update[j] = !rst_n ? '0 : consume_edge ? spent[j] : refilled;
    end
  end

  // ----------------------------------------------------------------------------
  // Buckets
  // ----------------------------------------------------------------------------

  // Each bucket has its own clock gate, and refill and consumption never land
  // on one edge, so an output's five buckets load one shared value with no
  // hold path. The gates open during reset to clear the buckets.
  for (genvar j = 0; j < PORTS; j++) begin : g_output
    for (genvar k = 0; k < CREDIT_CLASSES; k++) begin : g_class
      logic                   bucket_write;
      logic                   bucket_clk;
      logic [CREDIT_BITS-1:0] bucket_level;

      assign bucket_write = consume_edge ? consume[j][k]
                                         : (fill_valid && fill_output == 4'(j) && fill_class == 3'(k));

      sch_clock_gate u_bucket_gate (
        .clk       (core_clk),
        .enable    (bucket_write || !rst_n),
        .test_mode (test_mode),
        .gclk      (bucket_clk)
      );

      always_ff @(posedge bucket_clk) begin
        bucket_level <= update[j];
      end

      assign bucket[j][k] = bucket_level;
    end
  end

  // Snapshot for the next slot's choices
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < CREDIT_CLASSES; k++) begin
        if (!rst_n) begin
          credit_ok[CREDIT_CLASSES*j+k] <= 1'b0;
        end else if (slot_last) begin
          credit_ok[CREDIT_CLASSES*j+k] <= (bucket[j][k] != '0);
        end
      end
    end
  end

  // Invariants
  // Test mode holds every bucket gate open, so a bucket can load at the edge
  // that reads it into fill_level. That read is checked in functional mode.
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(fill_valid && (cycle == 3'd0 || cycle >= 3'd6)));
      assert (!(fill_valid && fill_class >= 3'(CREDIT_CLASSES)));
      assert (test_mode || !fill_valid || fill_level == bucket[fill_output][fill_class]);
      for (int j = 0; j < PORTS; j++) begin
        for (int k = 0; k < CREDIT_CLASSES; k++) begin
          assert (!consume_edge || consume[j][k] == (served_valid[j] && taken[served_input[4*j +: 4]]
                                                     && taken_class[served_input[4*j +: 4]] == 3'(k)));
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        assert (!(choice_valid[i] && choice_credit[i] && choice_class[3*i +: 3] >= 3'(CREDIT_CLASSES)));
      end
    end
  end

endmodule
