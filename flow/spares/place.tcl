# Spare cells in the base layers of the start layout: placed in free sites, tied, clocked and routed

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(SPARES_START_DB)
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set fanout_limit 8
set spare_pattern spare_*

# Start cells, held in place throughout
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc dbu {um} {
    return [expr {round($um * $::dbu)}]
}

# Places from the plan
set spares {}
set cluster_of [dict create]
set leaf_of [dict create]
set unfilled 0
set refilled 0
set places [open $::env(SPARES_PLACES)]
while {[gets $places line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words kind name master_name x y orient cluster leaf
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            lappend spares $inst
            dict lappend cluster_of $cluster $inst
            if {$leaf ne ""} {
                dict set leaf_of $name $leaf
            }
        }
        unfill {
            odb::dbInst_destroy [find_inst [lindex $words 1]]
            incr unfilled
        }
        fill {
            lassign $words kind name master_name x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            incr refilled
        }
    }
}
close $places
puts "Spares: [llength $spares] spare and tie cells placed in [dict size $cluster_of] clusters,\
    $unfilled fill cells taken out and $refilled put back in their free sites"
global_connect

# Ties
# Every input of a spare gate and every flop's data input goes low, and every flop's reset input
# goes high, each through the cluster's own tie cells, at most eight pins to a tie cell
set tie_nets 0
dict for {cluster members} $cluster_of {
    set low_pins {}
    set high_pins {}
    set low_cells {}
    set high_cells {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            lappend low_cells $inst
            continue
        }
        if {$master eq "sg13g2_tiehi"} {
            lappend high_cells $inst
            continue
        }
        if {$master eq $scan_flop} {
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low_pins $iterm
            }
        }
    }
    foreach {pins cells pin_name} [list $low_pins $low_cells L_LO $high_pins $high_cells L_HI] {
        if {[llength $cells] * $fanout_limit < [llength $pins]} {
            error "cluster $cluster has [llength $cells] tie cells for [llength $pins] pins"
        }
        set index 0
        foreach tie $cells {
            set group [lrange $pins [expr {$index * $fanout_limit}] [expr {$index * $fanout_limit + $fanout_limit - 1}]]
            incr index
            if {[llength $group] == 0} {
                error "tie cell [$tie getName] has no load"
            }
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm $pin_name] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            touch $net
            incr tie_nets
        }
    }
}
puts "Spares: $tie_nets tie nets"

# Chains as stitched
set chain_of [dict create]
set chains [dict create]
set chain_group [dict create]
set record [open $::env(SPARES_START_CHAINS)]
while {[gets $record line] >= 0} {
    if {[regexp {^chain (\d+) group (\d+)} $line -> chain group]} {
        dict set chains $chain {}
        dict set chain_group $chain $group
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
        dict set chain_of $name $chain
    }
}
close $record

# Spare flops: clock and scan
# Each flop takes the free-running leaf that the plan gives it and goes into the chain just ahead
# of a chained flop on that same leaf, taking that flop's scan input. Its own hold to that flop is
# then a clock-to-output on one leaf, and the path into it keeps the hold buffers that the flop
# after it had.
# Scan enable nets of the scan flops, all copies of scan_en (clock gates take test_mode there). A spare flop takes the one of the
# flop after it if that has room under the fanout limit, or else the nearest that has.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] eq $scan_flop
        && ![string match $spare_pattern [$inst getName]]} {
        dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
    }
}
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc scan_enable_net {follower_pin flop} {
    global enable_nets fanout_limit
    set own [$follower_pin getNet]
    if {[loads_of $own] < $fanout_limit} {
        return $own
    }
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    dict for {name net} $enable_nets {
        if {[loads_of $net] >= $fanout_limit} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no scan enable net has room for [$flop getName]"
    }
    return $best
}

# A follower whose scan input comes from far away is passed over, because the spare's scan pin
# would lengthen a long net that the layout's repair sized for its old loads (n3: a chain tail fed
# from 1.56 mm away reached 321 fF with the spare on it, against 300). The plan offers no leaf
# that clocks only chain heads and tails, so every planned flop should still find one.
set follower_reach [dbu 500]
proc scan_source_distance {follower inst} {
    set net [[$follower findITerm SCD] getNet]
    lassign [centre $inst] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] driver_x driver_y
            return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
    }
    return 0
}

set chained 0
set followers {}
foreach inst $spares {
    set name [$inst getName]
    if {![dict exists $leaf_of $name]} {
        continue
    }
    set leaf [$block findNet [dict get $leaf_of $name]]
    if {$leaf eq "NULL"} {
        error "no clock leaf [dict get $leaf_of $name] for $name"
    }
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    if {$loads >= $fanout_limit} {
        error "clock leaf [$leaf getName] has $loads loads already"
    }
    set after ""
    set best 0
    set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
    foreach iterm [$leaf getITerms] {
        set other [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || ![dict exists $chain_of $other]} {
            continue
        }
        set chain [dict get $chain_of $other]
        set index [lsearch -exact [dict get $chains $chain] $other]
        if {$index < 1} {
            continue
        }
        if {[scan_source_distance [$iterm getInst] $inst] > $follower_reach} {
            continue
        }
        set length [llength [dict get $chains $chain]]
        if {$after eq "" || $length < $best} {
            set after $other
            set best $length
        }
    }
    if {$after eq ""} {
        error "clock leaf [$leaf getName] of $name clocks no chained flop with its scan input in reach"
    }
    set next [find_inst $after]
    if {$after ni $followers} {
        lappend followers $after
    }
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set enable [scan_enable_net [$next findITerm SCE] $inst]
    [$inst findITerm SCE] connect $enable
    touch $enable
    set scan_pin [$next findITerm SCD]
    set scan_net [$scan_pin getNet]
    touch $scan_net
    $scan_pin disconnect
    [$inst findITerm SCD] connect $scan_net
    set output [odb::dbNet_create $block "${name}_q"]
    [$inst findITerm Q] connect $output
    $scan_pin connect $output
    touch $output
    set chain [dict get $chain_of $after]
    set members [dict get $chains $chain]
    dict set chains $chain [linsert $members [lsearch -exact $members $after] $name]
    dict set chain_of $name $chain
    incr chained
}
# Every scan enable net stays under the fanout limit, which the sign-off does not see on nets that
# its modes hold constant
set crowded 0
dict for {name net} $enable_nets {
    if {[loads_of $net] > $fanout_limit} {
        puts "Spares: scan enable net $name has [loads_of $net] loads"
        incr crowded
    }
}
if {$crowded} {
    error "$crowded scan enable nets over the fanout limit of $fanout_limit"
}

proc spread {lengths} {
    set longest [tcl::mathfunc::max {*}$lengths]
    return [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}
set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
puts "Spares: $chained flops clocked and chained, chain lengths $lengths,\
    spread [format %.1f [expr {100.0 * [spread $lengths]}]]%"
set record [open $::env(SPARES_CHAIN_FILE) w]
dict for {chain members} $chains {
    puts $record "chain $chain group [dict get $chain_group $chain] length [llength $members]"
    foreach name $members {
        puts $record "  $name"
    }
}
close $record

# Nothing of the start may move
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 1 3] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved or changed"
}

# Routing of the tie, clock and scan nets
set reopened 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr reopened
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(SPARES_FLOW_DIR)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(SPARES_FLOW_DIR)/antenna.rpt]
check_placement -verbose
detailed_route -check_only -output_drc $::env(SPARES_FLOW_DIR)/final_drc.rpt

# Nets of the start that the router reopened: every net with a wire that differs from the start
# is counted by the sign-off's frozen check; this count is of the nets whose pins changed
set figures [open $::env(SPARES_FLOW_DIR)/figures.txt w]
puts $figures "spare_cells [llength $spares]"
puts $figures "fill_removed $unfilled"
puts $figures "fill_added $refilled"
puts $figures "tie_nets $tie_nets"
puts $figures "flops_chained $chained"
puts $figures "nets_pins_changed [dict size $touched]"
puts $figures "start_nets_reopened $reopened"
puts $figures "antenna_violations $antennas"
close $figures
# Flops of the start that now take their scan input from a spare flop
set list [open $::env(SPARES_FLOW_DIR)/chain_followers.txt w]
puts $list [join [lsort $followers] \n]
close $list
set added [open $::env(SPARES_FLOW_DIR)/added_cells.txt w]
foreach inst $spares {
    puts $added [$inst getName]
}
close $added

# Views
write_db $::env(SPARES_DB)
file mkdir [file dirname $::env(SPARES_FINAL_DEF)]
write_def $::env(SPARES_FINAL_DEF)
set physical {}
foreach lib [$db getLibs] {
    foreach cell [$lib getMasters] {
        if {[string match {COVER*} [$cell getType]] || [string match {*SPACER} [$cell getType]]
            || [string match {ENDCAP*} [$cell getType]] || [$cell getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SPARES_FINAL_NETLIST)
