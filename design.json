{
  "top": "egilsay_fm",
  "files": [
    "rtl/fm_clock_gate.sv",
    "rtl/fm_sync.sv",
    "rtl/fm_reset_sync.sv",
    "rtl/fm_bank_ram.sv",
    "rtl/fm_cell_ram.sv",
    "rtl/fm_score_ram.sv",
    "rtl/fm_regs.sv",
    "rtl/fm_cdc_handshake.sv",
    "rtl/fm_ahb_slave.sv",
    "rtl/fm_host.sv",
    "rtl/fm_ctrl.sv",
    "rtl/fm_skid.sv",
    "rtl/fm_binner.sv",
    "rtl/fm_gather_pick.sv",
    "rtl/fm_gather.sv",
    "rtl/fm_lane_count.sv",
    "rtl/fm_lane.sv",
    "rtl/fm_tile.sv",
    "rtl/fm_reduce_merge.sv",
    "rtl/fm_reduce.sv",
    "rtl/fm_drain.sv",
    "rtl/fm_scoreboard.sv",
    "rtl/egilsay_fm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "egilsay_fm_tb",
    "files": [
      "tb/fm_model.sv",
      "tb/fm_stim.sv",
      "tb/egilsay_fm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=model",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hotspot",
      "+test=empty",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=corners",
      "+test=rewrite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fm_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/egilsay_fm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
