# Scan chain order traced in the database, checked against the stitching record

source scripts/read_check_db.tcl

# Stitching record
set record [open $::env(CHECK_CHAINS)]
set expected {}
set chain -1
while {[gets $record line] >= 0} {
    if {[regexp {^chain (\d+) group \d+ length \d+$} $line -> chain]} {
        dict set expected $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $chain >= 0} {
        dict lappend expected $chain $name
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
        error "$::env(CHECK_CHAINS): unparsed line '$line'"
    }
}
close $record

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# From the scan output pad back to the scan input, through buffers and delay cells
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[[$block findInst u_pad_scan_out_$index] findITerm c2p] getNet]
    set flops {}
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "chain $index: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$name eq "u_pad_scan_in_$index" || [regexp {u_clocks\.scan_group\d\\?\[\d\\?\]\.u_mux\.u_cell$} $name]} {
            break
        }
        switch -glob $master {
            sg13g2_sdfrbpq_* {
                lappend flops $name
                set input SCD
            }
            sg13g2_inv_* {
                incr inversions
                set input A
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                set input A
            }
            default {
                error "chain $index passes $name ($master)"
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    if {$inversions % 2} {
        error "chain $index inverts its data"
    }
    return [lreverse $flops]
}

set faults 0
set lengths {}
set handoff [open $::env(CHAIN_HANDOFF) w]
puts $handoff "# Scan chains of touladi, each from scan_in\[N\] to scan_out\[N\], first flop first"
foreach index {0 1 2 3 4 5} {
    set order [trace_chain $index]
    lappend lengths [llength $order]
    puts $handoff "chain $index group [expr {$index / 2}] length [llength $order]"
    foreach name $order {
        puts $handoff "  $name"
    }
    if {![dict exists $expected $index]} {
        puts "chain-order: chain $index is not in the stitching record"
        incr faults
    } elseif {$order ne [dict get $expected $index]} {
        set recorded [dict get $expected $index]
        set position 0
        while {[lindex $order $position] eq [lindex $recorded $position]} {
            incr position
        }
        puts "chain-order: chain $index differs from the record at flop $position\
            ([lindex $order $position] traced, [lindex $recorded $position] recorded)"
        incr faults
    }
}
close $handoff

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
if {$spread > 5.0} {
    puts "chain-order: lengths differ by more than 5%"
    incr faults
}
set figure [format "6 chains of %s flops, spread %.1f%% (limit 5%%), written to %s" \
    [join $lengths " "] $spread $::env(CHAIN_HANDOFF)]
puts "chain-order: [expr {$faults ? "FAIL" : "PASS"}], $figure"
