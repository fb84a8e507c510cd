# ==============================================================================
# ir_foreign_rows.tcl : power table with rows of another design
# ==============================================================================

# expect: ^IR-FAIL 3 instances of the power run not in the database

set channel [open $::env(CASE_POWER)]
set text [string trimright [read $channel] "\n"]
close $channel

foreach name {u_other/_101_ u_other/_102_ u_other/_103_} {
  append text "\n$name\tINVx1_ASAP7_75t_R\t1.0e-7\t1.0e-7\t1.0e-9\t2.01e-7"
}

set channel [open $::env(CASE_OUT)/instances.tsv w]
puts $channel $text
close $channel
file copy -force $::env(CASE_LIMITS) $::env(CASE_OUT)/limits.toml
