# ==============================================================================
# ir_no_limit.tcl : limits without the drop limit
# ==============================================================================

# expect: ^IR-FAIL no ir_drop_pct under \[limits\]

set channel [open $::env(CASE_LIMITS)]
set text [read $channel]
close $channel

if {![regsub -line {^ir_drop_pct *=.*$} $text {} text]} {
  error "no ir_drop_pct in $::env(CASE_LIMITS)"
}

set channel [open $::env(CASE_OUT)/limits.toml w]
puts -nonewline $channel $text
close $channel
file copy -force $::env(CASE_POWER) $::env(CASE_OUT)/instances.tsv
