{
  "top": "ekf_tracker",
  "files": [
    "rtl/ekf_tracker.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/ahb_slave.v",
    "rtl/cdc_fifo.v",
    "rtl/cfg_regs.v",
    "rtl/mem_host.v",
    "rtl/probe_in.v",
    "rtl/probe_fifo.v",
    "rtl/proj_array.v",
    "rtl/proj_mac.v",
    "rtl/ekf_engine.v",
    "rtl/engine_select.v",
    "rtl/engine_lane.v",
    "rtl/engine_mul.v",
    "rtl/func_unit.v",
    "rtl/est_out.v",
    "rtl/est_cordic.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ekf_tracker_tb",
    "files": [
      "build/bench/tb/ekf_tracker_tb_pkg.sv",
      "build/bench/tb/ekf_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=nominal",
      "+test=stall",
      "+test=config",
      "+test=responses",
      "+test=framing",
      "+test=framing_hold",
      "+test=ring_read",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=state_access",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ekf_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}