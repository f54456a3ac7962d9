# Worst setup and hold from or to each port
# Ports timed only by set_max_delay are left out, because a model holds the clock latency inside its
# arcs, which -ignore_clock_latency cannot take off.

proc write_port_slacks {results label} {
    foreach port [concat [all_inputs] [all_outputs]] {
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} check {setup hold} {
            set path [find_timing_paths $direction $port -path_delay $side]
            if {![llength $path] || [$path is_path_delay]} {
                continue
            }
            puts $results "$label\t$check [get_full_name $port]\t[get_property $path slack]"
        }
    }
}

# The timer writes its chip model without the derates of the constraints, so the model and the
# netlist are compared without them as well
proc remove_derates {} {
    foreach derate {early late} {
        set_timing_derate -$derate 1.0 -cell_delay
        set_timing_derate -$derate 1.0 -net_delay
    }
}
