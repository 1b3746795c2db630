rtl/vqm_sync.sv
rtl/vqm_reset_sync.sv
rtl/vqm_clock_gate.sv
rtl/vqm_clock_mux.sv
rtl/vqm_sram_256x256.sv
rtl/vqm_sram_256x32.sv
rtl/vqm_sram_64x256.sv
rtl/vqm_rf_128x64.sv
rtl/vqm_clocks.sv
rtl/vqm_resets.sv
rtl/vqm_enqueue_free_list.sv
rtl/vqm_enqueue_pending.sv
rtl/vqm_enqueue.sv
rtl/vqm_bank.sv
rtl/vqm_link_store_select.sv
rtl/vqm_link_store_queue.sv
rtl/vqm_link_store.sv
rtl/vqm_read_xbar.sv
rtl/vqm_descriptor.sv
rtl/vqm_sched_port.sv
rtl/vqm_record_queue.sv
rtl/vqm_dequeue_fifo.sv
rtl/vqm_dequeue_onchip.sv
rtl/vqm_dequeue_dram.sv
rtl/vqm_dequeue_merge.sv
rtl/vqm_dequeue.sv
rtl/vqm_evict_pick.sv
rtl/vqm_evict.sv
rtl/vqm_dram_read.sv
rtl/vqm_hbm_port.sv
rtl/vqm_ring_node.sv
rtl/vqm_regs.sv
rtl/vqm.sv
