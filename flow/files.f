# Design sources, relative to the repository root
rtl/common/sync_bits.v
rtl/common/reset_bridge.v
rtl/common/async_fifo.v
rtl/common/reset_pipe.v
rtl/top/reset_sync.v
rtl/top/clock_forward.v
rtl/top/clock_reset.v
rtl/top/camera_pads.v
rtl/top/sdram_pads.v
rtl/capture/capture.v
rtl/capture/clock_monitor.v
rtl/capture/capture_port.v
rtl/channels/channel_ram.v
rtl/channels/channel_table.v
rtl/channels/channel_fifo.v
rtl/channels/channel_queue.v
rtl/channels/channel_color.v
rtl/channels/channel_octave.v
rtl/channels/channel_unit.v
rtl/pyramid/resample_ram.v
rtl/pyramid/resample_group.v
rtl/pyramid/pyramid_stage_ram.v
rtl/pyramid/pyramid_writer.v
rtl/sdram/sdram_capture.v
rtl/sdram/sdram_controller.v
rtl/sdram/sdram_arbiter.v
rtl/sdram/sdram_pair.v
rtl/bands/band_smoother.v
rtl/bands/band_reader.v
rtl/sched/sched_pick.v
rtl/sched/sched_ring.v
rtl/sched/detect_sched.v
rtl/engines/tree_tables.v
rtl/engines/window_cache.v
rtl/engines/tree_engine.v
rtl/engines/engine_help.v
rtl/engines/detect_engines.v
rtl/candidates/candidate_keep.v
rtl/candidates/candidate_suppress.v
rtl/candidates/candidate_unit.v
rtl/host/spi_port.v
rtl/host/host_regs.v
rtl/host/mailbox.v
rtl/host/host.v
rtl/video/overlay_box_ram.v
rtl/video/overlay_list.v
rtl/video/overlay.v
rtl/video/overlay_unit.v
rtl/top/pdet_top.v
