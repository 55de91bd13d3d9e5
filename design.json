{
  "top": "sardinella_epic",
  "files": [
    "rtl/sardinella_async_fifo.sv",
    "rtl/sardinella_clock_gate.sv",
    "rtl/sardinella_clock_mux.sv",
    "rtl/sardinella_complex_multiply.sv",
    "rtl/sardinella_config.sv",
    "rtl/sardinella_fft.sv",
    "rtl/sardinella_fft_eighth_turn.sv",
    "rtl/sardinella_fft_path.sv",
    "rtl/sardinella_fft_stage.sv",
    "rtl/sardinella_fft_twiddle.sv",
    "rtl/sardinella_fifo_clear.sv",
    "rtl/sardinella_gray_counter.sv",
    "rtl/sardinella_grid_ports.sv",
    "rtl/sardinella_output_port.sv",
    "rtl/sardinella_parser.sv",
    "rtl/sardinella_position.sv",
    "rtl/sardinella_position_multiply.sv",
    "rtl/sardinella_power.sv",
    "rtl/sardinella_power_lane.sv",
    "rtl/sardinella_readout.sv",
    "rtl/sardinella_reset_sync.sv",
    "rtl/sardinella_scatter.sv",
    "rtl/sardinella_scatter_lane.sv",
    "rtl/sardinella_sequencer.sv",
    "rtl/sardinella_sram_256x32.sv",
    "rtl/sardinella_sram_512x32.sv",
    "rtl/sardinella_sync.sv",
    "rtl/sardinella_epic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.765,
      "target_ns": 11.765
    },
    {
      "port": "clk_in",
      "period_ns": 19.531,
      "target_ns": 19.531
    },
    {
      "port": "clk_out",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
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
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sardinella_epic_tb",
    "files": [
      "tb/sardinella_model.sv",
      "tb/sardinella_epic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=config",
      "+test=stalls",
      "+test=reset_in",
      "+test=reset_core",
      "+test=reset_out",
      "+test=malformed",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sardinella_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sardinella_epic_func.sdc"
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
