# Clock arrival at every flop in shift, by group, at one corner with the derates, on the routed database

source scripts/read_check_db.tcl

set corner $::env(CHECK_CORNER)
set suffix [string toupper $corner]
read_liberty $::env(STDCELL_${suffix}_LIB)
read_liberty $::env(IO_${suffix}_LIB)
foreach lib $::env(SRAM_${suffix}_LIBS) {
    read_liberty $lib
}
read_sdc constraints/touladi_shift.sdc
set_propagated_clock [all_clocks]

# Clock wires as routed, extracted with the kit's rules
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set min_gap 3.0
set max_skew 0.6
set period [get_property [get_clocks clk] period]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Group of a clock net, walking back to the group muxes of the clock block. In shift every
# test mux passes its clock1 input (A1).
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
        set name [$inst getName]
        if {[regexp {u_clocks\.u_mux_group(\d)\.u_cell$} $name -> group]} {
            set group_of_net($net) $group
            break
        }
        if {$name eq "u_pad_clk"} {
            set group_of_net($net) 0
            break
        }
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_mux2_* { set input A1 }
            sg13g2_slgcp_* { set input CLK }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set input A }
            default { error "clock of [$net getName] passes $name ($master)" }
        }
        set net [[$inst findITerm $input] getNet]
    }
    foreach visited $path {
        set group_of_net($visited) $group_of_net($net)
    }
    return $group_of_net($net)
}

# Earliest and latest arrival in each group, with the early and the late derate
foreach group {0 1 2} {
    set count($group) 0
    foreach derate {early late} {
        set first($derate,$group) 1e9
        set last($derate,$group) -1e9
    }
}
set unclocked 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set group [clock_group [[$inst findITerm CLK] getNet]]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set arrival(early) [get_property $pin arrival_min_rise]
    set arrival(late) [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival(early)] || ![string is double -strict $arrival(late)]} {
        incr unclocked
        continue
    }
    incr count($group)
    foreach derate {early late} {
        if {$arrival($derate) < $first($derate,$group)} {
            set first($derate,$group) $arrival($derate)
            set first_flop($derate,$group) [$inst getName]
        }
        if {$arrival($derate) > $last($derate,$group)} {
            set last($derate,$group) $arrival($derate)
            set last_flop($derate,$group) [$inst getName]
        }
    }
}

# Skew is the spread of one derate's arrivals, because flops of a group share their delay line
# and a late line against an early one at the same time is no real case
set faults 0
foreach group {0 1 2} {
    if {$count($group) == 0} {
        puts "stagger $corner: group $group has no flops"
        puts "stagger: FAIL, $corner corner"
        return
    }
    set skew($group) 0.0
    foreach derate {early late} {
        set spread [expr {$last($derate,$group) - $first($derate,$group)}]
        if {$spread > $skew($group)} {
            set skew($group) $spread
            set skew_ends($group) "$first_flop($derate,$group) to $last_flop($derate,$group), $derate"
        }
    }
    puts [format "stagger %s: group %d, %5d flops, earliest %6.3f ns, latest %6.3f ns, skew %5.3f ns (%s)" \
        $corner $group $count($group) $first(early,$group) $last(late,$group) $skew($group) $skew_ends($group)]
    if {$skew($group) > $max_skew} {
        incr faults
    }
}
if {$unclocked} {
    puts "stagger $corner: $unclocked flops have no clock arrival"
    incr faults
}

# Earliest edge of each group against the latest edge of the group before it
set gaps [list \
    [expr {$first(early,1) - $last(late,0)}] \
    [expr {$first(early,2) - $last(late,1)}] \
    [expr {$period + $first(early,0) - $last(late,2)}]]
foreach gap $gaps name {0->1 1->2 2->0} {
    puts [format "stagger %s: gap %s %6.3f ns" $corner $name $gap]
    if {$gap < $min_gap} {
        incr faults
    }
}
set figure [format "%s corner, gaps %.2f, %.2f and %.2f ns (at least %.1f), skews %.2f, %.2f and %.2f ns (at most %.1f)" \
    $corner {*}$gaps $min_gap $skew(0) $skew(1) $skew(2) $max_skew]
puts "stagger: [expr {$faults ? "FAIL" : "PASS"}], $figure"
