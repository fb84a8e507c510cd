// ==============================================================================
// sch_xbar_port.sv : crossbar index registers
// ==============================================================================

module sch_xbar_port
  import sch_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 slot_first,
  input  logic [PORTS-1:0]     match_valid,
  input  logic [4*PORTS-1:0]   match_input,
  output logic [PORTS-1:0]     xbar_valid,
  output logic [4*PORTS-1:0]   xbar_input
);

  // Indices of the last match, held for the slot
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
      xbar_input <= '0;
    end else if (slot_first) begin
      xbar_valid <= match_valid;
      xbar_input <= match_input;
    end
  end

endmodule
