# ==============================================================================
# scan_domains.tcl : chains split by clock and supply
# ==============================================================================

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Driver of a net as {bterm BTERM}, {iterm ITERM} or {none {}}
proc scan_net_driver {net} {
  if {$net eq "NULL"} { return {none {}} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  return {none {}}
}

# Clock port behind a flop, through clock gates and buffers
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [scan_net_driver $net] kind object
    if {$kind eq "bterm"} { return [$object getName] }
    if {$kind eq "none"} {
      utl::error FLW 9050 "scan: the clock of [$inst getName] has no driver"
    }
    set cell   [$object getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      utl::error FLW 9051 "scan: the clock of [$inst getName] passes $master [$cell getName]"
    }
  }
  utl::error FLW 9052 "scan: the clock of [$inst getName] passes more than 32 cells"
}

proc scan_supply {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      return [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
    }
  }
  return "none"
}

# First stage of an sch_sync instance, by its register name
proc scan_sync_first {inst} {
  return [regexp {(^|[./])u_\w*sync[./]first(\W|$)} [$inst getName]]
}

# Sequential cells that were not made scan flops, by master
proc scan_left_out {} {
  set left [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {SDFH*} [$master getName]] || [string match {ICG*} [$master getName]]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        dict lappend left [$master getName] $inst
        break
      }
    }
  }
  return $left
}

# ------------------------------------------------------------------------------
# Order and stitching
# ------------------------------------------------------------------------------

# Serpentine over bands of the given height, so that neighbours in the list
# are neighbours on the die
proc scan_serpentine {insts band_um} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitches the flops in order from one scan input to one scan output. The
# scan output's tie cell goes once nothing else uses it.
proc scan_stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]

  # Chain head
  set in_bterm [$block findBTerm $scan_in]
  if {[$in_bterm getNet] eq "NULL"} {
    set net [$block findNet $scan_in]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $scan_in] }
    $in_bterm connect $net
  }
  lassign [scan_port_net $in_bterm] port_net buffer_out
  if {$buffer_out ne ""} {
    set previous [$buffer_out getNet]
  } else {
    # A port with no load before stitching has no buffer of its own, and
    # would meet the first flop directly (run 20: scan_in[3]), so it gets one.
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
      utl::error FLW 9071 "scan: no BUFx2_ASAP7_75t_R for $scan_in"
    }
    regsub -all {[^A-Za-z0-9]+} $scan_in _ suffix
    set buffer [odb::dbInst_create $block $master "input_buffer_[string trim $suffix _]"]
    set port_box [$in_bterm getBBox]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "input_net_[string trim $suffix _]"]
    [$buffer findITerm Y] connect $previous
    utl::info FLW 9072 "scan: $scan_in buffered by [$buffer getName]"
  }

  # Flop to flop
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Chain tail
  set out_bterm [$block findBTerm $scan_out]
  lassign [scan_port_net $out_bterm] port_net buffer_in
  if {$buffer_in ne ""} {
    set old_net [$buffer_in getNet]
    $buffer_in disconnect
    $buffer_in connect $previous
  } else {
    set old_net $port_net
    $out_bterm disconnect
    $out_bterm connect $previous
  }

  # Tie cells of the old tail net
  if {$old_net eq "NULL"} return
  set ties {}
  set others 0
  foreach iterm [$old_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $old_net
  }
}

# Walks a chain back from its scan output through SI pins and port buffers.
# Returns the flops in shift order, and stops the flow on anything else.
proc scan_trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm $scan_out] getNet]
  while 1 {
    lassign [scan_net_driver $net] kind object
    if {$kind eq "bterm"} {
      if {[$object getName] ne $scan_in} {
        utl::error FLW 9053 "scan: $scan_out leads back to [$object getName]"
      }
      return $flops
    }
    if {$kind eq "none"} {
      utl::error FLW 9054 "scan: $scan_out is open after [llength $flops] flops"
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[lsearch -exact $flops $inst] >= 0} {
        utl::error FLW 9055 "scan: $scan_out loops at [$inst getName]"
      }
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 9056 "scan: $scan_out passes $master [$inst getName]"
    }
  }
}
