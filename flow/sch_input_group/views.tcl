# ==============================================================================
# views.tcl : group abstract and one corner's timing model
# ==============================================================================

# The SDC leaves the clock port undriven when this is set (see the SDC).
set ::sch_views 1

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# After the tree, the block is read with propagated clocks and its port
# budgets count from the registers' mean clock arrival. Parasitics come from
# placement, the global route or extraction (VIEW_PARASITICS).
set parasitics placement
if {[info exists ::env(VIEW_PARASITICS)]} {
  set parasitics $::env(VIEW_PARASITICS)
}
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_SETRC)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_propagated_clock [all_clocks]
    if {![grt::have_routes]} {
      utl::error FLW 9170 "no global route in $::env(VIEW_ODB)"
    }
    estimate_parasitics -global_routing
  }
  spef {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
  }
  default {
    utl::error FLW 9171 "unknown parasitics $parasitics"
  }
}

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
} else {
  write_timing_model -library_name sch_input_group -cell_name sch_input_group $::env(VIEW_OUT)
}
