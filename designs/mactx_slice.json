{
  "top": "mactx_slice",
  "files": [
    "rtl/mactx_pkg.sv",
    "rtl/mactx_crc_pkg.sv",
    "rtl/mactx_read_pkg.sv",
    "rtl/mactx_align_arb.sv",
    "rtl/mactx_align_plan.sv",
    "rtl/mactx_align_window.sv",
    "rtl/mactx_calendar.sv",
    "rtl/mactx_classify.sv",
    "rtl/mactx_clock_gate.sv",
    "rtl/mactx_context.sv",
    "rtl/mactx_crc.sv",
    "rtl/mactx_crc_multiply.sv",
    "rtl/mactx_crc_multiply_late.sv",
    "rtl/mactx_crc_segment.sv",
    "rtl/mactx_crossbar.sv",
    "rtl/mactx_ctl_store.sv",
    "rtl/mactx_ctx_ram.sv",
    "rtl/mactx_expand_select.sv",
    "rtl/mactx_fcs_insert.sv",
    "rtl/mactx_read_pipe.sv",
    "rtl/mactx_realign_buffer.sv",
    "rtl/mactx_ring_node.sv",
    "rtl/mactx_slice.sv",
    "rtl/mactx_slice_aon.sv",
    "rtl/mactx_slice_counters.sv",
    "rtl/mactx_sram_64x256.sv",
    "rtl/mactx_summary_store.sv",
    "rtl/mactx_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_gated",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mactx_slice_tb",
    "files": [
      "tb/mactx_tb_pkg.sv",
      "tb/mactx_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fcs_cases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packed",
      "+test=jumbo",
      "+test=latency",
      "+test=errors",
      "+test=control",
      "+test=sleep",
      "+test=resets",
      "+test=regs",
      "+test=discard_sleep",
      "+test=close_wake",
      "+test=remove_asleep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mactx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/mactx_slice.mk",
    "sdc": [
      "constraints/mactx_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
