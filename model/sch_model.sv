// ==============================================================================
// sch_model.sv : slot-level reference model of the scheduler
// ==============================================================================

package sch_model_pkg;

  import sch_pkg::*;

  localparam int RATE_WORDS = 128;
  localparam int FRAME_RESET = 64;

  // ----------------------------------------------------------------------------
  // Transfers handed to the model
  // ----------------------------------------------------------------------------

  typedef struct {
    int input_port;
    int output_port;
    int class_id;
    int arrival;
  } enqueue_t;

  typedef struct {
    int input_port;
    int output_port;
    int class_id;
    bit head;
    int head_slot;
    bit older;
  } ack_t;

  // ----------------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------------

  class sch_model;

    // Queue state
    int  count              [PORTS][PORTS][CLASSES];
    int  head_slot          [PORTS][PORTS][CLASSES];
    bit  outstanding_valid  [PORTS];
    int  outstanding_output [PORTS];
    int  outstanding_class  [PORTS];

    // Matcher state
    int  grant_ptr  [PORTS];
    int  accept_ptr [PORTS];
    int  last_match [PORTS];
    int  this_match [PORTS];
    int  join_iteration [PORTS];

    // Credits and rate table
    int  bucket       [PORTS][CREDIT_CLASSES];
    bit  bucket_known [PORTS][CREDIT_CLASSES];
    int  refilled     [PORTS][CREDIT_CLASSES];
    int  rate_word    [RATE_WORDS];
    bit  rate_known   [RATE_WORDS];
    int  frame_slots;
    int  frame_pos;

    // Control register
    bit  hi_enable;
    bit  hi_clamp;
    bit  hi_reset;

    // Choices of the last update
    bit  command_valid  [PORTS];
    int  command_output [PORTS];
    int  command_class  [PORTS];
    bit  command_credit [PORTS];

    int  slot;
    int  unknown_choices;

    function new();
      for (int w = 0; w < RATE_WORDS; w++) begin
        rate_word[w]  = 0;
        rate_known[w] = 1'b0;
      end
      reset();
    endfunction

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    // The rate table is a macro with no reset, so its contents survive.
    function void reset();
      for (int i = 0; i < PORTS; i++) begin
        clear_input(i);
        grant_ptr[i]  = i;
        accept_ptr[i] = i;
        last_match[i] = -1;
        this_match[i] = -1;
        for (int c = 0; c < CREDIT_CLASSES; c++) begin
          bucket[i][c]       = 0;
          bucket_known[i][c] = 1'b1;
          refilled[i][c]     = 0;
        end
      end
      frame_slots     = FRAME_RESET;
      frame_pos       = 0;
      hi_enable       = 1'b0;
      hi_clamp        = 1'b1;
      hi_reset        = 1'b1;
      slot            = 0;
      unknown_choices = 0;
    endfunction

    function void clear_input(int i);
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CLASSES; c++) begin
          count[i][j][c]     = 0;
          head_slot[i][j][c] = 0;
        end
      outstanding_valid[i]  = 1'b0;
      outstanding_output[i] = 0;
      outstanding_class[i]  = 0;
      command_valid[i]  = 1'b0;
    endfunction

    // Reset of u_group_hi alone
    function void reset_high_group();
      for (int i = GROUP_PORTS; i < PORTS; i++)
        clear_input(i);
    endfunction

    // --------------------------------------------------------------------------
    // Registers
    // --------------------------------------------------------------------------

    function void write_ctrl(int value);
      hi_enable = value[0];
      hi_clamp  = value[1];
      hi_reset  = value[2];
    endfunction

    function int read_ctrl();
      return {29'd0, hi_reset, hi_clamp, hi_enable};
    endfunction

    function void write_rate(int word, int value);
      rate_word[word]  = value;
      rate_known[word] = 1'b1;
    endfunction

    // Memory test leaves every rate word at zero and the buckets undefined.
    function void after_memory_test();
      for (int w = 0; w < RATE_WORDS; w++) begin
        rate_word[w]  = 0;
        rate_known[w] = 1'b1;
      end
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CREDIT_CLASSES; c++)
          bucket_known[j][c] = 1'b0;
    endfunction

    function int frame_length();
      return (frame_slots < 16) ? 16 : frame_slots;
    endfunction

    // --------------------------------------------------------------------------
    // Queue totals
    // --------------------------------------------------------------------------

    function int pair_total(int i, int j);
      int total = 0;
      for (int c = 0; c < CLASSES; c++)
        total += count[i][j][c];
      return total;
    endfunction

    function int input_total(int i);
      int total = 0;
      for (int j = 0; j < PORTS; j++)
        total += pair_total(i, j);
      return total;
    endfunction

    // --------------------------------------------------------------------------
    // Matching of one slot
    // --------------------------------------------------------------------------

    // Runs before the update of the same slot: the counts then hold every
    // dequeue of matches up to two slots back, and the last match is
    // subtracted here.
    function void match(int slot_number, bit [PORTS-1:0] backpressure, bit high_enable);
      bit request   [PORTS][PORTS];
      bit more      [PORTS][PORTS];
      int grant     [PORTS];
      int input_of  [PORTS];
      int output_of [PORTS];

      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++) begin
          int available = pair_total(i, j) - ((this_match[i] == j) ? 1 : 0);
          request[i][j] = (available >= 1) && !backpressure[j] && (i < GROUP_PORTS || high_enable);
          more[i][j]    = (available >= 2);
        end

      for (int n = 0; n < PORTS; n++) begin
        input_of[n]       = -1;
        output_of[n]      = -1;
        join_iteration[n] = 0;
      end

      // Iteration 1, grants from the pointers
      for (int j = 0; j < PORTS; j++) begin
        grant[j] = -1;
        for (int n = 0; n < PORTS; n++) begin
          int i = (grant_ptr[j] + n) % PORTS;
          if (request[i][j]) begin
            grant[j] = i;
            break;
          end
        end
      end

      // Accepts
      for (int i = 0; i < PORTS; i++)
        for (int n = 0; n < PORTS; n++) begin
          int j = (accept_ptr[i] + n) % PORTS;
          if (grant[j] == i) begin
            output_of[i]      = j;
            input_of[j]       = i;
            join_iteration[j] = 1;
            break;
          end
        end

      // Pointers move in iteration 1 only
      for (int j = 0; j < PORTS; j++)
        if (grant[j] >= 0 && output_of[grant[j]] == j)
          grant_ptr[j] = more[grant[j]][j] ? grant[j] : (grant[j] + 1) % PORTS;
      for (int i = 0; i < PORTS; i++)
        if (output_of[i] >= 0)
          accept_ptr[i] = output_of[i];

      // Iterations 2 to 8, one diagonal after another
      for (int n = 0; n < PORTS; n++) begin
        int diagonal = ((slot_number & 15) + n) % PORTS;
        for (int i = 0; i < PORTS; i++) begin
          int j = (i + diagonal) % PORTS;
          if (request[i][j] && output_of[i] < 0 && input_of[j] < 0) begin
            output_of[i]      = j;
            input_of[j]       = i;
            join_iteration[j] = diagonal_iteration(n);
          end
        end
      end

      for (int i = 0; i < PORTS; i++) begin
        last_match[i] = this_match[i];
        this_match[i] = output_of[i];
      end
    endfunction

    // Iteration 2 takes three diagonals, 3 the next three, 4 to 8 two each
    function int diagonal_iteration(int n);
      return (n < 6) ? 2 + n / 3 : 4 + (n - 6) / 2;
    endfunction

    // --------------------------------------------------------------------------
    // Update of one slot
    // --------------------------------------------------------------------------

    // Acknowledgments written in the previous slot come first, then the
    // choices for the previous match, then the enqueues accepted in the
    // previous slot, the dequeues, and the credit refill and consumption.
    function void update(int slot_number, enqueue_t enqueues[$], ack_t acks[$]);
      bit credit_ok [PORTS][CREDIT_CLASSES];

      slot = slot_number & 32'hFFFF;

      // An older acknowledgment writes its stamp but leaves the entry of
      // the newer command set.
      foreach (acks[n]) begin
        int i = acks[n].input_port;
        if (acks[n].head)
          head_slot[i][acks[n].output_port][acks[n].class_id] = acks[n].head_slot & 32'hFFFF;
        if (!acks[n].older)
          outstanding_valid[i] = 1'b0;
      end

      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CREDIT_CLASSES; c++)
          credit_ok[j][c] = (bucket[j][c] >= 1);

      for (int i = 0; i < PORTS; i++)
        choose(i, credit_ok);

      foreach (enqueues[n]) begin
        int i = enqueues[n].input_port;
        int j = enqueues[n].output_port;
        int c = enqueues[n].class_id;
        if (count[i][j][c] == 0)
          head_slot[i][j][c] = enqueues[n].arrival & 32'hFFFF;
        count[i][j][c]++;
      end

      for (int i = 0; i < PORTS; i++)
        if (command_valid[i]) begin
          count[i][command_output[i]][command_class[i]]--;
          outstanding_valid[i]  = 1'b1;
          outstanding_output[i] = command_output[i];
          outstanding_class[i]  = command_class[i];
        end

      refill_and_consume();
    endfunction

    // Class choice for the input's match of the previous slot
    function void choose(int i, bit credit_ok [PORTS][CREDIT_CLASSES]);
      int j = last_match[i];
      int best;
      int best_age;
      int age;
      bit open_credit;

      command_valid[i] = 1'b0;
      if (j < 0)
        return;
      if (pair_total(i, j) == 0)
        return;

      // Credit first, in class order
      open_credit = 1'b0;
      for (int c = 0; c < CREDIT_CLASSES; c++) begin
        if (count[i][j][c] == 0)
          continue;
        if (!bucket_known[j][c])
          open_credit = 1'b1;
        if (credit_ok[j][c]) begin
          if (open_credit)
            unknown_choices++;
          command_valid[i]  = 1'b1;
          command_output[i] = j;
          command_class[i]  = c;
          command_credit[i] = 1'b1;
          return;
        end
      end
      if (open_credit)
        unknown_choices++;

      // Oldest head, ties to the lower class
      best     = -1;
      best_age = -1;
      for (int c = 0; c < CLASSES; c++) begin
        if (count[i][j][c] == 0)
          continue;
        age = head_age(i, j, c);
        if (age > best_age) begin
          best     = c;
          best_age = age;
        end
      end
      command_valid[i]  = 1'b1;
      command_output[i] = j;
      command_class[i]  = best;
      command_credit[i] = 1'b0;
    endfunction

    function int head_age(int i, int j, int c);
      int wait_slots;
      if (outstanding_valid[i] && outstanding_output[i] == j && outstanding_class[i] == c)
        return 0;
      wait_slots = (slot - head_slot[i][j][c]) & 32'hFFFF;
      return (wait_slots > AGE_MAX) ? AGE_MAX : wait_slots;
    endfunction

    // Refill of the output whose turn it is, then the slot's consumption
    function void refill_and_consume();
      if (frame_pos < PORTS) begin
        int j = frame_pos;
        for (int c = 0; c < CREDIT_CLASSES; c++) begin
          int word  = 8 * j + c;
          int rate  = rate_word[word] & 32'hFFFF;
          int burst = (rate_word[word] >> 16) & 32'hFFFF;
          int level = bucket[j][c] + rate;
          if (!rate_known[word])
            bucket_known[j][c] = 1'b0;
          else if (rate >= burst)
            bucket_known[j][c] = 1'b1;
          bucket[j][c] = (level > burst) ? burst : level;
        end
      end
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CREDIT_CLASSES; c++)
          refilled[j][c] = bucket[j][c];

      for (int i = 0; i < PORTS; i++)
        if (command_valid[i] && command_credit[i]) begin
          int j = command_output[i];
          int c = command_class[i];
          if (bucket[j][c] > 0)
            bucket[j][c]--;
        end

      frame_pos = (frame_pos >= frame_length() - 1) ? 0 : frame_pos + 1;
    endfunction

  endclass

endpackage
