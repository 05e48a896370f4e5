{
  "top": "galax_harq",
  "files": [
    "rtl/galax_harq_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/sensor_ctrl.sv",
    "rtl/codebook_regs.sv",
    "rtl/bank_sram.sv",
    "rtl/table_sram.sv",
    "rtl/pvt_sensor.sv",
    "rtl/data_fifo.sv",
    "rtl/ingress.sv",
    "rtl/header_unit.sv",
    "rtl/issue_ctrl.sv",
    "rtl/bank_slot.sv",
    "rtl/read_mux.sv",
    "rtl/secded_dec.sv",
    "rtl/forward_unit.sv",
    "rtl/decompress.sv",
    "rtl/combine.sv",
    "rtl/compress.sv",
    "rtl/secded_enc.sv",
    "rtl/egress.sv",
    "rtl/galax_harq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_sns",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sns_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galax_harq_tb",
    "files": [
      "tb/galax_harq_tb_pkg.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/pvt_sensor.sv",
      "tb/galax_harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=gaps",
      "+test=cases",
      "+test=errors",
      "+test=ring",
      "+test=codebook",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=secded",
      "+test=sensor"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/galax_harq_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x28",
    "pvt_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/galax_harq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
