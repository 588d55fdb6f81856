{
  "top": "btb_way",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_tag_ram.sv",
    "rtl/btb_target_ram.sv",
    "rtl/btb_valid_bank.sv",
    "rtl/btb_way_compare.sv",
    "rtl/btb_way_merge.sv",
    "rtl/btb_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btb_tb",
    "files": [
      "rtl/btb_region_ram.sv",
      "rtl/btb_reset_sync.sv",
      "rtl/btb_reset_control.sv",
      "rtl/btb_clock_control.sv",
      "rtl/btb_config.sv",
      "rtl/btb_select.sv",
      "rtl/btb_output_queue.sv",
      "rtl/btb_arbiter.sv",
      "rtl/btb_fetch_pipeline.sv",
      "rtl/btb_top.sv",
      "model/btb_ref_model.sv",
      "tb/btb_tb_scoreboard.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_way0",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=latency",
      "+test=queue",
      "+test=refill",
      "+test=snoop",
      "+test=chain",
      "+test=select",
      "+test=address",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_way/config.mk",
    "sdc": [
      "constraints/btb_way_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}