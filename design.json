{
  "top": "pondweed_qm",
  "files": [
    "rtl/pq_pkg.sv",
    "rtl/pq_clock_gate.sv",
    "rtl/pq_sync.sv",
    "rtl/pq_reset_sync.sv",
    "rtl/pq_reset_early.sv",
    "rtl/pq_queue_ram.sv",
    "rtl/pq_map_ram.sv",
    "rtl/pq_link_ram.sv",
    "rtl/pq_bank_arb.sv",
    "rtl/pq_mbist.sv",
    "rtl/pq_ahb_regs.sv",
    "rtl/pq_cdc.sv",
    "rtl/pq_member_sched.sv",
    "rtl/pq_enqueue.sv",
    "rtl/pq_dequeue.sv",
    "rtl/pq_ring.sv",
    "rtl/pq_relink.sv",
    "rtl/pq_relink_ctrl.sv",
    "rtl/pondweed_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pondweed_qm_tb",
    "files": [
      "tb/pq_ref_model.sv",
      "tb/pondweed_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=partial +seed=2",
      "+test=idle +seed=3",
      "+test=latency +seed=4",
      "+test=moves +seed=5",
      "+test=failover +seed=6",
      "+test=resets +seed=7",
      "+test=regs +seed=8",
      "+test=mbist +seed=9",
      "+test=flow +seed=10",
      "+test=longstall +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}