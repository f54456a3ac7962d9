# Liberty model of the chip at one corner, from the routed netlist and parasitics in functional mode

source flow/handoff/read_corner.tcl
source flow/handoff/read_netlist.tcl
read_sdc $::env(HANDOFF_DIR)/touladi_func.sdc

# The writer drops every set_timing_derate, so its model holds the chip without on-chip variation
set corner $::env(CORNER)
write_timing_model -library_name touladi_${corner}_plain -cell_name touladi $::env(PLAIN_MODEL)

# Worst slack of each setup and hold arc, by data edge and clock edge
# A setup or hold arc is one number for data and clock path together, so the 5% derates cannot be put
# on it from outside. Each arc is moved instead by the slack that the derates take off the flat paths
# behind it.
proc write_check_slacks {results label} {
    foreach clock [all_clocks] {
        set source [get_ports -quiet [get_full_name [get_property $clock sources]]]
        if {![llength $source]} {
            continue
        }
        foreach port [all_inputs] {
            if {![llength [find_timing_paths -from $port -to $clock -path_delay min_max]]} {
                continue
            }
            foreach data {rise fall} {
                foreach edge {rise fall} {
                    foreach side {max min} {
                        set path [find_timing_paths -${data}_from $port -${edge}_to $clock -path_delay $side]
                        if {![llength $path]} {
                            continue
                        }
                        puts $results [join [list $label [get_full_name $port] [get_full_name $source] $edge \
                                                 $data $side [get_property $path slack]] "\t"]
                    }
                }
            }
        }
    }
}

source flow/handoff/port_slacks.tcl
set results [open $::env(CHECK_SLACKS) w]
puts $results "view\tpin\trelated_pin\tclock_edge\tdata_edge\tside\tslack_ns"
write_check_slacks $results derated
remove_derates
write_check_slacks $results plain
close $results
