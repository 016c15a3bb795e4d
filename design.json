{
  "top": "jalousie_tfu",
  "files": [
    "rtl/jalousie_tfu.sv",
    "rtl/tfu_ahb_slave.sv",
    "rtl/tfu_axis_clamp.sv",
    "rtl/tfu_bank_ram.sv",
    "rtl/tfu_beat_sequencer.sv",
    "rtl/tfu_booth_encode.sv",
    "rtl/tfu_booth_rows.sv",
    "rtl/tfu_carry_save_tree.sv",
    "rtl/tfu_carry_split.sv",
    "rtl/tfu_clock_gate.sv",
    "rtl/tfu_filter_control.sv",
    "rtl/tfu_filter_lane.sv",
    "rtl/tfu_handshake_compute.sv",
    "rtl/tfu_handshake_fabric.sv",
    "rtl/tfu_lerp.sv",
    "rtl/tfu_offset_lerp.sv",
    "rtl/tfu_radix8_encode.sv",
    "rtl/tfu_radix8_rows.sv",
    "rtl/tfu_request_port.sv",
    "rtl/tfu_reset_sync.sv",
    "rtl/tfu_result_port.sv",
    "rtl/tfu_rotate.sv",
    "rtl/tfu_sync.sv",
    "rtl/tfu_texel_buffer.sv",
    "rtl/tfu_through_bus.sv",
    "rtl/tfu_weight_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jalousie_tfu_tb",
    "files": [
      "tb/tfu_reference_pkg.sv",
      "tb/jalousie_tfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=fills",
      "+test=windows",
      "+test=fractions",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ahb",
      "+test=counters",
      "+test=counters_reset",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jalousie_tfu.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
