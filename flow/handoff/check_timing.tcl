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

# Unannotated drivers, each sorted by its net: a port net (pad to bond pad, not routed), a net
# with nothing to drive (no wire: an unused spare's output, an idle memory's data output, or a tie or
# logic cell whose loads an ECO moved away), or any other, which is a fault
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in the annotation report"
}
set classes [dict create port 0 unloaded 0 other 0]
set listed 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    incr listed
    if {[llength [get_ports -quiet $name]] > 0} {
        dict incr classes port
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "unannotated driver $name is neither a port nor one pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_ports -quiet -of_objects $net]] > 0} {
        dict incr classes port
    } elseif {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        dict incr classes unloaded
    } else {
        dict incr classes other
        puts "unannotated driver of a loaded core net: $name"
    }
}
if {$listed != $unannotated} {
    error "$listed unannotated drivers listed against $unannotated counted"
}
puts $results "$::env(MODE)\t$::env(CORNER)\tunannotated\t$unannotated"
dict for {class count} $classes {
    puts $results "$::env(MODE)\t$::env(CORNER)\tunannotated_$class\t$count"
}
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
