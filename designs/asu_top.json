{
  "top": "asu_top",
  "files": [
    "rtl/models/fakeregfile_128x64.v",
    "rtl/models/fakeregfile_64x64.v",
    "rtl/asu_accum_ram.v",
    "rtl/asu_beat_buffer.v",
    "rtl/asu_clock_gate.v",
    "rtl/asu_command_pins.v",
    "rtl/asu_drain.v",
    "rtl/asu_drain_buffer.v",
    "rtl/asu_e4m3_decode.v",
    "rtl/asu_error_merge.v",
    "rtl/asu_fp_add.v",
    "rtl/asu_fp_div.v",
    "rtl/asu_fp_exp.v",
    "rtl/asu_fp_from_sum.v",
    "rtl/asu_fp_greater.v",
    "rtl/asu_fp_mul.v",
    "rtl/asu_fp_mul_e4m3.v",
    "rtl/asu_fp_to_bf16.v",
    "rtl/asu_ingress.v",
    "rtl/asu_merge.v",
    "rtl/asu_notch_pins.v",
    "rtl/asu_packet_parser.v",
    "rtl/asu_partition.v",
    "rtl/asu_query_ram.v",
    "rtl/asu_result_output.v",
    "rtl/asu_scan_pins.v",
    "rtl/asu_score.v",
    "rtl/asu_skid_buffer.v",
    "rtl/asu_slot_table.v",
    "rtl/asu_softmax.v",
    "rtl/asu_spine.v",
    "rtl/asu_top.v",
    "rtl/asu_value.v",
    "rtl/asu_value_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "asu_tb",
    "files": [
      "tb/asu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hd64_back_to_back",
      "+test=offset",
      "+test=errors",
      "+test=reset_reopen",
      "+test=padding",
      "+test=error_merge",
      "+test=basic",
      "+test=framing",
      "+test=backpressure",
      "+test=reset_length +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/asu_model.py",
  "macros": [
    "asu_partition",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/asu_top/config.mk",
    "sdc": [
      "constraints/asu_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
