{
  "top": "lpm_top",
  "files": [
    "build/r2/egress/rtl/pkg/lpm_pkg.sv",
    "build/r2/egress/rtl/lib/clock_gate.sv",
    "build/r2/egress/rtl/lib/reset_sync.sv",
    "build/r2/egress/rtl/lib/sram_128x64.sv",
    "build/r2/egress/rtl/lib/sram_256x64.sv",
    "build/r2/egress/rtl/lib/sync_cell.sv",
    "build/r2/egress/rtl/lane/lpm_booth_recode.sv",
    "build/r2/egress/rtl/lane/lpm_csa_tree.sv",
    "build/r2/egress/rtl/lane/lpm_ingest.sv",
    "build/r2/egress/rtl/lane/lpm_product_cs.sv",
    "build/r2/egress/rtl/lane/lpm_correlator.sv",
    "build/r2/egress/rtl/lane/lpm_manakov.sv",
    "build/r2/egress/rtl/lane/lpm_profile_port.sv",
    "build/r2/egress/rtl/lane/lpm_step_engine.sv",
    "build/r2/egress/rtl/lane/lpm_step_fir.sv",
    "build/r2/egress/rtl/lane/lpm_lane.sv",
    "build/r2/egress/rtl/top/lpm_amp_fit.sv",
    "build/r2/egress/rtl/top/lpm_cfg_dec.sv",
    "build/r2/egress/rtl/top/lpm_cfg_ingress.sv",
    "build/r2/egress/rtl/top/lpm_dist.sv",
    "build/r2/egress/rtl/top/lpm_fifo_flush.sv",
    "build/r2/egress/rtl/top/lpm_async_fifo.sv",
    "build/r2/egress/rtl/top/lpm_log2db.sv",
    "build/r2/egress/rtl/top/lpm_readout.sv",
    "build/r2/egress/rtl/top/lpm_res_drop.sv",
    "build/r2/egress/rtl/top/lpm_res_egress.sv",
    "build/r2/egress/rtl/top/lpm_res_fmt.sv",
    "build/r2/egress/rtl/top/lpm_rst_bridge.sv",
    "build/r2/egress/rtl/top/lpm_seq.sv",
    "build/r2/egress/rtl/top/lpm_span_fit.sv",
    "build/r2/egress/rtl/top/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_mgmt",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "build/r2/egress/tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=short",
      "+test=config",
      "+test=workload",
      "+test=stalls",
      "+test=accumulate",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=reset_sweep",
      "+test=reset_both +seed=1",
      "+test=dark",
      "+test=abort",
      "+test=commit_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "lpm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lpm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
