# ==============================================================================
# ir_macro_offset.tcl : macro correction 0.7 mW short of the figure
# ==============================================================================

# expect: ^IR-FAIL macro .* more than 0\.2 mW from 2\.0 mW

set channel [open $::env(CASE_LIMITS)]
set text [read $channel]
close $channel

if {![regsub -line {^fakeregfile_64x64 *= *-?[0-9.]+} $text {fakeregfile_64x64 = -2.0} text]} {
  error "no correction of fakeregfile_64x64 in $::env(CASE_LIMITS)"
}

set channel [open $::env(CASE_OUT)/limits.toml w]
puts -nonewline $channel $text
close $channel
file copy -force $::env(CASE_POWER) $::env(CASE_OUT)/instances.tsv
