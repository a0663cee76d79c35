{
  "top": "mondulkiri_sbd",
  "files": [
    "rtl/sbd_sync.sv",
    "rtl/sbd_reset_sync.sv",
    "rtl/sbd_clock_gate.sv",
    "rtl/sbd_clock_test_mux.sv",
    "rtl/sbd_clock_switch.sv",
    "rtl/sbd_rf_64x64.sv",
    "rtl/sbd_sram_256x64.sv",
    "rtl/sbd_sram_128x64.sv",
    "rtl/sbd_sram_256x128.sv",
    "rtl/sbd_wedge_count.sv",
    "rtl/sbd_capture.sv",
    "rtl/sbd_correlator.sv",
    "rtl/sbd_metric.sv",
    "rtl/sbd_rmw_port.sv",
    "rtl/sbd_table_port.sv",
    "rtl/sbd_solver.sv",
    "rtl/sbd_wedge_log.sv",
    "rtl/sbd_csr.sv",
    "rtl/sbd_axi_slave.sv",
    "rtl/mondulkiri_sbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "afe_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "afe_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mondulkiri_sbd_tb",
    "files": [
      "tb/mondulkiri_sbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=tables",
      "+test=drop_q",
      "+test=zones",
      "+test=zone_rate",
      "+test=missed_wedge",
      "+test=shared",
      "+test=slot_conflict",
      "+test=long_pause",
      "+test=solve_settings",
      "+test=withdrawn_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
