{
  "top": "molasse_evm",
  "files": [
    "rtl/evm_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/signed_multiplier.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_deskew.sv",
    "rtl/nco_mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/channel_filter.sv",
    "rtl/fft_rotator.sv",
    "rtl/fft_symbol_timing.sv",
    "rtl/fft_engine.sv",
    "rtl/tracker_eq.sv",
    "rtl/stream_out.sv",
    "rtl/apb_slave.sv",
    "rtl/csr.sv",
    "rtl/molasse_evm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "lck0",
      "period_ns": 65.1041,
      "target_ns": 65.1041
    },
    {
      "port": "lck1",
      "period_ns": 65.1041,
      "target_ns": 65.1041
    },
    {
      "port": "lck2",
      "period_ns": 65.1041,
      "target_ns": 65.1041
    },
    {
      "port": "lck3",
      "period_ns": 65.1041,
      "target_ns": 65.1041
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "molasse_evm_tb",
    "files": [
      "tb/molasse_evm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep +case=guardband +skew=6031 +phase=99005025",
      "+test=sweep +case=tracking +skew=1460 +phase=50759802",
      "+test=sweep +case=timing +skew=3306 +phase=00307095",
      "+test=resets +seed=6",
      "+test=lane_resets +seed=7",
      "+test=errors +seed=8 +phase=00000000",
      "+test=apb +seed=9",
      "+test=backpressure +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/molasse_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design of MCU's Communication Interface"
    ]
  }
}
