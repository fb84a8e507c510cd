# ==============================================================================
# ir_macro_below.tcl : one register file below its figure
# ==============================================================================

# expect: ^IR-FAIL macro .* below the specification's 2\.0 mW

set channel [open $::env(CASE_POWER)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set changed {}
set kept    {}
foreach line $lines {
  set fields [split $line "\t"]
  if {$changed eq "" && [lindex $fields 1] eq "fakeregfile_64x64"} {
    set changed [lindex $fields 0]
    set line [join [lreplace $fields 2 5 1.5e-3 0.0 0.0 1.5e-3] "\t"]
  }
  lappend kept $line
}
if {$changed eq ""} { error "no fakeregfile_64x64 in $::env(CASE_POWER)" }
puts "$changed set to 1.5 mW"

set channel [open $::env(CASE_OUT)/instances.tsv w]
puts $channel [join $kept "\n"]
close $channel
file copy -force $::env(CASE_LIMITS) $::env(CASE_OUT)/limits.toml
