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

  function automatic logic [3:0] encode(input logic [PORTS-1:0] one_hot);
    encode = '0;
    for (int b = 0; b < PORTS; b++) begin
      encode = encode | ({4{one_hot[b]}} & 4'(b));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Slot request state, loaded at the slot boundary
  // ----------------------------------------------------------------------------

  // Pair occupancy is kept as min(cells, 3) in two bits: depth_high = at least
  // two cells, depth_low = exactly one or at least three.
  logic [PORTS*PORTS-1:0] depth_high;
  logic [PORTS*PORTS-1:0] depth_low;
  logic                   hi_enable_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      depth_high     <= '0;
      depth_low      <= '0;
      hi_enable_slot <= 1'b0;
    end else if (slot_last) begin
      depth_high     <= avail2;
      depth_low      <= (avail1 & ~avail2) | avail3;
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
  // Iteration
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

  logic [PORTS-1:0] grant_upper    [PORTS];
  logic [PORTS-1:0] grant_request  [PORTS];
  logic [PORTS-1:0] grant          [PORTS];
  logic [PORTS-1:0] offered        [PORTS];
  logic [PORTS-1:0] accept         [PORTS];
  logic [PORTS-1:0] accepted       [PORTS];
  logic [PORTS-1:0] joined_in;
  logic [PORTS-1:0] joined_out;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      busy_in[i] = ~row_free[i] & ((i < GROUP_PORTS) | hi_enable_slot);
    end
  end

  // Grant search start
  // The first iteration starts at the grant pointer and the others at the
  // slot number plus the output. Both are known a cycle ahead, so the start
  // is held as a mask register and the adder stays out of the loop.
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < PORTS; j++) begin
      if (!rst_n) begin
        grant_upper[j] <= from_start(4'(j));
      end else if (slot_last) begin
        grant_upper[j] <= from_start(grant_pointer[j]);
      end else begin
        grant_upper[j] <= from_start(slot_low + 4'(j));
      end
    end
  end

  // Grant arbiters, one per output
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < PORTS; i++) begin
        grant_request[j][i] = request[i][j] & row_free[i] & column_free[j];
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

  // Working match, cleared as the final match is loaded
  // Inputs are held as free rows with the hi_enable mask already applied, and
  // outputs as free columns with the sampled backpressure applied, which takes
  // a gate off each end of the loop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_free    <= PORTS'((1 << GROUP_PORTS) - 1);
      busy_out    <= '0;
      column_free <= '1;
      output_stop <= '0;
    end else if (slot_last) begin
      row_free    <= enabled_next;
      busy_out    <= '0;
      column_free <= ~xbar_bp;
      output_stop <= xbar_bp;
    end else begin
      row_free    <= row_free & ~joined_in;
      busy_out    <= busy_out | joined_out;
      column_free <= column_free & ~joined_out;
    end
  end

  // An accepted grant names its own input, so the output side encodes the grant
  // in parallel with the accept arbiters.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        work_in_output[p] <= '0;
        work_out_input[p] <= '0;
      end else begin
        if (joined_in[p]) begin
          work_in_output[p] <= encode(accept[p]);
        end
        if (joined_out[p]) begin
          work_out_input[p] <= encode(grant[p]);
        end
      end
    end
  end

  // Final match after the eighth iteration
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        last_pair[p]      <= '0;
        last_in_valid[p]  <= 1'b0;
        last_in_output[p] <= '0;
        last_out_valid[p] <= 1'b0;
        last_out_input[p] <= '0;
      end else if (slot_last) begin
        last_pair[p]      <= joined_in[p] ? accept[p] : ({PORTS{busy_in[p]}} & (PORTS'(1) << work_in_output[p]));
        last_in_valid[p]  <= busy_in[p] | joined_in[p];
        last_in_output[p] <= joined_in[p] ? encode(accept[p]) : work_in_output[p];
        last_out_valid[p] <= busy_out[p] | joined_out[p];
        last_out_input[p] <= joined_out[p] ? encode(grant[p]) : work_out_input[p];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pointers, moved by the first iteration only
  // ----------------------------------------------------------------------------

  // The pointers take the first iteration's pairs from the working match one
  // cycle late, at the end of cycle 1, to keep the update out of the loop. Only
  // the accept pointers of inputs matched in iteration 1 change, and those
  // inputs take no part in later iterations, so the delay is never seen.
  logic             second;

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

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      match_valid[p]              = last_in_valid[p] & slot_first;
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
      for (int p = 0; p < PORTS; p++) begin
        assert ((grant[p] & (grant[p] - 1'b1)) == '0);
        assert ((accept[p] & (accept[p] - 1'b1)) == '0);
        assert (!(joined_in[p] && busy_in[p]));
        assert (!(joined_out[p] && busy_out[p]));
        assert (last_pair[p] == ({PORTS{last_in_valid[p]}} & (PORTS'(1) << last_in_output[p])));
        assert (!last_in_valid[p]
                || (last_out_valid[last_in_output[p]] && last_out_input[last_in_output[p]] == 4'(p)));
        assert (!last_out_valid[p]
                || (last_in_valid[last_out_input[p]] && last_in_output[last_out_input[p]] == 4'(p)));
      end
      assert (column_free == (~busy_out & ~output_stop));
      for (int j = 0; j < PORTS; j++) begin
        assert (grant_upper[j] == from_start(slot_first ? grant_pointer[j] : slot_low + 4'(j)));
      end
      assert ((avail2 & ~avail1) == '0);
      assert ((avail3 & ~avail2) == '0);
    end
  end

endmodule
