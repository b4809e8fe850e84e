{
  "top": "sfe",
  "files": [
    "rtl/sfe_synchronizer.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_sram_256x128.sv",
    "rtl/sfe_round_robin.sv",
    "rtl/sfe_queue.sv",
    "rtl/sfe_bitmap_stage.sv",
    "rtl/sfe_event_queue.sv",
    "rtl/sfe_bist.sv",
    "rtl/sfe_ring_pointers.sv",
    "rtl/sfe_drop_counters.sv",
    "rtl/sfe_replicate.sv",
    "rtl/sfe_crossbar.sv",
    "rtl/sfe_drain.sv",
    "rtl/sfe_output_queue.sv",
    "rtl/sfe_ring_engine.sv",
    "rtl/sfe_partition.sv",
    "rtl/sfe_reset.sv",
    "rtl/sfe_tap.sv",
    "rtl/sfe_ingress.sv",
    "rtl/sfe_bus_issue.sv",
    "rtl/sfe_bus_stage.sv",
    "rtl/sfe_merger.sv",
    "rtl/sfe_egress.sv",
    "rtl/sfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfe_tb",
    "files": [
      "tb/sfe_tb_pkg.sv",
      "tb/sfe_model.sv",
      "tb/sfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=drops",
      "+test=stall",
      "+test=bist",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=transfer",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sfe_model.sv",
  "macros": [
    "fakeram_256x128",
    "sfe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfe/config.mk",
    "sdc": [
      "constraints/sfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_copies_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
