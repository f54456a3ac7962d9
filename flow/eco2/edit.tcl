# ECO 2 on the spare base, in metal only: the patch's gates mapped onto free spares and wired

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO2_START_DB)
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set spare_pattern spare_*

# Start cells and their places, which nothing may change
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# Names in the netlist carry no escapes; the database escapes bus brackets
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Patch
set order {}
set master_of [dict create]
set near_of [dict create]
set connects {}
set moves {}
set patch [open $::env(ECO2_PATCH_FILE)]
while {[gets $patch line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words kind name master near
            lappend order $name
            dict set master_of $name $master
            dict set near_of $name $near
        }
        connect { lappend connects [lrange $words 1 end] }
        move { lappend moves [lrange $words 1 end] }
    }
}
close $patch

# Free spares by cell
set free [dict create]
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# Mapping: each gate in the patch's order takes the free spare of its cell nearest to the
# instance that the patch names, or to the spare that an earlier gate took
set spare_of [dict create]
set distances {}
foreach name $order {
    set near [dict get $near_of $name]
    if {[string index $near 0] eq "@"} {
        set anchor [dict get $spare_of [string range $near 1 end]]
    } else {
        set anchor [find_inst $near]
    }
    lassign [centre $anchor] x y
    set master [dict get $master_of $name]
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "no free spare $master left for $name"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set spare_of $name $best
    lappend distances [expr {double($best_distance) / $dbu}]
    puts [format "ECO2: %s on %s, %.1f um from %s" $name [$best getName] [expr {double($best_distance) / $dbu}] $near]
}

# Used spares leave their tie nets; unused ones stay tied
set used_tie_pins 0
dict for {name inst} $spare_of {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getMaster]
            }
        }
        if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} {
            touch $net
            $iterm disconnect
            incr used_tie_pins
        }
    }
}

# Outputs of the patch's gates; a used flop keeps its output net, which its chain reads
proc patch_net {name} {
    global spare_of block
    set inst [dict get $spare_of $name]
    set iterm [output_of $inst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    touch $net
    return $net
}
proc resolve {spec} {
    if {[string index $spec 0] eq "@"} {
        return [patch_net [string range $spec 1 end]]
    }
    set net [find_net $spec]
    touch $net
    return $net
}
foreach entry $connects {
    lassign $entry name pin spec
    set iterm [[dict get $spare_of $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "[$iterm getInst] $pin is still connected"
    }
    $iterm connect [resolve $spec]
}
foreach entry $moves {
    lassign $entry name pin spec
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $spec]
}

# Every input of a used spare is driven
dict for {name inst} $spare_of {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "$name ([$inst getName]) [[$iterm getMTerm] getName] is open"
        }
    }
}

# No cell may have been added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
    error "ECO2: $changed cells changed, [llength [$block getInsts]] cells against [dict size $start]"
}

# Routing of the changed nets only
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO2_FLOW_DIR)/edit_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(ECO2_FLOW_DIR)/edit_antenna.rpt]
puts "ECO2: antenna violations $antennas"

set figures [open $::env(ECO2_FLOW_DIR)/edit_figures.txt w]
puts $figures "spares_used [dict size $spare_of]"
puts $figures "tie_pins_freed $used_tie_pins"
puts $figures "nets_changed [dict size $touched]"
puts $figures "nets_unrouted_for_the_change $rerouted"
puts $figures [format "spare_distance_um_max %.1f" [tcl::mathfunc::max {*}$distances]]
close $figures
set list [open $::env(ECO2_FLOW_DIR)/used_spares.txt w]
dict for {name inst} $spare_of {
    puts $list "[$inst getName] $name"
}
close $list
set list [open $::env(ECO2_FLOW_DIR)/changed_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

check_placement -verbose
detailed_route -check_only -output_drc $::env(ECO2_FLOW_DIR)/final_drc.rpt

# Timing and loads on this tool's extraction
# This extraction read ECO 1's Y comb paths up to 0.48 ns worse than the sign-off did on the same
# layout, so these figures are for the record and the sign-off's own timing judges the layout. A
# miss there is mended with spare cells only.
source flow/read_corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_mode $mode
}
foreach mode {func shift capture} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
extract_parasitics -for_timing -roughly $eco_capacitance_share -ext_model_file $::env(RCX_RULES)
report_scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} "ECO2 routed"
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators
set patch_pins {}
dict for {name inst} $spare_of {
    lappend patch_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
report_checks -path_delay max -through [concat {*}$patch_pins] -scenes func_slow -format end -group_path_count 5
report_checks -path_delay min -through [concat {*}$patch_pins] -scenes func_fast -format end -group_path_count 5

# Views
write_db $::env(ECO2_EDIT_DB)
file mkdir [file dirname $::env(ECO2_FINAL_DEF)]
write_def $::env(ECO2_FINAL_DEF)
set physical {}
foreach lib [$db getLibs] {
    foreach cell [$lib getMasters] {
        if {[string match {COVER*} [$cell getType]] || [string match {*SPACER} [$cell getType]]
            || [string match {ENDCAP*} [$cell getType]] || [$cell getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO2_FINAL_NETLIST)
