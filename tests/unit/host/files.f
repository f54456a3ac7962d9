-DFUNCTIONAL
rtl/touladi_pkg.sv
rtl/sync_2ff.sv
rtl/sram_512x16.sv
rtl/spi_slave.sv
rtl/reg_file.sv
rtl/symbol_buffer.sv
tests/unit/host/sg13g2_dfrbpq_1.v
tests/unit/host/host_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
