{
  "top": "belukha_ec",
  "files": [
    "rtl/belukha_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/belukha_ec.sv",
    "rtl/canceller_slot.sv",
    "rtl/clock_gate.sv",
    "rtl/hist_port.sv",
    "rtl/hist_reader.sv",
    "rtl/hist_writer.sv",
    "rtl/lane_rx.sv",
    "rtl/locator.sv",
    "rtl/output_row.sv",
    "rtl/peak_search.sv",
    "rtl/profile_store.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_pipe.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxl_clk0",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxl_clk1",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxl_clk2",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxl_clk3",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "apb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belukha_tb",
    "files": [
      "model/belukha_model.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/belukha_bench_pkg.sv",
      "tb/belukha_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lanes +seed=12 +trials=100",
      "+test=resets +seed=3",
      "+test=exact +seed=4",
      "+test=adapt +seed=5",
      "+test=patterns +seed=6",
      "+test=drift +seed=7",
      "+test=range +seed=8",
      "+test=search +seed=9",
      "+test=registers +seed=10",
      "+test=track +seed=11",
      "+test=saturation +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/belukha_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.9035
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}