# ==============================================================================
# ir_drop.tcl : static drop of each supply net
# ==============================================================================

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "IR-FAIL $message"
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "IR DROP FAIL ([llength $::failures] findings)"
    exit 1
  }
  puts "IR DROP PASS"
  exit 0
}

# Body of one table of a TOML file, comments removed
proc toml_table {path table} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set body {}
  set inside 0
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[+([A-Za-z0-9_.]+)\]+$} $line -> name]} {
      set inside [expr {$name eq $table}]
      continue
    }
    if {$inside && $line ne ""} { lappend body $line }
  }
  return $body
}

proc toml_numbers {path table} {
  set values {}
  foreach line [toml_table $path $table] {
    if {![regexp {^([A-Za-z0-9_]+)\s*=\s*(-?[0-9.]+)$} $line -> key value]} {
      fail "unparsed line in \[$table\] of $path: $line"
      continue
    }
    dict set values $key $value
  }
  return $values
}

# instance -> {cell total_w} from a power run's instances.tsv
proc read_power {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  if {[lindex $lines 0] ne $header} {
    fail "$path does not start with the header of a power run's instance table"
    return {}
  }
  set power {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $path: $line"
      continue
    }
    dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  if {[dict size $power] == 0} { fail "$path lists no instance" }
  return $power
}

# Worst drop of each part in a voltage file: part -> {drop_v instance x y}.
# In the flat model a copied group cell is named GROUP/CELL. The group's own
# abstract then draws nothing, and its entry is only the mean of its pin
# straps' middles, so it is left out.
proc worst_drops {path supply ground groups} {
  set channel [open $path]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $channel
    fail "$path does not start with the analysis's voltage header"
    return {}
  }
  set worst {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      fail "unparsed line in $path: $line"
      continue
    }
    set instance [string map {\\ {}} $instance]
    set part [expr {[llength $groups] > 0 ? "top cells" : "all"}]
    if {[lsearch -exact $groups $instance] >= 0} { continue }
    foreach group $groups {
      if {[string match $group/* $instance]} { set part "$group cells" }
    }
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
    if {![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $drop $instance $x $y]
    }
  }
  close $channel
  return $worst
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {IR_LEVEL IR_ODB IR_POWER IR_LIMITS IR_SETRC IR_MACRO_MW IR_SCALE IR_SUPPLY IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "missing input: $name is not set" }
}
if {[llength $failures] > 0} { finish }

set level     $::env(IR_LEVEL)
set scale     $::env(IR_SCALE)
set supply    $::env(IR_SUPPLY)
set spec_mw   $::env(IR_MACRO_MW)
set output    $::env(IR_OUT)
set model     [expr {[info exists ::env(IR_MODEL)] && $::env(IR_MODEL) ne "" ? $::env(IR_MODEL) : "abstract"}]

set files [list $::env(IR_ODB) $::env(IR_POWER) $::env(IR_LIMITS) $::env(IR_SETRC)]
if {$level eq "top"} {
  foreach name {IR_SOURCES IR_BLOCK IR_GROUP_POWER IR_GROUP_LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "missing input: $name is not set" }
  }
  if {[llength $failures] > 0} { finish }
  lappend files $::env(IR_SOURCES) $::env(IR_GROUP_POWER) $::env(IR_GROUP_LIMITS)
  if {$model eq "flat"} {
    foreach name {IR_GROUP_ODB IR_LEFS} {
      if {![info exists ::env($name)] || $::env($name) eq ""} { fail "missing input: $name is not set" }
    }
    if {[llength $failures] > 0} { finish }
    lappend files $::env(IR_GROUP_ODB) {*}$::env(IR_LEFS)
  } elseif {$model ne "abstract"} {
    fail "unknown model $model (abstract or flat)"
  }
} elseif {$level ne "group"} {
  fail "unknown level $level (group or top)"
}
foreach path $files {
  if {![file readable $path] || [file size $path] == 0} { fail "missing input: $path" }
}
if {![string is double -strict $scale] || ![string is double -strict $supply]
    || [llength $spec_mw] % 2 != 0} {
  fail "unparsed figures: scale $scale, supply $supply, macros $spec_mw"
}
if {[llength $failures] > 0} { finish }
file mkdir $output

# The locked limit is stated at full load, which is the workload. The drop is
# linear in the load, so at IR_SCALE times full load the limit scales with it.
set limits [toml_numbers $::env(IR_LIMITS) limits]
if {![dict exists $limits ir_drop_pct]} {
  fail "no ir_drop_pct under \[limits\] in $::env(IR_LIMITS)"
  finish
}
set limit_pct [dict get $limits ir_drop_pct]
if {$level eq "top"} {
  set group_limits [toml_numbers $::env(IR_GROUP_LIMITS) limits]
  if {![dict exists $group_limits ir_drop_pct]} {
    fail "no ir_drop_pct under \[limits\] in $::env(IR_GROUP_LIMITS)"
    finish
  }
  set group_limit_pct [dict get $group_limits ir_drop_pct]
}

set power [read_power $::env(IR_POWER)]
if {[llength $failures] > 0} { finish }

# ------------------------------------------------------------------------------
# Macro power, Liberty against specification
# ------------------------------------------------------------------------------

# Sign-off counts each macro at its Liberty figure. Its drop bounds the drop
# at the specification's figure only while no macro reads below that figure.
set table [open $output/macros.txt w]
puts $table [format "%-36s %-18s %10s %8s %8s  %s" instance cell liberty_mW spec_mW diff_mW at_least_spec]
dict for {instance entry} $power {
  lassign $entry cell watts
  if {![dict exists $spec_mw $cell]} { continue }
  set liberty [expr {1e3 * $watts}]
  set spec    [dict get $spec_mw $cell]
  set above   [expr {$liberty >= $spec ? "yes" : "no"}]
  puts $table [format "%-36s %-18s %10.3f %8.3f %+8.3f  %s" $instance $cell $liberty $spec [expr {$liberty - $spec}] $above]
  if {$above eq "no"} {
    fail [format "macro %s (%s): %.3f mW in the power run, below the specification's %.1f mW" \
      $instance $cell $liberty $spec]
  }
}
close $table
puts [exec cat $output/macros.txt]

# ------------------------------------------------------------------------------
# Database and layer resistance
# ------------------------------------------------------------------------------

# No Liberty is read. This analysis adds the timer's own power estimate of
# every cell that has a Liberty view to the power set here, and the reported
# total shows only the latter.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# The kit's wire and via resistance in kOhm per um and kOhm, as sheet and cut
# resistance. M8 and M9 take the flow's 0.01 kOhm per um, because the kit
# gives them none.
set kit [interp create]
$kit eval {
  set rc {}
  proc set_layer_rc {args} { lappend ::rc $args }
  proc set_wire_rc {args} {}
}
$kit eval [list source $::env(IR_SETRC)]
set layer_rc [$kit eval {set rc}]
interp delete $kit
lappend layer_rc {-layer M8 -resistance 1.0e-2} {-layer M9 -resistance 1.0e-2}

foreach entry $layer_rc {
  if {[catch {dict create {*}$entry} options] || ![dict exists $options -resistance]} {
    fail "unparsed resistance entry: $entry"
    continue
  }
  set kohms [dict get $options -resistance]
  if {[dict exists $options -layer]} {
    set layer [$tech findLayer [dict get $options -layer]]
    if {$layer eq "NULL"} { fail "no layer [dict get $options -layer]"; continue }
    $layer setResistance [expr {1e3 * $kohms * [$layer getWidth] / double($dbu)}]
  } elseif {[dict exists $options -via]} {
    set layer [$tech findLayer [dict get $options -via]]
    if {$layer eq "NULL"} { fail "no layer [dict get $options -via]"; continue }
    $layer setResistance [expr {1e3 * $kohms}]
  }
}

# ------------------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------------------

# A hardened group counts with its own run's logic and its macros at the
# specification's figures
if {$level eq "top"} {
  set group_power [read_power $::env(IR_GROUP_POWER)]
  set group_logic_w 0.0
  set group_macro_w 0.0
  dict for {instance entry} $group_power {
    lassign $entry cell watts
    if {[dict exists $spec_mw $cell]} {
      set group_macro_w [expr {$group_macro_w + 1e-3 * [dict get $spec_mw $cell]}]
    } else {
      set group_logic_w [expr {$group_logic_w + $watts}]
    }
  }
  set group_w [expr {$group_logic_w + $group_macro_w}]
  puts [format "ir: group %s, logic %.3f mW and macros %.3f mW at full load" \
    $::env(IR_BLOCK) [expr {1e3 * $group_logic_w}] [expr {1e3 * $group_macro_w}]]
}

set watts_of {}
set unpowered {}
set seen {}
foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  dict set seen $name 1
  if {$level eq "top" && [$master getName] eq $::env(IR_BLOCK)} {
    set watts [expr {$model eq "flat" ? 0.0 : $scale * $group_w}]
  } elseif {![dict exists $power $name]} {
    lappend unpowered $name
    continue
  } elseif {[$master isBlock]} {
    if {![dict exists $spec_mw [$master getName]]} {
      fail "macro $name ([$master getName]) has no figure in the specification's list"
      continue
    }
    set watts [expr {$scale * 1e-3 * [dict get $spec_mw [$master getName]]}]
  } else {
    set watts [expr {$scale * [lindex [dict get $power $name] 1]}]
  }
  psm::set_inst_power $inst $scene $watts
  dict set watts_of [$inst getName] $watts
}
if {[llength $unpowered] > 0} {
  fail "[llength $unpowered] instances of the database without a power figure, first [lrange $unpowered 0 4]"
}
set stale {}
foreach name [dict keys $power] {
  if {![dict exists $seen $name]} { lappend stale $name }
}
if {[llength $stale] > 0} {
  fail "[llength $stale] instances of the power run not in the database, first [lrange $stale 0 4]"
}

# ------------------------------------------------------------------------------
# Group contents for the flat model
# ------------------------------------------------------------------------------

# Each group's supply wires, vias and powered cells are copied into the top at
# the group's place. The abstract keeps its pins and draws nothing.
if {$level eq "top" && $model eq "flat"} {
  set group_db [odb::dbDatabase_create]
  odb::read_db $group_db $::env(IR_GROUP_ODB)
  set group_block [[$group_db getChip] getBlock]
  set group_die   [$group_block getDieArea]

  foreach lib [$group_db getLibs] {
    if {[[ord::get_db] findLib [$lib getName]] ne "NULL"} { continue }
    set lef [lsearch -inline -glob $::env(IR_LEFS) */[$lib getName].lef]
    if {$lef eq ""} { fail "no LEF of library [$lib getName] in IR_LEFS"; continue }
    read_lef -library $lef
  }

  set flips {R0 {0 0} MX {0 1} MY {1 0} R180 {1 1}}
  set orient_of {}
  dict for {orient flip} $flips { dict set orient_of $flip $orient }

  set copied 0
  foreach group_inst [$block getInsts] {
    if {[[$group_inst getMaster] getName] ne $::env(IR_BLOCK)} { continue }
    set group_name [$group_inst getName]
    if {![dict exists $flips [$group_inst getOrient]]} {
      fail "$group_name: orientation [$group_inst getOrient] is not modelled"
      continue
    }
    lassign [dict get $flips [$group_inst getOrient]] flip_x flip_y
    lassign [$group_inst getLocation] left bottom
    set width  [[$group_inst getMaster] getWidth]
    set height [[$group_inst getMaster] getHeight]
    set x0 [$group_die xMin]
    set y0 [$group_die yMin]

    # Group supply net to top net over the block's pins
    set net_map {}
    foreach bterm [$group_block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} { continue }
      set iterm [$group_inst findITerm [$bterm getName]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$group_name: supply pin [$bterm getName] is not connected in the top"
        continue
      }
      dict set net_map [[$bterm getNet] getName] [$iterm getNet]
    }

    # Wires and vias
    foreach group_net_name [dict keys $net_map] {
      set top_net [dict get $net_map $group_net_name]
      set wire [odb::dbSWire_create $top_net ROUTED]
      foreach group_wire [[$group_block findNet $group_net_name] getSWires] {
        foreach box [$group_wire getWires] {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set via_name "${group_name}_[$group_inst getOrient]_[$via getName]"
            set copy [$block findVia $via_name]
            if {$copy eq "NULL"} {
              set copy [odb::dbVia_create $block $via_name]
              foreach shape [$via getBoxes] {
                set xs [list [$shape xMin] [$shape xMax]]
                set ys [list [$shape yMin] [$shape yMax]]
                if {$flip_x} { set xs [list [expr {-[lindex $xs 1]}] [expr {-[lindex $xs 0]}]] }
                if {$flip_y} { set ys [list [expr {-[lindex $ys 1]}] [expr {-[lindex $ys 0]}]] }
                odb::dbBox_create $copy [$tech findLayer [[$shape getTechLayer] getName]] \
                  [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]
              }
            }
            lassign [$box getViaXY] x y
            set x [expr {$flip_x ? $left + $width - ($x - $x0) : $left + $x - $x0}]
            set y [expr {$flip_y ? $bottom + $height - ($y - $y0) : $bottom + $y - $y0}]
            odb::dbSBox_create $wire $copy $x $y [$box getWireShapeType]
          } else {
            set xs [list [expr {[$box xMin] - $x0}] [expr {[$box xMax] - $x0}]]
            set ys [list [expr {[$box yMin] - $y0}] [expr {[$box yMax] - $y0}]]
            if {$flip_x} { set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]] }
            if {$flip_y} { set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]] }
            odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] \
              [expr {$left + [lindex $xs 0]}] [expr {$bottom + [lindex $ys 0]}] \
              [expr {$left + [lindex $xs 1]}] [expr {$bottom + [lindex $ys 1]}] [$box getWireShapeType]
          }
        }
      }
    }

    # Cells that draw current
    set group_unpowered {}
    foreach cell [$group_block getInsts] {
      set name [string map {\\ {}} [$cell getName]]
      if {![dict exists $group_power $name]} {
        lappend group_unpowered $name
        continue
      }
      set master_name [[$cell getMaster] getName]
      if {[[$cell getMaster] isBlock]} {
        if {![dict exists $spec_mw $master_name]} {
          fail "macro $name ($master_name) has no figure in the specification's list"
          continue
        }
        set watts [expr {$scale * 1e-3 * [dict get $spec_mw $master_name]}]
      } else {
        set watts [expr {$scale * [lindex [dict get $group_power $name] 1]}]
      }
      if {$watts <= 0.0} { continue }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no master $master_name in the top database"
        continue
      }
      if {![dict exists $flips [$cell getOrient]]} {
        fail "$name: orientation [$cell getOrient] is not modelled"
        continue
      }
      lassign [dict get $flips [$cell getOrient]] cell_x cell_y
      set orient [dict get $orient_of [list [expr {$cell_x ^ $flip_x}] [expr {$cell_y ^ $flip_y}]]]
      set box [$cell getBBox]
      set xs [list [expr {[$box xMin] - $x0}] [expr {[$box xMax] - $x0}]]
      set ys [list [expr {[$box yMin] - $y0}] [expr {[$box yMax] - $y0}]]
      set x [expr {$left + ($flip_x ? $width - [lindex $xs 1] : [lindex $xs 0])}]
      set y [expr {$bottom + ($flip_y ? $height - [lindex $ys 1] : [lindex $ys 0])}]

      set copy [odb::dbInst_create $block $master "$group_name/$name"]
      $copy setOrient $orient
      $copy setLocation $x $y
      $copy setPlacementStatus FIRM
      set placed [$copy getBBox]
      if {[$placed xMin] != $x || [$placed yMin] != $y || [$placed getDX] != [$box getDX] || [$placed getDY] != [$box getDY]} {
        fail "$group_name/$name: copy placed at [$placed xMin] [$placed yMin], not $x $y"
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
        set net_name [[$iterm getNet] getName]
        if {![dict exists $net_map $net_name]} {
          fail "$name: supply net $net_name of the group reaches no pin"
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect [dict get $net_map $net_name]
      }
      psm::set_inst_power $copy $scene $watts
      dict set watts_of [$copy getName] $watts
      incr copied
    }
    if {[llength $group_unpowered] > 0} {
      fail "$group_name: [llength $group_unpowered] instances of the group database without a power figure,\
        first [lrange $group_unpowered 0 4]"
    }
  }
  puts "ir: $copied group cells and macros copied into the top"
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Group: the block pins on their highest layer. Top: the sign-off
# configuration's source points, each a square of the M9 straps' 2 um width.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getSWires]] == 0} { continue }
  lappend nets $net
  set_pdnsim_net_voltage -net [$net getName] -voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
}
if {[llength $nets] == 0} {
  fail "no supply net with wires in $::env(IR_ODB)"
  finish
}

set before_sources [llength $failures]
set vsrc {}
if {$level eq "top"} {
  set sources {}
  set net_name ""
  foreach line [toml_table $::env(IR_SOURCES) power.sources] {
    if {[regexp {^([A-Za-z0-9_]+)\s*=} $line -> net_name]} { dict set sources $net_name {} }
    foreach {-> layer x y} [regexp -all -inline {\["([A-Za-z0-9]+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]} $line] {
      dict lappend sources $net_name [list $layer $x $y]
    }
  }
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $sources $name] || [llength [dict get $sources $name]] == 0} {
      fail "no source point for $name in \[power.sources\] of $::env(IR_SOURCES)"
      continue
    }
    set top_layer ""
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} { continue }
        set layer [$box getTechLayer]
        if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { set top_layer $layer }
      }
    }
    set channel [open $output/$name.vsrc w]
    foreach point [dict get $sources $name] {
      lassign $point layer x y
      if {$layer ne [$top_layer getName]} {
        fail "$name: source point on $layer, but the net's highest layer is [$top_layer getName]"
      }
      puts $channel [format "%.3f,%.3f,2.000,%.3f" $x $y [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]]
    }
    close $channel
    dict set vsrc $name $output/$name.vsrc
  }
} else {
  foreach net $nets {
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict incr pin_layers [[$box getTechLayer] getName] }
      }
    }
    if {[dict size $pin_layers] != 1} {
      fail "[$net getName]: block pins on [dict size $pin_layers] layers ([dict keys $pin_layers]), one is modelled"
    }
  }
}
if {[llength $failures] > $before_sources} { finish }

# ------------------------------------------------------------------------------
# Drop per net
# ------------------------------------------------------------------------------

set load_limit [expr {$scale * $limit_pct}]
set rows {}
foreach net $nets {
  set name   [$net getName]
  set ground [expr {[$net getSigType] eq "GROUND"}]

  set net_w 0.0
  set counted {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $counted $inst_name] || ![dict exists $watts_of $inst_name]} { continue }
    dict set counted $inst_name 1
    set net_w [expr {$net_w + [dict get $watts_of $inst_name]}]
  }

  # The top's nets have no pins, only source points
  set connectivity [list -net $name -error_file $output/$name.connectivity.txt]
  if {$level eq "top"} { lappend connectivity -dont_require_terminals }
  if {[catch {check_power_grid {*}$connectivity} connected]} {
    fail "$name: the connectivity check stopped: $connected"
    continue
  }
  if {!$connected} {
    fail "$name: the grid is not connected, listed in $output/$name.connectivity.txt"
    continue
  }
  set arguments [list -net $name -voltage_file $output/$name.voltage.csv]
  if {[dict exists $vsrc $name]} { lappend arguments -vsrc [dict get $vsrc $name] }
  file delete $output/$name.voltage.csv
  if {[catch {analyze_power_grid {*}$arguments} message]} {
    fail "$name: the analysis stopped: $message"
    continue
  }
  if {![file readable $output/$name.voltage.csv]} {
    fail "$name: no voltage file"
    continue
  }

  # In the flat model the group cells carry the drop of both levels, against
  # the sum of both limits.
  set groups {}
  if {$level eq "top" && $model eq "flat"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(IR_BLOCK)} { lappend groups [$inst getName] }
    }
  }
  set worst [worst_drops $output/$name.voltage.csv $supply $ground $groups]
  if {[dict size $worst] == 0} {
    fail "$name: no entry in the voltage file"
    continue
  }
  foreach part [lsort [dict keys $worst]] {
    lassign [dict get $worst $part] drop instance x y
    set allowed $load_limit
    if {[string match "* cells" $part] && $part ne "top cells"} {
      set allowed [expr {$load_limit + $scale * $group_limit_pct}]
    }
    set drop_pct [expr {100.0 * $drop / $supply}]
    lappend rows [list $name $part $net_w $drop $drop_pct $allowed $instance $x $y]
    if {$drop_pct > $allowed} {
      fail [format "%s (%s): %.3f%% drop at %.2f x full load, over the limit of %.3f%%" \
        $name $part $drop_pct $scale $allowed]
    }
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $output/summary.txt w]
puts $summary [format "level %s, model %s, %.2f x full load, limit %.2f%% at full load (%.3f%% at this load), supply %.2f V" \
  $level $model $scale $limit_pct $load_limit $supply]
puts $summary [format "%-8s %-18s %9s %8s %9s %9s %9s  %s" net part net_mW drop_mV drop_pct full_pct limit_pct "worst point"]
foreach row $rows {
  lassign $row name part net_w drop drop_pct allowed instance x y
  puts $summary [format "%-8s %-18s %9.2f %8.2f %9.3f %9.3f %9.3f  %s at (%s, %s) um" \
    $name $part [expr {1e3 * $net_w}] [expr {1e3 * $drop}] $drop_pct [expr {$drop_pct / $scale}] $allowed $instance $x $y]
}
close $summary
puts [exec cat $output/summary.txt]
finish
