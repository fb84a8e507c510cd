# ==============================================================================
# ir_unpowered.tcl : power table with 100 logic cells left out
# ==============================================================================

# expect: ^IR-FAIL 100 instances of the database without a power figure

set channel [open $::env(CASE_POWER)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set kept [list [lindex $lines 0]]
set dropped 0
foreach line [lrange $lines 1 end] {
  if {$dropped < 100 && [string match *_ASAP7_75t_* [lindex [split $line "\t"] 1]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
puts "$dropped rows left out"

set channel [open $::env(CASE_OUT)/instances.tsv w]
puts $channel [join $kept "\n"]
close $channel
file copy -force $::env(CASE_LIMITS) $::env(CASE_OUT)/limits.toml
