# Hand-off netlist and parasitics of one corner

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_DIR)/touladi.v
link_design touladi
read_spef $::env(HANDOFF_DIR)/touladi_$::env(CORNER).spef
