name,figure,value
remap_channel,bench_capture_to_media_cycles,15
remap_channel,bench_host_bytes_per_cycle,32.755
remap_channel,bench_read_bytes_per_cycle,31.997
remap_channel,bench_write_bytes_per_cycle,31.997
remap_channel,cell_area_um2,8856.8
remap_channel,core_area_um2,26211.3
remap_channel,die_area_um2,26957.8
remap_channel,excepted_endpoints,0
remap_channel,exceptions,4
remap_channel,hold_slack_ns,-0.001386
remap_channel,period_ns,0.8333
remap_channel,power_mw,85.9849
remap_channel,setup_slack_ns,-0.007446
remap_channel,synth_cells,48211
remap_channel,timed_endpoints,57486
remap_channel,wire_length_um,520912
remap_engine,bench_capture_to_media_cycles,15
remap_engine,bench_host_bytes_per_cycle,32.755
remap_engine,bench_read_bytes_per_cycle,31.997
remap_engine,bench_write_bytes_per_cycle,31.997
remap_engine,cell_area_um2,6809.5
remap_engine,core_area_um2,182025
remap_engine,die_area_um2,183915
remap_engine,excepted_endpoints,1296
remap_engine,exceptions,5
remap_engine,hold_slack_ns,-0.057941
remap_engine,max_delays_ns,11.5634
remap_engine,period_ns,0.8333
remap_engine,power_mw,65.6457
remap_engine,setup_slack_ns,-0.096882
remap_engine,synth_cells,29833
remap_engine,timed_endpoints,43121
remap_engine,wire_length_um,708981
