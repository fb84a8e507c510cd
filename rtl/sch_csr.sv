// ==============================================================================
// sch_csr.sv : core-clock registers behind the register port
// ==============================================================================

module sch_csr
  import sch_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [11:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   access_error,
  input  logic                   slot_last,
  input  logic [SLOT_BITS-1:0]   slot,
  output logic                   hi_enable,
  output logic                   hi_clamp,
  output logic                   hi_reset,
  output logic [15:0]            frame_slots,
  output logic [3:0]             credit_output,
  output logic [2:0]             credit_class,
  input  logic [CREDIT_BITS-1:0] credit_level,
  output logic                   rate_start,
  output logic                   rate_write,
  output logic [6:0]             rate_word,
  output logic [31:0]            rate_wdata,
  input  logic                   rate_done,
  input  logic [31:0]            rate_rdata,
  output logic                   bist_start,
  input  logic                   top_bist_busy,
  input  logic                   top_bist_done,
  input  logic                   top_bist_fail,
  input  logic                   lo_bist_busy,
  input  logic                   lo_bist_done,
  input  logic [5:0]             lo_bist_fail,
  input  logic                   hi_bist_busy,
  input  logic                   hi_bist_done,
  input  logic [5:0]             hi_bist_fail
);

  // ----------------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4753_0100;

  logic is_id;
  logic is_ctrl;
  logic is_frame;
  logic is_slot;
  logic is_bist_ctrl;
  logic is_bist_status;
  logic is_credit;
  logic is_rate;
  logic read_only;
  logic bad_access;

  assign is_id          = (access_addr[11:2] == 10'h000);
  assign is_ctrl        = (access_addr[11:2] == 10'h001);
  assign is_frame       = (access_addr[11:2] == 10'h002);
  assign is_slot        = (access_addr[11:2] == 10'h003);
  assign is_bist_ctrl   = (access_addr[11:2] == 10'h004);
  assign is_bist_status = (access_addr[11:2] == 10'h005);
  assign is_credit      = (access_addr[11:9] == 3'b001) && (access_addr[4:2] < 3'(CREDIT_CLASSES));
  assign is_rate        = (access_addr[11:9] == 3'b010);
  assign read_only      = is_id || is_slot || is_bist_status || is_credit;

  assign bad_access = (access_addr[1:0] != 2'b00)
                   || !(is_id || is_ctrl || is_frame || is_slot || is_bist_ctrl
                        || is_bist_status || is_credit || is_rate)
                   || (access_write && read_only);

  assign credit_output = access_addr[8:5];
  assign credit_class  = access_addr[4:2];
  assign rate_write    = access_write;
  assign rate_word     = access_addr[8:2];
  assign rate_wdata    = access_wdata;

  // ----------------------------------------------------------------------------
  // Memory test status
  // ----------------------------------------------------------------------------

  // The switched group's status counts only while its clamps are open.
  logic [12:0] bist_fail;
  logic [31:0] bist_status;

  assign bist_fail   = {hi_clamp ? 6'd0 : hi_bist_fail, lo_bist_fail, top_bist_fail};
  assign bist_status = {3'd0, bist_fail, 13'd0, |bist_fail,
                        top_bist_done && lo_bist_done && (hi_clamp || hi_bist_done),
                        top_bist_busy || lo_bist_busy || hi_bist_busy};

  // ----------------------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CREDIT,
    WAIT_RATE,
    DONE
  } state_t;

  state_t      state;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_ctrl) begin
      read_value = {29'd0, hi_reset, hi_clamp, hi_enable};
    end else if (is_frame) begin
      read_value = {16'd0, frame_slots};
    end else if (is_slot) begin
      read_value = {{(32-SLOT_BITS){1'b0}}, slot};
    end else if (is_bist_status) begin
      read_value = bist_status;
    end
  end

  // The read result keeps its value through a core reset, because the
  // register port may be taking it in the reg_clk edge at which the reset
  // arrives. It changes only when the next access starts.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_done  <= 1'b0;
      rate_start   <= 1'b0;
      bist_start   <= 1'b0;
      hi_enable    <= 1'b0;
      hi_clamp     <= 1'b1;
      hi_reset     <= 1'b1;
      frame_slots  <= 16'd64;
    end else begin
      rate_start <= 1'b0;
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (access_request) begin
            access_rdata <= '0;
            access_error <= bad_access;
            if (bad_access) begin
              state       <= DONE;
              access_done <= 1'b1;
            end else if (is_rate) begin
              rate_start <= 1'b1;
              state      <= WAIT_RATE;
            end else if (is_credit) begin
              state <= WAIT_CREDIT;
            end else begin
              state       <= DONE;
              access_done <= 1'b1;
              if (access_write) begin
                if (is_ctrl) begin
                  hi_enable <= access_wdata[0];
                  hi_clamp  <= access_wdata[1];
                  hi_reset  <= access_wdata[2];
                end
                if (is_frame) begin
                  frame_slots <= access_wdata[15:0];
                end
                if (is_bist_ctrl) begin
                  bist_start <= access_wdata[0];
                end
              end else begin
                access_rdata <= read_value;
              end
            end
          end
        end
        // Credit levels are read in cycle 7, when no refill uses the meter's read
        WAIT_CREDIT: begin
          if (slot_last) begin
            access_rdata <= {{(32-CREDIT_BITS){1'b0}}, credit_level};
            state        <= DONE;
            access_done  <= 1'b1;
          end
        end
        WAIT_RATE: begin
          if (rate_done) begin
            access_rdata <= access_write ? 32'd0 : rate_rdata;
            state        <= DONE;
            access_done  <= 1'b1;
          end
        end
        DONE: begin
          if (!access_request) begin
            state       <= IDLE;
            access_done <= 1'b0;
          end
        end
        default: begin
          state       <= IDLE;
          access_done <= 1'b0;
        end
      endcase
    end
  end

  // Invariants
  // The credit meter registers its read select from credit_output and
  // credit_class, so the address is unchanged for a cycle before a credit
  // level is taken. The copy feeds the assertion alone.
  logic [11:0] access_addr_before;

  always_ff @(posedge core_clk) begin
    access_addr_before <= access_addr;
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(state == WAIT_CREDIT && slot_last) || access_addr == access_addr_before);
    end
  end

endmodule
