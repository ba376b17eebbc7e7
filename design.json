{
  "top": "memcache",
  "files": [
    "rtl/memcache_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/bank.sv",
    "rtl/clock_gate.sv",
    "rtl/coherence_sender.sv",
    "rtl/control_registers.sv",
    "rtl/data_sram.sv",
    "rtl/external_port.sv",
    "rtl/memcache.sv",
    "rtl/request_ingress.sv",
    "rtl/reservation_table.sv",
    "rtl/reset_sync.sv",
    "rtl/response_return.sv",
    "rtl/skid_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_sram.sv",
    "rtl/transaction_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "memcache_tb",
    "files": [
      "model/memcache_model.sv",
      "tb/memcache_tb_pkg.sv",
      "tb/memcache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +order=all +seed=1",
      "+test=basic +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +lines=24 +sets=2",
      "+test=random +seed=9 +lines=40 +sets=4 +pressure_high",
      "+test=order +seed=4",
      "+test=review +seed=5",
      "+test=banks +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=reservations +seed=10",
      "+test=coherence_reset +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/memcache_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/memcache.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TSAR Shared Memory Architecture Specification, section General Principles"
    ]
  }
}