rtl/macros/fakeram_256x128.v
rtl/macros/fakeregfile_64x64.v
rtl/ibc_clock_gate.v
rtl/ibc_sync.v
rtl/ibc_reset_sync.v
rtl/ibc_window_bank.v
rtl/ibc_source_ram.v
rtl/ibc_vector_check.v
rtl/ibc_seed_intake.v
rtl/ibc_recon_window.v
rtl/ibc_source_buffer.v
rtl/ibc_satd_lane.v
rtl/ibc_step_rate.v
rtl/ibc_step_compare.v
rtl/ibc_step_queue.v
rtl/ibc_step_control.v
rtl/ibc_stall_control.v
rtl/ibc_ring_frame.v
rtl/ibc_ring_core.v
rtl/ibc_ring_node.v
rtl/epazote_ibc.v
