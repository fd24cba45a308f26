{
  "top": "replay_egress",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/replay_ram.sv",
    "rtl/crossing_ram.sv",
    "rtl/cdc_fifo.sv",
    "rtl/gray_event_counter.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_corrector.sv",
    "rtl/crc64_check.sv",
    "rtl/native_receive.sv",
    "rtl/transmit_scheduler.sv",
    "rtl/window_control.sv",
    "rtl/replay_buffer.sv",
    "rtl/extended_framer.sv",
    "rtl/line_gearbox.sv",
    "rtl/line_transmit.sv",
    "rtl/ring_node.sv",
    "rtl/control_registers.sv",
    "rtl/replay_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "clk_nrx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ltx",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_nrx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ltx_n",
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
    "top": "replay_egress_tb",
    "files": [
      "tb/flit_codes_pkg.sv",
      "tb/replay_model_pkg.sv",
      "tb/replay_egress_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=native_errors",
      "+test=selective_naks",
      "+test=timer_replay",
      "+test=window_full",
      "+test=reset_core",
      "+test=reset_nrx",
      "+test=reset_ltx",
      "+test=reset_ring",
      "+test=sibling_ready",
      "+test=registers",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/replay_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
