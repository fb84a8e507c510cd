# ==============================================================================
# sch_input_group.func.sdc : functional mode of the input group
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The flow exports SCH_TEST_PINS_FREE so that shift paths are timed and get
# hold repair along with the functional ones. Every other session holds the
# test pins in functional mode.
set test_pins_free [info exists ::env(SCH_TEST_PINS_FREE)]
if {!$test_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# write_timing_model folds the clock driver into every arc, so the views are
# written without it.
if {![info exists ::sch_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Ingress channels
# ------------------------------------------------------------------------------

# The channel has 590 ps outside the chip, and the top's port buffer, clamp and
# west-strip wire take 60 ps more. The group's port registers get the rest.
set ingress_in  [get_ports -filter "direction == input"  ing_*]
set ingress_out [get_ports -filter "direction == output" ing_*]
set_input_delay  {*}$core -max 650 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 650 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# ------------------------------------------------------------------------------
# Top crossings
# ------------------------------------------------------------------------------

# Registered on both sides: half a period each.
set top_in [get_ports {top_cycle_next* top_slot_next* top_credit_ok* top_bist_start}]
set_input_delay  {*}$core -max 588 $top_in
set_input_delay  {*}$core -min 0   $top_in
set_output_delay {*}$core -max 588 [get_ports {grp_avail* grp_choice* grp_bist*}]
set_output_delay {*}$core -min 0   [get_ports {grp_avail* grp_choice* grp_bist*}]

# Grant path. The match register drives the head macro address through the
# top's matcher logic without another register. In run 11's flat timing at SS
# the top delivered the grant outputs 457 ps and the grant valids 702 ps after
# the clock reaches the group's registers, against the 210 ps that this budget
# held before, so the group filled the rest of the period with hold buffers
# and the flat path missed by 68.9 ps. The budgets now hold what the top
# delivers with about 20 ps to spare, and the earliest arrival is the match
# register's clock-to-output and one gate (100 ps at FF), which the macro's
# 50 ps hold needs no buffers against.
set_input_delay {*}$core -max 480 [get_ports top_match_output*]
set_input_delay {*}$core -max 725 [get_ports top_match_valid*]
set_input_delay {*}$core -min 100 [get_ports top_match_*]

# ------------------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------------------

# The last flop of each chain drives scan_out in every mode.
set_input_delay  {*}$core -max 588 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 588 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# grp_rst_n is asserted asynchronously and reaches only the reset
# synchroniser, so it is bounded like a crossing and has no hold check.
set_max_delay 588 -ignore_clock_latency -from [get_ports grp_rst_n]
set_false_path -hold -from [get_ports grp_rst_n]

# Left free in the flow, the test pins are timed as tester inputs.
if {$test_pins_free} {
  set_input_delay {*}$core -max 588 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core -min 0   [get_ports {test_mode scan_en}]
}
