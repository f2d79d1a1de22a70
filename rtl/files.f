rtl/lib/cdc_sync_bit.sv
rtl/lib/reset_sync.sv
rtl/lib/reset_copy.sv
rtl/lib/cdc_pulse.sv
rtl/lib/cdc_bus.sv
rtl/lib/cdc_gray_count.sv
rtl/lib/cdc_restart.sv
rtl/lib/cdc_frame_fifo.sv
rtl/lib/cdc_word_fifo.sv
rtl/mac/mac_crc_pkg.sv
rtl/mac/mac_rx.sv
rtl/mac/mac_tx.sv
rtl/disp/display_align.sv
rtl/disp/display_rx.sv
rtl/cam/camera_capture.sv
rtl/cam/camera_tx.sv
rtl/sep/separator.sv
rtl/reasm/reasm_counter.sv
rtl/reasm/reassembler.sv
rtl/qm/qm_lists.sv
rtl/qm/qm_rx_stage.sv
rtl/qm/qm_write.sv
rtl/qm/qm_read.sv
rtl/qm/queue_manager.sv
rtl/sup/clock_toggle.sv
rtl/sup/clock_activity.sv
rtl/sup/event_counter_bank.sv
rtl/sup/link_supervisor.sv
rtl/frag/frag_prefetch.sv
rtl/frag/fragmenter_merger.sv
rtl/regs/reg_pkg.sv
rtl/regs/spi_slave.sv
rtl/regs/reg_router.sv
rtl/regs/reg_global.sv
rtl/regs/reg_port_master.sv
rtl/regs/reg_port_slave.sv
rtl/regs/reg_bus.sv
rtl/regs/reg_count_view.sv
rtl/regs/reg_block_q.sv
rtl/regs/reg_block_pix.sv
rtl/regs/reg_block_rxc.sv
rtl/regs/reg_block_pcam.sv
rtl/regs/reg_block_eth.sv
rtl/top/clock_block.sv
rtl/top/hub_top.sv
