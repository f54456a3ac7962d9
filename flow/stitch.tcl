# Scan chains by clock group and location

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(PLACE_DB)
source flow/read_views.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock group of a net, found by walking back to the group muxes of the clock block
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_group {net} {
    global group_of_net
    set path {}
    while {1} {
        if {[info exists group_of_net($net)]} {
            set group $group_of_net($net)
            break
        }
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {u_clocks\.u_mux_group(\d)\.u_cell$} $name -> group]} {
            break
        }
        if {$name eq "u_pad_clk"} {
            set group 0
            break
        }
        switch -glob $master {
            sg13g2_mux2_* { set input A1 }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set input A }
            default { error "clock of [$net getName] passes $name ($master), which the trace does not know" }
        }
        set net [[$inst findITerm $input] getNet]
    }
    foreach visited $path {
        set group_of_net($visited) $group
    }
    return $group
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        lappend flops $inst
    }
}
foreach group {0 1 2} {
    dict set members $group {}
}
foreach flop $flops {
    set group [clock_group [[$flop findITerm CLK] getNet]]
    dict lappend members $group $flop
}
foreach group {0 1 2} {
    puts "Group $group: [llength [dict get $members $group]] flops"
}

# A synchroniser's first stage is always followed by its own second stage, so that its output
# feeds nothing else. The pair moves as one unit.
proc units_of {flops} {
    set units {}
    set seconds {}
    foreach flop $flops {
        set name [$flop getName]
        if {[regsub {\.u_first$} $name {.u_second} partner]} {
            set second [[ord::get_db_block] findInst $partner]
            lappend units [list $flop $second]
            lappend seconds $partner
        }
    }
    foreach flop $flops {
        if {[$flop getName] ni $seconds && ![regexp {\.u_first$} [$flop getName]]} {
            lappend units [list $flop]
        }
    }
    return $units
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are split at the median x into two chains, and each chain runs in bands that alternate direction
set band [expr {round(40.0 * $dbu)}]
proc snake {units} {
    global band
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set chains {}
foreach group {0 1 2} {
    set units [units_of [dict get $members $group]]
    set units [lsort -integer -command {apply {{a b} {
        expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
    }}} $units]
    set total [llength [concat {*}$units]]
    set count 0
    set split 0
    foreach unit $units {
        if {$count >= $total / 2} {
            break
        }
        incr count [llength $unit]
        incr split
    }
    lappend chains [snake [lrange $units 0 [expr {$split - 1}]]]
    lappend chains [snake [lrange $units $split end]]
}

# Nets at the ends of the chains
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_input {index} {
    set block [ord::get_db_block]
    if {$index < 2} {
        return [[[$block findInst u_pad_scan_in_$index] findITerm p2c] getNet]
    }
    set pattern [format {u_clocks\.scan_group\d\[%d\]\.u_mux\.u_cell$} $index]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            return [output_net [$inst findITerm X] "scan_in_timed_$index"]
        }
    }
    error "no delayed scan input $index"
}

set group_zero_clock [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set master [[ord::get_db] findMaster $scan_flop]
set record [open $::env(CHAIN_FILE) w]
set lengths {}

foreach chain $chains index {0 1 2 3 4 5} {
    set previous [scan_input $index]

    # Head at the end nearest the scan input, so that the long delayed input adds no wire
    lassign [centre [[driver_of $previous] getInst]] source_x source_y
    set distance {}
    foreach unit [list [lindex $chain 0] [lindex $chain end]] {
        lassign [centre [lindex $unit 0]] x y
        lappend distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    }
    if {[lindex $distance 1] < [lindex $distance 0]} {
        set chain [lreverse $chain]
    }
    set order [concat {*}$chain]

    # Head flop
    # In shift the port registers sit apart from the mean clock arrival by the stagger: group 0
    # fires 2D before group 2, and groups 1 and 2 take their scan input through a delay copy of
    # their clock. Every chain therefore starts on a head flop of a fixed name on its group's clock,
    # so the timing limits can list the offset registers by name.
    set group [expr {$index / $chains_per_group}]
    set head [odb::dbInst_create $block $master "scan_head_$index"]
    if {$group == 0} {
        set group_clock $group_zero_clock
    } else {
        set group_clock [[[$block findInst u_core.u_clocks.u_mux_group$group.u_cell] findITerm X] getNet]
    }
    [$head findITerm CLK] connect $group_clock
    [$head findITerm SCE] connect $scan_enable
    [$head findITerm SCD] connect $previous
    [$head findITerm D] connect $previous
    [$head findITerm RESET_B] connect [[[lindex $order 0] findITerm RESET_B] getNet]
    lassign [centre [lindex $order 0]] first_x first_y
    $head setLocation [expr {round($first_x)}] [expr {round($first_y)}]
    $head setPlacementStatus PLACED
    set previous [output_net [$head findITerm Q] "scan_head_${index}_q"]

    foreach flop $order {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [output_net [$flop findITerm Q] "[$flop getName]_q"]
    }

    # Tail flop on group 0's clock, beside the scan output pad
    # Scan outputs count from the clock's edge at the pad, and group 2 fires about 20 ns after
    # it at the slow corner, too late for the 8.75 ns output delay of the 25 ns shift period.
    set last [lindex $order end]
    set tail [odb::dbInst_create $block $master "scan_tail_$index"]
    set tail_clock $group_zero_clock
    [$tail findITerm CLK] connect $tail_clock
    [$tail findITerm SCE] connect $scan_enable
    [$tail findITerm SCD] connect $previous
    [$tail findITerm D] connect $previous
    [$tail findITerm RESET_B] connect [[$last findITerm RESET_B] getNet]
    set pad_input [[$block findInst u_pad_scan_out_$index] findITerm c2p]
    set tied [$pad_input getNet]
    $pad_input disconnect
    set out [odb::dbNet_create $block "scan_out_core_$index"]
    [$tail findITerm Q] connect $out
    $pad_input connect $out
    lassign [centre [$block findInst u_pad_scan_out_$index]] pad_x pad_y
    $tail setLocation [expr {[[$block getCoreArea] xMax] - round(20.0 * $dbu)}] $pad_y
    $tail setPlacementStatus PLACED
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }

    set length [expr {[llength $order] + 2}]
    lappend lengths $length
    puts $record "chain $index group $group length $length"
    puts $record "  scan_head_$index"
    foreach flop $order {
        puts $record "  [$flop getName]"
    }
    puts $record "  scan_tail_$index"
}
close $record
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Chain lengths: $lengths, spread [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]%"

write_db $::env(STITCH_DB)
write_def [file rootname $::env(STITCH_DB)].def
