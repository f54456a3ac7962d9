# Worst setup and hold of one mode and corner, from the hand-off netlist, parasitics and constraints

source flow/handoff/read_corner.tcl
source flow/handoff/read_netlist.tcl
read_sdc $::env(HANDOFF_DIR)/touladi_$::env(MODE).sdc

# Checks that the sign-off also makes
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set results [open $::env(RESULTS) w]
puts $results "view\tcorner\tcheck\tslack_ns"
puts $results "$::env(MODE)\t$::env(CORNER)\tsetup\t[worst_slack -max]"
puts $results "$::env(MODE)\t$::env(CORNER)\thold\t[worst_slack -min]"

# Unannotated nets, which should be only the port nets from pad to bond pad
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts $results "$::env(MODE)\t$::env(CORNER)\tunannotated\t$unannotated"
puts $results "$::env(MODE)\t$::env(CORNER)\tinstances\t[llength [get_cells *]]"
puts $results "$::env(MODE)\t$::env(CORNER)\tports\t[llength [concat [all_inputs] [all_outputs]]]"

# Ports with and without derates, for the comparison with the chip model
if {$::env(MODE) eq "func"} {
    source flow/handoff/port_slacks.tcl
    write_port_slacks $results "netlist_derated\t$::env(CORNER)"
    remove_derates
    write_port_slacks $results "netlist\t$::env(CORNER)"
}
close $results
