# ==============================================================================
# eco_round.tcl : one round of timing repair on a routed database
# ==============================================================================

# A round repairs setup or hold at one corner, on parasitics extracted from
# the routed database, in a session that holds that corner alone. With two
# corners in one session the port budgets count from a register that suits
# both corners, not the one that a corner alone picks, and the flow read
# +6.1 ps of hold at FF on inputs that a one-corner session read at -6.7 ps
# (run 20). Cells that were there before stay where they are. Only the nets
# whose pins changed lose their wires and are routed again. The round lists
# the kept nets whose metal the router changed, and stops if it leaves a
# violation or a touched net without wires.
#
# Each phase is a session of its own (ECO_PHASE): extract writes the routed
# database's parasitics, repair reads them, repairs, legalizes and routes the
# touched nets globally, route routes them in detail, and report extracts the
# result. With extraction and repair in the router's session, the router
# stopped with a segmentation fault (group, run 21).
#
# Environment:
#   ECO_LIBS      Liberty files of the one corner
#   ECO_IN        routed database
#   ECO_OUT       database written
#   ECO_SDC       constraints of the mode that is repaired
#   ECO_SETRC     wire and via resistance of the kit
#   ECO_RCX       extraction rules
#   ECO_REPAIR    setup, hold or design (slew and capacitance)
#   ECO_MARGIN    margin of the repair in ps, or in percent for design
#   ECO_LAYERS    signal and clock routing layers, as "M2-M7 M4-M7"
#   ECO_ADJUST    global-routing adjustments, as "M2-M7 0.25 M2 0.20"
#   ECO_DRC       router's violation report
#   ECO_PRE       optional script sourced before the constraints
#   ECO_DONT_USE  cells that repair may not use, as the flow's
#   ECO_PHASE     extract, repair, route or report
#   ECO_SPEF      parasitics written by extract and report, read by repair

foreach name {ECO_LIBS ECO_IN ECO_OUT ECO_SDC ECO_SETRC ECO_RCX ECO_REPAIR ECO_MARGIN ECO_LAYERS ECO_ADJUST
               ECO_DRC ECO_PHASE ECO_SPEF ECO_DONT_USE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 9300 "eco: $name is not set"
  }
}
if {$::env(ECO_REPAIR) ni {setup hold design}} {
  utl::error FLW 9301 "eco: ECO_REPAIR is $::env(ECO_REPAIR), not setup, hold or design"
}
set phase $::env(ECO_PHASE)
if {$phase ni {extract repair route report}} {
  utl::error FLW 9308 "eco: ECO_PHASE is $phase, not extract, repair, route or report"
}

# ------------------------------------------------------------------------------
# Database, constraints and parasitics
# ------------------------------------------------------------------------------

if {$phase ne "route"} {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

lassign $::env(ECO_LAYERS) signal_layers clock_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $::env(ECO_ADJUST) {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc report_round {when} {
  puts "eco: $when ($::env(ECO_REPAIR) at one corner, [file tail $::env(ECO_SDC)])"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -max -digits 1
  report_tns -min -digits 1
  if {$::env(ECO_REPAIR) eq "setup"} {
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
  } elseif {$::env(ECO_REPAIR) eq "hold"} {
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
  } else {
    puts "slew violations [sta::max_slew_violation_count]"
    puts "capacitance violations [sta::max_capacitance_violation_count]"
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
}

if {$phase ne "route"} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  source $::env(ECO_SETRC)
  set_propagated_clock [all_clocks]
}

if {$phase in {extract report}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  report_round [expr {$phase eq "extract" ? "before" : "after"}]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

if {$phase eq "repair"} {
  read_spef $::env(ECO_SPEF)
  set dont_use {}
  foreach pattern $::env(ECO_DONT_USE) {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
  }
  if {[llength $dont_use]} {
    set_dont_use $dont_use
  }

  set before_inst [dict create]
  foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [inst_state $inst]
  }
  set before_net [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_net [$net getName] [net_pins $net]
  }

  # Repair estimates the nets that it changes from their global routes,
  # which global routing takes from the routed wires. For a repair buffer's
  # net of 23 pins that route reached one pin, and repair stopped (RSZ-0074,
  # top, run 22). Repair without rebuffering, a fresh global route, leaving
  # the net alone and opening global routing again in the same session all
  # stopped on it too; with the net's wires cleared before global routing
  # opens, repair passes it. So such a net is written to a list, the session
  # stops, and the next session clears the wires of every net on the list
  # first. The Makefile repeats the session while the list grows.
  set unwired_file $::env(ECO_OUT).unwired
  set unwired {}
  if {[file exists $unwired_file]} {
    set channel [open $unwired_file]
    set unwired [split [string trim [read $channel]] \n]
    close $channel
  }
  foreach net_name $unwired {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength $unwired]} {
    utl::info FLW 9310 "eco: [llength $unwired] nets enter repair without wires: $unwired"
  }

  remove_fillers
  global_route -start_incremental

  # A design round repairs slew and capacitance, its margin in percent.
  if {$::env(ECO_REPAIR) eq "setup"} {
    set ::repair_command [list repair_timing -setup -setup_margin $::env(ECO_MARGIN) -repair_tns 100 -max_passes 200 -verbose]
  } elseif {$::env(ECO_REPAIR) eq "hold"} {
    set ::repair_command [list repair_timing -hold -hold_margin $::env(ECO_MARGIN) -max_buffer_percent 2 -verbose]
  } else {
    set ::repair_command [list repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)]
  }
  # The error names the net only in the log, so repair's output is kept.
  with_output_to_variable ::repair_log {
    set ::repair_failed [catch {{*}$::repair_command} ::repair_message]
  }
  puts -nonewline $::repair_log

  # repair_design left the matcher's long 57-load nets over the slew limit
  # on extracted wires (top, run 24: 23 pins up to 0.387 ns at FF). The loads
  # still over the limit on each net get a buffer of their own, placed at
  # their centre.
  if {!$::repair_failed && $::env(ECO_REPAIR) eq "design"} {
    with_output_to_variable slew_report {
      report_check_types -max_slew -violators -digits 3
    }
    set far_loads [dict create]
    foreach line [split $slew_report \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set net [get_nets -of_objects $pin]
      dict lappend far_loads [get_full_name $net] $pin_name
    }
    set dbu [$block getDbUnitsPerMicron]
    # Without names of its own, insert_buffer crashed making one.
    set index 0
    dict for {net_name pin_names} $far_loads {
      set x 0.0
      set y 0.0
      foreach pin_name $pin_names {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set count [llength $pin_names]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net_name -load_pins $pin_names \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
      incr index
    }
    utl::info FLW 9312 "eco: [dict size $far_loads] nets over the slew limit after repair_design, each given a buffer for its far loads"
  }

  if {$::repair_failed} {
    set found [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $::repair_log]
    set net_name [lindex $found end]
    if {$net_name eq "" || $net_name in $unwired} {
      error $::repair_message
    }
    set channel [open $unwired_file a]
    puts $channel $net_name
    close $channel
    utl::error FLW 9309 "eco: repair stopped on RSZ-0074 at net $net_name, which the next session enters without wires"
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne [inst_state $inst]} {
      dict set changed_insts $name 1
    }
  }
  set removed 0
  dict for {name state} $before_inst {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }

  # Nets whose pins changed, or that reach a changed cell, lose their wires.
  set cleared 0
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set changed 1; break }
      }
    }
    if {$name in $unwired} {
      set changed 1
    }
    if {$changed} {
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  utl::info FLW 9302 "eco: [dict size $changed_insts] cells new or changed, $removed removed,\
    [llength $touched] nets touched, $cleared routed nets cleared"

  global_connect
  if {[$block findInst u_group_hi] ne "NULL"} {
    # The top's switched group: every global rule names VDD.
    set hi_supply [[$block findInst u_group_hi] findITerm VDD]
    $hi_supply disconnect
    $hi_supply connect [$block findNet VDD_SW]
  }
  global_route -end_incremental

  set channel [open $::env(ECO_OUT).touched w]
  puts $channel [join $touched \n]
  close $channel
  write_db $::env(ECO_OUT)
  exit
}

# ------------------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------------------

set channel [open $::env(ECO_IN).touched]
set touched [split [string trim [read $channel]] \n]
close $channel

# A new router session on a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that the round did not touch (group,
# runs 30 and 31: the scan enable pin of an untouched flop, also with no
# repair at all). The Makefile then lists the pin that the error names and
# repeats this session, which first clears the wires of each listed pin's
# net, so that the router connects that net again from its global route.
set access_file $::env(ECO_IN).access
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  foreach pin $access_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
      utl::error FLW 9312 "eco: pin $pin from $access_file names no instance"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 9313 "eco: pin $pin from $access_file has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getName] ni $touched} {
      lappend touched [$net getName]
    }
    utl::info FLW 9314 "eco: net [$net getName] of pin $pin is routed again without its wires"
  }
}

if {[llength $touched] == 0} {
  utl::info FLW 9303 "eco: repair changed nothing, the database is written unchanged"
  write_db $::env(ECO_OUT)
  exit
}

set decoder [odb::dbWireDecoder]
proc wire_geometry {wire} {
  set items {}
  $::decoder begin $wire
  while {[set op [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      lappend items [[$::decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend items [$::decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend items [[$::decoder getVia] getName]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend items [[$::decoder getTechVia] getName]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend items patch
    }
  }
  return $items
}

set held [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  dict set held $net [wire_geometry $wire]
}

# Nets that keep their wires lose their non-default rule while the touched
# nets are routed: read back, kept wiring lacks the taper marks that the
# router set where the rule meets the pins, and the router would flag its own
# clean wiring (group, run 12).
set held_rules {}
foreach net [dict keys $held] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 9304 "eco: [dict size $held] nets keep their wires,\
  [expr {[llength $held_rules] / 2}] of them without their rule while routing"

detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC)

foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

set moved {}
dict for {net geometry} $held {
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_geometry $wire] ne $geometry} {
    lappend moved [$net getName]
  }
}
# The router may move a kept net's metal to clear a violation near a touched
# net. Such nets are listed; the report session's extraction and the final
# stage time the result as it is.
set channel [open $::env(ECO_OUT).moved w]
puts $channel [join $moved \n]
close $channel
if {[llength $moved] > 0} {
  utl::warn FLW 9305 "eco: the router changed [llength $moved] kept nets, listed in $::env(ECO_OUT).moved: [lrange $moved 0 9]"
} else {
  utl::info FLW 9311 "eco: the router changed no kept net"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 9306 "eco: $violations routing violations left, see $::env(ECO_DRC)"
}
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 9307 "eco: [llength $unrouted] touched nets have no wires: [lrange $unrouted 0 9]"
}

write_db $::env(ECO_OUT)
