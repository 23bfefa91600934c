{
  "top": "molasse_evm",
  "files": [
    "build/eco/src/rtl/evm_tables_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/gated_register.sv",
    "build/eco/src/rtl/signed_multiplier.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/lane_buffer.sv",
    "build/eco/src/rtl/lane_deskew.sv",
    "build/eco/src/rtl/nco_mixer.sv",
    "build/eco/src/rtl/cic_decimator.sv",
    "build/eco/src/rtl/channel_filter.sv",
    "build/eco/src/rtl/fft_rotator.sv",
    "build/eco/src/rtl/fft_symbol_timing.sv",
    "build/eco/src/rtl/fft_engine.sv",
    "build/eco/src/rtl/tracker_eq.sv",
    "build/eco/src/rtl/stream_out.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/molasse_evm.sv"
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
      "build/eco/src/tb/molasse_evm_tb.sv"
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
      "+test=backpressure +seed=10",
      "+test=counters +seed=11"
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
