# Setup and hold slack at one port, in one mode and corner, on a routed layout and its SPEF

set corner $::env(PORT_CORNER)
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

set port [get_ports $::env(PORT_NAME)]
foreach check {max min} name {setup hold} {
    if {[get_property $port direction] eq "output"} {
        set paths [find_timing_paths -to $port -path_delay $check]
    } else {
        set paths [find_timing_paths -from $port -path_delay $check]
    }
    if {[llength $paths] == 0} {
        puts "port_slack: FAIL, no $name path at $::env(PORT_NAME)"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "port_slack %s %s %s: slack %.3f ns" $::env(PORT_NAME) $corner $name [get_property $path slack]]
    report_checks -path_delay $check -format full_clock_expanded [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}] $port
}
