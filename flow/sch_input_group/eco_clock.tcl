# ==============================================================================
# eco_clock.tcl : own buffers for far macro clock pins, routed
# ==============================================================================

# The head macros' clock pins hang on the register leaf nearest to them, 62 to
# 72 um away, and that wire slows the leaf's flip-flops to 150 ps of slew at
# TT (run 10). Every macro clock pin farther than the reach below from its
# leaf buffer gets a buffer beside it, fed from the same leaf, and only the
# nets that change are routed again. The count macros, 26 to 35 um from their
# leaves, keep them: their slew passes, and a buffer would delay their clock.

set reach_um 40.0
set buffer_master BUFx4_ASAP7_75t_L

read_db $::env(ECO_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $buffer_master]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The router's own database has no fillers, but a later one would leave the
# new buffer no site.
remove_fillers

# ------------------------------------------------------------------------------
# Far macro clock pins by leaf
# ------------------------------------------------------------------------------

set far [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $reach_um} {
      dict lappend far [$net getName] $iterm
    }
  }
}
if {[dict size $far] == 0} {
  utl::error FLW 9090 "no macro clock pin lies farther than $reach_um um from its leaf"
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

global_route -start_incremental

set index 0
set touched {}
dict for {leaf_name iterms} $far {
  set leaf [$block findNet $leaf_name]

  # The buffer stands at the middle of the pins it drives
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]

  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net    [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9091 [format "eco: %s drives %d macro clock pins from %s at (%.1f, %.1f)" \
    [$buffer getName] [llength $iterms] $leaf_name [expr {$x / $dbu}] [expr {$y / $dbu}]]
  lappend touched $leaf $net
  incr index
}

# Every other cell is locked while the new buffers are legalized, so that no
# routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_macro_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------------------

# Every net that keeps its wires is recorded, so that the router can be seen
# to have left its metal alone.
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

# The clock roots' double-spacing rule is taken off the kept nets while the
# touched nets are routed, and put back afterwards. The router reads kept
# wiring back without the taper marks that it set where the rule meets the
# pins, and would flag some 1,400 spacing violations on M1 and M2 in its own
# clean wiring. New wires may pass a clock root at single spacing.
set held_rules {}
foreach net [dict keys $held] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 9092 "eco: [dict size $held] nets keep their wires,\
  [expr {[llength $held_rules] / 2}] of them without their rule while routing"

detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC)

foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The router writes the rule's nets out again without their per-segment rule
# marks. The rule has the default widths, so only the metal is compared.
set moved {}
dict for {net geometry} $held {
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_geometry $wire] ne $geometry} {
    lappend moved [$net getName]
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 9093 "eco: the router changed [llength $moved] kept nets: [lrange $moved 0 9]"
}

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 9094 "eco: $violations routing violations left, see $::env(ECO_DRC)"
}

write_db $::env(ECO_OUT)
