# ==============================================================================
# guadalope_sch.func.sdc : functional mode constraints of the top
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls low. The flow exports
# SCH_TEST_PINS_FREE so that scan_en gets a buffer tree and the chains' shift
# paths get hold repair along with the functional ones.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCH_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# The group's timing view folds the group's own paths behind each input into
# one setup value, which the derates above do not reach. Against flat timing
# of run 11, the view missed about 44 ps of derate on the grant path. So the
# group's setup values carry the late derate here. Read flat, the group has
# no timing view and its cells take the derates above.
if {[llength [get_lib_cells -quiet */sch_input_group]]} {
  set_timing_derate -late -cell_check 1.05 [get_lib_cells */sch_input_group]
}

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Ingress channels
set ingress_inputs  [get_ports -filter "direction == input" ing_*]
set ingress_outputs [get_ports -filter "direction == output" ing_*]
set_input_delay  {*}$core_outside -max 590 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 590 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# Crossbar
set crossbar_inputs  [get_ports -filter "direction == input" xbar_*]
set crossbar_outputs [get_ports -filter "direction == output" xbar_*]
set_input_delay  {*}$core_outside -max 470 $crossbar_inputs
set_input_delay  {*}$core_outside -min 0   $crossbar_inputs
set_output_delay {*}$core_outside -max 470 $crossbar_outputs
set_output_delay {*}$core_outside -min 0   $crossbar_outputs

# Scan ports carry no transfer in functional mode, since the tester loads and
# unloads the chains only in shift. They get half a period of their chain's
# clock, as the group's do, with chain 3 on reg_clk.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 588 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0   $scan_core_inputs
set_output_delay {*}$core_outside -max 588 $scan_core_outputs
set_output_delay {*}$core_outside -min 0   $scan_core_outputs

# ------------------------------------------------------------------------------
# reg_clk interface
# ------------------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay  {*}$register_outside -max 4000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs
set_input_delay  {*}$register_outside -max 588  [get_ports {scan_in[3]}]
set_input_delay  {*}$register_outside -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$register_outside -max 588  [get_ports {scan_out[3]}]
set_output_delay {*}$register_outside -min 0    [get_ports {scan_out[3]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

# core_rst_n asserts asynchronously and is released through the two-stage reset
# synchronisers of the top and of both groups. Bound its spread to one core
# period and drop the hold check, which the synchronisers make meaningless.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n asserts asynchronously too, and is released through the register
# clock's reset synchroniser. Its spread is bounded to one reg_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CTRL.hi_reset reaches u_group_hi only at the asynchronous clears of the
# group's two-stage reset synchroniser, through grp_rst_n, so the path gets
# the group's own bound on that pin. Its removal check stays, and passed
# with 110.3 ps at FF in run 11. The exception names the driver of the
# group's reset net, a leaf pin both in the layout and in a flat read.
set hi_group_reset [get_pins -of_objects [get_nets hi_group_rst_n] -filter "direction == output"]
set_max_delay 588 -ignore_clock_latency -through $hi_group_reset

# The request and done levels of the register port cross through two-stage
# synchronisers, and the address, write data and read data are held stable
# until the synchronised level arrives. Each direction is bounded to one core
# period so that the held words settle before the second stage samples.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
