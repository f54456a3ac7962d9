# Reports of the stages after the tree

# Setup and hold in each scene
proc report_scenes {scenes title} {
    foreach scene $scenes {
        puts [format "%-22s %-13s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $title $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Flops of each scan group, from the chain listing
set group_pins {}
set chain_file [open $::env(CHAIN_FILE)]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain \d+ group (\d+)} $line -> group]} {
        continue
    }
    set name [string trim $line]
    if {[regexp {^scan_tail_} $name]} {
        dict lappend group_pins 0 $name/CLK
    } elseif {$name ne ""} {
        dict lappend group_pins $group $name/CLK
    }
}
close $chain_file

# Mean of the early and late rising arrival, in ns
proc clock_arrival {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc report_group_clocks {scenes} {
    global group_pins
    foreach scene $scenes {
        set base ""
        foreach group [lsort [dict keys $group_pins]] {
            set times {}
            foreach name [dict get $group_pins $group] {
                set pin [get_pins -quiet [string map {\\ {}} $name]]
                if {[llength $pin]} {
                    set time [clock_arrival $scene $pin]
                    if {$time ne ""} {
                        lappend times $time
                    }
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$base eq ""} {
                set base $mean
            }
            puts [format "Clock %-13s group %s: %5d flops, insertion %.3f mean (%.3f to %.3f), skew %.3f, offset from group 0 %.3f ns" \
                $scene $group [llength $times] $mean $low $high [expr {$high - $low}] [expr {$mean - $base}]]
        }
    }
}
