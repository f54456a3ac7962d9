# Liberty model of the chip at one corner, from the routed netlist and parasitics in functional mode

source flow/handoff/read_corner.tcl
source flow/handoff/read_netlist.tcl
read_sdc $::env(HANDOFF_DIR)/touladi_func.sdc

set corner $::env(CORNER)
write_timing_model -library_name touladi_$corner -cell_name touladi $::env(HANDOFF_DIR)/touladi_$corner.lib
