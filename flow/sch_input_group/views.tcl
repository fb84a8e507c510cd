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

  # Full-outline obstructions
  # The occupied area grows with the final stage's filler (to 68.945 um from
  # 68.063 um at global routing, run 16), and the threshold-voltage implants
  # with the cells that repair adds. The top is built on the earlier abstract
  # and finished on the final one, which must be equal. Every obstruction
  # that spans the block's width therefore covers its height, and only the
  # routing layers keep obstructions.
  set channel [open $::env(VIEW_OUT)]
  set text [read $channel]
  close $channel
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    utl::error FLW 9181 "the abstract has no SIZE"
  }
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end   [string first "\n  END\n" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    utl::error FLW 9182 "the abstract has no obstruction section"
  }
  set section [string range $text $obs_start $obs_end]
  regsub -all {\n +LAYER (?![MV][0-9] ;)[A-Za-z0-9_]+ ;(\n +RECT [^\n]*;)+} $section {} section
  set pattern "(RECT +)0 \[0-9.\]+ [string map {. \\.} $width] \[0-9.\]+( ;)"
  set count [regsub -all $pattern $section "\\10 0 $width $height\\2" section]
  if {$count == 0} {
    utl::error FLW 9183 "no obstruction of the abstract spans the block's width"
  }
  set text [string replace $text $obs_start $obs_end $section]
  set channel [open $::env(VIEW_OUT) w]
  puts -nonewline $channel $text
  close $channel

  # The block's own M6 obstructions (m6_stripe.tcl) are room that it leaves
  # to the top, so the abstract's M6 obstruction, which covers the occupied
  # area whole, stops at them. Only a stripe across the full width at the
  # south or north edge is handled. The M6 straps in it are supply pins and
  # stay in the abstract as such.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set open_boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend open_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {[llength $open_boxes]} {
    set channel [open $::env(VIEW_OUT)]
    set text [read $channel]
    close $channel
    set pattern {(\n    LAYER M6 ;\n     RECT +)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)( ;)}
    if {[regexp -all $pattern $text] != 1} {
      utl::error FLW 9176 "the abstract has no single M6 obstruction to open"
    }
    regexp $pattern $text -> head x0 y0 x1 y1 tail
    foreach box $open_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 > $x0 || $bx1 < $x1} {
        utl::error FLW 9177 "M6 obstruction ($box) does not span the abstract's M6 obstruction ($x0 $y0 $x1 $y1)"
      }
      if {$by0 <= $y0 && $by1 > $y0} {
        set y0 $by1
      } elseif {$by1 >= $y1 && $by0 < $y1} {
        set y1 $by0
      } else {
        utl::error FLW 9178 "M6 obstruction ($box) lies at neither edge of the abstract's M6 obstruction"
      }
    }
    if {$y0 >= $y1} {
      utl::error FLW 9179 "the M6 obstructions leave no M6 obstruction in the abstract"
    }
    regsub $pattern $text "\\1[format %g $x0] [format %g $y0] [format %g $x1] [format %g $y1]\\6" text
    set channel [open $::env(VIEW_OUT) w]
    puts -nonewline $channel $text
    close $channel
    utl::info FLW 9180 [format "abstract: M6 obstructed from y = %g to %g um only" $y0 $y1]
  }
} else {
  write_timing_model -library_name sch_input_group -cell_name sch_input_group $::env(VIEW_OUT)
}
