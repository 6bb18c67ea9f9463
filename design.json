{
  "top": "iotlb",
  "files": [
    "rtl/iotlb_sync.v",
    "rtl/iotlb_reset_sync.v",
    "rtl/iotlb_clock_gate.v",
    "rtl/iotlb_sram_128x64.v",
    "rtl/iotlb_sram_64x256.v",
    "rtl/iotlb_ingress.v",
    "rtl/iotlb_bank_arbiter.v",
    "rtl/iotlb_req_xbar.v",
    "rtl/iotlb_bank.v",
    "rtl/iotlb_rsp_xbar.v",
    "rtl/iotlb_miss.v",
    "rtl/iotlb_event_queue.v",
    "rtl/iotlb_bitmap.v",
    "rtl/iotlb_axi.v",
    "rtl/iotlb_slot_table.v",
    "rtl/iotlb_control.v",
    "rtl/iotlb_ring_node.v",
    "rtl/iotlb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iotlb_tb",
    "files": [
      "tb/iotlb_tb_pkg.sv",
      "tb/iotlb_model.sv",
      "tb/iotlb_walker_model.sv",
      "tb/iotlb_axi_memory.sv",
      "tb/iotlb_ring_manager.sv",
      "tb/iotlb_port_driver.sv",
      "tb/iotlb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=logging",
      "+test=harvest",
      "+test=invalidate",
      "+test=axi",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iotlb_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/iotlb_func.sdc"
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
