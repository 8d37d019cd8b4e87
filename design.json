{
  "top": "rueda_dtx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_and_or.sv",
    "rtl/clock_latch.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/fifo_ram_32x46.sv",
    "rtl/dfe_input.sv",
    "rtl/playback.sv",
    "rtl/nco.sv",
    "rtl/cmixer.sv",
    "rtl/iq_align.sv",
    "rtl/cdc_fifo.sv",
    "rtl/hb_interp.sv",
    "rtl/dsm_bp4.sv",
    "rtl/dsm_bp2.sv",
    "rtl/qr_mixer.sv",
    "rtl/ring_node.sv",
    "rtl/band_plan.sv",
    "rtl/bb_ctrl.sv",
    "rtl/dsm_ctrl.sv",
    "rtl/reset_hub.sv",
    "rtl/occ.sv",
    "rtl/dtx_channel.sv",
    "rtl/rueda_dtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsm",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_bb",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsm_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rueda_dtx_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/dtx_model_pkg.sv",
      "tb/rueda_dtx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=playback",
      "+test=plan_switch",
      "+test=offsets",
      "+test=overload",
      "+test=resets",
      "+test=ring",
      "+test=fifo",
      "+test=tables",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "All-Digital RF Transmitter Architectures, D. C. Dinis"
    ]
  }
}
