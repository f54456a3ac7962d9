{
  "top": "touladi",
  "files": [
    "build/eco7/src/rtl/touladi_pkg.sv",
    "build/eco7/src/rtl/adc_capture.sv",
    "build/eco7/src/rtl/async_fifo.sv",
    "build/eco7/src/rtl/cic_decimator.sv",
    "build/eco7/src/rtl/clock_delay.sv",
    "build/eco7/src/rtl/clock_gate.sv",
    "build/eco7/src/rtl/clock_mux.sv",
    "build/eco7/src/rtl/clock_reset.sv",
    "build/eco7/src/rtl/comb_canceller.sv",
    "build/eco7/src/rtl/costas_loop.sv",
    "build/eco7/src/rtl/filter_engine.sv",
    "build/eco7/src/rtl/filter_history.sv",
    "build/eco7/src/rtl/gardner_timing.sv",
    "build/eco7/src/rtl/lowpass_history.sv",
    "build/eco7/src/rtl/mac_slice.sv",
    "build/eco7/src/rtl/mrc_combiner.sv",
    "build/eco7/src/rtl/nco_mixer.sv",
    "build/eco7/src/rtl/reg_file.sv",
    "build/eco7/src/rtl/sample_router.sv",
    "build/eco7/src/rtl/spi_slave.sv",
    "build/eco7/src/rtl/sram_256x32.sv",
    "build/eco7/src/rtl/sram_512x16.sv",
    "build/eco7/src/rtl/sram_512x32.sv",
    "build/eco7/src/rtl/symbol_buffer.sv",
    "build/eco7/src/rtl/symbol_decider.sv",
    "build/eco7/src/rtl/sync_2ff.sv",
    "build/eco7/src/rtl/touladi.sv",
    "build/eco7/src/rtl/touladi_core.sv"
  ],
  "inc": [
    "build/eco7/src/rtl"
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
      "build/eco7/src/tb/touladi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco7/src/tests/cases/frontend_adc.hex",
      "build/eco7/src/tests/cases/frontend_expected.hex",
      "build/eco7/src/tests/cases/chain_adc.hex",
      "build/eco7/src/tests/cases/chain_expected.hex",
      "build/eco7/src/tests/cases/chain_symbols.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fsk +core_period_ns=34.72",
      "+test=frontend +snap_cancel +cases_dir=build/eco7/src/tests/cases",
      "+test=chain +cases_dir=build/eco7/src/tests/cases",
      "+test=mains_low +mains_quarters=21 +core_period_ns=69.44 +sck_half_ns=62.5",
      "+test=mains_high +mains_quarters=26 +core_period_ns=69.44 +sck_half_ns=62.5 +mains_lock",
      "+test=spi",
      "+test=symbols",
      "+test=resets +seed=1 +seeds=2",
      "+test=carrier_low +core_period_ns=69.44 +sck_half_ns=62.5 +hum_limit=0",
      "+test=fsk_noise +core_period_ns=69.44 +sck_half_ns=62.5",
      "+test=carrier_stop +core_period_ns=69.44 +sck_half_ns=62.5"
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
