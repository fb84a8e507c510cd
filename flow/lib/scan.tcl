# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ==============================================================================

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so each flop is rebuilt in place rather
# than swapped with swapMaster. SI stays open until the chains are stitched.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 9001 "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
    incr swapped
  }

  utl::info FLW 9002 "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

# The net that a port's own buffer drives or reads, else the port's net.
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
      return [list $net [[$iterm getInst] findITerm $other]]
    }
  }
  return [list $net ""]
}

# Flops are ordered along a serpentine over bands of the given height and cut
# into equal chains, so that each chain stays in one area of the block.
proc scan_stitch_chains {scan_in scan_out {band_um 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

  set chains [llength $scan_in]
  set total [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]

    # Chain head
    lassign [scan_port_net [$block findBTerm [lindex $scan_in $chain]]] port_net buffer_out
    set previous [expr {$buffer_out ne "" ? [$buffer_out getNet] : $port_net}]

    # Flop to flop
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Chain tail, replacing the tie cell that drove the port
    set out_bterm [$block findBTerm [lindex $scan_out $chain]]
    lassign [scan_port_net $out_bterm] port_net buffer_in
    if {$buffer_in ne ""} {
      set old_net [$buffer_in getNet]
      $buffer_in disconnect
      $buffer_in connect $previous
    } else {
      # A port without its own buffer would meet the last flip-flop's output
      # net, which also feeds logic (run 16: scan_out[0]), so it gets one.
      set old_net $port_net
      $out_bterm disconnect
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      if {$master eq "NULL"} {
        utl::error FLW 9070 "scan: no BUFx2_ASAP7_75t_R for [$out_bterm getName]"
      }
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
      set port_box [$out_bterm getBBox]
      $buffer setLocation [$port_box xMin] [$port_box yMin]
      $buffer setPlacementStatus PLACED
      set buffered [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $buffered
      $out_bterm connect $buffered
    }
    if {$old_net ne "NULL"} {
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
    utl::info FLW 9003 "scan: chain [lindex $scan_in $chain] holds [expr {$last - $first + 1}] flops"
  }
}
