# ==============================================================================
# guadalope_sch.shift.sdc : scan shift constraints of the top
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks from one 100 MHz source in shift, so the two
# are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode bypasses the reset synchronisers and opens the clock gates and clamps
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The rate table has one timing view for every corner, so it takes 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Chain 3 runs on reg_clk, every other chain on core_clk
set core_inputs [get_ports -filter "direction == input" \
  {ing_* xbar_* core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] \
   scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" \
  {ing_* xbar_* scan_out[0] scan_out[1] scan_out[2] \
   scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[3]}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[3]}]
set_input_delay  {*}$register_outside -max 4000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

# The tester holds both resets steady through the shift, and test mode takes
# them past the synchronisers to every reset pin. Their hold and removal checks
# are dropped, and their spread is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Every chain stays on one clock, so no shift path runs between core_clk and
# reg_clk. The paths between them are the register port's crossings, which end
# at its synchronisers or at words held until a synchronised level arrives, as
# in functional mode. Each direction keeps a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
