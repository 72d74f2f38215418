{
  "top": "drw",
  "files": [
    "build/eco/source/rtl/drw_pkg.sv",
    "build/eco/source/rtl/drw_sync2.sv",
    "build/eco/source/rtl/drw_reset_sync.sv",
    "build/eco/source/rtl/drw_clock_gate.sv",
    "build/eco/source/rtl/drw_sram_256x32.sv",
    "build/eco/source/rtl/drw_apb_regs.sv",
    "build/eco/source/rtl/drw_cfg_sync.sv",
    "build/eco/source/rtl/drw_filter_lane.sv",
    "build/eco/source/rtl/drw_in_stage.sv",
    "build/eco/source/rtl/drw_tracker.sv",
    "build/eco/source/rtl/drw_col_store.sv",
    "build/eco/source/rtl/drw_hfilt.sv",
    "build/eco/source/rtl/drw_row_banks.sv",
    "build/eco/source/rtl/drw_vfilt.sv",
    "build/eco/source/rtl/drw_writer.sv",
    "build/eco/source/rtl/drw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drw_tb",
    "files": [
      "build/eco/source/tb/drw_tb_model.sv",
      "build/eco/source/tb/drw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases",
      "+test=frames +seed=3",
      "+test=wide +seed=12",
      "+test=pitches +seed=7",
      "+test=stalls +seed=4",
      "+test=gaps +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=8",
      "+test=config +seed=9",
      "+test=workload",
      "+test=random +seed=10",
      "+test=random_resets +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/drw_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/drw_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
