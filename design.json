{
  "top": "dedup_top",
  "files": [
    "rtl/dedup_synchronizer.sv",
    "rtl/dedup_clear_synchronizer.sv",
    "rtl/dedup_reset_synchronizer.sv",
    "rtl/dedup_clock_gate.sv",
    "rtl/dedup_key_memory.sv",
    "rtl/dedup_meta_memory.sv",
    "rtl/dedup_input_queue.sv",
    "rtl/dedup_output_queue.sv",
    "rtl/dedup_region_counters.sv",
    "rtl/dedup_hazard_table.sv",
    "rtl/dedup_probe_engine.sv",
    "rtl/dedup_scan_engine.sv",
    "rtl/dedup_bank.sv",
    "rtl/dedup_ingress.sv",
    "rtl/dedup_hash.sv",
    "rtl/dedup_crossbar.sv",
    "rtl/dedup_spill_control.sv",
    "rtl/dedup_merge.sv",
    "rtl/dedup_output_fifo.sv",
    "rtl/dedup_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dedup_tb",
    "files": [
      "tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=dups +seed=2",
      "+test=spill +seed=3",
      "+test=backpressure +seed=4",
      "+test=config +seed=5",
      "+test=directed +seed=6",
      "+test=hazard +seed=11",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dedup_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x34",
      "model": [
        "tb/models/fakeram7_256x34.sv"
      ]
    },
    {
      "name": "dedup_bank",
      "design": "designs/dedup_bank.json"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dedup_top/setup.tcl",
    "sdc": [
      "constraints/dedup_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
