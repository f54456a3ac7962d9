# Scan chains traced in the routed database, each from its scan input pad to its scan output pad

source flow/settings.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pad_of_port {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "port net [$net getName] reaches no pad"
}

# Clock group of a flop, walking its clock back to a group mux of the clock block or to the clk pad.
# In shift every test mux passes its A1 input.
proc clock_group {net} {
    global group_of_net
    set path {}
    while {![info exists group_of_net($net)]} {
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {u_clocks\.u_mux_group(\d)\.u_cell$} [$inst getName] -> group]} {
            set group_of_net($net) $group
            break
        }
        if {[[$inst getMaster] isPad]} {
            set group_of_net($net) 0
            break
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_mux2_* { set input A1 }
            sg13g2_slgcp_* { set input CLK }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set input A }
            default { error "clock of [$net getName] passes [$inst getName]" }
        }
        set net [[$inst findITerm $input] getNet]
    }
    foreach visited $path {
        set group_of_net($visited) $group_of_net($net)
    }
    return $group_of_net($net)
}

# One chain, from the scan output pad back to the input pad, along the shift path (A1 of each mux)
proc trace_chain {out_pad} {
    set net [[$out_pad findITerm c2p] getNet]
    set flops {}
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad]} {
            break
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_sdfrbpq_* {
                lappend flops $inst
                set input SCD
            }
            sg13g2_inv_* {
                incr inversions
                set input A
            }
            sg13g2_mux2_* {
                set input A1
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                set input A
            }
            default {
                error "chain of [$out_pad getName] passes [$inst getName] ([[$inst getMaster] getName])"
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    if {$inversions % 2} {
        error "chain of [$out_pad getName] inverts its data"
    }
    return [list $inst [lreverse $flops]]
}

# Chains by scan output port
set chains {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$term getName] -> index]} {
        dict set chains $index $term
    }
}
set file [open $::env(CHAIN_ORDER) w]
puts $file "# Scan chains of touladi, traced in the routed database. Each chain lists its flops in shift"
puts $file "# order, the first after the scan input first. Its group is the clock group of its first flop."
set chained 0
foreach index [lsort -integer [dict keys $chains]] {
    set out_term [dict get $chains $index]
    set out_pad [pad_of_port [$out_term getNet]]
    lassign [trace_chain $out_pad] in_pad flops
    set in_term [lindex [[[$in_pad findITerm pad] getNet] getBTerms] 0]
    set groups [lmap flop $flops { clock_group [[$flop findITerm CLK] getNet] }]
    set length [llength $flops]
    puts $file "chain $index group [lindex $groups 0] length $length"
    puts $file "# from [$in_term getName] ([$in_pad getName]) to [$out_term getName] ([$out_pad getName]),\
        groups [lsort -unique $groups], last flop on group [lindex $groups end]"
    foreach flop $flops {
        puts $file "  [$flop getName]"
    }
    incr chained $length
    puts "chain $index: [$in_term getName] to [$out_term getName], $length flops, groups [lsort -unique $groups]"
}
close $file

# Every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        incr scan_flops
    }
}
puts "scan flops: $scan_flops in the layout, $chained on the chains"
