{
  "top": "touladi",
  "files": [
    "rtl/touladi_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/comb_canceller.sv",
    "rtl/costas_loop.sv",
    "rtl/filter_engine.sv",
    "rtl/filter_history.sv",
    "rtl/gardner_timing.sv",
    "rtl/lowpass_history.sv",
    "rtl/mac_slice.sv",
    "rtl/mrc_combiner.sv",
    "rtl/nco_mixer.sv",
    "rtl/reg_file.sv",
    "rtl/sample_router.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/symbol_buffer.sv",
    "rtl/symbol_decider.sv",
    "rtl/sync_2ff.sv",
    "rtl/touladi.sv",
    "rtl/touladi_core.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 325.5,
      "target_ns": 325.5
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "touladi_tb",
    "files": [
      "tb/touladi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/frontend_adc.hex",
      "tests/cases/frontend_expected.hex",
      "tests/cases/chain_adc.hex",
      "tests/cases/chain_expected.hex",
      "tests/cases/chain_symbols.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fsk +core_period_ns=34.72",
      "+test=frontend",
      "+test=chain",
      "+test=mains_low +mains_quarters=21 +core_period_ns=34.72",
      "+test=mains_high +mains_quarters=26 +core_period_ns=34.72",
      "+test=spi",
      "+test=symbols",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=carrier_low +core_period_ns=69.44 +sck_half_ns=62.5 +hum_limit=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/touladi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/touladi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
