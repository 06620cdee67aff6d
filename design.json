{
  "top": "kse",
  "files": [
    "rtl/kse_pkg.sv",
    "rtl/kse_cancel_queue.sv",
    "rtl/kse_clock_gate.sv",
    "rtl/kse_compiler.sv",
    "rtl/kse_descriptor_pipe.sv",
    "rtl/kse_egress.sv",
    "rtl/kse_event_cdc.sv",
    "rtl/kse_events.sv",
    "rtl/kse_ingress.sv",
    "rtl/kse_lookup.sv",
    "rtl/kse_mask_ram.sv",
    "rtl/kse_reset_sync.sv",
    "rtl/kse_shadow.sv",
    "rtl/kse_shadow_ram.sv",
    "rtl/kse_sweep.sv",
    "rtl/kse_sweep_context.sv",
    "rtl/kse_sync.sv",
    "rtl/kse_window.sv",
    "rtl/kse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    },
    {
      "port": "os_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "os_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kse_tb",
    "files": [
      "tb/kse_ref.sv",
      "tb/kse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=random_mix +seed=1",
      "+test=core_reset +seed=1",
      "+test=os_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=install_burst +seed=1",
      "+test=sweep_races +seed=1",
      "+test=window_races +seed=1",
      "+test=status +seed=1",
      "+test=credits +seed=1",
      "+test=event_banks +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kse_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_order_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}