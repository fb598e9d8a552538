{
  "top": "bedale_ctp",
  "files": [
    "build/eco1/src/rtl/ctp_clock_mux.sv",
    "build/eco1/src/rtl/ctp_clock_gate.sv",
    "build/eco1/src/rtl/ctp_sync.sv",
    "build/eco1/src/rtl/ctp_reset_sync.sv",
    "build/eco1/src/rtl/ctp_sram_1024x8.sv",
    "build/eco1/src/rtl/ctp_sram_512x32.sv",
    "build/eco1/src/rtl/ctp_clocks.sv",
    "build/eco1/src/rtl/ctp_input_stage.sv",
    "build/eco1/src/rtl/ctp_bunch_group.sv",
    "build/eco1/src/rtl/ctp_prescaler.sv",
    "build/eco1/src/rtl/ctp_leaky_bucket.sv",
    "build/eco1/src/rtl/ctp_partition.sv",
    "build/eco1/src/rtl/ctp_arbiter.sv",
    "build/eco1/src/rtl/ctp_log.sv",
    "build/eco1/src/rtl/ctp_log_fifo.sv",
    "build/eco1/src/rtl/ctp_crc16.sv",
    "build/eco1/src/rtl/ctp_config.sv",
    "build/eco1/src/rtl/bedale_ctp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_ro",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctp_tb",
    "files": [
      "build/eco1/src/tb/ctp_model.sv",
      "build/eco1/src/tb/ctp_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=workload +seed=1",
      "+test=config +seed=1",
      "+test=core_reset +seed=1",
      "+test=ro_reset +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=log_full +seed=1",
      "+test=orbit +seed=1",
      "+test=commands +seed=1",
      "+test=vetoes +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/ctp_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "ctp_partition"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/bedale_ctp/config.mk",
    "sdc": [
      "constraints/bedale_ctp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
