# ECO 1 on the routed release database: cone copy, sweep, placement, clocks, chains and routing
# A later ECO runs it on its own start database, with its own prefix for the names of the cells
# and nets that it makes (ECO_PREFIX) and, where the start holds spare cells, their list.

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO1_START_DB)
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set label [string toupper $prefix]

# Spares of the start: the pattern of their names, the used ones with the function each serves,
# and the distance from a new cell within which a free spare of its cell takes its place
set spare_pattern [expr {[info exists ::env(ECO_SPARE_PATTERN)] ? $::env(ECO_SPARE_PATTERN) : ""}]
set used_spares [dict create]
if {[info exists ::env(ECO_START_SPARES)]} {
    set list [open $::env(ECO_START_SPARES)]
    while {[gets $list line] >= 0} {
        if {[llength $line] == 2} {
            dict set used_spares {*}$line
        }
    }
    close $list
}
set spare_distance [expr {[info exists ::env(ECO_SPARE_DISTANCE)] ? round($::env(ECO_SPARE_DISTANCE) * $dbu) : -1}]
proc is_spare {name} {
    global spare_pattern
    return [expr {$spare_pattern ne "" && [string match $spare_pattern $name]}]
}

# Start cells
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Patch
set removed {}
set changed {}
set registers {}
set cells {}
set constants {}
set connections {}
set patch [open $::env(ECO1_PATCH_FILE)]
while {[gets $patch line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        removed { lappend removed [lindex $words 1] }
        changed { lappend changed [lindex $words 1] }
        register { lappend registers [lrange $words 1 end] }
        cell { lappend cells [lrange $words 1 end] }
        constant { lappend constants [lrange $words 1 end] }
        default { lappend connections $words }
    }
}
close $patch
puts "$label: [llength $changed] registers changed, [llength $registers] new, [llength $removed] removed,\
    [llength $cells] cone cells"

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains as stitched
set chain_of [dict create]
set chains [dict create]
set chain_group [dict create]
set record [open $::env(ECO1_START_CHAINS)]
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

# Removed registers
# Each leaves its chain: the next flop takes the scan input that the removed one had, and the
# buffers between them are swept with the rest. Repair put inverter pairs on some scan paths,
# so the search goes through inverters too and takes a scan pin only at even parity.
set dead_nets {}
set swept_names {}
set reasons {}
foreach name $removed {
    set flop [find_inst $name]
    set scan_in [[$flop findITerm SCD] getNet]
    set output [[$flop findITerm Q] getNet]
    set next ""
    set queue [list [list $output 0]]
    while {[llength $queue] && $next eq ""} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD" && $inst ne $flop && $parity == 0} {
                set next $iterm
            } elseif {[is_buffer $inst]} {
                lappend queue [list [[$inst findITerm X] getNet] $parity]
            } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            }
        }
    }
    if {$next ne ""} {
        touch [$next getNet]
        lappend dead_nets [$next getNet]
        $next disconnect
        $next connect $scan_in
        touch $scan_in
    }
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
            lappend dead_nets $net
        }
    }
    odb::dbInst_destroy $flop
    lappend swept_names $name
    lappend reasons [list $name "register that the patch drops"]
    if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
        dict set chains $chain [lsearch -all -inline -not -exact [dict get $chains $chain] $name]
    }
}

# New cells
set new_cells {}
foreach entry $cells {
    lassign $entry name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend new_cells $inst
}
set scan_master [$db findMaster $scan_flop]
set new_flops {}
set sibling_of [dict create]
foreach entry $registers {
    lassign $entry name master_name sibling
    set master $scan_master
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set master [$db findMaster $master_name]
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    lappend new_flops $inst
    dict set sibling_of $name [find_inst $sibling]
}

# Nets of the copy, with a tie cell for each constant load
set eco_nets [dict create]
proc eco_net {name} {
    global eco_nets block
    if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $eco_nets $name]
}
set constant_value [dict create]
foreach entry $constants {
    dict set constant_value [lindex $entry 0] [lindex $entry 1]
}
set ties 0
proc connect_pin {inst pin net_name} {
    global constant_value ties block db new_cells prefix
    if {[dict exists $constant_value $net_name]} {
        set value [dict get $constant_value $net_name]
        set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
            "${prefix}_tie_$ties"]
        lappend new_cells $tie
        set net [odb::dbNet_create $block "${prefix}_tie_net_$ties"]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        incr ties
    } else {
        set net [eco_net $net_name]
    }
    [$inst findITerm $pin] connect $net
}

# Leaves join at the driver's own net, ahead of any buffers that repair put after it
proc leaf_net {name pin} {
    global prefix
    set iterm [[find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${prefix}_leaf_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
        $iterm connect $net
    }
    touch $net
    return $net
}

foreach words $connections {
    lassign $words kind name pin
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    switch $kind {
        pin {
            connect_pin $inst $pin [lindex $words 3]
        }
        tap {
            $iterm connect [leaf_net [lindex $words 3] [lindex $words 4]]
        }
        reconnect - retap {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                touch $old
                lappend dead_nets $old
                $iterm disconnect
            }
            if {$kind eq "reconnect"} {
                connect_pin $inst $pin [lindex $words 3]
            } else {
                $iterm connect [leaf_net [lindex $words 3] [lindex $words 4]]
            }
        }
        default {
            error "unknown patch line: $words"
        }
    }
}
dict for {name net} $eco_nets {
    touch $net
}

# Sweep
# Cells whose outputs no longer reach anything go, and then the cells that fed only them. Flops,
# clock gates, pads and blocks stay unless the patch removes them. A used spare goes like any
# other cell, and an unused one, whose inputs stay tied, never does.
set queue $dead_nets
set swept_cells 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [expr {[llength [$net getBTerms]]}]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"} {
        continue
    }
    if {[is_spare [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
        continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net
            && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            touch $other
            lappend inputs $other
        }
    }
    lappend swept_names [$inst getName]
    if {[dict exists $used_spares [$inst getName]]} {
        lappend reasons [list [$inst getName] "spare used as [dict get $used_spares [$inst getName]], which drives nothing after the patch"]
        dict unset used_spares [$inst getName]
    } else {
        lappend reasons [list [$inst getName] "drives nothing after the patch"]
    }
    odb::dbInst_destroy $inst
    incr swept_cells
    foreach other $inputs {
        if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
            odb::dbNet_destroy $other
        } else {
            lappend queue $other
        }
    }
}
puts "$label: [llength $swept_names] cells removed ([llength $removed] registers, $swept_cells swept)"

# Every net that the copy reads must have a driver
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
            error "net [$net getName] at [$inst getName]/[[$iterm getMTerm] getName] has no driver"
        }
    }
}

# Starting places
# Each new cell starts at the mean of the placed cells on its nets, and then at the mean of all
# its neighbours, a few rounds over, so that a chain of new cells spreads between its ends.
set position [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 50} {
            continue
        }
        foreach other $others {
            if {[$other getInst] ne $inst} {
                lappend list [$other getInst]
            }
        }
    }
    dict set neighbours [$inst getName] $list
}
proc mean_of {insts} {
    global position
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other $insts {
        set name [$other getName]
        if {[dict exists $position $name]} {
            lassign [dict get $position $name] x y
        } elseif {[$other isPlaced]} {
            lassign [centre $other] x y
        } else {
            continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set mean [mean_of [dict get $neighbours [$inst getName]]]
        if {$mean ne ""} {
            dict set position [$inst getName] $mean
        }
    }
}
foreach inst $new_flops {
    if {![dict exists $position [$inst getName]]} {
        dict set position [$inst getName] [centre [dict get $sibling_of [$inst getName]]]
    }
}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        error "no place found for [$inst getName]"
    }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# Placement of the new cells
# Legalising straight from the mean of the neighbours put whole cones on one spot and then
# spread them far from it, so the placer spreads them first, with every start cell locked, at a
# density that the holes of the removed cells can take.
proc hold_start {} {
    global block start
    set held 0
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            incr held
        }
    }
    return $held
}
proc release_start {} {
    global block start
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $start $name] 0]
        }
    }
}
proc displacement {what from} {
    global dbu new_cells label
    set total 0.0
    set largest 0.0
    set count 0
    foreach inst $new_cells {
        if {![dict exists $from [$inst getName]]} {
            continue
        }
        lassign [dict get $from [$inst getName]] x y
        lassign [$inst getLocation] now_x now_y
        set distance [expr {double(abs($now_x - $x) + abs($now_y - $y)) / $dbu}]
        set total [expr {$total + $distance}]
        set largest [expr {max($largest, $distance)}]
        incr count
    }
    puts [format "%s: %s: %d new cells moved %.1f um on average, %.1f um at most" $label $what $count \
        [expr {$count ? $total / $count : 0.0}] $largest]
}
proc locations {} {
    global new_cells
    set result [dict create]
    foreach inst $new_cells {
        dict set result [$inst getName] [$inst getLocation]
    }
    return $result
}
set mean_places [locations]
hold_start
# New cells among the locked cells of the release
# A later ECO on a fuller die may let the new cells pack closer to their neighbours
set eco1_place_density [expr {[info exists ::env(ECO_PLACE_DENSITY)] ? $::env(ECO_PLACE_DENSITY) : 0.75}]
global_placement -incremental -skip_routability -density $eco1_place_density -random_seed $place_seed
release_start
set spread_places [locations]
displacement "placer against the mean of the neighbours" $mean_places

# Free spares in place of new cells
# A new logic cell gives way to a free spare of the same cell within the distance set for the
# stage, nearest first, as long as its cluster keeps another free spare of that cell for a later
# change in metal only. The spare leaves its tie net and its open output net.
set spares_taken {}
if {$spare_distance >= 0} {
    set free_spares [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_spare $name] && ![dict exists $used_spares $name] && [$inst findITerm CLK] eq "NULL"
                && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            dict lappend free_spares [[$inst getMaster] getName] $inst
        }
    }
    proc cluster_of {name} {
        return [lindex [split $name _] 1]
    }
    set kept_cells {}
    foreach inst $new_cells {
        set master [[$inst getMaster] getName]
        if {![dict exists $free_spares $master] || [$inst findITerm CLK] ne "NULL"} {
            lappend kept_cells $inst
            continue
        }
        lassign [centre $inst] x y
        set best ""
        set best_distance 0
        foreach spare [dict get $free_spares $master] {
            lassign [centre $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance > $spare_distance || ($best ne "" && $distance >= $best_distance)} {
                continue
            }
            set cluster [cluster_of [$spare getName]]
            set others [llength [lsearch -all [lmap other [dict get $free_spares $master] { cluster_of [$other getName] }] $cluster]]
            if {$others > 1} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend kept_cells $inst
            continue
        }
        foreach iterm [$best getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$best findITerm $pin] connect $net
            }
        }
        dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
        dict set used_spares [$best getName] [$inst getName]
        lappend spares_taken [list [$best getName] [$inst getName] [expr {double($best_distance) / $dbu}]]
        odb::dbInst_destroy $inst
    }
    set new_cells $kept_cells
    puts "$label: [llength $spares_taken] new cells placed on free spares within [expr {double($spare_distance) / $dbu}] um"
}

# Clocks of the new flops
# A new flop joins the nearest leaf buffer of its sibling's gated clock that has fewer than eight
# loads, so the tree above keeps its cells and its balance. A leaf further than the distance
# below broke the sign-off's clock slew limit on the first trial (270 ps on the flop's clock pin), so
# the flop then gets a leaf buffer of its own beside it, fed from the nearest net that feeds other
# leaf buffers and has room for one more load, so that the new leaf sits at the depth of the others.
set fanout_limit 8
set leaf_distance [expr {round(50.0 * $dbu)}]
proc clock_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc leaves_below {root} {
    global tree_nets
    set leaves {}
    set tree_nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend tree_nets $net
        set sinks 0
        set buffers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
                incr buffers
            } else {
                incr sinks
            }
        }
        set driver [driver_of $net]
        if {($sinks > 0 || $buffers == 0) && $driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}
set leaf_buffers_added 0
set clock_buffer [$db findMaster sg13g2_buf_4]
foreach flop $new_flops {
    set sibling [dict get $sibling_of [$flop getName]]
    set root [clock_root [[$sibling findITerm CLK] getNet]]
    lassign [centre $flop] flop_x flop_y
    set best ""
    set best_distance 0
    set leaves [leaves_below $root]
    set leaf_parents [lmap leaf $leaves { [[[driver_of $leaf] getInst] findITerm A] getNet }]
    foreach leaf $leaves {
        lassign [centre [[driver_of $leaf] getInst]] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {[llength [$leaf getITerms]] - 1 >= $fanout_limit || $distance > $leaf_distance} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set upper ""
        set upper_distance 0
        foreach net $tree_nets {
            if {[llength [$net getITerms]] - 1 >= $fanout_limit || $net ni $leaf_parents} {
                continue
            }
            lassign [centre [[driver_of $net] getInst]] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$upper eq "" || $distance < $upper_distance} {
                set upper $net
                set upper_distance $distance
            }
        }
        if {$upper eq ""} {
            # Every net that feeds leaf buffers is full: a new buffer at that level, fed from the
            # nearest net one level up with room, keeps the new leaf at the depth of the others
            set upper_parents [lmap net $leaf_parents { [[[driver_of $net] getInst] findITerm A] getNet }]
            set grand ""
            set grand_distance 0
            foreach net $tree_nets {
                if {[llength [$net getITerms]] - 1 >= $fanout_limit || $net ni $upper_parents} {
                    continue
                }
                lassign [centre [[driver_of $net] getInst]] x y
                set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$grand eq "" || $distance < $grand_distance} {
                    set grand $net
                    set grand_distance $distance
                }
            }
            if {$grand eq ""} {
                error "the gated clock of [$sibling getName] has no net with room for another load"
            }
            set middle [odb::dbInst_create $block $clock_buffer "${prefix}_clock_branch_$leaf_buffers_added"]
            [$middle findITerm A] connect $grand
            set upper [odb::dbNet_create $block "${prefix}_clock_branch_net_$leaf_buffers_added"]
            [$middle findITerm X] connect $upper
            $middle setLocation [expr {round($flop_x)}] [expr {round($flop_y)}]
            $middle setPlacementStatus PLACED
            lappend new_cells $middle
            touch $grand
        }
        set buffer [odb::dbInst_create $block $clock_buffer "${prefix}_clock_leaf_$leaf_buffers_added"]
        [$buffer findITerm A] connect $upper
        set best [odb::dbNet_create $block "${prefix}_clock_leaf_net_$leaf_buffers_added"]
        [$buffer findITerm X] connect $best
        $buffer setLocation [expr {round($flop_x)}] [expr {round($flop_y)}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        touch $upper
        incr leaf_buffers_added
    }
    [$flop findITerm CLK] connect $best
    touch $best
    [$flop findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    touch [[$sibling findITerm SCE] getNet]
}
puts "$label: [llength $new_flops] new flops clocked, $leaf_buffers_added leaf buffers added"

# Clock buffers left without loads
# Some leaf buffers clocked only removed registers. Those that no new flop took up go, and then
# any buffer above them that drives nothing else.
set idle_buffers 0
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {![dict exists $start [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
            || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        touch [[$inst findITerm A] getNet]
        lappend swept_names [$inst getName]
        lappend reasons [list [$inst getName] "clock buffer that clocked only removed registers"]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr idle_buffers
        set idle 1
    }
}
puts "$label: $idle_buffers clock buffers without loads removed"

# Chains
# A new flop goes into the chain of its group where it adds the least wire, between two flops
# next to each other, and not where the chains would then differ by more than the balance allows.
proc spread {lengths} {
    set longest [tcl::mathfunc::max {*}$lengths]
    return [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}
proc chain_lengths {} {
    global chains
    return [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
}
set left_out {}

# A later ECO may take the new flops one clock group after the other in turn (ECO_STITCH_IN_TURN),
# so that the chains of all groups grow together: ECO 3 adds 498 flops in three groups, and taken
# group by group the first group's chains ran past the balance and 46 flops were left out
set stitch_in_turn [expr {[info exists ::env(ECO_STITCH_IN_TURN)] && $::env(ECO_STITCH_IN_TURN)}]
set by_group [dict create]
foreach flop $new_flops {
    set sibling [dict get $sibling_of [$flop getName]]
    set group -1
    if {[dict exists $chain_of [$sibling getName]]} {
        set group [dict get $chain_group [dict get $chain_of [$sibling getName]]]
    }
    dict lappend by_group $group $flop
}
set stitch_order {}
set round 0
set taken 1
while {$taken} {
    set taken 0
    foreach group [lsort -integer [dict keys $by_group]] {
        set members [dict get $by_group $group]
        if {$round < [llength $members]} {
            lappend stitch_order [lindex $members $round]
            set taken 1
        }
    }
    incr round
}

if {!$stitch_in_turn} {
    set stitch_order $new_flops
}
foreach flop $stitch_order {
    set sibling [dict get $sibling_of [$flop getName]]
    if {[$flop getMaster] ne $scan_master} {
        [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
        lappend left_out [list [$flop getName] "not a scan flop (scan_excluded)"]
        continue
    }
    if {![dict exists $chain_of [$sibling getName]]} {
        [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
        lappend left_out [list [$flop getName] "its sibling [$sibling getName] is in no chain"]
        continue
    }
    set group [dict get $chain_group [dict get $chain_of [$sibling getName]]]
    lassign [centre $flop] flop_x flop_y
    set options {}
    dict for {chain members} $chains {
        if {[dict get $chain_group $chain] != $group} {
            continue
        }
        for {set index 1} {$index < [llength $members] - 1} {incr index} {
            set before [find_inst [lindex $members $index]]
            set after [find_inst [lindex $members [expr {$index + 1}]]]
            lassign [centre $before] before_x before_y
            lassign [centre $after] after_x after_y
            set cost [expr {abs($before_x - $flop_x) + abs($before_y - $flop_y) + abs($after_x - $flop_x)
                + abs($after_y - $flop_y) - abs($after_x - $before_x) - abs($after_y - $before_y)}]
            lappend options [list $cost $chain $index]
        }
    }
    set placed 0
    foreach option [lsort -real -index 0 $options] {
        lassign $option cost chain index
        set trial $chains
        dict set trial $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$flop getName]]
        set lengths [lmap key [lsort -integer [dict keys $trial]] { llength [dict get $trial $key] }]
        if {[spread $lengths] > $chain_balance && [spread $lengths] > [spread [chain_lengths]]} {
            continue
        }
        # The flop takes the scan input of the one after it, after any hold buffers
        set after [find_inst [lindex [dict get $chains $chain] [expr {$index + 1}]]]
        set scan_pin [$after findITerm SCD]
        set scan_net [$scan_pin getNet]
        touch $scan_net
        $scan_pin disconnect
        [$flop findITerm SCD] connect $scan_net
        set output [[$flop findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$flop getName]_q"]
            [$flop findITerm Q] connect $output
        }
        $scan_pin connect $output
        touch $output
        set chains $trial
        dict set chain_of [$flop getName] $chain
        set placed 1
        break
    }
    if {!$placed} {
        [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
        lappend left_out [list [$flop getName] "every chain of group $group would break the balance"]
    }
}

# Balance within each clock group
# The removed registers leave the chains of a group uneven. Flops of the longer chain move to the
# shorter one, those nearest to it first, each where it adds the least wire. Only flops whose
# successor takes the scan data straight from their output move, so that no hold buffer is left
# without a load.
proc wire_between {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc best_slot {members place} {
    set best ""
    set best_cost 0
    set previous [centre [find_inst [lindex $members 1]]]
    for {set index 1} {$index < [llength $members] - 1} {incr index} {
        set next [centre [find_inst [lindex $members [expr {$index + 1}]]]]
        set cost [expr {[wire_between $previous $place] + [wire_between $place $next] - [wire_between $previous $next]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        set previous $next
    }
    return [list $best $best_cost]
}
set rebalanced 0
foreach group [lsort -unique [dict values $chain_group]] {
    set pair {}
    dict for {chain chain_group_of} $chain_group {
        if {$chain_group_of == $group} {
            lappend pair $chain
        }
    }
    lassign [lsort -integer $pair] first second
    if {[llength [dict get $chains $first]] >= [llength [dict get $chains $second]]} {
        set long $first
        set short $second
    } else {
        set long $second
        set short $first
    }
    set moves [expr {([llength [dict get $chains $long]] - [llength [dict get $chains $short]]) / 2}]
    if {$moves == 0} {
        continue
    }

    # Flops of the long chain by their distance to the short chain's span in x
    set short_x [lmap name [lrange [dict get $chains $short] 1 end-1] { lindex [centre [find_inst $name]] 0 }]
    set low [tcl::mathfunc::min {*}$short_x]
    set high [tcl::mathfunc::max {*}$short_x]
    set candidates {}
    foreach name [lrange [dict get $chains $long] 1 end-2] {
        if {[is_spare $name]} {
            continue
        }
        set x [lindex [centre [find_inst $name]] 0]
        lappend candidates [list [expr {max(0, $low - $x, $x - $high)}] $name]
    }
    set candidates [lsort -real -index 0 $candidates]

    set done 0
    foreach candidate $candidates {
        if {$done >= $moves} {
            break
        }
        set name [lindex $candidate 1]
        set flop [find_inst $name]
        set members [dict get $chains $long]
        set index [lsearch -exact $members $name]
        set next [find_inst [lindex $members [expr {$index + 1}]]]
        set output [[$flop findITerm Q] getNet]
        set next_pin [$next findITerm SCD]
        if {$output eq "NULL" || [$next_pin getNet] ne $output} {
            continue
        }

        # Out of the long chain: the next flop takes this one's scan input
        set scan_in [[$flop findITerm SCD] getNet]
        touch $scan_in
        touch $output
        $next_pin disconnect
        $next_pin connect $scan_in
        [$flop findITerm SCD] disconnect
        dict set chains $long [lreplace $members $index $index]

        # Into the short chain, ahead of the flop after the cheapest slot
        set members [dict get $chains $short]
        lassign [best_slot $members [centre $flop]] slot cost
        set after [find_inst [lindex $members [expr {$slot + 1}]]]
        set scan_pin [$after findITerm SCD]
        set scan_net [$scan_pin getNet]
        touch $scan_net
        $scan_pin disconnect
        [$flop findITerm SCD] connect $scan_net
        $scan_pin connect $output
        dict set chains $short [linsert $members [expr {$slot + 1}] $name]
        dict set chain_of $name $short
        incr done
    }
    puts "$label: group $group, $done of $moves flops moved from chain $long to chain $short"
    incr rebalanced $done
}

set record [open $::env(ECO1_CHAIN_FILE) w]
dict for {chain members} $chains {
    puts $record "chain $chain group [dict get $chain_group $chain] length [llength $members]"
    foreach name $members {
        puts $record "  $name"
    }
}
close $record
puts "$label: chain lengths [chain_lengths], spread [format %.1f [expr {100.0 * [spread [chain_lengths]]}]]%"
puts "$label: [llength $left_out] new flops left out of the chains"
foreach entry $left_out {
    puts "$label: left out [lindex $entry 0]: [lindex $entry 1]"
}

# Legal places
# Every start cell is held while the new cells are legalised, and released afterwards.
proc legalize {} {
    set held [hold_start]
    detailed_placement
    release_start
    check_placement
    return $held
}
set held [legalize]
displacement "legalisation against the placer" $spread_places
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 2 3] ne [$inst getLocation]} {
        incr moved
    }
}
puts "$label: $held start cells held, $moved moved"
global_connect

# Setup of the copied cones
# The copy is synthesis's logic as it came, without the sizing and buffering that the release's
# tree stage gave the rest, so it is repaired here with that stage's margin, on placement
# estimates and with the release's cells locked.
source flow/read_corners.tcl
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_mode $mode
}
foreach mode {func shift capture} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source flow/dont_use.tcl
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} -digits 3
# A later ECO whose copied cones start far from the registers that feed them may pay more area
# for their time (ECO_AREA_PER_PERIOD). Where its start's clock tree is frozen, the repair skips
# its last steps (ECO_KEEP_CLOCK_TREE), which may change the clock tree on a small miss.
set eco_area_per_period [expr {[info exists ::env(ECO_AREA_PER_PERIOD)] ? $::env(ECO_AREA_PER_PERIOD) : $area_per_period}]
set keep_clock_tree [expr {[info exists ::env(ECO_KEEP_CLOCK_TREE)] && $::env(ECO_KEEP_CLOCK_TREE) ? "-skip_last_gasp" : ""}]
set_opt_config -area_per_period $eco_area_per_period
# A later ECO may keep this repair off the start's cells and the nets they drive, as the first
# repair after routing (ECO_HOLD_START)
set touch_before [dict create]
set held_nets {}
if {[info exists ::env(ECO_HOLD_START)] && $::env(ECO_HOLD_START)} {
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            dict set touch_before [$inst getName] [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        }
    }
    # Nets between start cells alone too, since the repair buffers a net whose cells it may not touch
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set old 1
        foreach iterm [$net getITerms] {
            if {![dict exists $start [[$iterm getInst] getName]]} {
                set old 0
                break
            }
        }
        if {$old} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
repair_design -cap_margin $eco_load_margin -slew_margin $eco_load_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$keep_clock_tree
dict for {name flag} $touch_before {
    [$block findInst $name] setDoNotTouch $flag
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize
estimate_parasitics -placement
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} -digits 3
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# Routing of the changed nets
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
write_db $::env(ECO1_EDIT_DB)
global_route -end_incremental

detailed_route -output_drc $::env(ECO1_FLOW_DIR)/edit_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(ECO1_FLOW_DIR)/edit_antenna.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    legalize
    global_connect
    detailed_route -output_drc $::env(ECO1_FLOW_DIR)/edit_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $::env(ECO1_FLOW_DIR)/edit_antenna.rpt]
}
puts "$label: $rerouted nets rerouted, antenna violations $antennas"

# Stage figures for the summary
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        incr added
    }
}
set summary [open $::env(ECO1_FLOW_DIR)/edit_figures.txt w]
puts $summary "registers_changed [llength $changed]"
puts $summary "registers_new [llength $new_flops]"
puts $summary "registers_removed [llength $removed]"
puts $summary "cells_added $added"
puts $summary "cells_removed [llength $swept_names]"
puts $summary "clock_leaf_buffers_added $leaf_buffers_added"
puts $summary "nets_rerouted $rerouted"
puts $summary "flops_left_out [llength $left_out]"
puts $summary "chain_flops_moved $rebalanced"
close $summary
set removed_list [open $::env(ECO1_FLOW_DIR)/removed_cells.txt w]
puts $removed_list [join $swept_names \n]
close $removed_list
set reason_list [open $::env(ECO1_FLOW_DIR)/removed_reasons.txt w]
foreach entry $reasons {
    puts $reason_list [join $entry "  "]
}
close $reason_list
if {$spare_pattern ne ""} {
    set list [open $::env(ECO1_FLOW_DIR)/used_spares.txt w]
    dict for {name function} $used_spares {
        puts $list "$name $function"
    }
    close $list
    set list [open $::env(ECO1_FLOW_DIR)/spares_taken.txt w]
    foreach entry $spares_taken {
        puts $list [format "%s %s %.1f" {*}$entry]
    }
    close $list
}
set added_list [open $::env(ECO1_FLOW_DIR)/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        puts $added_list [$inst getName]
    }
}
close $added_list
# Cells of the release that the edit kept, which later rounds may neither move nor resize
set start_list [open $::env(ECO1_FLOW_DIR)/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        puts $start_list [$inst getName]
    }
}
close $start_list

write_db $::env(ECO1_ROUTE_DB)
