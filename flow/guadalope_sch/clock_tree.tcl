# ==============================================================================
# clock_tree.tcl : top clock structure around the tree builder
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Mean latency of the group's clock pins (flip-flops and clock gates) behind
# its clock port at SS, from the group's global route of run 17 (`make
# group-latency`: 5,269 pins, 169.6 to 296.3 ps). Its pins are clocked this
# much ahead of the top's flops, and the figure follows the group block.
set ::group_internal_latency 271.2

set ::clock_buffer_cell BUFx12_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc clock_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc clock_pin_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival at SS of a pin, in ps
proc clock_arrival {iterm} {
  return [get_property [get_pins [clock_pin_of $iterm]] arrival_max_rise]
}

proc clock_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_spread {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [clock_arrival $iterm]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Every register clock pin below a clock net, through buffers and gates
proc clock_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_is_register $inst]} {
        lappend pins $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc clock_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A clock buffer of the tree's own cell, placed at x y
# A net may not share an instance's name in the written netlist, so the
# nets of the tree's own buffers are named clknet_ as the builder's are.
proc clock_buffer {name input output x y} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 9192 "clock: buffer $name would share a net's name"
  }
  set master [[ord::get_db] findMaster $::clock_buffer_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffers from a net to x y, on an upright then level path, the first at the
# start, the last at the end and none more than step_um apart. Returns them.
proc clock_repeaters {name net x0 y0 x1 y1 step_um} {
  set step   [expr {$step_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rise   [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count  [expr {max(1, int(ceil($length / $step)))}]
  set buffers {}
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set output [clock_net clknet_${name}_$index]
    lappend buffers [clock_buffer ${name}_$index $net $output [expr {round($x)}] [expr {round($y)}]]
    set net $output
  }
  return $buffers
}

# ------------------------------------------------------------------------------
# Branches hung on the built tree
# ------------------------------------------------------------------------------

# Tree buffers below a net, with the arrival at their outputs. The branches
# that are hung on the tree (matcher, macro and group buffers) are not
# entered.
proc clock_tree_nets {root} {
  set found [list [list $root [clock_net_arrival $root]]]
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^clock_(matcher|macro|u_group)} [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] < 2} continue
      lappend found [list $output [clock_net_arrival $output]]
      lappend nets $output
    }
  }
  return $found
}

proc clock_net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival $driver]
}

proc clock_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set net_x [$box xMin]
    set net_y [$box yMin]
  } else {
    lassign [[$driver getInst] getLocation] net_x net_y
  }
  return [expr {double(abs($net_x - $x) + abs($net_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Puts the input of a branch buffer on the tree net that brings the branch's
# pins nearest to the target. The few best guesses, from the arrival at each
# net and its distance, are timed, because wire and load shift the result.
proc clock_hang_branch {buffer pins target tree} {
  set input [$buffer findITerm A]
  set depth [expr {[clock_mean_arrival $pins] - [clock_arrival $input]}]
  lassign [$buffer getLocation] x y
  set ranked {}
  foreach entry $tree {
    lassign $entry net arrival
    set guess [expr {$arrival + $depth + 0.2 * [clock_distance $net $x $y]}]
    lappend ranked [list $net [expr {abs($guess - $target)}]]
  }
  set best ""
  set best_error 0
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 3] {
    set net [lindex $entry 0]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_mean_arrival $pins]
    utl::info FLW 9150 [format "clock: %s on %s, %.1f ps against %.1f" \
      [$buffer getName] [$net getName] $arrival $target]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
}

# Adds buffers in front of a branch buffer while its pins come early and each
# buffer brings them nearer to the target. Returns the number added.
proc clock_pad_branch {buffer pins target} {
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  set added 0
  while {$added < 6} {
    set before [expr {[clock_mean_arrival $pins] - $target}]
    if {$before > -6.0} break
    set name "[$buffer getName]_pad_$added"
    set net [clock_net clknet_$name]
    set pad [clock_buffer $name [$input getNet] $net $x $y]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set after [expr {[clock_mean_arrival $pins] - $target}]
    if {abs($after) > abs($before)} {
      $input disconnect
      $input connect [[$pad findITerm A] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr added
  }
  utl::info FLW 9155 [format "clock: %s with %d pad buffers, %.1f ps against %.1f" [$buffer getName] $added \
    [clock_mean_arrival $pins] $target]
  return $added
}

# Whether a clock net reaches a port through buffers and inverters alone
proc clock_ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Moves each flip-flop that sits more than reach_um from its leaf buffer onto
# the nearest ungated leaf of the same pins, when that leaf is at least twice
# as near. The builder's clustering can leave such a sink on a long leaf wire,
# whose slew at the pin then breaks the clock slew limit. Pins behind a clock
# gate stay where they are.
proc clock_near_leaves {pins reach_um} {
  set leaves {}
  foreach iterm $pins {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![clock_ungated $net]} continue
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }

  set moved 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    if {[lsearch -exact $leaves $net] < 0} continue
    set distance [clock_distance $net $x $y]
    if {$distance <= $reach_um} continue
    set best $net
    set best_distance $distance
    foreach leaf $leaves {
      set leaf_distance [clock_distance $leaf $x $y]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best_distance > $distance / 2.0} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 9162 [format "clock: %s from %s (%.1f um) to %s (%.1f um)" [clock_pin_of $iterm] \
      [$net getName] $distance [$best getName] $best_distance]
  }
  return $moved
}
