# ==============================================================================
# check_handoff_views.tcl : the top's LEF and timing against its layout
# ==============================================================================

# Under openroad this judges the LEF against the final database. Under sta it
# times one corner of the final netlist and prints the figures that
# scripts/check_handoff_views.py compares with that corner's Liberty.

if {[info commands ::ord::get_db] ne ""} {

  read_db $::env(HANDOFF_ODB)
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set name  [$block getName]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]

  set known [$db getLibs]
  read_lef -library $::env(HANDOFF_LEF)
  set master ""
  foreach lib [$db getLibs] {
    if {$lib in $known} continue
    set master [$lib findMaster $name]
  }
  if {$master eq "" || $master eq "NULL"} {
    puts "FAIL  lef: no MACRO $name in $::env(HANDOFF_LEF)"
    puts "LEF CHECK FAIL"
    exit 1
  }

  proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
  proc rect_text {box} {
    return "[[$box getTechLayer] getName] ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
  }
  proc inside {box boxes} {
    foreach other $boxes {
      if {[[$other getTechLayer] getName] ne [[$box getTechLayer] getName]} continue
      if {[$box xMin] >= [$other xMin] && [$box yMin] >= [$other yMin] &&
          [$box xMax] <= [$other xMax] && [$box yMax] <= [$other yMax]} { return 1 }
    }
    return 0
  }

  # verdict NAME, COUNT, FINDINGS, PASS TEXT, FAIL TEXT
  set failures 0
  set checks 0
  proc verdict {check count findings pass_text fail_text} {
    incr ::checks
    if {[llength $findings] == 0} {
      puts "PASS  $check: $pass_text"
      return
    }
    incr ::failures
    set shown [lrange $findings 0 4]
    set more [expr {[llength $findings] > 5 ? ", ..." : ""}]
    puts "FAIL  $check: [llength $findings] of $count $fail_text: [join $shown {, }]$more"
  }

  # ----------------------------------------------------------------------------
  # Outline
  # ----------------------------------------------------------------------------

  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set findings {}
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend findings "die starts at ([um [$die xMin]] [um [$die yMin]]), the LEF at the origin"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend findings "SIZE [um [$master getWidth]] BY [um [$master getHeight]], die [um $width] x [um $height]"
  }
  verdict "lef size" 1 $findings "SIZE [um $width] BY [um $height] is the die box" "outline figures differ"

  # ----------------------------------------------------------------------------
  # Signal pins
  # ----------------------------------------------------------------------------

  set signals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set signals [$bterm getName] $bterm
  }
  set supplies {VDD VDD_SW VSS}

  set missing {}
  set directions {}
  set shapes {}
  set bare {}
  set shape_count 0
  dict for {pin bterm} $signals {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "" || $mterm eq "NULL"} {
      lappend missing $pin
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      lappend directions "$pin [$mterm getIoType], database [$bterm getIoType]"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr count
        if {![inside $box $boxes]} { lappend shapes "$pin [rect_text $box]" }
      }
    }
    if {$count == 0} { lappend bare $pin }
    incr shape_count $count
  }

  set extra {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {![dict exists $signals $pin] && $pin ni $supplies} { lappend extra $pin }
  }

  set total [dict size $signals]
  verdict "lef pins" $total $missing "all $total signal ports of the database are pins" "ports have no PIN"
  verdict "lef extra pins" [llength [$master getMTerms]] $extra "no signal pin beyond the database's ports" \
    "pins are no port of the database"
  verdict "lef directions" $total $directions "every pin has its port's direction" "pins differ in direction"
  verdict "lef bare pins" $total $bare "every pin has a shape" "pins have no shape"
  verdict "lef shapes" $shape_count $shapes "$shape_count shapes on $total pins lie on the database's pin shapes" \
    "shapes lie off the database's pin shapes"

  # ----------------------------------------------------------------------------
  # Supply pins
  # ----------------------------------------------------------------------------

  # A supply pin must lie on the special wiring of its own net, which is where
  # the bump vias of the chip will land.
  set faults {}
  set stray {}
  set supply_shapes 0
  foreach net_name $supplies {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "" || $mterm eq "NULL"} {
      lappend faults "$net_name missing"
      continue
    }
    set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    if {[$mterm getSigType] ne $use} {
      lappend faults "$net_name USE [$mterm getSigType]"
    }
    set wires {}
    set net [$block findNet $net_name]
    if {$net ne "" && $net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} { lappend wires $wire }
        }
      }
    }
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr count
        if {![inside $box $wires]} { lappend stray "$net_name [rect_text $box]" }
      }
    }
    if {$count == 0} { lappend faults "$net_name without shape" }
    incr supply_shapes $count
  }
  verdict "lef supply pins" [llength $supplies] $faults "[join $supplies {, }] present with their use" \
    "supply pins are faulty"
  verdict "lef supply shapes" $supply_shapes $stray "$supply_shapes shapes lie on their nets' straps" \
    "supply shapes lie off their nets' straps"

  if {$failures} {
    puts "LEF CHECK FAIL ($failures of $checks checks)"
    exit 1
  }
  puts "LEF CHECK PASS ($total signal pins, [llength $supplies] supply pins)"
  exit 0
}

# ------------------------------------------------------------------------------
# Timing session of one corner
# ------------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design guadalope_sch

# The session is set up as the views are written: no driving cell on the
# clock ports, propagated clocks, and neither port delays, port loads nor
# derates, which write_timing_model sets aside. Clock uncertainty is cleared
# as well, because no arc of the model carries it. Port delays are dropped as
# the SDC is read, since a delay with a reference pin can't be removed later.
set ::sch_views 1

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports [clock_port_names]
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  if {[llength $ports]} {
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} {}
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
unset_timing_derate
set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]

set clock_ports [clock_port_names]
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set outputs [all_outputs]
puts "VIEWS-PORTS inputs [llength $inputs] outputs [llength $outputs] clocks [join $clock_ports ,]"

proc picoseconds {seconds} { return [format %.4f [expr {$seconds * 1e12}]] }

# keep KEY, VALUE: the largest figure of one arc, as the model takes it
set figures {}
proc keep {key value} {
  if {![dict exists $::figures $key] || $value > [dict get $::figures $key]} {
    dict set ::figures $key $value
  }
}

# A path that ends on a max_delay bound gives no check against the clock, so
# its port is reported apart and not compared.
set bounded {}

# ------------------------------------------------------------------------------
# Setup and hold at the inputs
# ------------------------------------------------------------------------------

# Each clock launches from every input at its rising edge at 0 and only its
# own registers are asked for, so the crossing exceptions never apply. A setup
# check then captures at the clock's next edge, a hold check at the edge at
# or before 0, and the constraint is that edge less the slack.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [$clock period]
  ::sdc_set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_path_delay]} {
          dict set bounded $port_name $clock_name 1
          continue
        }
        set edge [$end target_clk_edge]
        set edge_name [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        set edge_time [$edge time]
        if {[$end min_max] eq "max"} {
          set capture [expr {$edge_time > 0 ? $edge_time : $period}]
          set kind setup
        } else {
          set capture [expr {$edge_time > 0 ? $edge_time - $period : 0.0}]
          set kind hold
        }
        keep [list ${kind}_$edge_name $port_name $clock_name $rf] [expr {$capture - [$end slack]}]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# The delay is the latest arrival at the unloaded port, counted from the
# launching edge.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set fall_time [lindex [$clock waveform] 1]
  ::sdc_set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      set launch [expr {$edge eq "rise" ? 0.0 : $fall_time}]
      set edge_name [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
      foreach rf {rise fall} {
        set ends [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay max \
          -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_path_delay]} {
            dict set bounded $port_name $clock_name 1
            continue
          }
          keep [list $edge_name $port_name $clock_name $rf] [expr {[$end data_arrival_time] - $launch}]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

dict for {key value} $figures {
  puts "VIEWS-FIGURE [join $key] [picoseconds $value]"
}
dict for {port_name clocks} $bounded {
  puts "VIEWS-BOUND $port_name [join [dict keys $clocks] ,]"
}
puts "VIEWS-END"
