{
  "top": "penticton",
  "files": [
    "rtl/penticton_pkg.sv",
    "rtl/revision_ties.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/test_clock_mux.sv",
    "rtl/sram_weight.sv",
    "rtl/sram_ring.sv",
    "rtl/mac_lane.sv",
    "rtl/requantizer.sv",
    "rtl/lane_array.sv",
    "rtl/weight_store.sv",
    "rtl/kv_store.sv",
    "rtl/activation_store.sv",
    "rtl/gate_function.sv",
    "rtl/gate_unit.sv",
    "rtl/fp32_adder.sv",
    "rtl/bf16_exp.sv",
    "rtl/score_softmax.sv",
    "rtl/sequencer.sv",
    "rtl/datapath.sv",
    "rtl/feature_in.sv",
    "rtl/mask_out.sv",
    "rtl/weight_load.sv",
    "rtl/apb_regs.sv",
    "rtl/register_sync.sv",
    "rtl/core_clock_control.sv",
    "rtl/penticton.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "penticton_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/AO22x2_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/apb_master.sv",
      "tb/axis_source.sv",
      "tb/mask_sink.sv",
      "tb/penticton_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=apb",
      "+test=wload",
      "+test=stream_errors",
      "+test=enable_clear",
      "+test=large_bias",
      "+test=ring_reset",
      "+test=scan",
      "+test=idle_wake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/penticton_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/penticton_func.sdc"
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
