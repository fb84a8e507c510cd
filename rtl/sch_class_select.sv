// ==============================================================================
// sch_class_select.sv : credit-first class choice by saturated age
// ==============================================================================

module sch_class_select
  import sch_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [2:0]                                cycle,
  input  logic [STAMP_BITS-1:0]                     now,

  // Head word of the macro, stamps of the six classes
  input  logic [CLASSES*STAMP_BITS-1:0]             head_word,
  output logic [CLASSES-1:0]                        stale,

  // Matches of the four positions, position 0 unregistered in cycle 0
  input  logic                                      grant_valid,
  input  logic [3:0]                                grant_output,
  input  logic [3:0]                                match_valid,
  input  logic [3:0][3:0]                           match_output,

  // Queue and credit state
  input  logic [3:0][PORTS-1:0][CLASSES-1:0]        ge1,
  input  logic [3:0][PORTS-1:0][CLASSES-1:0]        aged,
  input  logic [PORTS*CREDIT_CLASSES-1:0]           credit_ok,
  input  logic [3:0]                                ack_clear,
  input  logic [3:0][3:0]                           ack_output,
  input  logic [3:0][2:0]                           ack_class,

  // Choice registers
  output logic [3:0]                                choice_valid,
  output logic [3:0][2:0]                           choice_class,
  output logic [3:0]                                choice_credit
);

  // ----------------------------------------------------------------------------
  // Pair selection
  // ----------------------------------------------------------------------------
  // Position k reads its head at E_k and chooses in cycle k+1. Its pair is
  // decoded in cycle k and registered, which keeps the decode off the path
  // from the macro. Position 0 takes its pair from the grant in cycle 0.

  logic                      next_valid;
  logic [3:0]                next_output;
  logic                      pick_valid;
  logic [1:0]                pick_position;
  logic [3:0]                pick_output;
  logic [3:0]                pick_position_hot;
  logic [PORTS-1:0]          pick_output_hot;

  assign next_valid  = (cycle == 3'd0) ? grant_valid  : match_valid[cycle[1:0]];
  assign next_output = (cycle == 3'd0) ? grant_output : match_output[cycle[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid        <= 1'b0;
      pick_position     <= '0;
      pick_output       <= '0;
      pick_position_hot <= '0;
      pick_output_hot   <= '0;
    end else begin
      pick_valid        <= !cycle[2] && next_valid;
      pick_position     <= cycle[1:0];
      pick_output       <= next_output;
      pick_position_hot <= 4'b0001 << cycle[1:0];
      pick_output_hot   <= PORTS'(1) << next_output;
    end
  end

  // Queue and credit state of the pair
  logic [CLASSES-1:0]        nonempty;
  logic [CLASSES-1:0]        aged_now;
  logic [CREDIT_CLASSES-1:0] credit_now;
  logic [CLASSES-1:0]        outstanding;

  logic [3:0]                out_valid;
  logic [3:0][3:0]           out_output;
  logic [3:0][2:0]           out_class;

  always_comb begin
    nonempty   = '0;
    aged_now   = '0;
    credit_now = '0;
    for (int j = 0; j < PORTS; j++) begin
      for (int p = 0; p < 4; p++) begin
        nonempty = nonempty | (ge1[p][j]  & {CLASSES{pick_position_hot[p] && pick_output_hot[j]}});
        aged_now = aged_now | (aged[p][j] & {CLASSES{pick_position_hot[p] && pick_output_hot[j]}});
      end
      credit_now = credit_now | (credit_ok[CREDIT_CLASSES*j +: CREDIT_CLASSES]
                                 & {CREDIT_CLASSES{pick_output_hot[j]}});
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      outstanding[c] = out_valid[pick_position]
                    && (out_output[pick_position] == pick_output)
                    && (out_class[pick_position] == 3'(c));
    end
  end

  // ----------------------------------------------------------------------------
  // Ages
  // ----------------------------------------------------------------------------
  // SAT is all ones, so saturation is an OR over the low bits. The high part
  // of the difference is only tested for zero, which needs the borrow of the
  // low part and two comparisons instead of a full subtraction. The same
  // results give the scrub its stale flags in cycles 5 to 0.

  localparam int HIGH_BITS = STAMP_BITS - AGE_BITS;

  logic [HIGH_BITS-1:0]               now_high;
  logic [HIGH_BITS-1:0]               now_high_less;
  logic [CLASSES-1:0][STAMP_BITS-1:0] stamp;
  logic [CLASSES-1:0]                 borrow;
  logic [CLASSES-1:0][AGE_BITS-1:0]   elapsed;
  logic [CLASSES-1:0]                 over;
  logic [CLASSES-1:0][AGE_BITS-1:0]   age;
  logic [CLASSES-1:0][AGE_BITS:0]     key;

  assign now_high      = now[STAMP_BITS-1:AGE_BITS];
  assign now_high_less = now_high - 1'b1;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      stamp[c]               = head_word[c*STAMP_BITS +: STAMP_BITS];
      {borrow[c], elapsed[c]} = {1'b0, now[AGE_BITS-1:0]} - {1'b0, stamp[c][AGE_BITS-1:0]};
      if (borrow[c]) begin
        over[c] = (stamp[c][STAMP_BITS-1:AGE_BITS] != now_high_less);
      end else begin
        over[c] = (stamp[c][STAMP_BITS-1:AGE_BITS] != now_high);
      end
      stale[c] = over[c] || (&elapsed[c]);
      age[c]   = elapsed[c] | {AGE_BITS{over[c] || aged_now[c]}};
      if (outstanding[c]) begin
        age[c] = '0;
      end
      key[c] = {nonempty[c], age[c]};
    end
  end

  // ----------------------------------------------------------------------------
  // Oldest class
  // ----------------------------------------------------------------------------
  // All pairs are compared at once to keep the path short. An empty class
  // loses to every non-empty one, and a tie goes to the lower class.

  logic [CLASSES-1:0][CLASSES-1:0] not_below;
  logic [CLASSES-1:0]              oldest;
  logic [2:0]                      oldest_class;

  always_comb begin
    not_below = '0;
    for (int a = 0; a < CLASSES; a++) begin
      for (int b = a + 1; b < CLASSES; b++) begin
        not_below[a][b] = (key[a] >= key[b]);
      end
    end

    for (int c = 0; c < CLASSES; c++) begin
      oldest[c] = 1'b1;
      for (int a = 0; a < c; a++) begin
        oldest[c] = oldest[c] && !not_below[a][c];
      end
      for (int b = c + 1; b < CLASSES; b++) begin
        oldest[c] = oldest[c] && not_below[c][b];
      end
    end
  end

  assign oldest_class = {oldest[4] || oldest[5],
                         oldest[2] || oldest[3],
                         oldest[1] || oldest[3] || oldest[5]};

  // ----------------------------------------------------------------------------
  // Credit-first choice
  // ----------------------------------------------------------------------------

  logic [CREDIT_CLASSES-1:0] eligible;
  logic                      by_credit;
  logic [2:0]                credit_class;
  logic [2:0]                chosen_class;
  logic                      choose;

  assign eligible  = nonempty[CREDIT_CLASSES-1:0] & credit_now;
  assign by_credit = |eligible;

  always_comb begin
    credit_class = 3'd0;
    for (int c = CREDIT_CLASSES - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        credit_class = 3'(c);
      end
    end
  end

  assign chosen_class = by_credit ? credit_class : oldest_class;
  assign choose       = pick_valid && (|nonempty);

  // ----------------------------------------------------------------------------
  // Choice and outstanding registers
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_position
    logic load;

    assign load = choose && (pick_position == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        choice_valid[k]  <= 1'b0;
        choice_class[k]  <= '0;
        choice_credit[k] <= 1'b0;
      end else begin
        choice_valid[k] <= load;
        if (load) begin
          choice_class[k]  <= chosen_class;
          choice_credit[k] <= by_credit;
        end
      end
    end

    // Set at the choice, cleared when its own command's acknowledgment is
    // written. The head bank passes no acknowledgment that was taken before
    // the command left, since that one belongs to an older command.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[k]  <= 1'b0;
        out_output[k] <= '0;
        out_class[k]  <= '0;
      end else if (load) begin
        out_valid[k]  <= 1'b1;
        out_output[k] <= pick_output;
        out_class[k]  <= chosen_class;
      end else if (ack_clear[k] && (ack_output[k] == out_output[k]) && (ack_class[k] == out_class[k])) begin
        out_valid[k]  <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // The choice is a non-empty class of the pair.
  choice_non_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !choose || nonempty[chosen_class]);

endmodule
