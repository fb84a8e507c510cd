{
  "top": "sch_input_group",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_sync.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_ram_2p64x64.sv",
    "rtl/sch_mbist.sv",
    "rtl/sch_ingress_port.sv",
    "rtl/sch_occupancy.sv",
    "rtl/sch_count_bank.sv",
    "rtl/sch_head_bank.sv",
    "rtl/sch_class_select.sv",
    "rtl/sch_input_group.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "grp_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "guadalope_sch_tb",
    "instance": "dut.u_group_hi",
    "files": [
      "rtl/sch_matcher.sv",
      "rtl/sch_credit_meter.sv",
      "rtl/sch_ram_1p128x64.sv",
      "rtl/sch_rate_bank.sv",
      "rtl/sch_slot_timer.sv",
      "rtl/sch_xbar_port.sv",
      "rtl/sch_reg_port.sv",
      "rtl/sch_csr.sv",
      "rtl/sch_clamp.sv",
      "rtl/guadalope_sch.sv",
      "model/sch_model.sv",
      "tb/guadalope_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=credit",
      "+test=pointer",
      "+test=pending",
      "+test=ack",
      "+test=longwait",
      "+test=core_reset,test_mode_traffic",
      "+test=reg_reset",
      "+test=power",
      "+test=regs",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sch_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_input_group/config.mk",
    "sdc": ["constraints/sch_input_group.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Hierarchical Scheduling for DiffServ Classes"]}
}
