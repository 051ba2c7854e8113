{
  "top": "mfnr",
  "files": [
    "rtl/mfnr_pkg.sv",
    "rtl/mfnr.sv",
    "rtl/mfnr_accum.sv",
    "rtl/mfnr_apb_regs.sv",
    "rtl/mfnr_axis_in.sv",
    "rtl/mfnr_axis_out.sv",
    "rtl/mfnr_block_tags.sv",
    "rtl/mfnr_clock_gate.sv",
    "rtl/mfnr_fft_lane.sv",
    "rtl/mfnr_fft_pipe.sv",
    "rtl/mfnr_fft_reorder.sv",
    "rtl/mfnr_fft_stage.sv",
    "rtl/mfnr_fft_twiddle.sv",
    "rtl/mfnr_merge.sv",
    "rtl/mfnr_merge_divider.sv",
    "rtl/mfnr_merge_gain.sv",
    "rtl/mfnr_merge_lane.sv",
    "rtl/mfnr_merge_noise.sv",
    "rtl/mfnr_merge_power.sv",
    "rtl/mfnr_ola.sv",
    "rtl/mfnr_regfile_128x64.sv",
    "rtl/mfnr_reset_sync.sv",
    "rtl/mfnr_row_pack.sv",
    "rtl/mfnr_sequencer.sv",
    "rtl/mfnr_split.sv",
    "rtl/mfnr_sram_128x64.sv",
    "rtl/mfnr_sram_256x64.sv",
    "rtl/mfnr_sync.sv",
    "rtl/mfnr_transpose.sv",
    "rtl/mfnr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfnr_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/cells/ICGx2_ASAP7_75t_SL.sv",
      "tb/cells/INVx1_ASAP7_75t_L.sv",
      "tb/cells/AO22x1_ASAP7_75t_L.sv",
      "tb/mfnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=n1_small",
      "+test=n8_small",
      "+test=nsweep",
      "+test=seam",
      "+test=noise +seed=3",
      "+test=apb_traffic +seed=5",
      "+test=malformed",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=9",
      "+test=transfer_resets",
      "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfnr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mfnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
