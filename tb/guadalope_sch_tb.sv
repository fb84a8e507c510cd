// ==============================================================================
// guadalope_sch_tb.sv : self-checking top testbench against the slot model
// ==============================================================================

`timescale 1ns/1ps

module guadalope_sch_tb;

  import sch_pkg::*;
  import sch_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_FRAME       = 12'h008;
  localparam logic [11:0] ADDR_SLOT        = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_CREDIT      = 12'h200;
  localparam logic [11:0] ADDR_RATE        = 12'h400;
  localparam logic [31:0] ID_VALUE         = 32'h4753_0100;

  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_CLAMP  = 2;
  localparam int CTRL_RESET  = 4;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  localparam real REG_PERIOD_NS = 10.0;

  real  period_ns = 1.176;
  logic core_clk  = 1'b0;
  logic reg_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // A run may stretch a half period of reg_clk to set its phase against
  // core_clk. A stretch only slows the clock.
  real  reg_stretch_ns = 0.0;

  initial begin
    forever begin
      real half = REG_PERIOD_NS / 2.0 + reg_stretch_ns;
      reg_stretch_ns = 0.0;
      #(half);
      reg_clk = ~reg_clk;
    end
  end

  // Number and time of the last rising edge of core_clk
  longint  edge_count = 0;
  realtime edge_time  = 0.0;

  always @(posedge core_clk) begin
    edge_count++;
    edge_time = $realtime;
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  // Both reset pins start high and fall at time zero, or +reset_fall_ns later.
  // The falling edge clears the synchronisers on the pins before the first
  // clock edge, whatever their start.
  logic          core_rst_n = 1'b1;
  logic          reg_rst_n  = 1'b1;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic [7:0]    scan_in    = '0;
  logic [7:0]    scan_out;
  logic [15:0]   ing_enq_valid = '0;
  logic [15:0]   ing_enq_ready;
  logic [63:0]   ing_enq_output = '0;
  logic [47:0]   ing_enq_class  = '0;
  logic [15:0]   ing_ack_valid  = '0;
  logic [15:0]   ing_ack_ready;
  logic [63:0]   ing_ack_output = '0;
  logic [47:0]   ing_ack_class  = '0;
  logic [255:0]  ing_ack_slot   = '0;
  logic [15:0]   ing_ack_head   = '0;
  logic [15:0]   ing_deq_valid;
  logic [63:0]   ing_deq_output;
  logic [47:0]   ing_deq_class;
  logic [15:0]   ing_slot;
  logic [15:0]   xbar_valid;
  logic [63:0]   xbar_input;
  logic [15:0]   xbar_bp = '0;
  logic          reg_req   = 1'b0;
  logic          reg_write = 1'b0;
  logic [11:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          reg_error;

  guadalope_sch dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_enq_valid  (ing_enq_valid),
    .ing_enq_ready  (ing_enq_ready),
    .ing_enq_output (ing_enq_output),
    .ing_enq_class  (ing_enq_class),
    .ing_ack_valid  (ing_ack_valid),
    .ing_ack_ready  (ing_ack_ready),
    .ing_ack_output (ing_ack_output),
    .ing_ack_class  (ing_ack_class),
    .ing_ack_slot   (ing_ack_slot),
    .ing_ack_head   (ing_ack_head),
    .ing_deq_valid  (ing_deq_valid),
    .ing_deq_output (ing_deq_output),
    .ing_deq_class  (ing_deq_class),
    .ing_slot       (ing_slot),
    .xbar_valid     (xbar_valid),
    .xbar_input     (xbar_input),
    .xbar_bp        (xbar_bp),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // ----------------------------------------------------------------------------
  // Slot tracking and expectations
  // ----------------------------------------------------------------------------

  longint    cycle_count     = 0;
  int        abs_slot        = 0;
  int        cycle_in_slot   = 0;
  bit        phase_known     = 1'b0;
  bit        in_reset        = 1'b1;
  int        reset_cycles    = 0;
  int        after_release   = 1000;
  int        last_ing_slot   = -1;
  bit [15:0] bp_last         = '0;
  int        core_reset_hold = 0;

  // Core reset pin and test_mode for the next drive points, ahead of the hold
  typedef struct {
    bit reset_pin;
    bit test;
  } pin_step_t;

  pin_step_t pin_script [$];
  bit        bypass_check = 1'b0;

  // Test mode out of reset
  longint    test_cycles   = 0;
  int        test_notices  = 0;
  int        test_acks     = 0;
  int        test_commands = 0;

  enqueue_t  enqueue_ring [4][$];
  ack_t      ack_ring     [4][$];

  int        xbar_expect      [PORTS];
  bit        command_expect   [PORTS];
  int        command_output   [PORTS];
  int        command_class    [PORTS];
  int        last_refill_slot [PORTS];
  bit [6:0]  command_fields   [PORTS];
  bit        fields_known     = 1'b0;
  longint    slot_start_edge  = 0;
  int        slot_start_slot  = 0;

  // Figure window
  int        figure_start = -1;
  int        figure_end   = -1;
  longint    figure_cells = 0;

  // Credit register window
  bit        credit_watch = 1'b0;
  int        credit_watch_output;
  int        credit_watch_class;
  int        credit_values [$];

  // Per-run monitors
  int        served            [PORTS][PORTS];
  int        served_classes    [PORTS][$];
  bit        pair_watch        = 1'b0;
  int        pair_classes      [PORTS * PORTS][$];
  int        pair_waits        [PORTS * PORTS][$];
  int        run_length        = 0;
  int        longest_run       = 0;
  int        odd_slot_service  = 0;
  int        even_slot_service = 0;
  longint    test_busy_until   = 0;
  bit        bist_watch        = 1'b0;
  bit        bist_dropped      = 1'b0;
  bit        clamp_check       = 1'b0;
  bit        starvation_even   = 1'b0;
  bit        starvation_odd    = 1'b0;
  int        watch_output      = -1;
  int        watch_input       = -1;
  bit        rate_check        = 1'b1;
  int        reg_request_slot;
  bit [15:0] enq_ready_at_ack;
  bit [15:0] ack_ready_at_ack;
  bit        ctrl_port_check   = 1'b0;
  bit        high_quiet        = 1'b0;
  int        watchdog_slots    = 0;
  int        reg_hold_cycles   = 0;
  bit        idle_ready_check  = 1'b0;
  bit        pair_count_watch  = 1'b0;
  int        full_match_slots  = 0;
  int        short_match_slots = 0;

  // Landing edge of register writes
  longint    request_edge      = 0;
  real       request_phase     = 0.0;
  bit        landing_watch     = 1'b0;
  bit [7:0]  landing_expect;
  longint    landing_edge      = -1;
  longint    bist_landing      = -1;

  // ----------------------------------------------------------------------------
  // Run control and reporting
  // ----------------------------------------------------------------------------

  string       test_name     = "workload";
  int          seed          = 1;
  bit          board_reset   = 1'b0;
  real         reset_fall_ns = 0.0;
  bit          power_on      = 1'b0;
  int          errors        = 0;
  int unsigned random_state;
  sch_model    model;

  // Set by a sweep to name its current try in every error
  string       fail_context  = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR slot %0d cycle %0d: %s%s", abs_slot, cycle_in_slot, message, fail_context);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ----------------------------------------------------------------------------
  // Ingress channel models
  // ----------------------------------------------------------------------------

  typedef struct {
    int output_port;
    int class_id;
    int not_before;
  } notice_t;

  typedef struct {
    int     output_port;
    int     class_id;
    longint due;
  } ack_plan_t;

  // Method calls on an element of a queue array lose their index in this
  // simulator when the array size is not a power of two, so cells sit in one
  // flat array of 2,048 queues.
  notice_t   notices   [PORTS][$];
  int        cells     [PORTS * PORTS * 8][$];
  ack_plan_t ack_plans [PORTS][$];

  bit        enq_active        [PORTS];
  int        enq_output        [PORTS];
  int        enq_class         [PORTS];
  bit        ack_active        [PORTS];
  int        ack_output        [PORTS];
  int        ack_class         [PORTS];
  bit        ack_head          [PORTS];
  int        ack_slot          [PORTS];
  int        last_enqueue_slot [PORTS];
  int        last_ack_label    [PORTS];
  int        ack_latency_min   [PORTS];
  int        ack_latency_max   [PORTS];
  int        enqueue_gap_percent = 0;
  int        older_acks          = 0;

  // Traffic generator
  bit [15:0] traffic_inputs  = '0;
  bit [15:0] traffic_outputs = '1;
  bit [5:0]  traffic_classes = '1;
  int        traffic_percent = 0;
  bit        closed_loop     = 1'b0;

  // Backpressure
  bit [15:0] bp_force   = '0;
  int        bp_percent = 0;

  function automatic int cell_index(int i, int j, int c);
    return (i * PORTS + j) * 8 + c;
  endfunction

  function automatic void clear_channels();
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CLASSES; c++)
          cells[cell_index(i, j, c)].delete();
      ack_plans[i].delete();
    end
  endfunction

  function automatic void clear_expectations();
    for (int n = 0; n < 4; n++) begin
      enqueue_ring[n].delete();
      ack_ring[n].delete();
    end
    for (int n = 0; n < PORTS; n++) begin
      xbar_expect[n]      = -1;
      last_enqueue_slot[n] = -1;
      last_ack_label[n]    = -1;
      command_expect[n]   = 1'b0;
      last_refill_slot[n] = -1000;
    end
  endfunction

  function automatic bit model_high_enable();
    return model.hi_enable && !model.hi_clamp && !model.hi_reset;
  endfunction

  // ----------------------------------------------------------------------------
  // Drive point, a quarter period after the rising edge
  // ----------------------------------------------------------------------------

  function automatic void drive_core();
    cycle_count++;

    if (pin_script.size() > 0) begin
      pin_step_t step;
      step         = pin_script.pop_front();
      core_rst_n   = step.reset_pin;
      test_mode    = step.test;
      bypass_check = step.reset_pin && step.test;
    end else if (core_reset_hold > 0) begin
      core_rst_n = 1'b0;
      core_reset_hold--;
    end else begin
      core_rst_n = 1'b1;
    end

    // Backpressure
    for (int j = 0; j < PORTS; j++)
      xbar_bp[j] = bp_force[j] || (bp_percent > 0 && random_below(100) < bp_percent);

    for (int i = 0; i < PORTS; i++) begin

      // Enqueue notices
      if (!enq_active[i] && notices[i].size() > 0 && notices[i][0].not_before <= abs_slot
          && (enqueue_gap_percent == 0 || random_below(100) >= enqueue_gap_percent)) begin
        enq_active[i] = 1'b1;
        enq_output[i] = notices[i][0].output_port;
        enq_class[i]  = notices[i][0].class_id;
      end
      ing_enq_valid[i] = enq_active[i];
      ing_enq_output[4*i +: 4] = enq_active[i] ? 4'(enq_output[i]) : 4'(random32());
      ing_enq_class[3*i +: 3]  = enq_active[i] ? 3'(enq_class[i]) : 3'(random_below(6));

      // Acknowledgments report the head among cells accepted in earlier cycles.
      // No run reaches slot 16,384, so bits 15 and 14 of an acknowledged
      // arrival slot are always 0 here.
      if (!ack_active[i] && ack_plans[i].size() > 0 && ack_plans[i][0].due <= cycle_count) begin
        ack_active[i] = 1'b1;
        ack_output[i] = ack_plans[i][0].output_port;
        ack_class[i]  = ack_plans[i][0].class_id;
        void'(ack_plans[i].pop_front());
      end
      if (ack_active[i]) begin
        ack_head[i] = cells[cell_index(i, ack_output[i], ack_class[i])].size() > 0;
        ack_slot[i] = ack_head[i] ? cells[cell_index(i, ack_output[i], ack_class[i])][0] : int'(random32() & 32'hFFFF);
      end
      ing_ack_valid[i]        = ack_active[i];
      ing_ack_output[4*i +: 4] = ack_active[i] ? 4'(ack_output[i]) : 4'(random32());
      ing_ack_class[3*i +: 3]  = ack_active[i] ? 3'(ack_class[i]) : 3'(random_below(6));
      ing_ack_head[i]          = ack_active[i] ? ack_head[i] : random32() % 2 == 1;
      ing_ack_slot[16*i +: 16] = ack_active[i] ? 16'(ack_slot[i]) : 16'(random32());
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Sample point, three quarters of a period after the rising edge
  // ----------------------------------------------------------------------------

  function automatic void sample_core();

    // Test mode takes the core reset from its pin, so channels 0 to 7 are
    // ready in the cycle in which it rises. The pin falls again at the next
    // drive point, and the bench stays in its reset state, counting reset
    // cycles afresh after the one functional edge.
    if (bypass_check) begin
      bypass_check = 1'b0;
      reset_cycles = 0;
      if (ing_enq_ready !== 16'h00FF || ing_ack_ready !== 16'h00FF
          || ing_deq_valid !== '0 || xbar_valid !== '0)
        fail($sformatf("core reset released in test mode: enq ready %h ack ready %h deq %h xbar %h",
                       ing_enq_ready, ing_ack_ready, ing_deq_valid, xbar_valid));
      return;
    end

    if (test_mode && core_rst_n) begin
      sample_test_mode();
      return;
    end

    // Core reset
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset     = 1'b1;
        reset_cycles = 0;
        model.reset();
        clear_channels();
        clear_expectations();
        phase_known   = 1'b0;
        last_ing_slot = -1;
      end
      if (ing_enq_ready !== '0 || ing_ack_ready !== '0)
        fail($sformatf("ready high in core reset (enq %h ack %h)", ing_enq_ready, ing_ack_ready));
      // A core reset clears the command and index registers of every port.
      if (reset_cycles >= 1 && (ing_deq_valid !== '0 || ing_deq_output !== '0 || ing_deq_class !== '0
                                || xbar_valid !== '0 || xbar_input !== '0))
        fail($sformatf("port registers not cleared in core reset (deq %h output %h class %h xbar %h input %h)",
                       ing_deq_valid, ing_deq_output, ing_deq_class, xbar_valid, xbar_input));
      if (reset_cycles >= 1) begin
        fields_known = 1'b1;
        for (int i = 0; i < PORTS; i++)
          command_fields[i] = '0;
      end
      reset_cycles++;
      return;
    end
    if (in_reset) begin
      in_reset      = 1'b0;
      after_release = 0;
    end else begin
      after_release++;
    end

    // The synchroniser releases at the second edge that samples the pin high,
    // and the cycle after it is cycle 0 of slot 0, where channels 0 to 7 accept.
    if (after_release <= 1 && (ing_enq_ready !== '0 || ing_ack_ready !== '0))
      fail($sformatf("ready high %0d cycles after core_rst_n rose (enq %h ack %h)",
                     after_release, ing_enq_ready, ing_ack_ready));
    if (after_release == 0)
      for (int i = 0; i < PORTS; i++)
        ack_active[i] = 1'b0;
    if (after_release == 2 && (ing_enq_ready[7:0] !== 8'hFF || ing_ack_ready[7:0] !== 8'hFF
                               || ing_enq_ready[15:8] !== 8'h00 || ing_slot !== 16'd0))
      fail($sformatf("first cycle after core reset: enq ready %h ack ready %h slot %h",
                     ing_enq_ready, ing_ack_ready, ing_slot));

    track_slot();

    if (phase_known && cycle_in_slot == 0) begin
      slot_start_edge = edge_count;
      slot_start_slot = abs_slot;
      model.match(abs_slot, bp_last, model_high_enable());
      slot_stimulus();
    end

    if (phase_known && cycle_in_slot == 1) begin
      for (int j = 0; j < PORTS; j++)
        xbar_expect[j] = -1;
      for (int i = 0; i < PORTS; i++)
        if (model.last_match[i] >= 0)
          xbar_expect[model.last_match[i]] = i;
      slot_monitor();
    end

    check_crossbar();
    check_commands();
    check_command_fields();
    check_handshakes();

    if (phase_known && cycle_in_slot == 2)
      slot_update(abs_slot);

    if (high_quiet && (ing_enq_ready[15:8] !== '0 || ing_ack_ready[15:8] !== '0))
      fail($sformatf("channels 8 to 15 ready during a CTRL write between clamped or reset states (enq %h ack %h)",
                     ing_enq_ready[15:8], ing_ack_ready[15:8]));
    if (clamp_check && (ing_enq_ready[15:8] !== '0 || ing_ack_ready[15:8] !== '0 || ing_deq_valid[15:8] !== '0))
      fail($sformatf("u_group_hi port active while clamped (enq %h ack %h deq %h)",
                     ing_enq_ready[15:8], ing_ack_ready[15:8], ing_deq_valid[15:8]));
    if (idle_ready_check && after_release >= 2 && (ing_enq_ready !== 16'h00FF || ing_ack_ready !== 16'h00FF))
      fail($sformatf("readies after a core reset with no traffic: enq %h ack %h, expected 00ff (inputs 8 to 15 clamped, no memory test)",
                     ing_enq_ready, ing_ack_ready));
    if (cycle_count < test_busy_until && (ing_enq_ready !== '0 || ing_ack_ready !== '0))
      fail($sformatf("ingress port ready while the memory test is busy (enq %h ack %h)",
                     ing_enq_ready, ing_ack_ready));
    if (bist_watch)
      watch_memory_test();
    if (landing_watch && ing_enq_ready[15:8] === landing_expect && ing_ack_ready[15:8] === landing_expect) begin
      landing_watch = 1'b0;
      landing_edge  = edge_count;
    end

    bp_last = xbar_bp;
  endfunction

  // Test mode out of reset. The pin is the core reset, so the cycle in which
  // it rises is cycle 0 of slot 0, and the bench counts slots from there.
  // Every output but the readies is free, so the model stays in its reset
  // state and the channels answer whatever commands name a class.
  function automatic void sample_test_mode();
    int slot_number;
    int cycle;
    if (in_reset) begin
      in_reset    = 1'b0;
      test_cycles = 0;
      for (int i = 0; i < PORTS; i++)
        ack_active[i] = 1'b0;
    end else begin
      test_cycles++;
    end
    slot_number = int'(test_cycles / SLOT_CYCLES);
    cycle       = int'(test_cycles % SLOT_CYCLES);

    if (cycle == 0)
      slot_stimulus();

    // Readies
    if (test_cycles == 0 && (ing_enq_ready[7:0] !== 8'hFF || ing_ack_ready[7:0] !== 8'hFF))
      fail($sformatf("first cycle out of reset in test mode: enq ready %h ack ready %h",
                     ing_enq_ready, ing_ack_ready));
    if (ing_enq_ready[15:8] !== '0 || ing_ack_ready[15:8] !== '0)
      fail($sformatf("channels 8 to 15 ready in test mode with u_group_hi in reset (enq %h ack %h)",
                     ing_enq_ready[15:8], ing_ack_ready[15:8]));

    for (int i = 0; i < PORTS; i++) begin

      // Enqueue
      if (ing_enq_valid[i] && ing_enq_ready[i] === 1'b1) begin
        if (last_enqueue_slot[i] == slot_number)
          fail($sformatf("channel %0d accepted two notices in one slot in test mode", i));
        last_enqueue_slot[i] = slot_number;
        test_notices++;
        cells[cell_index(i, enq_output[i], enq_class[i])].push_back(slot_number);
        void'(notices[i].pop_front());
        enq_active[i] = 1'b0;
      end

      // Acknowledgment
      if (ing_ack_valid[i] && ing_ack_ready[i] === 1'b1) begin
        int label = int'((test_cycles - (i % 4) + 10) / 8) - 1;
        if (last_ack_label[i] == label)
          fail($sformatf("channel %0d had two acknowledgments accepted for one write slot in test mode", i));
        last_ack_label[i] = label;
        ack_active[i]     = 1'b0;
        test_acks++;
      end

      // Dequeue command, answered with the queue's head if it has one
      if (ing_deq_valid[i] === 1'b1 && int'(ing_deq_class[3*i +: 3]) < CLASSES) begin
        ack_plan_t plan;
        int        j = int'(ing_deq_output[4*i +: 4]);
        int        c = int'(ing_deq_class[3*i +: 3]);
        if (cells[cell_index(i, j, c)].size() > 0)
          void'(cells[cell_index(i, j, c)].pop_front());
        plan.output_port = j;
        plan.class_id    = c;
        plan.due         = cycle_count + ack_latency_min[i]
                           + random_below(ack_latency_max[i] - ack_latency_min[i] + 1);
        ack_plans[i].push_back(plan);
        test_commands++;
      end
    end
  endfunction

  // Slot phase follows the first step of ing_slot after reset
  function automatic void track_slot();
    if (!phase_known) begin
      if (last_ing_slot == 0 && ing_slot === 16'd1) begin
        if (after_release != 2 + SLOT_CYCLES)
          fail($sformatf("slot 1 began %0d cycles after core_rst_n rose, expected %0d",
                         after_release, 2 + SLOT_CYCLES));
        phase_known   = 1'b1;
        abs_slot      = 0;
        cycle_in_slot = 0;
        model.match(0, '1, 1'b0);
        slot_update(0);
        abs_slot = 1;
      end else if (ing_slot !== 16'd0) begin
        fail($sformatf("ing_slot %h after reset, expected 0", ing_slot));
      end
      last_ing_slot = (ing_slot === 16'd0) ? 0 : -1;
      return;
    end
    cycle_in_slot++;
    if (cycle_in_slot == SLOT_CYCLES) begin
      cycle_in_slot = 0;
      abs_slot++;
    end
    if (ing_slot !== 16'(abs_slot))
      fail($sformatf("ing_slot %h, expected %h", ing_slot, 16'(abs_slot)));
  endfunction

  function automatic void check_crossbar();
    for (int j = 0; j < PORTS; j++) begin
      if (xbar_valid[j] !== (xbar_expect[j] >= 0))
        fail($sformatf("xbar_valid[%0d] = %b, expected input %0d", j, xbar_valid[j], xbar_expect[j]));
      else if (xbar_expect[j] >= 0 && xbar_input[4*j +: 4] !== 4'(xbar_expect[j]))
        fail($sformatf("xbar_input[%0d] = %0d, expected %0d", j, xbar_input[4*j +: 4], xbar_expect[j]));
    end
  endfunction

  // A command for slot s's match is due exactly in cycle (i mod 4) + 3 of slot s+1
  function automatic void check_commands();
    for (int i = 0; i < PORTS; i++) begin
      bit expected = phase_known && command_expect[i] && cycle_in_slot == (i % 4) + 3;
      if (ing_deq_valid[i] !== expected)
        fail($sformatf("ing_deq_valid[%0d] = %b, expected %b (output %0d class %0d)",
                       i, ing_deq_valid[i], expected, command_output[i], command_class[i]));
      else if (expected && (ing_deq_output[4*i +: 4] !== 4'(command_output[i])
                            || ing_deq_class[3*i +: 3] !== 3'(command_class[i])))
        fail($sformatf("dequeue of input %0d: output %0d class %0d, expected output %0d class %0d",
                       i, ing_deq_output[4*i +: 4], ing_deq_class[3*i +: 3],
                       command_output[i], command_class[i]));
    end
  endfunction

  // Between commands a channel keeps the fields of its last one. Channels 8 to
  // 15 read 0 while clamped, and after a group reset until their next command.
  function automatic void check_command_fields();
    if (!fields_known)
      return;
    for (int i = 0; i < PORTS; i++) begin
      bit [6:0] fields = {ing_deq_output[4*i +: 4], ing_deq_class[3*i +: 3]};
      if (ing_deq_valid[i] === 1'b1)
        command_fields[i] = fields;
      else if (fields !== command_fields[i] && !(i >= GROUP_PORTS && fields === '0))
        fail($sformatf("dequeue fields of input %0d changed between commands: output %0d class %0d, last command output %0d class %0d",
                       i, ing_deq_output[4*i +: 4], ing_deq_class[3*i +: 3],
                       command_fields[i][6:3], command_fields[i][2:0]));
    end
  endfunction

  function automatic void check_handshakes();
    int slot_label = phase_known ? abs_slot : 0;

    // An acknowledgment still held when its channel's next command leaves
    // belongs to an older command. This pass runs before the cycle's own
    // acceptances are filed, since one taken with the command is its own.
    for (int i = 0; i < PORTS; i++)
      if (ing_deq_valid[i] === 1'b1)
        for (int n = 0; n < 4; n++)
          foreach (ack_ring[n][m])
            if (ack_ring[n][m].input_port == i && !ack_ring[n][m].older) begin
              ack_ring[n][m].older = 1'b1;
              older_acks++;
            end

    for (int i = 0; i < PORTS; i++) begin

      // Enqueue
      if (ing_enq_valid[i] && ing_enq_ready[i] === 1'b1) begin
        enqueue_t notice;
        notice.input_port  = i;
        notice.output_port = enq_output[i];
        notice.class_id    = enq_class[i];
        notice.arrival     = int'(ing_slot);
        if (phase_known && last_enqueue_slot[i] == abs_slot)
          fail($sformatf("channel %0d accepted two notices in one slot", i));
        last_enqueue_slot[i] = phase_known ? abs_slot : -1;
        enqueue_ring[slot_label & 3].push_back(notice);
        cells[cell_index(i, enq_output[i], enq_class[i])].push_back(int'(ing_slot));
        void'(notices[i].pop_front());
        enq_active[i] = 1'b0;
      end

      // Acknowledgment, written at the next E(k+6) of its input
      if (ing_ack_valid[i] && ing_ack_ready[i] === 1'b1) begin
        ack_t ack;
        int   absolute = 8 * abs_slot + cycle_in_slot;
        int   label    = (absolute - (i % 4) + 10) / 8 - 1;
        if (!phase_known)
          fail($sformatf("acknowledgment of input %0d accepted before the slot phase is known", i));
        ack.input_port  = i;
        ack.output_port = ack_output[i];
        ack.class_id    = ack_class[i];
        ack.head        = ack_head[i];
        ack.head_slot   = ack_slot[i];
        ack.older       = 1'b0;
        if (last_ack_label[i] == label)
          fail($sformatf("channel %0d had two acknowledgments accepted for one write slot", i));
        last_ack_label[i] = label;
        ack_ring[label & 3].push_back(ack);
        ack_active[i] = 1'b0;
      end

      // Dequeue command
      if (ing_deq_valid[i] === 1'b1) begin
        int j = int'(ing_deq_output[4*i +: 4]);
        int c = int'(ing_deq_class[3*i +: 3]);
        if (c >= CLASSES || cells[cell_index(i, j, c)].size() == 0) begin
          fail($sformatf("dequeue of input %0d output %0d class %0d for an empty queue", i, j, c));
        end else begin
          ack_plan_t plan;
          int        arrival = cells[cell_index(i, j, c)].pop_front();
          if (pair_watch) begin
            pair_classes[i * PORTS + j].push_back(c);
            pair_waits[i * PORTS + j].push_back(abs_slot - arrival);
          end
          plan.output_port = j;
          plan.class_id    = c;
          plan.due         = cycle_count + ack_latency_min[i]
                             + random_below(ack_latency_max[i] - ack_latency_min[i] + 1);
          ack_plans[i].push_back(plan);
          served[i][j]++;
          served_classes[i].push_back(c);
          if (phase_known && abs_slot >= figure_start && abs_slot < figure_end)
            figure_cells++;
          if (closed_loop)
            push_notice(i, j, random_class(), 0);
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Model steps
  // ----------------------------------------------------------------------------

  function automatic void slot_update(int slot_number);
    int fill = model.frame_pos;
    model.update(slot_number, enqueue_ring[(slot_number - 1) & 3], ack_ring[(slot_number - 1) & 3]);
    enqueue_ring[(slot_number - 1) & 3].delete();
    ack_ring[(slot_number - 1) & 3].delete();
    if (fill < PORTS)
      last_refill_slot[fill] = slot_number;

    for (int i = 0; i < PORTS; i++) begin
      command_expect[i] = model.command_valid[i];
      command_output[i] = model.command_output[i];
      command_class[i]  = model.command_class[i];
      if (model.last_match[i] >= 0 && !model.command_valid[i])
        fail($sformatf("model matched input %0d to output %0d with no cell", i, model.last_match[i]));
    end

    if (model.unknown_choices > 0) begin
      fail("model choice depends on an undefined credit bucket");
      model.unknown_choices = 0;
    end

    if (credit_watch) begin
      credit_values.push_back(model.refilled[credit_watch_output][credit_watch_class]);
      credit_values.push_back(model.bucket[credit_watch_output][credit_watch_class]);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------------

  function automatic int random_class();
    int c;
    do
      c = random_below(CLASSES);
    while (!traffic_classes[c]);
    return c;
  endfunction

  function automatic int random_output();
    int j;
    do
      j = random_below(PORTS);
    while (!traffic_outputs[j]);
    return j;
  endfunction

  function automatic void push_notice(int i, int j, int c, int not_before);
    notice_t notice;
    notice.output_port = j;
    notice.class_id    = c;
    notice.not_before  = not_before;
    notices[i].push_back(notice);
  endfunction

  function automatic void slot_stimulus();
    for (int i = 0; i < PORTS; i++)
      if (traffic_inputs[i] && notices[i].size() < 2 && random_below(100) < traffic_percent)
        push_notice(i, random_output(), random_class(), 0);

    // Starvation case of the pointer run
    if (starvation_even && abs_slot % 2 == 0)
      push_notice(0, 0, 5, abs_slot);
    if (starvation_odd && abs_slot % 2 == 1)
      push_notice(1, 1, 5, abs_slot);
  endfunction

  // Both groups' engines start together and run 640 operations. Every idle
  // channel falls in the same cycle, stays low through the test and rises in
  // the same cycle. The start leaves the CSR at the write's landing edge, as
  // CTRL does, and each group registers it, so the engines run and the
  // readies are 0 from the cycle after the landing cycle.
  function automatic void watch_memory_test();
    bit all_high = ing_enq_ready === '1 && ing_ack_ready === '1;
    bit all_low  = ing_enq_ready === '0 && ing_ack_ready === '0;
    if (!bist_dropped && !all_high) begin
      bist_dropped    = 1'b1;
      test_busy_until = cycle_count + 640;
      if (!all_low)
        fail($sformatf("readies did not fall together at the memory test start (enq %h ack %h)",
                       ing_enq_ready, ing_ack_ready));
      if (bist_landing >= 0 && edge_count != request_edge + bist_landing + 1)
        fail($sformatf("readies fell %0d cycles after the BIST_CTRL request, expected %0d",
                       edge_count - request_edge, bist_landing + 1));
    end else if (bist_dropped && !all_low) begin
      bist_watch = 1'b0;
      if (!all_high)
        fail($sformatf("readies did not rise together after the memory test (enq %h ack %h)",
                       ing_enq_ready, ing_ack_ready));
    end
  endfunction

  // Runs at cycle 1 of every slot, when the crossbar shows the last match
  function automatic void slot_monitor();
    if (pair_count_watch) begin
      int pairs = $countones(xbar_valid);
      if (pairs == PORTS) begin
        full_match_slots++;
      end else begin
        short_match_slots++;
        fail($sformatf("match of slot %0d has %0d pairs with every queue backlogged, expected 16",
                       abs_slot - 1, pairs));
      end
    end
    if (watch_output >= 0) begin
      if (xbar_valid[watch_output] === 1'b1 && int'(xbar_input[4*watch_output +: 4]) == watch_input) begin
        run_length++;
        if ((abs_slot - 1) % 2 == 1)
          odd_slot_service++;
        else
          even_slot_service++;
      end else begin
        run_length = 0;
      end
      if (run_length > longest_run)
        longest_run = run_length;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Core process
  // ----------------------------------------------------------------------------

  initial begin
    model = new();
    clear_channels();
    clear_expectations();
    for (int i = 0; i < PORTS; i++) begin
      ack_latency_min[i] = 1;
      ack_latency_max[i] = 2;
      enq_active[i]      = 1'b0;
      ack_active[i]      = 1'b0;
      for (int j = 0; j < PORTS; j++)
        served[i][j] = 0;
    end
    #0;
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.25);
      drive_core();
      #(period_ns * 0.5);
      sample_core();
    end
  end

  // ----------------------------------------------------------------------------
  // Register host
  // ----------------------------------------------------------------------------

  always @(negedge reg_clk)
    if (!reg_rst_n && reg_ack === 1'b1 && $realtime > 30.0)
      fail("reg_ack high in register-port reset");

  // Port signals as the rising edges of reg_clk sample them
  logic request_at_edge     = 1'b0;
  bit   request_low_sampled = 1'b1;
  logic ack_at_edge         = 1'b0;

  always @(posedge reg_clk) begin
    request_at_edge = reg_req;
    if (reg_req === 1'b0)
      request_low_sampled = 1'b1;
    ack_at_edge <= reg_ack;
  end

  always @(posedge reg_req)
    request_low_sampled = 1'b0;

  // No reg_ack without a request. reg_ack rises only at a rising edge of
  // reg_clk, and the host never changes reg_req at one.
  always @(posedge reg_ack)
    if (request_at_edge !== 1'b1 && $realtime > 30.0)
      fail($sformatf("reg_ack rose at %0.3f ns at a reg_clk edge that sampled reg_req low", $realtime));

  // The core synchroniser releases at the second rising edge of core_clk that
  // samples core_rst_n high.
  int      core_high_edges = 0;
  bit      reset_ack_watch = 1'b0;
  realtime ack_rise_time   = 0.0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_high_edges = 0;
    else if (core_high_edges < 2)
      core_high_edges++;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (reset_ack_watch && (core_rst_n !== 1'b1 || core_high_edges < 2))
      fail($sformatf("reg_ack rose at %0.3f ns with the core in reset (core_rst_n %b, %0d edges since it rose)",
                     $realtime, core_rst_n, core_high_edges));
  end

  always @(negedge core_clk)
    if (reset_ack_watch && reg_ack === 1'b1 && (core_rst_n !== 1'b1 || core_high_edges < 2))
      fail($sformatf("reg_ack high at %0.3f ns with the core in reset (core_rst_n %b, %0d edges since it rose)",
                     $realtime, core_rst_n, core_high_edges));

  // reg_clk edges since the synchronized core reset released, up to two
  int reg_edges_released = 0;

  always @(negedge core_rst_n)
    reg_edges_released = 0;

  always @(posedge reg_clk)
    if (core_high_edges < 2)
      reg_edges_released = 0;
    else if (reg_edges_released < 2)
      reg_edges_released++;

  // reg_ack stays 0 until the second reg_clk edge after the release. The
  // check waits 1 ps past the falling edge, because a sweep can lower
  // core_rst_n exactly at that edge.
  always @(negedge reg_clk)
    if (reset_ack_watch) begin
      #0.001;
      if (reg_ack === 1'b1 && reg_edges_released < 2)
        fail($sformatf("reg_ack high at %0.3f ns, %0d reg_clk edges after the core reset released",
                       $realtime, reg_edges_released));
    end

  // A request is raised only after a rising edge of reg_clk has sampled
  // reg_req low, because the port sees no shorter low pulse.
  task automatic wait_request_low();
    while (!request_low_sampled)
      @(negedge reg_clk);
  endtask

  // Drive point of a host timed on reg_clk
  task automatic host_step();
    @(posedge reg_clk);
    #1.5;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int guard = 0;
    int held  = 0;
    @(negedge reg_clk);
    wait_request_low();
    reg_write        = write;
    reg_addr         = address;
    reg_wdata        = data;
    reg_req          = 1'b1;
    reg_request_slot = abs_slot;
    request_edge     = edge_count;
    request_phase    = core_phase(0.0);
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 400);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %h", address));
    enq_ready_at_ack = ing_enq_ready;
    ack_ready_at_ack = ing_ack_ready;
    read_data = reg_rdata;
    error     = reg_error;

    // A request held past its acknowledgment keeps the acknowledgment and data
    while (held < reg_hold_cycles) begin
      @(negedge reg_clk);
      held++;
      if (reg_ack !== 1'b1 || reg_rdata !== read_data || reg_error !== error)
        fail($sformatf("request to %h held %0d cycles after reg_ack: ack %b data %h error %b",
                       address, held, reg_ack, reg_rdata, reg_error));
    end
    reg_req   = 1'b0;
    guard     = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after address %h", address));
  endtask

  // Phase against core_clk of the current time plus an offset, in cycles
  // since a rising edge
  function automatic real core_phase(real offset_ns);
    real cycles = ($realtime + offset_ns - edge_time) / period_ns;
    return cycles - $floor(cycles);
  endfunction

  function automatic real phase_gap(real a, real b);
    real difference = (a - b) - $floor(a - b);
    return (difference < 0.5) ? difference : 1.0 - difference;
  endfunction

  // A request lands on the core clock a fixed number of core edges after it
  // rises, for a given phase of the two clocks. The next request waits for a
  // falling reg_clk edge at which both the request and the rising reg_clk edge
  // that captures it stay clear of core_clk edges, or for one at the phase of
  // an earlier request.
  task automatic wait_request_phase(input bit match, input real target);
    int guard = 0;
    bit found;
    do begin
      real request;
      real capture;
      @(negedge reg_clk);
      request = core_phase(REG_PERIOD_NS);
      capture = core_phase(REG_PERIOD_NS * 1.5);
      found   = match ? phase_gap(request, target) <= 0.05
                      : phase_gap(request, 0.0) >= 0.2 && phase_gap(capture, 0.0) >= 0.2;
      guard++;
    end while (!found && guard < 1000);
    if (!found)
      fail("no reg_clk edge at a usable phase against core_clk");
  endtask

  // Cycles from a CTRL request to the first cycle in which idle channels 8 to
  // 15 show its clamp or group reset
  task automatic clamp_landing(input int value, output longint cycles);
    landing_expect = (value[1] || value[2]) ? 8'h00 : 8'hFF;
    landing_edge   = -1;
    if (ing_enq_ready[15:8] === landing_expect)
      fail($sformatf("channels 8 to 15 already show the clamp of CTRL %h", value));
    landing_watch = 1'b1;
    reg_write_checked(ADDR_CTRL, value);
    landing_watch = 1'b0;
    cycles = landing_edge - request_edge;
    if (landing_edge <= request_edge)
      fail($sformatf("CTRL write %h: channels 8 to 15 did not show the clamp before reg_ack", value));
  endtask

  // Writes update the model when the acknowledgment arrives
  task automatic reg_write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    high_quiet = ctrl_port_check && address == ADDR_CTRL
                 && (model.hi_clamp || model.hi_reset) && (data[1] || data[2]);
    reg_access(1'b1, address, data, read_data, error);
    high_quiet = 1'b0;
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h gave an error", data, address));
    if (address == ADDR_CTRL && ctrl_port_check)
      check_high_ports(data);
    if (address == ADDR_FRAME && model.frame_pos >= ((data[15:0] < 16) ? 16 : int'(data[15:0])) - 1)
      fail("FRAME written while the frame position was beyond the new length");
    if (address >= ADDR_RATE && address < ADDR_RATE + 12'h200) begin
      int word = int'(address - ADDR_RATE) / 4;
      if (rate_check && word % 8 < CREDIT_CLASSES && last_refill_slot[word / 8] > reg_request_slot)
        fail($sformatf("RATE word %0d written across its refill", word));
    end
    model_write(address, data);
  endtask

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_CTRL) begin
      model.write_ctrl(data);
      if (data[2])
        model.reset_high_group();
    end else if (address == ADDR_FRAME) begin
      model.frame_slots = int'(data[15:0]);
    end else if (address == ADDR_BIST_CTRL) begin
      if (data[0])
        model.after_memory_test();
    end else if (address >= ADDR_RATE && address < ADDR_RATE + 12'h200) begin
      model.write_rate(int'(address - ADDR_RATE) / 4, data);
    end
  endfunction

  // A CTRL write is made on the core clock before its acknowledgment crosses
  // back, so idle channels 8 to 15 already show the new clamp and group reset.
  // The clamp and the reset change in the same cycle, so a write that only
  // trades one for the other never lets those channels show ready.
  function automatic void check_high_ports(logic [31:0] data);
    bit [7:0] expected = (data[1] || data[2]) ? 8'h00 : 8'hFF;
    if (enq_ready_at_ack[15:8] !== expected || ack_ready_at_ack[15:8] !== expected)
      fail($sformatf("CTRL write %h: readies of channels 8 to 15 at reg_ack enq %h ack %h, expected %h",
                     data, enq_ready_at_ack[15:8], ack_ready_at_ack[15:8], expected));
  endfunction

  task automatic reg_read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    reg_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0 || read_data !== expected)
      fail($sformatf("read of %h gave %h error %b, expected %h", address, read_data, error, expected));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    reg_access(write, address, data, read_data, error);
    if (error !== 1'b1 || read_data !== 32'h0)
      fail($sformatf("%s of %h gave data %h error %b, expected an error with data 0",
                     write ? "write" : "read", address, read_data, error));
  endtask

  task automatic read_slot_register();
    logic [31:0] read_data;
    logic        error;
    int          first;
    int          value;
    first = abs_slot;
    reg_access(1'b0, ADDR_SLOT, 32'h0, read_data, error);
    value = int'(read_data[15:0]);
    if (error !== 1'b0 || read_data[31:16] !== 16'h0
        || value < (first & 32'hFFFF) || value > (abs_slot & 32'hFFFF))
      fail($sformatf("SLOT read %h error %b, expected a slot in %0d..%0d",
                     read_data, error, first, abs_slot));
  endtask

  // The bucket may be read at any cycle of the access, so every level that
  // the model held over the access window is accepted.
  task automatic read_credit(input int output_port, input int class_id);
    logic [31:0] read_data;
    logic        error;
    bit          found = 1'b0;
    credit_values.delete();
    credit_values.push_back(model.bucket[output_port][class_id]);
    if (!model.bucket_known[output_port][class_id])
      fail($sformatf("credit of output %0d class %0d read while undefined in the model", output_port, class_id));
    credit_watch_output = output_port;
    credit_watch_class  = class_id;
    credit_watch        = 1'b1;
    reg_access(1'b0, ADDR_CREDIT + 12'(4 * (8 * output_port + class_id)), 32'h0, read_data, error);
    credit_watch = 1'b0;
    foreach (credit_values[n])
      if (int'(read_data) == credit_values[n])
        found = 1'b1;
    if (error !== 1'b0 || !found)
      fail($sformatf("CREDIT of output %0d class %0d read %0d error %b, model held %p",
                     output_port, class_id, read_data, error, credit_values));
  endtask

  // ----------------------------------------------------------------------------
  // Sequences
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_slots(input int count);
    int target = abs_slot + count;
    while (!phase_known || abs_slot < target)
      @(posedge core_clk);
  endtask

  task automatic wait_phase();
    while (!phase_known)
      @(posedge core_clk);
    wait_slots(1);
  endtask

  function automatic void push_pin_step(bit reset_pin, bit test);
    pin_step_t step;
    step.reset_pin = reset_pin;
    step.test      = test;
    pin_script.push_back(step);
  endfunction

  // CTRL.hi_reset can start at 1, and u_group_hi's reset then has no falling
  // edge to clear its synchroniser before the first clock edge. Test mode is
  // held for the first cycles, so that the group takes its reset from the pin
  // at that edge and its assertions judge no state from before the reset.
  // +board_reset keeps test_mode low throughout, as the board holds it.
  //
  // A random start is deposited at time zero, on the reset net of u_group_hi
  // too, which is the pin ANDed with CTRL.hi_reset. In Verilator a pin that
  // falls in that same time step reaches this net only at the first clock
  // edge. +reset_fall_ns holds the pins high after the deposit and lowers them
  // before the first rising edge, as at power-on.
  task automatic apply_reset(input bit first);
    if (first && reset_fall_ns >= period_ns / 2.0)
      fail($sformatf("reset_fall_ns %0.3f is not before the first rising edge at %0.3f ns", reset_fall_ns, period_ns / 2.0));
    if (first && power_on && reset_fall_ns <= 0.0)
      fail("power_on needs reset_fall_ns above zero");
    if (first && power_on)
      hold_clears();
    if (first && reset_fall_ns > 0.0)
      #(reset_fall_ns);
    if (first && power_on)
      release_clears();
    core_reset_hold = 16;
    core_rst_n      = 1'b0;
    reg_rst_n       = 1'b0;
    test_mode       = !board_reset;
    wait_cycles(4);
    @(negedge core_clk);
    test_mode = 1'b0;
    wait_cycles(4);
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_phase();
  endtask

  // Asynchronous clears at power-on
  // sch_sync clears on the falling edge of rst_n in simulation but on the low
  // level in silicon, so a clear that starts low from a random start never
  // acts before the first clock edge. +power_on holds every clear high from
  // time zero and releases it with the pins, which gives each clear that is
  // low then a falling edge. The names exist only in the RTL, so the netlist
  // builds leave POWER_ON_CLEAR undefined.
`ifdef POWER_ON_CLEAR
  task automatic hold_clears();
    $display("power-on clears at %0.3f ns: core %b reg %b lo %b hi %b request %b done %b",
             $realtime,
             dut.u_core_reset_sync.rst_n,
             dut.u_reg_reset_sync.rst_n,
             dut.u_group_lo.u_reset_sync.rst_n,
             dut.u_group_hi.u_reset_sync.rst_n,
             dut.u_reg_port.u_request_sync.rst_n,
             dut.u_reg_port.u_done_sync.rst_n);
    force dut.u_core_reset_sync.rst_n = 1'b1;
    force dut.u_reg_reset_sync.rst_n = 1'b1;
    force dut.u_group_lo.u_reset_sync.rst_n = 1'b1;
    force dut.u_group_hi.u_reset_sync.rst_n = 1'b1;
    force dut.u_reg_port.u_request_sync.rst_n = 1'b1;
    force dut.u_reg_port.u_done_sync.rst_n = 1'b1;
  endtask

  task automatic release_clears();
    release dut.u_core_reset_sync.rst_n;
    release dut.u_reg_reset_sync.rst_n;
    release dut.u_group_lo.u_reset_sync.rst_n;
    release dut.u_group_hi.u_reset_sync.rst_n;
    release dut.u_reg_port.u_request_sync.rst_n;
    release dut.u_reg_port.u_done_sync.rst_n;
  endtask
`else
  task automatic hold_clears();
    fail("power_on needs a build with POWER_ON_CLEAR defined");
  endtask

  task automatic release_clears();
  endtask
`endif

  // Every slot boundary around a change of hi_enable carries full backpressure,
  // so the exact slot in which the write lands cannot change a match.
  task automatic write_ctrl_masked(input int value);
    bit [15:0] saved = bp_force;
    bp_force = '1;
    wait_slots(2);
    reg_write_checked(ADDR_CTRL, value);
    wait_slots(2);
    bp_force = saved;
  endtask

  function automatic void clear_high_channels();
    for (int i = GROUP_PORTS; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CLASSES; c++)
          cells[cell_index(i, j, c)].delete();
      notices[i].delete();
      enq_active[i] = 1'b0;
    end
  endfunction

  // The group reset of a CTRL write with the clamp open takes its first edge
  // at the enqueue count write of (input, output), one cycle after the write
  // lands. The landing is measured once at a request phase and is the same at
  // every request of that phase, so the request is timed from it.
  task automatic high_reset_on_enqueue(input int input_port, input int output_port);
    int     position = input_port % 4;
    longint landing;
    longint landing_again;
    longint request;
    longint target;
    int     target_slot;
    int     tries = 0;
    bit     found;
    real    phase;

    wait_request_phase(1'b0, 0.0);
    clamp_landing(CTRL_RESET, landing);
    phase = request_phase;
    reg_write_checked(ADDR_CTRL, 0);
    wait_cycles(16);

    // The notice must be offered first in the slot before the landing.
    do begin
      wait_request_phase(1'b1, phase);
      request     = edge_count + longint'($floor(($realtime + REG_PERIOD_NS - edge_time) / period_ns));
      target      = request + landing;
      target_slot = slot_start_slot + int'((target - slot_start_edge) / SLOT_CYCLES);
      found       = (target - slot_start_edge) % SLOT_CYCLES == position + 1 && target_slot - 1 > abs_slot;
      tries++;
    end while (!found && tries < 64);
    if (!found)
      fail($sformatf("no request found whose write lands in cycle %0d", position + 1));
    push_notice(input_port, output_port, random_class(), target_slot - 1);

    clamp_landing(CTRL_RESET, landing_again);
    if (request_edge + landing_again != target || last_enqueue_slot[input_port] != target_slot - 1)
      fail($sformatf("group reset for input %0d landed at edge %0d after a notice of slot %0d, expected edge %0d after slot %0d",
                     input_port, request_edge + landing_again, last_enqueue_slot[input_port], target, target_slot - 1));
    clear_high_channels();
    reg_write_checked(ADDR_CTRL, 0);
    wait_cycles(16);
  endtask

  task automatic power_up_high();
    reg_write_checked(ADDR_CTRL, CTRL_CLAMP);
    wait_cycles(16);
    reg_write_checked(ADDR_CTRL, 0);
    write_ctrl_masked(CTRL_ENABLE);
  endtask

  // Settings are {burst, rate}. A rate at least the burst defines the bucket at
  // the first refill, whatever the macro held before.
  function automatic int rate_setting(int j, int c);
    case (test_name)
      "workload":          return (c == 0) ? 32'h0002_0002 : ((j % 2 == 0) ? 32'h0001_0001 : 32'h0);
      "random":            return {16'(random_below(3)), 16'd2};
      "credit":            return (j == 3 && c <= 1) ? 32'h0001_0001 : ((j == 6) ? 32'h0001_0001 : 32'h0);
      "bist":              return {16'(c % 2), 16'd1};
      "ack":               return 32'h0;
      "longwait":          return 32'h0;
      "pointer":           return 32'h0;
      "late_ack_twice":    return (j == 0 && c == 0) ? 32'h0002_0002 : 32'h0;
      "test_mode_traffic": return (c == 0 || c == 2) ? 32'h0005_0005 : 32'h0;
      default:             return (c == 0 || c == 2) ? 32'h0001_0001 : 32'h0;
    endcase
  endfunction

  task automatic write_rates(input bit [15:0] outputs);
    bit written [PORTS][CREDIT_CLASSES];
    int left = 0;
    for (int j = 0; j < PORTS; j++)
      for (int c = 0; c < CREDIT_CLASSES; c++) begin
        written[j][c] = !outputs[j];
        left += outputs[j];
      end
    while (left > 0) begin
      bit picked = 1'b0;
      int length = model.frame_length();
      for (int n = 0; n < PORTS && !picked; n++) begin
        int j = ((model.frame_pos - 1 - n) % PORTS + PORTS) % PORTS;
        int distance = (j - model.frame_pos + length) % length;
        if (distance < 20)
          continue;
        for (int c = 0; c < CREDIT_CLASSES && !picked; c++)
          if (!written[j][c]) begin
            reg_write_checked(ADDR_RATE + 12'(4 * (8 * j + c)), rate_setting(j, c));
            written[j][c] = 1'b1;
            left--;
            picked = 1'b1;
          end
      end
      if (!picked)
        wait_slots(1);
    end
  endtask

  task automatic wait_credits_defined(input bit [15:0] outputs);
    bit defined;
    int guard = 0;
    do begin
      defined = 1'b1;
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CREDIT_CLASSES; c++)
          if (outputs[j] && !model.bucket_known[j][c])
            defined = 1'b0;
      if (!defined)
        wait_slots(1);
      guard++;
    end while (!defined && guard < 200);
    if (!defined)
      fail("credit buckets still undefined in the model");
  endtask

  // The new length must be beyond the frame position wherever the write lands.
  task automatic set_frame(input int value);
    while (model.frame_pos > 2)
      wait_slots(1);
    reg_write_checked(ADDR_FRAME, value);
  endtask

  task automatic bring_up(input bit [15:0] outputs);
    power_up_high();
    write_rates(outputs);
    wait_credits_defined(outputs);
  endtask

  function automatic bit inputs_idle(bit [15:0] inputs);
    for (int i = 0; i < PORTS; i++) begin
      if (!inputs[i])
        continue;
      if (notices[i].size() > 0 || enq_active[i] || ack_plans[i].size() > 0 || ack_active[i])
        return 1'b0;
      if (model.input_total(i) > 0 || model.outstanding_valid[i])
        return 1'b0;
      for (int j = 0; j < PORTS; j++)
        for (int c = 0; c < CLASSES; c++)
          if (cells[cell_index(i, j, c)].size() > 0)
            return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(input bit [15:0] inputs, input int limit);
    int guard = 0;
    traffic_inputs &= ~inputs;
    closed_loop = 1'b0;
    while (!inputs_idle(inputs) && guard < limit) begin
      wait_slots(1);
      guard++;
    end
    if (!inputs_idle(inputs))
      fail($sformatf("inputs %h did not drain within %0d slots", inputs, limit));
    wait_slots(3);
  endtask

  task automatic push_cells(input int i, input int j, input int c, input int number);
    repeat (number)
      push_notice(i, j, c, 0);
  endtask

  task automatic wait_notices_sent();
    int guard = 0;
    bit busy;
    do begin
      busy = 1'b0;
      for (int i = 0; i < PORTS; i++)
        if (notices[i].size() > 0 || enq_active[i])
          busy = 1'b1;
      if (busy)
        wait_slots(1);
      guard++;
    end while (busy && guard < 400);
    wait_slots(3);
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  // Every queue starts with two cells behind full backpressure, and every
  // dequeue is answered by a new notice for the same pair.
  task automatic run_workload();
    bring_up('1);
    bp_force = '1;
    for (int n = 0; n < 2; n++)
      for (int j = 0; j < PORTS; j++)
        for (int i = 0; i < PORTS; i++)
          push_notice(i, (i + j) % PORTS, random_class(), 0);
    wait_notices_sent();
    closed_loop = 1'b1;
    bp_force    = '0;
    wait_slots(50);
    figure_start = abs_slot;
    figure_end   = abs_slot + 400;
    wait_slots(402);
    $display("FIGURE cells_per_slot %0.2f", real'(figure_cells) / real'(figure_end - figure_start));
    drain('1, 200);
  endtask

  // Every third input answers some commands a cycle past the bound.
  task automatic run_random();
    for (int i = 0; i < PORTS; i++) begin
      ack_latency_min[i] = 1;
      ack_latency_max[i] = (i % 3 == 0) ? 3 : 2;
    end
    bring_up('1);
    set_frame(16);
    enqueue_gap_percent = 20;
    bp_percent          = 8;
    traffic_inputs      = '1;
    traffic_percent     = 70;
    for (int n = 0; n < 12; n++) begin
      wait_slots(40);
      read_credit(random_below(PORTS), random_below(CREDIT_CLASSES));
      if (n % 4 == 0)
        read_slot_register();
    end
    bp_percent = 0;
    drain('1, 400);
    enqueue_gap_percent = 0;
    for (int round = 0; round < FILL_ROUNDS; round++)
      fill_and_drain(round);
  endtask

  // Every pair gets consecutive classes at one to four cells each behind full
  // backpressure, and all 256 pairs then drain together, so each pair's
  // totals and its more-than-one bit pass every level from its fill down to
  // zero against competing inputs. The first class is random and the number
  // of classes grows with the round.
  localparam int FILL_ROUNDS = 6;

  task automatic fill_and_drain(input int round);
    bp_force = '1;
    for (int n = 0; n < PORTS; n++)
      for (int i = 0; i < PORTS; i++) begin
        int j = (i + n) % PORTS;
        int first = random_below(CLASSES);
        int width = 1 + (round + random_below(2)) % CLASSES;
        for (int m = 0; m < width; m++)
          push_cells(i, j, (first + m) % CLASSES, 1 + random_below(4));
      end
    wait_notices_sent();
    bp_force = '0;
    drain('1, 400);
  endtask

  // Output 3 has one EF and one AF1 credit a frame. Inputs 0 and 1 are
  // matched to it in consecutive slots, and the second must see the first's
  // credit gone.
  task automatic run_credit();
    bring_up('1);
    set_frame(16);

    bp_force[3] = 1'b1;
    push_cells(1, 3, 5, 1);
    wait_slots(4);
    push_cells(0, 3, 0, 1);
    push_cells(1, 3, 0, 1);
    wait_notices_sent();
    read_credit(3, 0);
    bp_force[3] = 1'b0;
    wait_slots(6);
    read_credit(3, 0);
    drain('1, 100);

    // One-cell queues matched in consecutive slots
    for (int n = 0; n < 6; n++) begin
      push_notice(4, 6, 0, abs_slot + n);
      push_notice(5, 6, 0, abs_slot + n);
      push_notice(6, 6, 1, abs_slot + n);
    end
    wait_slots(10);
    drain('1, 100);

    // Sustained load on the credited output, compared frame by frame
    traffic_inputs  = 16'h00F0;
    traffic_outputs = 16'h0048;
    traffic_percent = 90;
    for (int n = 0; n < 10; n++) begin
      read_credit(3, n % 2);
      read_credit(6, n % 5);
    end
    traffic_outputs = '1;
    drain('1, 200);
  endtask

  // Pairs of the deep match in the order they join it
  localparam int DEEP_INPUTS  [8] = '{4, 12, 10, 9, 8, 7, 6, 5};
  localparam int DEEP_OUTPUTS [8] = '{4, 13, 14, 15, 0, 1, 2, 3};

  task automatic run_pointer();
    bring_up('1);

    // Deep match. With the pointers still at their reset values, input 4
    // requests all eight outputs, each of which grants it in iteration 1, and
    // it accepts output 4. Every other output has one more requester, on the
    // last diagonal that its iteration takes in a slot whose number is 15
    // modulo 16. Each of iterations 2 to 8 then adds exactly one pair, and
    // output 3 joins input 5 in the eighth.
    bp_force = '1;
    for (int m = 0; m < 8; m++) begin
      push_cells(DEEP_INPUTS[0], DEEP_OUTPUTS[m], 5, 1);
      if (m > 0)
        push_cells(DEEP_INPUTS[m], DEEP_OUTPUTS[m], 5, 1);
    end
    wait_notices_sent();
    while ((abs_slot + 2) % 16 != 0)
      wait_slots(1);
    bp_force = '0;
    wait_slots(1);
    for (int m = 0; m < 8; m++)
      if (model.join_iteration[DEEP_OUTPUTS[m]] != m + 1)
        fail($sformatf("deep match: output %0d joined in iteration %0d, expected %0d",
                       DEEP_OUTPUTS[m], model.join_iteration[DEEP_OUTPUTS[m]], m + 1));
    drain('1, 100);

    // Grant pointer of output 5 stays on input 2 while its group holds more than one cell
    bp_force[5] = 1'b1;
    push_cells(2, 5, 5, 10);
    push_cells(3, 5, 5, 3);
    push_cells(4, 5, 5, 3);
    wait_notices_sent();
    watch_output = 5;
    watch_input  = 2;
    longest_run  = 0;
    bp_force[5]  = 1'b0;
    drain('1, 100);
    if (longest_run < 9)
      fail($sformatf("output 5 served input 2 for %0d slots in a row, expected at least 9", longest_run));

    // Starvation case. One cell from input 15 leaves output 1's grant pointer
    // on input 0. Q(0,1) then holds five cells behind backpressure while input
    // 0 takes an output 0 cell in every even slot, so its accept pointer stays
    // at output 0. Output 1 opens in an even slot, and input 1's cells for it
    // are counted from the odd slot after.
    push_cells(15, 1, 5, 1);
    drain('1, 50);
    bp_force[1] = 1'b1;
    push_cells(0, 1, 5, 5);
    wait_notices_sent();
    starvation_even = 1'b1;
    wait_slots(6);
    while (abs_slot % 2 == 1)
      wait_slots(1);
    starvation_odd = 1'b1;
    wait_slots(1);
    watch_output      = 1;
    watch_input       = 0;
    odd_slot_service  = 0;
    even_slot_service = 0;
    bp_force[1]       = 1'b0;
    wait_slots(40);
    starvation_even = 1'b0;
    starvation_odd  = 1'b0;
    if (odd_slot_service + even_slot_service < 5)
      fail($sformatf("Q(0,1) matched %0d times in 40 slots, expected all 5 cells",
                     odd_slot_service + even_slot_service));
    $display("starvation case: Q(0,1) matched in %0d odd and %0d even slots", odd_slot_service, even_slot_service);
    watch_output = -1;
    drain('1, 200);

    // Every pair holds one cell of one class ahead of five of the next, and
    // all drain together. Each class of each pair takes its grant pointer
    // through every level with a dequeue of the last slot still pending,
    // after the older class of the pair has been written back empty.
    for (int round = 0; round < CLASSES; round++) begin
      bp_force = '1;
      for (int n = 0; n < PORTS; n++)
        for (int i = 0; i < PORTS; i++) begin
          int j = (i + n) % PORTS;
          push_cells(i, j, (i + j + round + 5) % CLASSES, 1);
          push_cells(i, j, (i + j + round) % CLASSES, 5);
        end
      wait_notices_sent();
      bp_force = '0;
      drain('1, 400);
    end
  endtask

  task automatic run_pending();
    bring_up('1);

    // Last two cells of Q(0,4,0) in consecutive slots, with enqueues on count bank 0
    bp_force[4] = 1'b1;
    push_cells(0, 4, 0, 2);
    wait_notices_sent();
    bp_force[4] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      push_notice(0, 4, 1, abs_slot + n);
      push_notice(1, 4, 0, abs_slot + n);
    end
    wait_slots(12);
    drain('1, 100);

    // Four cells matched in two consecutive slots and more
    bp_force[6] = 1'b1;
    push_cells(2, 6, 3, 4);
    push_cells(3, 6, 2, 1);
    wait_notices_sent();
    bp_force[6] = 1'b0;
    drain('1, 100);

    // Mixed load with short queues
    traffic_inputs  = 16'h00FF;
    traffic_outputs = 16'h000F;
    traffic_percent = 60;
    wait_slots(200);
    traffic_outputs = '1;
    drain('1, 200);
  endtask

  // Output 7 has no credit, so every choice is by age.
  task automatic run_ack();
    bring_up('1);

    for (int latency = 2; latency <= 4; latency++) begin
      for (int i = 0; i < PORTS; i++) begin
        ack_latency_min[i] = latency;
        ack_latency_max[i] = latency;
      end
      bp_force[7] = 1'b1;
      push_cells(2, 7, 1, 1);
      push_cells(3, 7, 1, 1);
      wait_slots(12);
      push_cells(2, 7, 5, 2);
      push_cells(3, 7, 5, 2);
      wait_slots(6);
      push_cells(2, 7, 1, 2);
      push_cells(3, 7, 4, 2);
      wait_notices_sent();
      bp_force[7] = 1'b0;
      drain('1, 100);
    end
    for (int i = 0; i < PORTS; i++) begin
      ack_latency_min[i] = 1;
      ack_latency_max[i] = 2;
    end

    // An acknowledgment with head 0 leaves the AF4 stamp behind. The next AF4
    // enqueue must replace it, or AF4 wins against an older BE head.
    push_cells(5, 1, 4, 1);
    wait_notices_sent();
    drain('1, 50);
    bp_force[1] = 1'b1;
    push_cells(5, 1, 5, 1);
    wait_slots(8);
    push_cells(5, 1, 4, 1);
    wait_notices_sent();
    bp_force[1] = 1'b0;
    drain('1, 50);

    // Random latencies, some beyond the bound
    for (int i = 0; i < PORTS; i++) begin
      ack_latency_min[i] = 1;
      ack_latency_max[i] = 6;
    end
    traffic_inputs  = '1;
    traffic_percent = 60;
    wait_slots(200);
    drain('1, 200);
  endtask

  // Every input holds old heads on output i + 7 behind backpressure until
  // their wait modulo 1,024 is 3, against a young head of age 7. Each old
  // class has one cell, aged in place by the scrub, and class i mod 5 of the
  // old set has a second, aged only by the full wait at its acknowledgment.
  // Even inputs take EF to AF4 as old classes and BE as the young one, odd
  // inputs AF1 to BE and EF. Old heads must all go before the young one.
  task automatic run_longwait();
    int arrival = 1 << 30;
    int choice;
    int expected [PORTS][$];
    bring_up('1);
    bp_force = '1;
    for (int i = 0; i < PORTS; i++) begin
      int first_old = (i % 2 == 0) ? 0 : 1;
      for (int c = first_old; c < first_old + 5; c++) begin
        int copies = (c - first_old == i % 5) ? 2 : 1;
        push_cells(i, (i + 7) % PORTS, c, copies);
        repeat (copies)
          expected[i].push_back(c);
      end
      expected[i].push_back((i % 2 == 0) ? 5 : 0);
    end
    wait_notices_sent();
    for (int i = 0; i < PORTS; i++)
      if (cells[cell_index(i, (i + 7) % PORTS, (i % 2 == 0) ? 0 : 1)][0] < arrival)
        arrival = cells[cell_index(i, (i + 7) % PORTS, (i % 2 == 0) ? 0 : 1)][0];
    choice = arrival + 1024 + 3;
    wait_slots(choice - 7 - abs_slot);
    for (int i = 0; i < PORTS; i++)
      push_cells(i, (i + 7) % PORTS, (i % 2 == 0) ? 5 : 0, 1);
    wait_slots(choice - 2 - abs_slot);
    for (int i = 0; i < PORTS; i++)
      served_classes[i].delete();
    bp_force = '0;
    drain('1, 100);
    for (int i = 0; i < PORTS; i++)
      if (served_classes[i] != expected[i])
        fail($sformatf("input %0d service order %p, expected %p", i, served_classes[i], expected[i]));

    // Fresh heads of all six classes, one slot apart and all younger than
    // the saturated age, must leave oldest first. Two rounds on each output
    // put every class of every pair behind an older one at least once.
    for (int round = 0; round < 2 * PORTS; round++) begin
      int first = 3 * (round % 2);
      bp_force = '1;
      for (int i = 0; i < PORTS; i++) begin
        expected[i].delete();
        served_classes[i].delete();
        for (int n = 0; n < CLASSES; n++) begin
          push_cells(i, (i + 7 + round / 2) % PORTS, (i + first + n) % CLASSES, 1);
          expected[i].push_back((i + first + n) % CLASSES);
        end
      end
      wait_notices_sent();
      bp_force = '0;
      drain('1, 100);
      for (int i = 0; i < PORTS; i++)
        if (served_classes[i] != expected[i])
          fail($sformatf("input %0d fresh heads served as %p, expected %p", i, served_classes[i], expected[i]));
    end

    aged_in_place_every_pair();
  endtask

  // Every pair of inputs 0 to 7 holds an old head of class (i + j) mod 5 and
  // a BE head 512 slots younger, both ageing in place behind backpressure.
  // Each output is then opened alone for 16 slots, in which its grant pointer
  // serves the eight inputs in turn, two slots each. Arrivals are planned from
  // the pointer, so that every old head is chosen at a wait of 1,031 slots,
  // 7 modulo 1,024. Only the aged flag set by the scrub then makes it the
  // older head, and the BE head goes first if the flag is missing.
  localparam int OPEN_SLOTS   = 16;
  localparam int PLANNED_WAIT = 1024 + 7;

  task automatic aged_in_place_every_pair();
    int first_open;
    int arrival [GROUP_PORTS][PORTS];
    bp_force   = '1;
    first_open = abs_slot + PLANNED_WAIT + 10;
    for (int j = 0; j < PORTS; j++) begin
      int rank = 0;
      for (int step = 0; step < PORTS; step++) begin
        int i = (model.grant_ptr[j] + step) % PORTS;
        if (i < GROUP_PORTS) begin
          arrival[i][j] = first_open + OPEN_SLOTS * j + 2 * rank + 1 - PLANNED_WAIT;
          rank++;
        end
      end
    end
    for (int i = 0; i < GROUP_PORTS; i++) begin
      for (int j = 0; j < PORTS; j++)
        push_notice(i, j, (i + j) % CREDIT_CLASSES, arrival[i][j]);
      for (int j = 0; j < PORTS; j++)
        push_notice(i, j, CLASSES - 1, arrival[i][j] + 512);
    end

    for (int n = 0; n < PORTS * PORTS; n++) begin
      pair_classes[n].delete();
      pair_waits[n].delete();
    end
    pair_watch = 1'b1;
    for (int j = 0; j < PORTS; j++) begin
      while (abs_slot < first_open + OPEN_SLOTS * j - 1)
        @(posedge core_clk);
      bp_force = ~(PORTS'(1) << j);
    end
    while (abs_slot < first_open + OPEN_SLOTS * PORTS - 1)
      @(posedge core_clk);
    bp_force = '0;
    drain('1, 100);
    pair_watch = 1'b0;

    for (int i = 0; i < GROUP_PORTS; i++)
      for (int j = 0; j < PORTS; j++) begin
        int n = i * PORTS + j;
        if (pair_classes[n].size() != 2 || pair_classes[n][0] != (i + j) % CREDIT_CLASSES
            || pair_waits[n][0] != PLANNED_WAIT)
          fail($sformatf("pair (%0d, %0d) served classes %p at waits %p, expected class %0d first at %0d",
                         i, j, pair_classes[n], pair_waits[n], (i + j) % CREDIT_CLASSES, PLANNED_WAIT));
      end
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    logic        error;

    // Reset from the pin in test mode, released for one cycle, then again
    // through the synchroniser
    push_pin_step(1'b0, 1'b0);
    push_pin_step(1'b0, 1'b1);
    push_pin_step(1'b0, 1'b1);
    push_pin_step(1'b1, 1'b1);
    push_pin_step(1'b0, 1'b1);
    push_pin_step(1'b0, 1'b0);
    core_reset_hold = 8;
    while (pin_script.size() > 0 || core_reset_hold > 0)
      @(posedge core_clk);
    wait_phase();

    bring_up('1);
    traffic_inputs  = '1;
    traffic_percent = 80;
    wait_slots(100);

    // Reset in mid-traffic, with a register read opened inside it
    for (int i = 0; i < PORTS; i++)
      push_notice(i, random_output(), random_class(), 0);
    core_reset_hold = 40;
    wait_cycles(2);
    fork
      begin
        reg_access(1'b0, ADDR_ID, 32'h0, read_data, error);
        if (read_data !== ID_VALUE || error !== 1'b0)
          fail($sformatf("ID read across the core reset gave %h error %b", read_data, error));
      end
      begin
        while (core_reset_hold > 0 || !core_rst_n) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1 && !core_rst_n)
            fail("reg_ack during core reset");
        end
      end
    join
    wait_phase();
    traffic_inputs = '0;

    // Core state is back at its reset values, the rate table is kept
    reg_read_expect(ADDR_CTRL, CTRL_RESET | CTRL_CLAMP);
    reg_read_expect(ADDR_FRAME, 64);
    read_slot_register();
    read_credit(2, 0);
    power_up_high();
    traffic_inputs = '1;
    wait_slots(150);
    read_credit(0, 0);
    drain('1, 200);
  endtask

  // Scan capture with traffic. test_mode rises and falls only while
  // core_rst_n is low, and between the two resets the core runs in test mode
  // with every clock gate open. Refills there change buckets, since EF and
  // AF2 of every output have rate and burst 5.
  localparam int TEST_MODE_SLOTS = 40;

  task automatic run_test_mode_traffic();
    realtime start;
    bring_up('1);
    traffic_inputs  = '1;
    traffic_percent = 50;
    wait_slots(40);

    // Core reset, test mode raised inside it
    for (int n = 0; n < 8; n++)
      push_pin_step(1'b0, n >= 4);
    while (pin_script.size() > 0)
      @(posedge core_clk);

    // Test mode out of reset, half load on inputs 0 to 7
    traffic_inputs = 16'h00FF;
    for (int i = GROUP_PORTS; i < PORTS; i++)
      push_notice(i, random_output(), random_class(), 0);
    test_notices  = 0;
    test_acks     = 0;
    test_commands = 0;
    start         = $realtime;
    wait_cycles(SLOT_CYCLES * TEST_MODE_SLOTS);
    $display("test mode from %0.3f ns: %0d notices, %0d commands answered, %0d acknowledgments accepted in %0d slots",
             start, test_notices, test_commands, test_acks, TEST_MODE_SLOTS);
    if (test_notices == 0)
      fail("no notice accepted on inputs 0 to 7 in test mode");

    // Core reset, test mode lowered inside it
    for (int n = 0; n < 16; n++)
      push_pin_step(1'b0, n < 8);
    while (pin_script.size() > 0)
      @(posedge core_clk);
    wait_phase();

    // Functional again, inputs 8 to 15 still holding their notices
    reg_read_expect(ADDR_CTRL, CTRL_RESET | CTRL_CLAMP);
    read_credit(0, 0);
    power_up_high();
    traffic_inputs = '1;
    wait_slots(100);
    read_credit(0, 0);
    read_credit(9, 2);
    drain('1, 200);
  endtask

  task automatic run_reg_reset();
    int guard;
    bring_up('1);
    traffic_inputs  = '1;
    traffic_percent = 80;
    wait_slots(50);

    // Reset with a request open, which stays offered through it
    @(negedge reg_clk);
    wait_request_low();
    reg_write = 1'b0;
    reg_addr  = ADDR_ID;
    reg_req   = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    guard = 0;
    while (reg_ack !== 1'b1 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE || reg_error !== 1'b0)
      fail($sformatf("request held across the register reset: ack %b data %h error %b", reg_ack, reg_rdata, reg_error));
    reg_req = 1'b0;
    while (reg_ack === 1'b1 && guard < 800) begin
      @(negedge reg_clk);
      guard++;
    end
    wait_slots(20);

    // Request first offered in the reset cycle
    @(negedge reg_clk);
    wait_request_low();
    reg_rst_n = 1'b0;
    reg_addr  = ADDR_CTRL;
    reg_req   = 1'b1;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    guard = 0;
    while (reg_ack !== 1'b1 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== 32'(model.read_ctrl()) || reg_error !== 1'b0)
      fail($sformatf("request offered in the reset cycle: ack %b data %h error %b", reg_ack, reg_rdata, reg_error));
    reg_req = 1'b0;
    while (reg_ack === 1'b1 && guard < 800) begin
      @(negedge reg_clk);
      guard++;
    end

    // Scheduling went on untouched
    read_slot_register();
    reg_read_expect(ADDR_FRAME, 64);
    wait_slots(100);
    read_credit(5, 1);
    drain('1, 200);
  endtask

  task automatic run_power();
    bring_up('1);
    traffic_inputs  = '1;
    traffic_percent = 70;
    wait_slots(100);

    // Power-down with inputs 0 to 7 busy
    drain(16'hFF00, 200);
    traffic_inputs = 16'h00FF;
    write_ctrl_masked(0);
    wait_slots(2);
    reg_write_checked(ADDR_CTRL, CTRL_CLAMP);
    clamp_check = 1'b1;
    push_notice(8, 3, 5, 0);
    reg_write_checked(ADDR_CTRL, CTRL_CLAMP | CTRL_RESET);
    wait_slots(40);

    // Power-up, with channel 8 holding its notice throughout
    reg_write_checked(ADDR_CTRL, CTRL_CLAMP);
    wait_cycles(16);
    clamp_check = 1'b0;
    reg_write_checked(ADDR_CTRL, 0);
    wait_slots(6);
    write_ctrl_masked(CTRL_ENABLE);

    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++)
        served[i][j] = 0;
    traffic_inputs = '1;
    wait_slots(150);
    drain('1, 200);
    for (int i = GROUP_PORTS; i < PORTS; i++) begin
      int total = 0;
      for (int j = 0; j < PORTS; j++)
        total += served[i][j];
      if (total == 0)
        fail($sformatf("input %0d passed no traffic after power-up", i));
    end

    // Group reset alone with the clamp open, inputs 0 to 7 busy. Its first
    // edge meets an enqueue count write of input 8 (edge E1) and then one of
    // input 10 (edge E3). The availability bits load there with the write in
    // flight, and the matcher checks at the next edge that they stay ordered.
    traffic_inputs = 16'h00FF;
    write_ctrl_masked(0);
    high_reset_on_enqueue(8, 3);
    high_reset_on_enqueue(10, 11);
    write_ctrl_masked(CTRL_ENABLE);
    traffic_inputs = '1;
    wait_slots(50);
    drain('1, 200);
  endtask

  // Every CTRL value, with the group reset asserted and released while the
  // clamp is open, and the clamp traded for the reset in one write
  localparam int CTRL_SEQUENCE [11] = '{4, 0, 5, 1, 6, 2, 5, 3, 4, 7, 0};

  task automatic run_regs();
    logic [31:0] read_data;
    logic        error;

    // Reset values
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_read_expect(ADDR_CTRL, CTRL_RESET | CTRL_CLAMP);
    reg_read_expect(ADDR_FRAME, 64);
    reg_read_expect(ADDR_BIST_CTRL, 0);
    reg_read_expect(ADDR_BIST_STATUS, 0);
    read_slot_register();

    // Control and frame
    bring_up('1);
    reg_read_expect(ADDR_CTRL, CTRL_ENABLE);
    ctrl_port_check = 1'b1;
    foreach (CTRL_SEQUENCE[n]) begin
      reg_write_checked(ADDR_CTRL, CTRL_SEQUENCE[n]);
      reg_read_expect(ADDR_CTRL, CTRL_SEQUENCE[n]);
    end
    ctrl_port_check = 1'b0;
    power_up_high();
    reg_read_expect(ADDR_CTRL, CTRL_ENABLE);
    while (model.frame_pos > 4)
      wait_slots(1);
    reg_write_checked(ADDR_FRAME, 32'hFFFF_0030);
    reg_read_expect(ADDR_FRAME, 32'h30);
    while (model.frame_pos > 4)
      wait_slots(1);
    reg_write_checked(ADDR_FRAME, 64);
    reg_read_expect(ADDR_FRAME, 64);
    reg_write_checked(ADDR_BIST_CTRL, 0);
    reg_read_expect(ADDR_BIST_CTRL, 0);
    reg_read_expect(ADDR_BIST_STATUS, 0);

    // Credits
    for (int j = 0; j < PORTS; j++)
      read_credit(j, j % CREDIT_CLASSES);

    // Errors leave everything unchanged
    reg_expect_error(1'b0, 12'h018, 0);
    reg_expect_error(1'b0, 12'h100, 0);
    reg_expect_error(1'b0, 12'h1FC, 0);
    reg_expect_error(1'b0, 12'h600, 0);
    reg_expect_error(1'b0, 12'hFFC, 0);
    reg_expect_error(1'b1, 12'h01C, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, 12'h800, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, ADDR_ID, 32'h0);
    reg_expect_error(1'b1, ADDR_SLOT, 32'h0);
    reg_expect_error(1'b1, ADDR_BIST_STATUS, 32'h7);
    reg_expect_error(1'b1, ADDR_CREDIT + 12'h20, 32'h1234);
    reg_expect_error(1'b0, ADDR_CREDIT + 12'(4 * 5), 0);
    reg_expect_error(1'b0, ADDR_CREDIT + 12'(4 * (8 * 15 + 7)), 0);
    reg_expect_error(1'b0, 12'h001, 0);
    reg_expect_error(1'b0, 12'h002, 0);
    reg_expect_error(1'b0, 12'h003, 0);
    reg_expect_error(1'b1, ADDR_CTRL + 12'h1, 32'h0);
    reg_expect_error(1'b1, ADDR_FRAME + 12'h2, 32'h5);
    reg_expect_error(1'b1, ADDR_RATE + 12'h3, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_read_expect(ADDR_CTRL, CTRL_ENABLE);
    reg_read_expect(ADDR_FRAME, 64);
    reg_read_expect(ADDR_RATE, 32'(model.rate_word[0]));
    read_credit(1, 0);
    read_slot_register();

    // Requests held for a while after their acknowledgment
    reg_hold_cycles = 8;
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_write_checked(ADDR_FRAME, 64);
    reg_expect_error(1'b1, ADDR_SLOT, 32'h0);
    read_credit(2, 1);
    reg_read_expect(ADDR_RATE + 12'h08, 32'(model.rate_word[2]));
    reg_hold_cycles = 0;

    // Every rate word holds its own pattern, and buckets are not compared after this
    rate_check = 1'b0;
    for (int w = 0; w < 128; w++)
      reg_write_checked(ADDR_RATE + 12'(4 * w), {16'(w * 3 + 1), 16'(w ^ 16'hA5C3)});
    for (int w = 0; w < 128; w++)
      reg_read_expect(ADDR_RATE + 12'(4 * w), {16'(w * 3 + 1), 16'(w ^ 16'hA5C3)});
    reg_write_checked(ADDR_RATE + 12'h1FC, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_RATE + 12'h1FC, 32'hFFFF_FFFF);
    reg_write_checked(ADDR_RATE + 12'h1FC, 32'h0);
    reg_read_expect(ADDR_RATE + 12'h1FC, 32'h0);
    read_slot_register();
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic        error;
    int          polls = 0;
    bit          done  = 1'b0;
    bit          busy_seen = 1'b0;
    longint      landing;
    longint      landing_again;
    real         phase;

    power_up_high();
    reg_read_expect(ADDR_BIST_STATUS, 0);

    // Landing edge at one request phase, from the clamp, and the start at that phase
    wait_request_phase(1'b0, 0.0);
    clamp_landing(CTRL_ENABLE | CTRL_CLAMP, landing);
    phase = request_phase;
    wait_request_phase(1'b1, phase);
    clamp_landing(CTRL_ENABLE, landing_again);
    if (landing_again != landing)
      fail($sformatf("CTRL writes at one request phase landed %0d and %0d cycles after it", landing, landing_again));
    wait_request_phase(1'b1, phase);

    bist_watch   = 1'b1;
    bist_dropped = 1'b0;
    bist_landing = landing;
    reg_write_checked(ADDR_BIST_CTRL, 1);
    while (!done && polls < 100) begin
      reg_access(1'b0, ADDR_BIST_STATUS, 32'h0, status, error);
      polls++;
      if (error !== 1'b0)
        fail("BIST_STATUS read gave an error");
      if (status[0] === 1'b1)
        busy_seen = 1'b1;
      if (status[0] === 1'b0 && status[1] === 1'b1)
        done = 1'b1;
    end
    bist_landing = -1;
    if (!busy_seen)
      fail("BIST_STATUS never showed busy");
    if (!bist_dropped || bist_watch)
      fail($sformatf("ingress readies around the memory test: fell %b, rose %b", bist_dropped, !bist_watch));
    if (!done)
      fail($sformatf("memory test not done after %0d polls (status %h)", polls, status));
    if (status[2] !== 1'b0 || status[28:16] !== '0)
      fail($sformatf("memory test failed (status %h)", status));
    $display("memory test done after %0d polls, status %h", polls, status);
    reg_read_expect(ADDR_RATE + 12'h04, 0);

    // Traffic after the rate table is written again
    write_rates('1);
    wait_credits_defined('1);
    traffic_inputs  = '1;
    traffic_percent = 70;
    wait_slots(150);
    drain('1, 200);
  endtask

  // Output 0 has two EF credits a frame, and input 0 holds six EF and six BE
  // cells for it, all older than the saturated age. Input 0 is matched with
  // output 0 in slots s - 3 to s - 1 and answers every command in its cycle
  // 6, a cycle past the bound. Each answer is still held when the next
  // command leaves, so it must not clear that command's entry. In slot s EF is
  // out of credit and still outstanding, so it counts with age 0 and BE wins.
  task automatic run_late_ack_twice();
    int first_older;
    int opened;
    bring_up('1);
    set_frame(16);

    bp_force[0] = 1'b1;
    push_cells(0, 0, 0, 6);
    push_cells(0, 0, 5, 6);
    wait_notices_sent();
    wait_slots(AGE_MAX + 2);

    // The frame's refill of output 0 must not fall in slots s - 3 to s - 1.
    ack_latency_min[0] = 3;
    ack_latency_max[0] = 3;
    while (model.frame_pos < 2 || model.frame_pos > 10)
      wait_slots(1);
    served_classes[0].delete();
    first_older = older_acks;
    opened      = abs_slot;
    bp_force[0] = 1'b0;
    wait_slots(3);
    bp_force[0] = 1'b1;
    wait_slots(6);
    ack_latency_min[0] = 1;
    ack_latency_max[0] = 2;

    if (served_classes[0].size() != 3 || served_classes[0][0] != 0 || served_classes[0][1] != 0)
      fail($sformatf("input 0 served classes %p in slots %0d to %0d, expected EF twice by credit and then one more",
                     served_classes[0], opened + 2, opened + 4));
    else if (served_classes[0][2] != CLASSES - 1)
      fail($sformatf("slot %0d: input 0 chose class %0d with EF out of credit and its acknowledgment not yet written, expected BE",
                     opened + 4, served_classes[0][2]));
    if (older_acks - first_older != 2)
      fail($sformatf("%0d acknowledgments of input 0 were held past the next command, expected 2",
                     older_acks - first_older));
    $display("late acknowledgments: input 0 served %p from slot %0d", served_classes[0], opened + 2);
    bp_force[0] = 1'b0;
    drain('1, 100);
  endtask

  // Inputs 0 to 7 are matched once with outputs 8 to 15, which leaves the
  // grant pointers of those outputs on them and their accept pointers on
  // those outputs. With every queue then backlogged and refilled as it
  // drains, iteration 1 makes the same eight pairs in every slot, and the
  // later iterations must find the other eight.
  localparam int FULL_SLOTS = 320;

  task automatic run_fullload();
    bring_up('1);

    bp_force = '1;
    for (int i = 0; i < GROUP_PORTS; i++)
      push_cells(i, i + GROUP_PORTS, random_class(), 5);
    wait_notices_sent();
    bp_force = '0;
    wait_slots(1);
    bp_force = '1;
    wait_slots(4);
    for (int i = 0; i < GROUP_PORTS; i++)
      if (model.grant_ptr[i + GROUP_PORTS] != i || model.accept_ptr[i] != i + GROUP_PORTS)
        fail($sformatf("after the first match g(%0d) = %0d and a(%0d) = %0d, expected %0d and %0d",
                       i + GROUP_PORTS, model.grant_ptr[i + GROUP_PORTS], i, model.accept_ptr[i],
                       i, i + GROUP_PORTS));

    // Five cells in each of the 256 queues
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) begin
        int held = 0;
        for (int c = 0; c < CLASSES; c++)
          held += cells[cell_index(i, j, c)].size();
        push_cells(i, j, random_class(), 5 - held);
      end
    wait_notices_sent();

    closed_loop = 1'b1;
    bp_force    = '0;
    wait_slots(4);
    full_match_slots  = 0;
    short_match_slots = 0;
    figure_cells      = 0;
    figure_start      = abs_slot;
    figure_end        = abs_slot + FULL_SLOTS;
    pair_count_watch  = 1'b1;
    wait_slots(FULL_SLOTS);
    pair_count_watch = 1'b0;
    wait_slots(2);
    $display("full load: %0d of %0d matches with 16 pairs, %0.3f cells per slot",
             full_match_slots, full_match_slots + short_match_slots,
             real'(figure_cells) / real'(figure_end - figure_start));
    if (full_match_slots + short_match_slots < FULL_SLOTS)
      fail($sformatf("only %0d matches counted, expected %0d", full_match_slots + short_match_slots, FULL_SLOTS));
    drain('1, 200);
  endtask

  // Write seen at the rising reg_clk edge of its reg_ack. The host lowers
  // reg_req 1.5 ns after that edge, and core_rst_n falls delay_ns later, for
  // two or three core cycles. The core reset rises at a drive point, as the
  // bench's count of cycles after the release expects.
  task automatic write_then_core_reset(input logic [11:0] address, input logic [31:0] data, input real delay_ns);
    int guard = 0;
    @(negedge reg_clk);
    wait_request_low();
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do begin
      @(posedge reg_clk);
      #0.001;
      guard++;
    end while (reg_ack !== 1'b1 && guard < 400);
    if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
      fail($sformatf("write of %h to %h: ack %b error %b", data, address, reg_ack, reg_error));
      return;
    end
    model_write(address, data);
    #(1.5 - 0.001);
    reg_req = 1'b0;
    #(delay_ns);
    core_reset_hold = 2;
    core_rst_n      = 1'b0;
  endtask

  // Case A. A CTRL write of its present value, a FRAME write and a memory
  // test start, each done before a core reset, are never made again.
  localparam int AFTER_ACK_STEPS = 11;

  task automatic run_reg_core_reset_after_ack();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rate;
    int          failed [3] = '{0, 0, 0};
    reset_ack_watch = 1'b1;
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < AFTER_ACK_STEPS; step++) begin
        real delay_ns = 0.5 * step;
        int  errors_before;
        power_up_high();
        errors_before = errors;
        if (kind == 0) begin
          address = ADDR_CTRL;
          data    = CTRL_ENABLE;
        end else if (kind == 1) begin
          address = ADDR_FRAME;
          data    = 32'd48 + step;
        end else begin
          address = ADDR_BIST_CTRL;
          data    = 32'd1;
        end
        fail_context = $sformatf(" (write of %0h to %h, core reset %0.1f ns after reg_req fell)", data, address, delay_ns);
        write_then_core_reset(address, data, delay_ns);
        wait (in_reset);
        idle_ready_check = 1'b1;
        wait (core_rst_n === 1'b1);

        // The rate word that software loads after the reset
        if (kind == 2) begin
          rate = {16'(step + 1), 16'h00A5};
          reg_write_checked(ADDR_RATE + 12'h1FC, rate);
          reg_read_expect(ADDR_BIST_STATUS, 0);
          wait_cycles(1400);
          reg_read_expect(ADDR_RATE + 12'h1FC, rate);

          // The interrupted test leaves the rate table unknown.
          for (int w = 0; w < RATE_WORDS - 1; w++)
            model.rate_known[w] = 1'b0;
        end

        reg_read_expect(ADDR_CTRL, CTRL_RESET | CTRL_CLAMP);
        reg_read_expect(ADDR_FRAME, 64);
        reg_read_expect(ADDR_BIST_STATUS, 0);
        wait_phase();
        idle_ready_check = 1'b0;
        if (errors > errors_before)
          failed[kind]++;
      end
    fail_context    = "";
    reset_ack_watch = 1'b0;
    $display("core reset after reg_ack: reset 0 to %0.1f ns after reg_req fell, failed tries CTRL %0d of %0d, FRAME %0d of %0d, BIST_CTRL %0d of %0d",
             0.5 * (AFTER_ACK_STEPS - 1), failed[0], AFTER_ACK_STEPS, failed[1], AFTER_ACK_STEPS,
             failed[2], AFTER_ACK_STEPS);
  endtask

  // Waits for the falling edge of reg_clk after next, having stretched the
  // low half before it so that this edge comes phase_ps after a rising edge
  // of core_clk.
  task automatic align_reg_clk(input int phase_ps);
    longint period_ps = longint'(period_ns * 1000.0 + 0.5);
    longint rise_ps;
    longint edge_ps;
    longint stretch_ps;
    @(posedge reg_clk);
    rise_ps = longint'($realtime * 1000.0 + 0.5);
    #0.5;
    edge_ps    = longint'(edge_time * 1000.0 + 0.5);
    stretch_ps = (phase_ps - (rise_ps + longint'(REG_PERIOD_NS * 1500.0) - edge_ps)) % period_ps;
    if (stretch_ps < 0)
      stretch_ps += period_ps;
    reg_stretch_ns = real'(stretch_ps) / 1000.0;
    @(negedge reg_clk);
    @(negedge reg_clk);
  endtask

  // One access with a core reset of three core cycles falling delay_ns after
  // reg_req rises. The host lowers reg_req 1.5 ns after reg_ack rises.
  task automatic access_with_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input real delay_ns, output bit reset_first, output logic [31:0] read_data,
                                        output real ack_ns);
    realtime request_time = $realtime;
    realtime reset_time   = 0.0;
    realtime ack_time     = 0.0;
    bit      acknowledged = 1'b0;
    int      guard        = 0;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    read_data = 'x;
    fork
      begin
        #(delay_ns);
        core_reset_hold = 3;
        core_rst_n      = 1'b0;
        reset_time      = $realtime;
      end
      begin
        do begin
          @(posedge reg_clk);
          #0.001;
          guard++;
        end while (reg_ack !== 1'b1 && guard < 400);
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
          ack_time     = ack_rise_time;
          read_data    = reg_rdata;
          if (reg_error !== 1'b0)
            fail($sformatf("access to %h across a core reset gave an error", address));
          if (write)
            model_write(address, data);
        end
        #(1.5 - 0.001);
        reg_req = 1'b0;
      end
    join
    if (!acknowledged)
      fail($sformatf("no reg_ack for the access to %h", address));
    wait (core_rst_n === 1'b1 && core_reset_hold == 0);
    guard = 0;
    while (reg_ack !== 1'b0 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    reset_first = reset_time < ack_time;
    ack_ns      = ack_time - request_time;
  endtask

  // Case B. A CTRL read and a FRAME write meet a core reset falling at
  // times swept in 600 ps steps from reg_req, at two phases of reg_clk
  // against core_clk. Offsets of 50 ps and phases on a 24 ps grid keep every
  // reset edge off every clock edge.
  localparam int REQUEST_PHASES_PS [2] = '{120, 696};
  localparam int BEFORE_ACK_STEPS      = 90;

  task automatic run_reg_core_reset_before_ack();
    reset_ack_watch = 1'b1;
    foreach (REQUEST_PHASES_PS[p])
      for (int kind = 0; kind < 2; kind++) begin
        string access;
        int    tries      = 0;
        int    reset_open = 0;
        int    failed     = 0;
        int    tail       = 0;
        real   ack_min    = 1.0e9;
        real   ack_max    = 0.0;
        if (kind == 0)
          access = "CTRL read";
        else
          access = "FRAME write";
        for (int step = 0; step < BEFORE_ACK_STEPS && tail < 2; step++) begin
          real         delay_ns = 0.05 + 0.6 * step;
          bit          reset_first;
          logic [31:0] read_data;
          real         ack_ns;
          logic [31:0] frame = 32'd16 + 32'(step % 48);
          int          errors_before = errors;
          fail_context = $sformatf(" (%s, core reset %0.2f ns after reg_req, phase %0d ps)",
                                   access, delay_ns, REQUEST_PHASES_PS[p]);
          if (kind == 0)
            reg_write_checked(ADDR_CTRL, CTRL_ENABLE);
          wait_request_low();
          align_reg_clk(REQUEST_PHASES_PS[p]);
          if (kind == 0)
            access_with_core_reset(1'b0, ADDR_CTRL, 32'h0, delay_ns, reset_first, read_data, ack_ns);
          else
            access_with_core_reset(1'b1, ADDR_FRAME, frame, delay_ns, reset_first, read_data, ack_ns);
          tries++;
          if (reset_first) begin
            reset_open++;
          end else begin
            ack_min = (ack_ns < ack_min) ? ack_ns : ack_min;
            ack_max = (ack_ns > ack_max) ? ack_ns : ack_max;
            if (delay_ns > ack_ns + 1.5)
              tail++;
          end

          // The access is made once, on the reset registers when it was open
          // at the reset.
          if (kind == 0 && reset_first && read_data !== 32'(CTRL_RESET | CTRL_CLAMP))
            fail($sformatf("CTRL read with the reset before reg_ack returned %h, expected %h",
                           read_data, CTRL_RESET | CTRL_CLAMP));
          if (kind == 0 && !reset_first && read_data !== 32'(CTRL_ENABLE))
            fail($sformatf("CTRL read with the reset after reg_ack returned %h, expected %h",
                           read_data, CTRL_ENABLE));
          if (kind == 1)
            reg_read_expect(ADDR_FRAME, reset_first ? frame : 64);
          if (errors > errors_before)
            failed++;
        end
        fail_context = "";
        if (tail < 2)
          fail($sformatf("the reset sweep did not pass the end of the %s access at phase %0d ps",
                         access, REQUEST_PHASES_PS[p]));
        $display("core reset before reg_ack: %s at phase %0d ps, %0d tries, reset before reg_ack in %0d, reg_ack %0.1f to %0.1f ns after reg_req otherwise, %0d tries failed",
                 access, REQUEST_PHASES_PS[p], tries, reset_open, ack_min, ack_max, failed);
      end
    reset_ack_watch = 1'b0;
  endtask

  // Write from a host timed on reg_clk. reg_ack rises after edge A and the
  // host sees it at edge A+1, then holds every input through edge
  // A+last_held and lowers reg_req 1.5 ns later. A reset_ns of 0 or more
  // lowers core_rst_n that long after edge A+1, for two core cycles. The task
  // starts and returns at drive points, the latter after the first edge that
  // shows reg_ack low.
  task automatic host_write(input logic [11:0] address, input logic [31:0] data,
                            input int last_held, input real reset_ns);
    int guard = 0;
    while (!request_low_sampled)
      host_step();
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do begin
      @(posedge reg_clk);
      #0.001;
      guard++;
    end while (ack_at_edge !== 1'b1 && guard < 400);
    if (ack_at_edge !== 1'b1 || reg_error !== 1'b0)
      fail($sformatf("write of %h to %h: ack %b error %b", data, address, ack_at_edge, reg_error));
    else
      model_write(address, data);

    // Held past the acknowledgment. Once the core is out of reset again,
    // reg_ack is back with the result of the completed write.
    fork
      if (reset_ns >= 0.0) begin
        #(reset_ns - 0.001);
        core_reset_hold = 2;
        core_rst_n      = 1'b0;
      end
      begin
        #(1.5 - 0.001);
        for (int held = 1; held < last_held; held++) begin
          host_step();
          if (core_rst_n === 1'b1 && core_high_edges >= 2 && reg_edges_released >= 2
              && (reg_ack !== 1'b1 || reg_rdata !== 32'h0 || reg_error !== 1'b0))
            fail($sformatf("write to %h held to edge A+%0d: ack %b data %h error %b after the core reset",
                           address, held + 1, reg_ack, reg_rdata, reg_error));
        end
        reg_req = 1'b0;
      end
    join

    guard = 0;
    do begin
      host_step();
      guard++;
    end while (ack_at_edge !== 1'b0 && guard < 400);
    if (ack_at_edge !== 1'b0)
      fail($sformatf("reg_ack stuck high after the write to %h", address));
  endtask

  // A CTRL write of its present value, held past its acknowledgment across a
  // core reset, is never made again. The host holds reg_req through edge A+2
  // to A+8 in turn, and the reset falls at five points of the cycle after A+1.
  localparam real HELD_RESET_NS [5] = '{0.3, 2.4, 4.5, 6.6, 8.7};

  task automatic run_reg_held_after_ack();
    int failed = 0;
    int tries  = 0;
    reset_ack_watch = 1'b1;
    for (int last_held = 2; last_held <= 8; last_held++)
      foreach (HELD_RESET_NS[n]) begin
        int errors_before;
        power_up_high();
        errors_before = errors;
        fail_context  = $sformatf(" (CTRL write held to edge A+%0d, core reset %0.1f ns after edge A+1)",
                                  last_held, HELD_RESET_NS[n]);
        host_step();
        fork
          host_write(ADDR_CTRL, CTRL_ENABLE, last_held, HELD_RESET_NS[n]);
          begin
            wait (in_reset);
            idle_ready_check = 1'b1;
          end
        join
        repeat (24)
          @(posedge reg_clk);
        reg_read_expect(ADDR_CTRL, CTRL_RESET | CTRL_CLAMP);
        wait_phase();
        idle_ready_check = 1'b0;
        tries++;
        if (errors > errors_before)
          failed++;
      end
    fail_context    = "";
    reset_ack_watch = 1'b0;
    $display("request held across a core reset after reg_ack: %0d tries, %0d failed", tries, failed);
  endtask

  // The next access after a CTRL write held through edge A+3 across a core
  // reset is raised as soon as the host sees reg_ack low, and is made.
  task automatic run_reg_next_after_held_ack();
    int failed = 0;
    reset_ack_watch = 1'b1;
    foreach (HELD_RESET_NS[n]) begin
      int errors_before;
      power_up_high();
      errors_before = errors;
      fail_context  = $sformatf(" (FRAME write after a CTRL write held to edge A+3, core reset %0.1f ns after edge A+1)",
                                HELD_RESET_NS[n]);
      host_step();
      fork
        host_write(ADDR_CTRL, CTRL_ENABLE, 3, HELD_RESET_NS[n]);
        begin
          wait (in_reset);
          idle_ready_check = 1'b1;
        end
      join
      host_write(ADDR_FRAME, 32'd20, 1, -1.0);
      reg_read_expect(ADDR_FRAME, 20);
      reg_read_expect(ADDR_CTRL, CTRL_RESET | CTRL_CLAMP);
      wait_phase();
      idle_ready_check = 1'b0;
      if (errors > errors_before)
        failed++;
    end
    fail_context    = "";
    reset_ack_watch = 1'b0;
    $display("next access after a request held across a core reset: %0d tries, %0d failed",
             $size(HELD_RESET_NS), failed);
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------

  // +test takes one run or several separated by commas, because the sign-off
  // allows at most twelve simulations. Each run after the first starts from
  // both resets and the bench's defaults.
  string run_list = "workload";
  int    run_slots = 0;

  function automatic void split_runs(input string list, ref string names [$]);
    int first = 0;
    names.delete();
    for (int n = 0; n <= list.len(); n++)
      if (n == list.len() || list[n] == ",") begin
        names.push_back(list.substr(first, n - 1));
        first = n + 1;
      end
  endfunction

  function automatic int run_budget(input string name);
    case (name)
      "longwait", "regs", "reg_core_reset_after_ack": return 6000;
      "reg_core_reset_before_ack":                    return 9000;
      default:                                        return 4000;
    endcase
  endfunction

  function automatic void restore_run_defaults();
    traffic_inputs      = '0;
    traffic_outputs     = '1;
    traffic_classes     = '1;
    traffic_percent     = 0;
    closed_loop         = 1'b0;
    bp_force            = '0;
    bp_percent          = 0;
    enqueue_gap_percent = 0;
    rate_check          = 1'b1;
    watch_output        = -1;
    watch_input         = -1;
    starvation_even     = 1'b0;
    starvation_odd      = 1'b0;
    clamp_check         = 1'b0;
    ctrl_port_check     = 1'b0;
    reg_hold_cycles     = 0;
    figure_start        = -1;
    figure_end          = -1;
    pair_watch          = 1'b0;
    credit_watch        = 1'b0;
    landing_watch       = 1'b0;
    bist_watch          = 1'b0;
    bist_landing        = -1;
    idle_ready_check    = 1'b0;
    reset_ack_watch     = 1'b0;
    pair_count_watch    = 1'b0;
    fail_context        = "";
    for (int i = 0; i < PORTS; i++) begin
      ack_latency_min[i] = 1;
      ack_latency_max[i] = 2;
      notices[i].delete();
      enq_active[i] = 1'b0;
    end
  endfunction

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", run_list));
    void'($value$plusargs("seed=%d", seed));
    board_reset = $test$plusargs("board_reset");
    void'($value$plusargs("reset_fall_ns=%f", reset_fall_ns));
    power_on = $test$plusargs("power_on");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int n = 0; n < run_list.len(); n++)
      random_state = random_state * 31 + run_list[n];
    if (random_state == 0)
      random_state = 1;
    split_runs(run_list, names);
    #0;

    apply_reset(1'b1);
    foreach (names[n]) begin
      if (n > 0) begin
        restore_run_defaults();
        run_slots += abs_slot;
        apply_reset(1'b0);
      end
      test_name = names[n];
      case (test_name)
        "workload":                  run_workload();
        "random":                    run_random();
        "credit":                    run_credit();
        "pointer":                   run_pointer();
        "pending":                   run_pending();
        "ack":                       run_ack();
        "longwait":                  run_longwait();
        "core_reset":                run_core_reset();
        "test_mode_traffic":         run_test_mode_traffic();
        "reg_reset":                 run_reg_reset();
        "power":                     run_power();
        "regs":                      run_regs();
        "bist":                      run_bist();
        "late_ack_twice":            run_late_ack_twice();
        "fullload":                  run_fullload();
        "reg_core_reset_after_ack":  run_reg_core_reset_after_ack();
        "reg_core_reset_before_ack": run_reg_core_reset_before_ack();
        "reg_held_after_ack":        run_reg_held_after_ack();
        "reg_next_after_held_ack":   run_reg_next_after_held_ack();
        default:                     fail($sformatf("unknown run %s", test_name));
      endcase
      $display("%s done at slot %0d, %0d errors", test_name, abs_slot, errors);
    end
    finish_run();
  end

  // Watchdog
  initial begin
    static string list = "workload";
    string        names [$];
    void'($value$plusargs("test=%s", list));
    split_runs(list, names);
    watchdog_slots = 0;
    foreach (names[n])
      watchdog_slots += run_budget(names[n]);
    #(period_ns * SLOT_CYCLES * watchdog_slots);
    fail($sformatf("watchdog after %0d slots", watchdog_slots));
    finish_run();
  end

  task automatic finish_run();
    int total = 0;
    foreach (served[i, j])
      total += served[i][j];
    $display("run %s: %0d slots, %0d dequeue commands, %0d older acknowledgments, %0d errors",
             run_list, run_slots + abs_slot, total, older_acks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
