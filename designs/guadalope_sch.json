{
  "top": "guadalope_sch",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_sync.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_ram_2p64x64.sv",
    "rtl/sch_ram_1p128x64.sv",
    "rtl/sch_mbist.sv",
    "rtl/sch_ingress_port.sv",
    "rtl/sch_occupancy.sv",
    "rtl/sch_count_bank.sv",
    "rtl/sch_head_bank.sv",
    "rtl/sch_class_select.sv",
    "rtl/sch_input_group.sv",
    "rtl/sch_matcher.sv",
    "rtl/sch_credit_meter.sv",
    "rtl/sch_rate_bank.sv",
    "rtl/sch_slot_timer.sv",
    "rtl/sch_xbar_port.sv",
    "rtl/sch_reg_port.sv",
    "rtl/sch_csr.sv",
    "rtl/sch_clamp.sv",
    "rtl/guadalope_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "guadalope_sch_tb",
    "files": ["model/sch_model.sv", "tb/guadalope_sch_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=credit",
      "+test=pointer,fullload",
      "+test=pending",
      "+test=ack,late_ack_twice",
      "+test=longwait",
      "+test=core_reset,test_mode_traffic,reg_core_reset_after_ack,reg_next_after_held_ack",
      "+test=reg_reset,reg_core_reset_before_ack",
      "+test=power",
      "+test=regs,reg_held_after_ack",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sch_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_128x64", "sch_input_group"],
  "platform": "asap7",
  "flow": {
    "config": "flow/guadalope_sch/config.mk",
    "sdc": ["constraints/guadalope_sch.func.sdc"]
  },
  "goal": {"figure": "bench_cells_per_slot", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hierarchical Scheduling for DiffServ Classes"]}
}
