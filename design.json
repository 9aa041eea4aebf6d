{
  "top": "prx_chip",
  "files": [
    "rtl/prx_pkg.sv",
    "rtl/prx_afe_capture.sv",
    "rtl/prx_async_fifo.sv",
    "rtl/prx_chip.sv",
    "rtl/prx_clock_gate.sv",
    "rtl/prx_core.sv",
    "rtl/prx_correlator.sv",
    "rtl/prx_correlator_tree.sv",
    "rtl/prx_estimator.sv",
    "rtl/prx_estimator_accumulate.sv",
    "rtl/prx_estimator_correction.sv",
    "rtl/prx_estimator_divider.sv",
    "rtl/prx_estimator_fifo.sv",
    "rtl/prx_estimator_pass.sv",
    "rtl/prx_estimator_products.sv",
    "rtl/prx_fft.sv",
    "rtl/prx_fft_address.sv",
    "rtl/prx_fft_butterfly.sv",
    "rtl/prx_fft_cos_rom.sv",
    "rtl/prx_fft_twiddle.sv",
    "rtl/prx_framer.sv",
    "rtl/prx_host_rx.sv",
    "rtl/prx_host_rx_decoder.sv",
    "rtl/prx_host_rx_deserializer.sv",
    "rtl/prx_host_tx.sv",
    "rtl/prx_host_tx_builder.sv",
    "rtl/prx_host_tx_reader.sv",
    "rtl/prx_host_tx_reply.sv",
    "rtl/prx_host_tx_serializer.sv",
    "rtl/prx_interpolator.sv",
    "rtl/prx_mult.sv",
    "rtl/prx_registers.sv",
    "rtl/prx_reset_sync.sv",
    "rtl/prx_slot_timer.sv",
    "rtl/prx_sram_512x16.sv",
    "rtl/prx_sram_512x32.sv",
    "rtl/prx_sram_512x64.sv",
    "rtl/prx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "afe_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prx_chip_tb",
    "files": [
      "tb/prx_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=guard264",
      "+test=registers",
      "+test=reset_afe",
      "+test=reset_tail",
      "+test=reset_core",
      "+test=reset_pin",
      "+test=host_stop",
      "+test=tone_map",
      "+test=impulse",
      "+test=offset",
      "+test=gain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prx_model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/prx_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
