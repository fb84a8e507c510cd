# ==============================================================================
# handoff_liberty.tcl : one corner's timing model of a level
# ==============================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set name [[ord::get_db_block] getName]

# write_timing_model folds the clock port's driving cell into every arc, so
# the model is written without it. The group's SDC leaves it out when
# ::sch_views is set. The top's SDC drives all inputs alike, so in this
# session every driving cell that would land on a clock source port is
# dropped as the SDC is read.
set ::sch_views 1
set ::clock_drives_dropped 0
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    } else {
      incr ::clock_drives_dropped
    }
  }
  if {[llength $ports]} {
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(HANDOFF_SETRC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

utl::info FLW 9311 "$name: driving cell left off $::clock_drives_dropped clock ports"

write_timing_model -library_name $name -cell_name $name $::env(HANDOFF_OUT)
