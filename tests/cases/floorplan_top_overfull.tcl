# ==============================================================================
# floorplan_top_overfull.tcl : 3,500 um2 of extra flops in the top
# ==============================================================================

# expect: ^FAIL +utilization .*over the L

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
for {set index 0} {$index < 12000} {incr index} {
  odb::dbInst_create $block $flop "extra_flop_$index"
}

write_db $::env(CASE_OUT)
