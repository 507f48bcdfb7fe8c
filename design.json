{
  "top": "vagos_disp",
  "files": [
    "rtl/vagos_pkg.sv",
    "rtl/vagos_icg.sv",
    "rtl/vagos_tile_match.sv",
    "rtl/vagos_tile_alloc.sv",
    "rtl/vagos_tile_age.sv",
    "rtl/vagos_tile_select.sv",
    "rtl/vagos_tile_entry.sv",
    "rtl/vagos_tile.sv",
    "rtl/vagos_sync.sv",
    "rtl/vagos_reset_sync.sv",
    "rtl/vagos_clamp.sv",
    "rtl/vagos_tag_reg.sv",
    "rtl/vagos_rp_front.sv",
    "rtl/vagos_stall_cnt.sv",
    "rtl/vagos_regs.sv",
    "rtl/vagos_pwr_seq.sv",
    "rtl/vagos_fifo.sv",
    "rtl/vagos_snoop.sv",
    "rtl/vagos_request.sv",
    "rtl/vagos_matcher.sv",
    "rtl/vagos_cut.sv",
    "rtl/vagos_credit.sv",
    "rtl/vagos_xbar.sv",
    "rtl/vagos_dispatch.sv",
    "rtl/vagos_disp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "rp_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vagos_tb",
    "files": [
      "tb/vagos_tb_pkg.sv",
      "tb/vagos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contention",
      "+test=inflight",
      "+test=thresholds",
      "+test=regport",
      "+test=power",
      "+test=reset",
      "+test=stall_reset",
      "+test=clock_enable",
      "+test=power_literal"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vagos_model.py",
  "macros": [
    "vagos_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vagos_disp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel Wrapped Wave Front Arbiter with Fast Scheduler"
    ]
  }
}
