// ==============================================================================
// sch_rate_bank.sv : rate-table controller, frame refill and register access
// ==============================================================================

module sch_rate_bank
  import sch_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [2:0]             cycle,
  input  logic                   refill_slot,
  input  logic [3:0]             refill_output,
  input  logic                   refill_next_slot,
  input  logic [3:0]             refill_next_output,
  input  logic                   access_start,
  input  logic                   access_write,
  input  logic [6:0]             access_word,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   refill_valid,
  output logic [3:0]             refill_word_output,
  output logic [2:0]             refill_class,
  output logic [CREDIT_BITS-1:0] refill_rate,
  output logic [CREDIT_BITS-1:0] refill_burst,
  input  logic                   test_active,
  input  logic [6:0]             test_addr,
  input  logic                   test_write,
  input  logic                   test_read,
  input  logic [63:0]            test_wdata,
  output logic [63:0]            test_rdata
);

  logic        access_pending;
  logic        access_read;
  logic        refill_read;
  logic [6:0]  refill_address;
  logic        register_slot;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_data;

  // ----------------------------------------------------------------------------
  // Port schedule
  // ----------------------------------------------------------------------------

  // Refill reads run one cycle ahead of the slot: word 8j of the next slot's
  // output in cycle 7, words 8j+1 to 8j+4 in cycles 0 to 3. A register access
  // waits for cycle 5, so the two never meet.
  // Slot 0 after a core reset always refills output 0, so word 0 is read while
  // the reset is still asserted and its refill lands at E1 as in any other slot.
  always_comb begin
    if (!rst_n) begin
      refill_read    = 1'b1;
      refill_address = 7'd0;
    end else if (cycle == 3'd7) begin
      refill_read    = refill_next_slot;
      refill_address = {refill_next_output, 3'd0};
    end else begin
      refill_read    = refill_slot && cycle <= 3'd3;
      refill_address = {refill_output, cycle + 3'd1};
    end
  end

  assign register_slot = access_pending && cycle == 3'd5;
  assign ram_enable    = refill_read || register_slot;
  assign ram_write     = register_slot && access_write;
  assign ram_address   = register_slot ? access_word : refill_address;

  sch_ram_1p128x64 u_ram (
    .clk         (core_clk),
    .enable      (ram_enable),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  ({32'd0, access_wdata}),
    .read_data   (ram_data),
    .test_active (test_active),
    .test_addr   (test_addr),
    .test_write  (test_write),
    .test_read   (test_read),
    .test_wdata  (test_wdata)
  );

  assign test_rdata = ram_data;

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_read    <= 1'b0;
      access_done    <= 1'b0;
      access_rdata   <= '0;
    end else begin
      access_done <= access_read;
      access_read <= register_slot;
      if (access_start) begin
        access_pending <= 1'b1;
      end else if (register_slot) begin
        access_pending <= 1'b0;
      end
      if (access_read) begin
        access_rdata <= ram_data[31:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Refill data to the meter
  // ----------------------------------------------------------------------------

  // The memory test owns the macro, so no refill uses its words meanwhile.
  always_ff @(posedge core_clk) begin
    refill_valid       <= refill_read && !test_active;
    refill_word_output <= refill_address[6:3];
    refill_class       <= refill_address[2:0];
  end

  assign refill_rate  = ram_data[15:0];
  assign refill_burst = ram_data[31:16];

  // Invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(access_start && access_pending));
    end
  end

endmodule
