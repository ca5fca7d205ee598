{
  "top": "occ",
  "files": [
    "build/occ_rev3/rtl/occ_clock_gate.sv",
    "build/occ_rev3/rtl/occ_clock_mux.sv",
    "build/occ_rev3/rtl/occ_sync.sv",
    "build/occ_rev3/rtl/occ_reset_sync.sv",
    "build/occ_rev3/rtl/occ_sram_256x32.sv",
    "build/occ_rev3/rtl/occ_sram_512x32.sv",
    "build/occ_rev3/rtl/occ_registers.sv",
    "build/occ_rev3/rtl/occ_config_sync.sv",
    "build/occ_rev3/rtl/occ_vector_rows.sv",
    "build/occ_rev3/rtl/occ_candidates.sv",
    "build/occ_rev3/rtl/occ_sequencer.sv",
    "build/occ_rev3/rtl/occ_window.sv",
    "build/occ_rev3/rtl/occ_lane.sv",
    "build/occ_rev3/rtl/occ_match_error.sv",
    "build/occ_rev3/rtl/occ_classifier.sv",
    "build/occ_rev3/rtl/occ_record_out.sv",
    "build/occ_rev3/rtl/occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.695,
      "target_ns": 11.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=core_reset",
      "+test=config_reset",
      "+test=enable",
      "+test=midframe_writes",
      "+test=frame_edges",
      "+test=neighbors",
      "+test=long_frames",
      "+test=back_pressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occ_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/occ_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
