// ==============================================================================
// sch_occupancy.sv : queue thermometers and pair availability
// ==============================================================================

module sch_occupancy
  import sch_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_mode,
  input  logic [2:0]                                      cycle,

  // Write-back of the four count banks
  input  logic [3:0]                                      write_valid,
  input  logic [3:0]                                      write_input,
  input  logic [3:0][3:0]                                 write_output,
  input  logic [3:0][2:0]                                 write_class,
  input  logic [3:0][3:0]                                 write_level,
  input  logic [3:0]                                      write_dequeue,

  // Queue state
  output logic [GROUP_PORTS-1:0][PORTS-1:0][CLASSES-1:0]  ge1,

  // Pair availability, bit 16*li+j
  output logic [GROUP_PORTS*PORTS-1:0]                    avail1,
  output logic [GROUP_PORTS*PORTS-1:0]                    avail2,
  output logic [GROUP_PORTS*PORTS-1:0]                    avail3
);

  // ----------------------------------------------------------------------------
  // Shared update data per bank
  // ----------------------------------------------------------------------------
  // Reset loads zero through the same path: every pair gate opens and every
  // class is selected, so the thermometers need no reset logic of their own.

  logic [3:0][CLASSES-1:0] class_select;
  logic [3:0][3:0]         level;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < CLASSES; c++) begin
        class_select[b][c] = !rst_n || (write_class[b] == 3'(c));
      end
      level[b] = rst_n ? write_level[b] : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Pair totals
  // ----------------------------------------------------------------------------
  // Bit n-1 of a total means the six classes together hold at least n cells,
  // n = 1..4, built by merging the class thermometers two at a time.

  function automatic logic [3:0] merge(input logic [3:0] x, input logic [3:0] y);
    logic [3:0] sum;
    sum[0] = x[0] || y[0];
    sum[1] = x[1] || y[1] || (x[0] && y[0]);
    sum[2] = x[2] || y[2] || (x[1] && y[0]) || (x[0] && y[1]);
    sum[3] = x[3] || y[3] || (x[2] && y[0]) || (x[1] && y[1]) || (x[0] && y[2]);
    return sum;
  endfunction

  // ----------------------------------------------------------------------------
  // Thermometers and availability, per pair
  // ----------------------------------------------------------------------------
  // Availability is loaded at E_6. The dequeue written back at that same edge
  // is not yet in the thermometers, so its pair reads one level higher (P1).
  // In reset the gates open, and the second reset edge loads the totals of
  // cleared queues.

  logic load_avail;

  assign load_avail = (cycle == 3'd6);

  for (genvar li = 0; li < GROUP_PORTS; li++) begin : g_input
    localparam int BANK = li / 2;

    logic avail_clk;

    sch_clock_gate u_avail_gate (
      .clk       (clk),
      .enable    (load_avail || !rst_n),
      .test_mode (test_mode),
      .gclk      (avail_clk)
    );

    for (genvar j = 0; j < PORTS; j++) begin : g_pair
      logic                        pair_write;
      logic                        pair_clk;
      logic [CLASSES-1:0][3:0]     level_q;
      logic [3:0]                  total;
      logic [2:0]                  avail_q;

      assign pair_write = write_valid[BANK]
                       && (write_input[BANK] == 1'(li % 2))
                       && (write_output[BANK] == 4'(j));

      sch_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (pair_write || !rst_n),
        .test_mode (test_mode),
        .gclk      (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (class_select[BANK][c]) begin
            level_q[c] <= level[BANK];
          end
        end
      end

      for (genvar c = 0; c < CLASSES; c++) begin : g_class
        assign ge1[li][j][c] = level_q[c][0];
      end

      assign total = merge(merge(merge(level_q[0], level_q[1]),
                                 merge(level_q[2], level_q[3])),
                           merge(level_q[4], level_q[5]));

      always_ff @(posedge avail_clk) begin
        avail_q <= pair_write ? total[3:1] : total[2:0];
      end

      assign avail1[16*li+j] = avail_q[0];
      assign avail2[16*li+j] = avail_q[1];
      assign avail3[16*li+j] = avail_q[2];
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // Only the position-3 dequeue writes back at E_6, so P1 is a decrement.
  late_write_is_dequeue: assert property (@(posedge clk) disable iff (!rst_n)
    !(load_avail && (|write_valid) && !(|(write_valid & write_dequeue))));

  for (genvar b = 0; b < 4; b++) begin : g_check
    logic target_ge1;

    assign target_ge1 = ge1[2*b + write_input[b]][write_output[b]][write_class[b]];

    // A dequeue is only written back for a non-empty queue. Test mode loads
    // the thermometers at every edge, so this is checked in functional mode
    // only.
    dequeue_of_non_empty: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(write_valid[b] && write_dequeue[b] && !target_ge1));
  end

endmodule
