{
  "top": "ekf_tracker",
  "files": [
    "build/eco/src/rtl/ekf_tracker.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_512x32.v",
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/ahb_slave.v",
    "build/eco/src/rtl/cdc_fifo.v",
    "build/eco/src/rtl/cfg_regs.v",
    "build/eco/src/rtl/mem_host.v",
    "build/eco/src/rtl/probe_in.v",
    "build/eco/src/rtl/probe_fifo.v",
    "build/eco/src/rtl/proj_array.v",
    "build/eco/src/rtl/proj_mac.v",
    "build/eco/src/rtl/ekf_engine.v",
    "build/eco/src/rtl/engine_select.v",
    "build/eco/src/rtl/engine_lane.v",
    "build/eco/src/rtl/engine_mul.v",
    "build/eco/src/rtl/func_unit.v",
    "build/eco/src/rtl/est_out.v",
    "build/eco/src/rtl/est_cordic.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/ekf_tracker_tb_pkg.sv",
      "build/eco/src/tb/ekf_tracker_tb.sv"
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
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=state_access",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/tracker.py",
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
