{
  "top": "pcs_monitor",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/tap_buffer.sv",
    "rtl/store_ram.sv",
    "rtl/capture_ram.sv",
    "rtl/tap_receiver.sv",
    "rtl/tap_reader.sv",
    "rtl/syndrome_unit.sv",
    "rtl/gf_constant_multiplier.sv",
    "rtl/gf_multiplier.sv",
    "rtl/decoder_control.sv",
    "rtl/key_equation.sv",
    "rtl/chien_search.sv",
    "rtl/payload_packer.sv",
    "rtl/descrambler.sv",
    "rtl/block_decoder.sv",
    "rtl/trigger_unit.sv",
    "rtl/tap_counters.sv",
    "rtl/capture_ring.sv",
    "rtl/register_file.sv",
    "rtl/host_interface.sv",
    "rtl/pcs_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_half",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "rx_clk0",
      "period_ns": 6.153846,
      "target_ns": 6.153846
    },
    {
      "port": "rx_clk1",
      "period_ns": 6.153846,
      "target_ns": 6.153846
    },
    {
      "port": "rx_clk2",
      "period_ns": 6.153846,
      "target_ns": 6.153846
    },
    {
      "port": "rx_clk3",
      "period_ns": 6.153846,
      "target_ns": 6.153846
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_monitor_tb",
    "files": [
      "tb/pcs_line_pkg.sv",
      "tb/pcs_monitor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/clean_symbols.hex",
      "tests/cases/clean_blocks.hex",
      "tests/cases/clean_stats.hex",
      "tests/cases/both_8_errors_symbols.hex",
      "tests/cases/both_8_errors_blocks.hex",
      "tests/cases/both_8_errors_stats.hex",
      "tests/cases/level1_9_errors_symbols.hex",
      "tests/cases/level1_9_errors_blocks.hex",
      "tests/cases/level1_9_errors_stats.hex",
      "tests/cases/level1_10_errors_symbols.hex",
      "tests/cases/level1_10_errors_blocks.hex",
      "tests/cases/level1_10_errors_stats.hex",
      "tests/cases/level2_9_errors_symbols.hex",
      "tests/cases/level2_9_errors_blocks.hex",
      "tests/cases/level2_9_errors_stats.hex",
      "tests/cases/level2_10_errors_symbols.hex",
      "tests/cases/level2_10_errors_blocks.hex",
      "tests/cases/level2_10_errors_stats.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=stall",
      "+test=uncorrectable",
      "+test=registers",
      "+test=tap_reset",
      "+test=core_reset",
      "+test=half_reset",
      "+test=lock",
      "+test=random",
      "+test=multi_reset",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/pcs_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pcs_monitor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA based High Speed Data Acquisition System for High Energy Physics Application"
    ]
  }
}
