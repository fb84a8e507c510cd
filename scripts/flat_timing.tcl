# ==============================================================================
# flat_timing.tcl : setup and hold across both levels
# ==============================================================================

# In sta this is one session of one mode and corner. Under tclsh it reads the
# logs of every session and writes the summary and the verdict.

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if {[info commands ::sta::worst_slack_cmd] eq ""} {
  lassign $argv folder sessions
  set failures {}
  set unannotated {}
  set notes {}
  set rows {}

  foreach session $sessions {
    set log [file join $folder $session.log]
    if {![file readable $log]} {
      lappend failures "$session: no log"
      continue
    }
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel

    set result {}
    set annotation {}
    set drivers {missing {} partial {} unconnected {}}
    set status ""
    foreach line $lines {
      if {![string match FLAT-* $line]} continue
      if {[regexp {^FLAT-RESULT (\S+) (\S+) (spef|none) setup (\S+) (\S+) (\d+) hold (\S+) (\S+) (\d+) endpoints (\d+)$} \
          $line -> mode corner parasitics setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing endpoints]} {
        set values [list $setup_wns $setup_tns $hold_wns $hold_tns]
        if {[llength [lsearch -all -not -regexp $values {^-?\d+\.\d$}]] > 0} {
          lappend failures "$session: unparsed figure in: $line"
          continue
        }
        set result [list $mode $corner $parasitics $setup_wns $setup_tns $setup_failing \
          $hold_wns $hold_tns $hold_failing $endpoints]
      } elseif {[regexp {^FLAT-ANNOTATION (spef|none) unannotated (\d+) partial (\d+) unconnected (\d+)$} \
          $line -> kind missing partial unconnected]} {
        set annotation [list $kind $missing $partial $unconnected]
      } elseif {[regexp {^FLAT-DRIVER (missing|partial|unconnected) (\S+)$} $line -> kind name]} {
        dict lappend drivers $kind $name
      } elseif {[regexp {^FLAT-EXIT (\d+)$} $line -> status]} {
        continue
      } elseif {[regexp {^FLAT-CONSTRAINTS (\d+ .+)$} $line -> finding]} {
        lappend notes "$session: $finding, listed in $session.log"
      } elseif {[regexp {^FLAT-(SPEF|INPUT|NETLIST) } $line]} {
        continue
      } elseif {[regexp {^FLAT-ERROR (.*)$} $line -> message]} {
        lappend failures "$session: $message"
      } else {
        lappend failures "$session: unparsed line: $line"
      }
    }

    if {$status ne "0"} {
      lappend failures "$session: sta ended with status [expr {$status eq "" ? "unknown" : $status}]"
    }
    if {$result eq ""} {
      lappend failures "$session: no result line"
      continue
    }
    if {$annotation eq ""} {
      lappend failures "$session: no annotation line"
      continue
    }
    lassign $annotation kind missing partial unconnected
    set listed {}
    foreach kind_listed {missing partial unconnected} { lappend listed [llength [dict get $drivers $kind_listed]] }
    if {$listed ne [list $missing $partial $unconnected]} {
      lappend failures "$session: drivers listed ([join $listed /]) differ from the counts ($missing/$partial/$unconnected)"
    }
    set bare [concat [dict get $drivers missing] [dict get $drivers partial]]
    if {$kind eq "none"} {
      lappend unannotated $session
    } elseif {[llength $bare]} {
      set shown [lrange $bare 0 3]
      if {[llength $bare] > 4} { lappend shown ... }
      lappend failures "$session: $missing unannotated and $partial partly annotated drivers\
        ([join $shown {, }]), listed in $session.log"
    }
    if {$unconnected > 0} {
      lappend notes "$session: $unconnected outputs on no net have no parasitics (such as [lindex [dict get $drivers unconnected] 0]), listed in $session.log"
    }
    lassign $result mode corner parasitics setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing endpoints
    if {$endpoints == 0} {
      lappend failures "$session: no endpoint timed"
    }
    if {$setup_wns < 0} {
      lappend failures "$session: setup WNS $setup_wns ps, $setup_failing endpoints failing"
    }
    if {$hold_wns < 0} {
      lappend failures "$session: hold WNS $hold_wns ps, $hold_failing endpoints failing"
    }
    lappend rows $result
  }

  set summary [open [file join $folder summary.txt] w]
  puts $summary [format "%-6s %-6s %-10s %10s %12s %8s %10s %12s %8s %10s" mode corner parasitics \
    setup_wns setup_tns setup_fail hold_wns hold_tns hold_fail endpoints]
  foreach row $rows {
    puts $summary [format "%-6s %-6s %-10s %10s %12s %8s %10s %12s %8s %10s" {*}$row]
  }
  puts $summary "(slack in ps)"
  foreach note $notes { puts $summary "NOTE $note" }
  foreach failure $failures { puts $summary "FAIL $failure" }

  # A session without parasitics is a development run, which is never a pass.
  if {[llength $failures] && [llength $unannotated]} {
    set verdict "FLAT TIMING FAIL ([llength $failures] findings, parasitics not annotated in [join $unannotated {, }])"
  } elseif {[llength $failures]} {
    set verdict "FLAT TIMING FAIL ([llength $failures] findings)"
  } elseif {[llength $unannotated]} {
    set verdict "FLAT TIMING NOT JUDGED (parasitics not annotated in [join $unannotated {, }])"
  } elseif {[llength $rows] == 0} {
    set verdict "FLAT TIMING FAIL (no session)"
  } else {
    set verdict "FLAT TIMING PASS ([llength $rows] sessions)"
  }
  puts $summary $verdict
  close $summary

  set channel [open [file join $folder summary.txt]]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {[string match "FLAT TIMING PASS*" $verdict] ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "FLAT-ERROR $message"
  exit 1
}

# Unannotated and partly annotated drivers, from the report's own lines
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unparsed annotation report: $text"
  }
  return [list $missing $partial]
}

# Each driver without parasitics, by kind: missing, partial, or unconnected for
# an output on no net (the tree's load cells), which has no wire to extract.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {missing {} partial {} unconnected {}}
  set section ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.?$} $line -> count(missing)]} {
      set section missing
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.?$} $line -> count(partial)]} {
      set section partial
      continue
    }
    # The partial list gives each driver's unannotated loads one level deeper.
    if {$section eq "partial" && [regexp {^\s\s+\S} $line]} continue
    if {$section eq "" || ![regexp {^\s(\S+)$} $line -> name]} { fail "unparsed annotation line: $line" }
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { fail "annotation report names $name, which is no single pin" }
    if {$section eq "missing" && [$pins net] eq "NULL"} {
      dict lappend drivers unconnected $name
    } else {
      dict lappend drivers $section $name
    }
  }
  foreach section {missing partial} {
    if {![info exists count($section)]} { fail "annotation report has no $section count" }
  }
  set listed [expr {[llength [dict get $drivers missing]] + [llength [dict get $drivers unconnected]]}]
  if {$listed != $count(missing) || [llength [dict get $drivers partial]] != $count(partial)} {
    fail "annotation report lists $listed of $count(missing) unannotated and\
      [llength [dict get $drivers partial]] of $count(partial) partly annotated drivers"
  }
  return $drivers
}

# OpenSTA gives 1e30 for a check with no path.
proc picoseconds {seconds} {
  if {abs($seconds) > 1.0} { fail "slack $seconds s is out of range, no path was timed" }
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

if {[catch {

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP_NETLIST FLAT_GROUP_NETLIST} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is unset" }
}

# FLAT_PARASITICS=none is the development run on netlists without SPEF.
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
if {$parasitics ni {spef none}} { fail "FLAT_PARASITICS is $parasitics, spef or none expected" }

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_GROUP_NETLIST)]
if {$parasitics eq "spef"} {
  foreach name {FLAT_TOP_SPEF FLAT_GROUP_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is unset" }
    lappend inputs $::env($name)
  }
}
foreach file_name $inputs {
  if {![file readable $file_name]} { fail "missing input $file_name" }
  puts "FLAT-INPUT $file_name"
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The top's netlist holds sch_input_group as a macro, and the group's netlist
# gives its module, so it is read last.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_GROUP_NETLIST)
link_design guadalope_sch

foreach instance {u_group_lo u_group_hi} {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} { fail "no instance $instance" }
  if {[get_property $cell ref_name] ne "sch_input_group" || ![get_property $cell is_hierarchical]} {
    fail "$instance is no sch_input_group module"
  }
  set count [llength [get_cells -quiet $instance/*]]
  if {$count == 0} { fail "$instance holds no cell" }
  puts "FLAT-NETLIST $instance $count cells at its first level"
}

# A cell without a timing view would be linked as an empty black box.
set leaves 0
set blind {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} { lappend blind [get_full_name $cell] }
}
puts "FLAT-NETLIST leaves $leaves without timing view [llength $blind]"
if {[llength $blind]} { fail "[llength $blind] cells without timing view: [lrange $blind 0 4]" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each read must annotate more drivers, or its SPEF fits no net of the design.
if {$parasitics eq "spef"} {
  set before [annotation]
  foreach {path spef} [list {} $::env(FLAT_TOP_SPEF) u_group_lo $::env(FLAT_GROUP_SPEF) \
      u_group_hi $::env(FLAT_GROUP_SPEF)] {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    set after [annotation]
    set label [expr {$path eq "" ? "top" : $path}]
    puts "FLAT-SPEF $label unannotated [lindex $after 0] partial [lindex $after 1]"
    if {[lindex $after 0] + [lindex $after 1] >= [lindex $before 0] + [lindex $before 1]} {
      fail "the SPEF of $label annotated no driver ($spef)"
    }
    set before $after
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Derates go in before the SDC, because its port budgets count from the
# derated mean clock arrival.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The development netlists have no clock tree, so their clocks stay ideal.
if {$parasitics eq "spef"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLAT_SDC)
}

# The group's register files have only a typical view, so they take twice the
# derate, as in the group's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

puts "flat timing: mode $mode, corner $corner, parasitics $parasitics"
if {$parasitics eq "none"} {
  puts "flat timing: parasitics are not annotated and clocks are ideal, so this is no sign-off figure"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

puts "\n==== setup, five worst paths of each group"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1
puts "\n==== hold, five worst paths of each group"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1

puts "\n==== constraints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set text [sta::redirect_string_end]
puts $text
set findings {}
foreach line [split $text "\n"] {
  if {![string match Warning:* $line]} continue
  if {![regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    fail "unparsed check_setup line: $line"
  }
  lappend findings "$count $what"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Every driver without parasitics is listed. Only outputs on no net pass.
set drivers {missing {} partial {} unconnected {}}
if {$parasitics eq "spef"} {
  set drivers [unannotated_drivers]
}
dict for {kind names} $drivers {
  foreach name $names { puts "FLAT-DRIVER $kind $name" }
}
puts [format "FLAT-ANNOTATION %s unannotated %d partial %d unconnected %d" $parasitics \
  [llength [dict get $drivers missing]] [llength [dict get $drivers partial]] \
  [llength [dict get $drivers unconnected]]]

set endpoints [sta::endpoint_count]
puts [format "FLAT-RESULT %s %s %s setup %s %s %d hold %s %s %d endpoints %d" $mode $corner $parasitics \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] \
  [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min] $endpoints]
foreach finding $findings {
  puts "FLAT-CONSTRAINTS $finding"
}

} message]} {
  fail "stopped: [string map {"\n" " "} $message]"
}
