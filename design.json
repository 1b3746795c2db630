{
  "top": "vqm",
  "files": [
    "rtl/vqm_sync.sv",
    "rtl/vqm_reset_sync.sv",
    "rtl/vqm_clock_gate.sv",
    "rtl/vqm_clock_mux.sv",
    "rtl/vqm_sram_256x256.sv",
    "rtl/vqm_sram_256x32.sv",
    "rtl/vqm_sram_64x256.sv",
    "rtl/vqm_rf_128x64.sv",
    "rtl/vqm_clocks.sv",
    "rtl/vqm_resets.sv",
    "rtl/vqm_enqueue_free_list.sv",
    "rtl/vqm_enqueue_pending.sv",
    "rtl/vqm_enqueue.sv",
    "rtl/vqm_bank.sv",
    "rtl/vqm_link_store_select.sv",
    "rtl/vqm_link_store_queue.sv",
    "rtl/vqm_link_store.sv",
    "rtl/vqm_read_xbar.sv",
    "rtl/vqm_descriptor.sv",
    "rtl/vqm_sched_port.sv",
    "rtl/vqm_record_queue.sv",
    "rtl/vqm_dequeue_fifo.sv",
    "rtl/vqm_dequeue_onchip.sv",
    "rtl/vqm_dequeue_dram.sv",
    "rtl/vqm_dequeue_merge.sv",
    "rtl/vqm_dequeue.sv",
    "rtl/vqm_evict_pick.sv",
    "rtl/vqm_evict.sv",
    "rtl/vqm_dram_read.sv",
    "rtl/vqm_hbm_port.sv",
    "rtl/vqm_ring_node.sv",
    "rtl/vqm_regs.sv",
    "rtl/vqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "vqm_tb",
    "files": [
      "tb/vqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=directed_1",
      "+test=directed_2",
      "+test=directed_3",
      "+test=directed_4",
      "+test=directed_5",
      "+test=murphi",
      "+test=random +seed=77"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vqm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NCS5500 QoS Part 1: Understanding Packet Buffering"
    ]
  }
}
