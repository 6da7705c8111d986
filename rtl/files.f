// Remap engine RTL, partition first
rtl/remap_pkg.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_divider.sv
rtl/channel_clocks.sv
rtl/request_input.sv
rtl/entry_store.sv
rtl/request_fifo.sv
rtl/region_lookup.sv
rtl/swap_sequencer.sv
rtl/counter_bank.sv
rtl/wear_counters.sv
rtl/hot_tracker.sv
rtl/cold_sweep.sv
rtl/channel_config.sv
rtl/channel_control.sv
rtl/swap_copy.sv
rtl/media_queue.sv
rtl/media_port.sv
rtl/read_return.sv
rtl/remap_channel.sv
rtl/reset_pipeline.sv
rtl/host_port.sv
rtl/config_decoder.sv
rtl/dispatch.sv
rtl/write_staging.sv
rtl/return_buffer.sv
rtl/remap_engine.sv
