# Chip model at one corner, placed at a board-level top with the abstract and timed in functional mode

set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_DIR)/touladi.lef
read_liberty $::env(HANDOFF_DIR)/touladi_$corner.lib
read_verilog $::env(BOARD_NETLIST)
link_design touladi_board

# The chip's own constraints name one pin inside it (the SPI frame clock), which a model has not got
read_sdc $::env(HANDOFF_DIR)/touladi_func.sdc

source flow/handoff/port_slacks.tcl
set results [open $::env(RESULTS) w]
puts $results "view\tcorner\tcheck\tslack_ns"
write_port_slacks $results "model_derated\t$corner"
remove_derates
write_port_slacks $results "model\t$corner"
close $results
