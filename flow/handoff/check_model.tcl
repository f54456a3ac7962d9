# Chip model at one corner, placed at a board-level top with the abstract and timed in functional mode

set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_DIR)/touladi.lef
read_liberty $::env(MODEL_LIB)
read_verilog $::env(BOARD_NETLIST)
link_design touladi_board

# The chip's own constraints name one pin inside it (the SPI frame clock), which a model has not got
read_sdc $::env(HANDOFF_DIR)/touladi_func.sdc

# The hand-off model is timed as an integrator times it. Its setup and hold arcs hold the chip's
# derates already, and its delay arcs take the sign-off's cell delay derates at the board, because
# one arc serves both early and late paths. The writer's own model is compared without derates.
source flow/handoff/port_slacks.tcl
set view $::env(MODEL_VIEW)
if {$view eq "model_derated"} {
    set chip [get_lib_cells */touladi]
    set_timing_derate -early 0.95 -cell_delay $chip
    set_timing_derate -late 1.05 -cell_delay $chip
    set_timing_derate -early 1.0 -cell_check $chip
    set_timing_derate -late 1.0 -cell_check $chip
} else {
    remove_derates
}

set results [open $::env(RESULTS) w]
puts $results "view\tcorner\tcheck\tslack_ns"
write_port_slacks $results "$view\t$corner"
close $results
