name,figure,value
remap_channel,bench_capture_to_media_cycles,15
remap_channel,bench_host_bytes_per_cycle,32.755
remap_channel,bench_read_bytes_per_cycle,31.997
remap_channel,bench_write_bytes_per_cycle,31.997
remap_channel,cell_area_um2,8907.94
remap_channel,core_area_um2,26211.3
remap_channel,die_area_um2,26957.8
remap_channel,excepted_endpoints,0
remap_channel,exceptions,4
remap_channel,hold_slack_ns,-0.370876
remap_channel,period_ns,0.8333
remap_channel,power_mw,86.2134
remap_channel,setup_slack_ns,-0.792028
remap_channel,synth_cells,48211
remap_channel,timed_endpoints,57486
remap_channel,wire_length_um,518512
