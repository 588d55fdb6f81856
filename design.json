{
  "top": "btb_top",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_tag_ram.sv",
    "rtl/btb_target_ram.sv",
    "rtl/btb_valid_bank.sv",
    "rtl/btb_way_compare.sv",
    "rtl/btb_way_merge.sv",
    "rtl/btb_way.sv",
    "rtl/btb_region_ram.sv",
    "rtl/btb_reset_sync.sv",
    "rtl/btb_reset_control.sv",
    "rtl/btb_clock_control.sv",
    "rtl/btb_config.sv",
    "rtl/btb_select.sv",
    "rtl/btb_output_queue.sv",
    "rtl/btb_arbiter.sv",
    "rtl/btb_fetch_pipeline.sv",
    "rtl/btb_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "btb_tb",
    "files": [
      "model/btb_ref_model.sv",
      "tb/btb_tb_scoreboard.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "btb_way",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_top/config.mk",
    "sdc": [
      "constraints/btb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_loss_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}