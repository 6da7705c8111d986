{
  "top": "remap_engine",
  "files": [
    "rtl/remap_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_divider.sv",
    "rtl/channel_clocks.sv",
    "rtl/request_input.sv",
    "rtl/entry_store.sv",
    "rtl/request_fifo.sv",
    "rtl/region_lookup.sv",
    "rtl/swap_sequencer.sv",
    "rtl/counter_bank.sv",
    "rtl/wear_counters.sv",
    "rtl/hot_tracker.sv",
    "rtl/cold_sweep.sv",
    "rtl/channel_config.sv",
    "rtl/channel_control.sv",
    "rtl/swap_copy.sv",
    "rtl/media_queue.sv",
    "rtl/media_port.sv",
    "rtl/read_return.sv",
    "rtl/remap_channel.sv",
    "rtl/reset_pipeline.sv",
    "rtl/host_port.sv",
    "rtl/config_decoder.sv",
    "rtl/dispatch.sv",
    "rtl/write_staging.sv",
    "rtl/return_buffer.sv",
    "rtl/remap_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "remap_engine_tb",
    "files": [
      "tb/remap_bench_pkg.sv",
      "tb/media_model.sv",
      "tb/clock_monitor.sv",
      "tb/reset_monitor.sv",
      "tb/host_driver.sv",
      "tb/read_checker.sv",
      "tb/reference.sv",
      "tb/stream_tests.sv",
      "tb/swap_tests.sv",
      "tb/config_tests.sv",
      "tb/order_tests.sv",
      "tb/reset_tests.sv",
      "tb/scan_tests.sv",
      "tb/remap_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +latency_ns=60",
      "+test=read_stream +latency_ns=60",
      "+test=write_stream +latency_ns=100",
      "+test=latency +latency_ns=20",
      "+test=swap +latency_ns=60",
      "+test=config +latency_ns=40",
      "+test=ordering +latency_ns=50",
      "+test=ordering +latency_ns=100 +seed=3",
      "+test=backpressure +latency_ns=80 +seed=2",
      "+test=backpressure +latency_ns=20 +seed=5",
      "+test=reset +latency_ns=100",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/remap_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "remap_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/remap_engine/config.mk",
    "sdc": [
      "constraints/remap_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Thermal and Performance-Aware Address Mapping for Multi-Channel 3D DRAM"
    ]
  }
}
