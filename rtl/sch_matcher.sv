// ==============================================================================
// sch_matcher.sv : request-grant-accept matcher, one iteration a cycle
// ==============================================================================

module sch_matcher
  import sch_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   slot_first,
  input  logic                   slot_last,
  input  logic [2:0]             cycle_next,
  input  logic [3:0]             slot_low,
  input  logic [PORTS*PORTS-1:0] avail1,
  input  logic [PORTS*PORTS-1:0] avail2,
  input  logic [PORTS*PORTS-1:0] avail3,
  input  logic                   hi_enable,
  input  logic [PORTS-1:0]       xbar_bp,
  output logic [PORTS-1:0]       match_valid,
  output logic [4*PORTS-1:0]     match_output,
  output logic [PORTS-1:0]       xbar_match_valid,
  output logic [4*PORTS-1:0]     xbar_match_input
);

  // ----------------------------------------------------------------------------
  // Arbitration functions
  // ----------------------------------------------------------------------------

  function automatic logic [PORTS-1:0] from_start(input logic [3:0] start);
    for (int b = 0; b < PORTS; b++) begin
      from_start[b] = (4'(b) >= start);
    end
  endfunction

  // Round-robin pick from the first position in upper, as two masked
  // lowest-bit searches over a log-depth prefix OR, so the loop holds no
  // rotator and no index.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request,
                                                   input logic [PORTS-1:0] upper);
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] masked_seen;
    logic [PORTS-1:0] request_seen;
    masked       = request & upper;
    masked_seen  = masked;
    request_seen = request;
    for (int step = 1; step < PORTS; step = step * 2) begin
      masked_seen  = masked_seen | (masked_seen << step);
      request_seen = request_seen | (request_seen << step);
    end
    round_robin = (masked & ~(masked_seen << 1))
                | ({PORTS{~masked_seen[PORTS-1]}} & request & ~(request_seen << 1));
  endfunction

  function automatic logic [PORTS-1:0] rotate_up(input logic [PORTS-1:0] value,
                                                 input int               step);
    rotate_up = (value << step) | (value >> (PORTS - step));
  endfunction

  // Pair (i, j) lies on diagonal (j - i) mod 16, so the mask is wiring only
  function automatic logic [PORTS*PORTS-1:0] pair_mask(input logic [PORTS-1:0] diagonal);
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        pair_mask[PORTS*i+j] = diagonal[(j - i) & (PORTS - 1)];
      end
    end
  endfunction

  function automatic logic [PORTS-1:0] row_hit(input logic [PORTS*PORTS-1:0] pairs,
                                               input logic [PORTS-1:0]       columns);
    for (int i = 0; i < PORTS; i++) begin
      row_hit[i] = |(pairs[PORTS*i +: PORTS] & columns);
    end
  endfunction

  function automatic logic [PORTS-1:0] column_hit(input logic [PORTS*PORTS-1:0] pairs,
                                                  input logic [PORTS-1:0]       rows);
    for (int j = 0; j < PORTS; j++) begin
      column_hit[j] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        column_hit[j] = column_hit[j] | (pairs[PORTS*i+j] & rows[i]);
      end
    end
  endfunction

  function automatic logic [3:0] encode(input logic [PORTS-1:0] one_hot);
    encode = '0;
    for (int b = 0; b < PORTS; b++) begin
      encode = encode | ({4{one_hot[b]}} & 4'(b));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Slot boundary enables
  // ----------------------------------------------------------------------------

  // Every port index has its own copy of slot_last, decoded from the slot
  // timer's lead cycle count, and the registers loaded at the slot boundary
  // take the copy of their row, column or bit. One enable would reach 1,329
  // registers; a copy reaches 83 or 84, so its buffer tree stays short.
  // The keep attribute stops synthesis from merging the equal copies.
  logic [PORTS-1:0] slot_end;

  for (genvar k = 0; k < PORTS; k++) begin : g_slot_end
    (* keep *) always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_end[k] <= 1'b0;
      end else begin
        slot_end[k] <= (cycle_next == 3'(SLOT_CYCLES - 1));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Slot request state, loaded at the slot boundary
  // ----------------------------------------------------------------------------

  // Pair occupancy is kept as min(cells, 3) in two bits: depth_high = at least
  // two cells, depth_low = exactly one or at least three.
  logic [PORTS*PORTS-1:0] depth_high;
  logic [PORTS*PORTS-1:0] depth_low;
  logic                   hi_enable_slot;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (!rst_n) begin
        depth_high[PORTS*i +: PORTS] <= '0;
        depth_low[PORTS*i +: PORTS]  <= '0;
      end else if (slot_end[i]) begin
        depth_high[PORTS*i +: PORTS] <= avail2[PORTS*i +: PORTS];
        depth_low[PORTS*i +: PORTS]  <= (avail1[PORTS*i +: PORTS] & ~avail2[PORTS*i +: PORTS])
                                      | avail3[PORTS*i +: PORTS];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hi_enable_slot <= 1'b0;
    end else if (slot_end[0]) begin
      hi_enable_slot <= hi_enable;
    end
  end

  logic [PORTS-1:0] enabled_next;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      enabled_next[i] = (i < GROUP_PORTS) || hi_enable;
    end
  end

  // ----------------------------------------------------------------------------
  // Match register of the last slot
  // ----------------------------------------------------------------------------

  logic [PORTS-1:0] last_in_valid;
  logic [3:0]       last_in_output [PORTS];
  logic [PORTS-1:0] last_out_valid;
  logic [3:0]       last_out_input [PORTS];

  // The match is also kept as a one-hot row per input, so the request mux of
  // every iteration does without a decoder.
  logic [PORTS-1:0] last_pair [PORTS];

  logic [PORTS-1:0] request   [PORTS];
  logic [PORTS-1:0] more      [PORTS];

  // Request and more-than-one matrices, row i = input
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        request[i][j]   = depth_high[PORTS*i+j] | (depth_low[PORTS*i+j] & ~last_pair[i][j]);
        more[i][j]      = depth_high[PORTS*i+j] & (~last_pair[i][j] | depth_low[PORTS*i+j]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Iteration state
  // ----------------------------------------------------------------------------

  logic [PORTS-1:0] row_free;
  logic [PORTS-1:0] column_free;
  logic [PORTS-1:0] output_stop;   // read by the invariants only
  logic [PORTS-1:0] busy_in;
  logic [PORTS-1:0] busy_out;
  logic [3:0]       work_in_output [PORTS];
  logic [3:0]       work_out_input [PORTS];
  logic [3:0]       grant_pointer  [PORTS];
  logic [3:0]       accept_pointer [PORTS];
  logic             second;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      busy_in[i] = ~row_free[i] & ((i < GROUP_PORTS) | hi_enable_slot);
    end
  end

  // ----------------------------------------------------------------------------
  // Iteration 1, request-grant-accept
  // ----------------------------------------------------------------------------

  logic [PORTS-1:0] row_first;
  logic [PORTS-1:0] column_first;
  logic [PORTS-1:0] grant_upper    [PORTS];
  logic [PORTS-1:0] grant_request  [PORTS];
  logic [PORTS-1:0] grant          [PORTS];
  logic [PORTS-1:0] offered        [PORTS];
  logic [PORTS-1:0] accept         [PORTS];
  logic [PORTS-1:0] accepted       [PORTS];
  logic [PORTS-1:0] joined_in;
  logic [PORTS-1:0] joined_out;

  // The grant search starts at the grant pointer. It is held as a mask
  // register loaded a cycle ahead, so the adder stays out of the loop.
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < PORTS; j++) begin
      if (!rst_n) begin
        grant_upper[j] <= from_start(4'(j));
      end else if (slot_end[j]) begin
        grant_upper[j] <= from_start(grant_pointer[j]);
      end
    end
  end

  // Every port is free in cycle 0, so the arbiters read their own copy of the
  // free sets, loaded with the slot and cleared after cycle 0. This keeps them
  // out of the loop and idle in cycles 1 to 7 without a gate.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n) begin
        row_first[k]    <= (k < GROUP_PORTS);
        column_first[k] <= 1'b1;
      end else if (slot_end[k]) begin
        row_first[k]    <= enabled_next[k];
        column_first[k] <= ~xbar_bp[k];
      end else begin
        row_first[k]    <= 1'b0;
        column_first[k] <= 1'b0;
      end
    end
  end

  // Grant arbiters, one per output
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < PORTS; i++) begin
        grant_request[j][i] = request[i][j] & row_first[i] & column_first[j];
      end
      grant[j] = round_robin(grant_request[j], grant_upper[j]);
    end
  end

  // Accept arbiters, one per input
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        offered[i][j] = grant[j][i];
      end
      accept[i]    = round_robin(offered[i], from_start(accept_pointer[i]));
      joined_in[i] = |offered[i];
    end
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < PORTS; i++) begin
        accepted[j][i] = accept[i][j];
      end
      joined_out[j] = |accepted[j];
    end
  end

  // ----------------------------------------------------------------------------
  // Iterations 2 to 8, diagonal sweep
  // ----------------------------------------------------------------------------

  logic [PORTS-1:0]       diagonal_first;
  logic [PORTS-1:0]       diagonal_second;
  logic [PORTS-1:0]       diagonal_third;
  logic [PORTS-1:0]       diagonal_last;
  logic [PORTS*PORTS-1:0] request_flat;
  logic [PORTS*PORTS-1:0] sweep_first;
  logic [PORTS*PORTS-1:0] sweep_second;
  logic [PORTS*PORTS-1:0] sweep_third;
  logic [PORTS-1:0]       taken_in_first;
  logic [PORTS-1:0]       taken_out_first;
  logic [PORTS-1:0]       rows_first;
  logic [PORTS-1:0]       columns_first;
  logic [PORTS-1:0]       taken_in_second;
  logic [PORTS-1:0]       taken_out_second;
  logic [PORTS-1:0]       rows_second;
  logic [PORTS-1:0]       columns_second;
  logic [PORTS-1:0]       taken_in_third;
  logic [PORTS-1:0]       taken_out_third;
  logic [PORTS-1:0]       rows_third;
  logic [PORTS-1:0]       columns_third;
  logic [PORTS-1:0]       swept_in;
  logic [PORTS-1:0]       swept_out;
  logic [3:0]             offset_first;
  logic [3:0]             offset_second;
  logic [3:0]             offset_third;
  logic [3:0]             swept_output   [PORTS];
  logic [3:0]             swept_input    [PORTS];
  logic [PORTS-1:0]       swept_row      [PORTS];

  // Diagonals of the next cycle
  // Cycle 1 takes diagonals s, s + 1 and s + 2 (s = slot_low), and each later
  // cycle the next three or two after the last one taken. The masks are zero
  // in cycle 0, which keeps the sweep out of iteration 1 without a gate.
  assign diagonal_last = (|diagonal_third) ? diagonal_third : diagonal_second;

  logic [PORTS-1:0] diagonal_first_next;
  logic [PORTS-1:0] diagonal_second_next;
  logic [PORTS-1:0] diagonal_third_next;

  always_comb begin
    if (slot_first) begin
      diagonal_first_next  = PORTS'(1) << slot_low;
      diagonal_second_next = rotate_up(PORTS'(1) << slot_low, 1);
      diagonal_third_next  = rotate_up(PORTS'(1) << slot_low, 2);
    end else begin
      diagonal_first_next  = rotate_up(diagonal_last, 1);
      diagonal_second_next = rotate_up(diagonal_last, 2);
      diagonal_third_next  = second ? rotate_up(diagonal_last, 3) : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n || slot_end[k]) begin
        diagonal_first[k]  <= 1'b0;
        diagonal_second[k] <= 1'b0;
        diagonal_third[k]  <= 1'b0;
      end else begin
        diagonal_first[k]  <= diagonal_first_next[k];
        diagonal_second[k] <= diagonal_second_next[k];
        diagonal_third[k]  <= diagonal_third_next[k];
      end
    end
  end

  // Requests on this cycle's diagonals
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      request_flat[PORTS*i +: PORTS] = request[i];
    end
    sweep_first  = request_flat & pair_mask(diagonal_first);
    sweep_second = request_flat & pair_mask(diagonal_second);
    sweep_third  = request_flat & pair_mask(diagonal_third);
  end

  // Three diagonals in turn
  // The pairs of one diagonal share no port, so every pair with both ends
  // free is taken at once and the next diagonal sees the ports left over.
  assign taken_in_first   = row_free & row_hit(sweep_first, column_free);
  assign taken_out_first  = column_free & column_hit(sweep_first, row_free);
  assign rows_first       = row_free & ~taken_in_first;
  assign columns_first    = column_free & ~taken_out_first;

  assign taken_in_second  = rows_first & row_hit(sweep_second, columns_first);
  assign taken_out_second = columns_first & column_hit(sweep_second, rows_first);
  assign rows_second      = rows_first & ~taken_in_second;
  assign columns_second   = columns_first & ~taken_out_second;

  assign taken_in_third   = rows_second & row_hit(sweep_third, columns_second);
  assign taken_out_third  = columns_second & column_hit(sweep_third, rows_second);
  assign rows_third       = rows_second & ~taken_in_third;
  assign columns_third    = columns_second & ~taken_out_third;

  assign swept_in  = taken_in_first | taken_in_second | taken_in_third;
  assign swept_out = taken_out_first | taken_out_second | taken_out_third;

  // Partners of the swept ports
  // A port taken on diagonal d pairs with the port d away, so the partner's
  // index is an offset from the diagonal's register and needs no encoder on
  // the take.
  assign offset_first  = encode(diagonal_first);
  assign offset_second = encode(diagonal_second);
  assign offset_third  = encode(diagonal_third);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (taken_in_first[p]) begin
        swept_output[p] = 4'(p) + offset_first;
      end else if (taken_in_second[p]) begin
        swept_output[p] = 4'(p) + offset_second;
      end else begin
        swept_output[p] = 4'(p) + offset_third;
      end

      if (taken_out_first[p]) begin
        swept_input[p] = 4'(p) - offset_first;
      end else if (taken_out_second[p]) begin
        swept_input[p] = 4'(p) - offset_second;
      end else begin
        swept_input[p] = 4'(p) - offset_third;
      end

      swept_row[p] = ({PORTS{taken_in_first[p]}} & rotate_up(diagonal_first, p))
                   | ({PORTS{taken_in_second[p]}} & rotate_up(diagonal_second, p))
                   | ({PORTS{taken_in_third[p]}} & rotate_up(diagonal_third, p));
    end
  end

  // ----------------------------------------------------------------------------
  // Working and final match
  // ----------------------------------------------------------------------------

  // Working match, cleared as the final match is loaded
  // Inputs are held as free rows with the hi_enable mask already applied, and
  // outputs as free columns with the sampled backpressure applied, which takes
  // a gate off each end of the loop.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n) begin
        row_free[k]    <= (k < GROUP_PORTS);
        busy_out[k]    <= 1'b0;
        column_free[k] <= 1'b1;
        output_stop[k] <= 1'b0;
      end else if (slot_end[k]) begin
        row_free[k]    <= enabled_next[k];
        busy_out[k]    <= 1'b0;
        column_free[k] <= ~xbar_bp[k];
        output_stop[k] <= xbar_bp[k];
      end else begin
        row_free[k]    <= rows_third[k] & ~joined_in[k];
        busy_out[k]    <= busy_out[k] | joined_out[k] | swept_out[k];
        column_free[k] <= columns_third[k] & ~joined_out[k];
      end
    end
  end

  // A free port's entry is written every cycle and holds once the port is
  // matched, so the late take signals enable nothing. An entry left by a port
  // that stays free is never read. An accepted grant names its own input, so
  // the output side encodes the grant in parallel with the accept arbiters.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        work_in_output[p] <= '0;
        work_out_input[p] <= '0;
      end else begin
        if (row_free[p]) begin
          work_in_output[p] <= slot_first ? encode(accept[p]) : swept_output[p];
        end
        if (column_free[p]) begin
          work_out_input[p] <= slot_first ? encode(grant[p]) : swept_input[p];
        end
      end
    end
  end

  // Final match after the eighth iteration
  // Cycle 7 runs the sweep only, so the arbiters' pairs are left out here.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        last_pair[p]      <= '0;
        last_in_valid[p]  <= 1'b0;
        last_in_output[p] <= '0;
        last_out_valid[p] <= 1'b0;
        last_out_input[p] <= '0;
      end else if (slot_end[p]) begin
        last_pair[p]      <= swept_row[p] | ({PORTS{busy_in[p]}} & (PORTS'(1) << work_in_output[p]));
        last_in_valid[p]  <= busy_in[p] | swept_in[p];
        last_in_output[p] <= row_free[p] ? swept_output[p] : work_in_output[p];
        last_out_valid[p] <= busy_out[p] | swept_out[p];
        last_out_input[p] <= column_free[p] ? swept_input[p] : work_out_input[p];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pointers, moved by the first iteration only
  // ----------------------------------------------------------------------------

  // The pointers take the first iteration's pairs from the working match one
  // cycle late, at the end of cycle 1, to keep the update out of the loop. The
  // arbiters read them in cycle 0 only, so the delay is never seen.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= slot_first;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        grant_pointer[p]  <= 4'(p);
        accept_pointer[p] <= 4'(p);
      end else if (second) begin
        if (busy_out[p]) begin
          grant_pointer[p] <= more[work_out_input[p]][p] ? work_out_input[p] : work_out_input[p] + 1'b1;
        end
        if (busy_in[p]) begin
          accept_pointer[p] <= work_in_output[p];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Match outputs, valid in cycle 0 only
  // ----------------------------------------------------------------------------

  // The input side's valid is a register of its own, set with the match at
  // the slot's last edge and cleared at the next one, so the groups' inputs
  // start at a register and not behind slot_first's fan-out.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        match_valid[p] <= 1'b0;
      end else begin
        match_valid[p] <= slot_end[p] & (busy_in[p] | swept_in[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      match_output[4*p +: 4]      = last_in_output[p];
      xbar_match_valid[p]         = last_out_valid[p] & slot_first;
      xbar_match_input[4*p +: 4]  = last_out_input[p];
    end
  end

  // ----------------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (slot_end == {PORTS{slot_last}});
      for (int p = 0; p < PORTS; p++) begin
        assert ((grant[p] & (grant[p] - 1'b1)) == '0);
        assert ((accept[p] & (accept[p] - 1'b1)) == '0);
        assert (!((joined_in[p] || swept_in[p]) && busy_in[p]));
        assert (!((joined_out[p] || swept_out[p]) && busy_out[p]));
        assert (!swept_in[p] || swept_row[p] == (PORTS'(1) << swept_output[p]));
        assert (!swept_in[p] || (swept_out[swept_output[p]] && swept_input[swept_output[p]] == 4'(p)));
        assert (last_pair[p] == ({PORTS{last_in_valid[p]}} & (PORTS'(1) << last_in_output[p])));
        assert (match_valid[p] == (last_in_valid[p] & slot_first));
        assert (!last_in_valid[p]
                || (last_out_valid[last_in_output[p]] && last_out_input[last_in_output[p]] == 4'(p)));
        assert (!last_out_valid[p]
                || (last_in_valid[last_out_input[p]] && last_in_output[last_out_input[p]] == 4'(p)));
      end
      assert (column_free == (~busy_out & ~output_stop));
      for (int j = 0; j < PORTS; j++) begin
        assert (!slot_first || grant_upper[j] == from_start(grant_pointer[j]));
      end

      // Arbiters in cycle 0 only, diagonals s to s + 15 in cycles 1 to 7
      assert (slot_first ? (row_first == row_free && column_first == column_free)
                         : (joined_in == '0 && joined_out == '0));
      assert (!slot_first || (diagonal_first | diagonal_second | diagonal_third) == '0);
      assert (slot_first || diagonal_first != '0);
      assert ((diagonal_first & (diagonal_first - 1'b1)) == '0);
      assert (diagonal_second == rotate_up(diagonal_first, 1));
      assert (diagonal_third == '0 || diagonal_third == rotate_up(diagonal_first, 2));
      assert (!second || diagonal_first == (PORTS'(1) << slot_low));
      assert (!slot_last || diagonal_second == rotate_up(PORTS'(1) << slot_low, PORTS - 1));

      // Maximal match: no free input requests a free output after cycle 7
      if (slot_last) begin
        for (int i = 0; i < PORTS; i++) begin
          assert ((request[i] & {PORTS{rows_third[i]}} & columns_third) == '0);
        end
      end

      assert ((avail2 & ~avail1) == '0);
      assert ((avail3 & ~avail2) == '0);
    end
  end

endmodule
