# ==============================================================================
# ir_place_table.tcl : estimated instance power of a placed database
# ==============================================================================

# Before routing there is no workload power. Each macro takes the figure
# given for its cell, and the logic total is spread over the other cells by
# area. The table has the layout of a power run's instances.tsv, so that the
# drop check reads it unchanged.

foreach name {TABLE_ODB TABLE_MACRO_MW TABLE_LOGIC_MW TABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "TABLE FAIL: $name is not set"
    exit 1
  }
}

read_db $::env(TABLE_ODB)
set block     [ord::get_db_block]
set macro_mw  $::env(TABLE_MACRO_MW)
set logic_mw  $::env(TABLE_LOGIC_MW)

# Logic area
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}

# Table
set table [open $::env(TABLE_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw $cell]} {
      puts "TABLE FAIL: macro [$inst getName] ($cell) has no figure"
      exit 1
    }
    set watts [expr {1e-3 * [dict get $macro_mw $cell]}]
    incr macros
  } else {
    set watts [expr {1e-3 * $logic_mw * double([$master getWidth]) * [$master getHeight] / $logic_area}]
  }
  puts $table [format "%s\t%s\t%.6e\t0\t0\t%.6e" [string map {\\ {}} [$inst getName]] $cell $watts $watts]
}
close $table
puts [format "TABLE WRITTEN: %d instances, %d macros, logic %.3f mW" [llength [$block getInsts]] $macros $logic_mw]
