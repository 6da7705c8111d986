name,figure,value
remap_channel,bench_capture_to_media_cycles,15
remap_channel,bench_host_bytes_per_cycle,32.755
remap_channel,bench_read_bytes_per_cycle,31.997
remap_channel,bench_write_bytes_per_cycle,31.997
remap_channel,cell_area_um2,8791.65
remap_channel,core_area_um2,26458.6
remap_channel,die_area_um2,27209.8
remap_channel,excepted_endpoints,0
remap_channel,exceptions,4
remap_channel,hold_slack_ns,0.002284
remap_channel,period_ns,0.8333
remap_channel,power_mw,86.3609
remap_channel,setup_slack_ns,0.005166
remap_channel,synth_cells,48249
remap_channel,timed_endpoints,57490
remap_channel,wire_length_um,519591
remap_engine,bench_capture_to_media_cycles,15
remap_engine,bench_host_bytes_per_cycle,32.755
remap_engine,bench_read_bytes_per_cycle,31.997
remap_engine,bench_write_bytes_per_cycle,31.997
remap_engine,cell_area_um2,7425.91
remap_engine,core_area_um2,183128
remap_engine,die_area_um2,185023
remap_engine,excepted_endpoints,1296
remap_engine,exceptions,5
remap_engine,hold_slack_ns,-0.002755
remap_engine,max_delays_ns,11.5634
remap_engine,period_ns,0.8333
remap_engine,power_mw,412.537
remap_engine,setup_slack_ns,-0.010162
remap_engine,synth_cells,32577
remap_engine,timed_endpoints,47649
remap_engine,wire_length_um,719105
