# ==============================================================================
# pdn.tcl : power grid of the top and the switched rail
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# u_group_hi stays on VDD while the grid is built, so that its M6 pins get
# their vias. pdn_switched.tcl then moves it and every VDD shape above it onto
# VDD_SW, which keeps the straps of both rails aligned with the bump grid and
# VSS in one piece.
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

# Standard cell rails and straps of the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 0.513 -nets {VDD VSS}

# Global straps. M8 and M9 carry power alone, at the 2 um widest strap and
# the 1 um spacing of wide metal, so each rail covers a third of the layer.
# The drop analysis feeds each group's whole current into the middle of its
# M6 pin straps (x = 74.16 um), so the M7 pair sits there, VSS on the middle
# and VDD 0.84 um west of it. With the pair 2.7 um apart the M6 run from the
# middle to the nearest via set each group's worst point, 13.7 mV on
# VDD_SW at the Liberty power of the register files.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.296 -pitch 5.4 -offset 2.04 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 1.0 -nets {VDD VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Blocks and macros
# ------------------------------------------------------------------------------

# The groups bring their own grid up to M6 pins, so they take vias alone
define_pdn_grid -name groups -macro -instances {u_group_lo u_group_hi} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch {0.34 0.08}

# The rate table's supply pins are thin M4 bars across its width, so M5 crosses
# them every 1.08 um to keep each bar's run to a via short
define_pdn_grid -name rate_table -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid rate_table -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid rate_table -layers {M4 M5}
add_pdn_connect -grid rate_table -layers {M5 M6}
