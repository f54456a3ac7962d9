# Synthesis of the chip top, flat, for the slow corner

set_thread_count $::env(THREADS)

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(IO_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)

# Pads, fill, scan flops, latches, delay cells and clock gates are only placed by hand or by the flow
set_dont_use {
    sg13g2_IOPad*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Units stay apart in name only, so that cells can be counted and found by unit
set_keep_hierarchy -all -min_size 50 -across

read_rtl -top $::env(SYNTH_TOP) -include $::env(RTL_DIR) {*}$::env(SYNTH_SOURCES)

# Registers keep their names and polarity so that equivalence and the scan swap find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high
report_results
report_cell_usage

write_netlist -flat -paths $::env(SYNTH_NETLIST)
