# ==============================================================================
# ir_hot_cell.tcl : one logic cell drawing 5 mW
# ==============================================================================

# The group's own drop is over its limit, so the expected line asks for a
# drop of at least 1%, far above the unchanged inputs' figure.
# expect: ^IR-FAIL V(DD|SS) \(all\): [1-9][0-9]*\.[0-9]+% drop .* over the limit

set channel [open $::env(CASE_POWER)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set changed {}
set kept    {}
foreach line $lines {
  set fields [split $line "\t"]
  if {$changed eq "" && [string match *_ASAP7_75t_* [lindex $fields 1]]} {
    set changed [lindex $fields 0]
    set line [join [lreplace $fields 2 5 5.0e-3 0.0 0.0 5.0e-3] "\t"]
  }
  lappend kept $line
}
puts "$changed set to 5 mW"

set channel [open $::env(CASE_OUT)/instances.tsv w]
puts $channel [join $kept "\n"]
close $channel
file copy -force $::env(CASE_LIMITS) $::env(CASE_OUT)/limits.toml
