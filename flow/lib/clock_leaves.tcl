# ==============================================================================
# clock_leaves.tcl : macro clock pins onto register tree leaves
# ==============================================================================

# A leaf behind a clock gate would gate the macro too, so only leaves whose
# path up to the clock port passes buffers alone are taken.
proc clock_net_ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Leaf nets of the register tree, with the place of their driving buffer, that
# reach the given clock port. The clock gates hang on a tree of their own,
# whose leaves drive no flop.
proc clock_register_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks == 0 || ![clock_net_ungated $net]} continue
    if {[clock_net_root $net] ne $port} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
  if {![llength $leaves]} {
    utl::error FLW 9030 "no ungated leaf net of the $port tree found"
  }
  utl::info FLW 9032 "clock: [llength $leaves] ungated leaf nets of $port"
  return $leaves
}

# Name of the port at the root of a buffered clock net
proc clock_net_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Each pin joins the leaf whose buffer is nearest to it.
proc clock_hang_pins {iterms leaves} {
  set block [ord::get_db_block]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::info FLW 9031 [format "clock: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# Macro clock pins get buffers of their own, one for each cluster of pins
# within cluster_um of each other. Each buffer copies the master of the
# nearest ungated leaf buffer and is driven from that buffer's input net, so
# that the macros are clocked at the leaf's level while the leaf keeps its
# load and its slew.
proc clock_macro_buffers {iterms leaves cluster_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$cluster_um * $dbu}]

  set clusters {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cluster_x cluster_y members
      if {abs($cluster_x - $x) + abs($cluster_y - $y) <= $reach} {
        lappend members $iterm
        set count [llength $members]
        set cluster_x [expr {($cluster_x * ($count - 1) + $x) / $count}]
        set cluster_y [expr {($cluster_y * ($count - 1) + $y) / $count}]
        lset clusters $index [list $cluster_x $cluster_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $x $y [list $iterm]] }
  }

  set number 0
  foreach cluster $clusters {
    lassign $cluster x y members
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]

    # A net may not share its instance's name in the written netlist.
    while {[$block findInst "clkmacro_$number"] ne "NULL" || [$block findNet "clknet_clkmacro_$number"] ne "NULL"} {
      incr number
    }
    set name "clkmacro_$number"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm connect $net
    }
    utl::info FLW 9033 [format "clock: %s (%s) drives %d macro clock pins from %s, %.1f um from %s" \
      $name [$master getName] [llength $members] [$parent getName] \
      [expr {double($best_distance) / $dbu}] [$leaf_buffer getName]]
    incr number
  }
}
