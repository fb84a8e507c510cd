# ==============================================================================
# flat_dropped_net.tcl : SPEF copy that has lost one net
# ==============================================================================

# tclsh tests/cases/flat_dropped_net.tcl IN OUT NET
# The copy lacks the *D_NET section of NET, as an extraction that skipped the
# net would. The net keeps its driver and loads, so a flat run that reads the
# copy must fail on that driver.

lassign $argv source target net
if {$target eq "" || $net eq ""} {
  puts stderr "usage: tclsh flat_dropped_net.tcl IN OUT NET"
  exit 2
}

set input  [open $source]
set output [open $target w]
set key      $net
set dropped  0
set skipping 0

while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && $name eq $net} {
    set key "*$index"
  }
  if {!$skipping && [regexp {^\*D_NET (\S+) } $line -> name] && $name eq $key} {
    set skipping 1
    incr dropped
    continue
  }
  if {$skipping} {
    if {[string match {\*END*} $line]} { set skipping 0 }
    continue
  }
  puts $output $line
}

close $input
close $output

if {$dropped != 1} {
  puts stderr "flat_dropped_net: $dropped sections of $net in $source, one expected"
  exit 1
}
puts "flat_dropped_net: $net left out of $target"
