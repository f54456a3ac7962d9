# Timing repair after ECO 1, with the margins of the release's ECO stage, then fill; the closing round
# (close.tcl) repairs again on the sign-off's parasitics of this stage's DEF and writes the final views
# A later ECO runs it on its own layout, with its own prefix in the report lines (ECO_PREFIX)

source flow/settings.tcl
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set label [string toupper $prefix]
set_thread_count $::env(THREADS)
read_db $::env(ECO1_ROUTE_DB)
set block [ord::get_db_block]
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
set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/dont_use.tcl

# Cells of the release stay where they are; those of the edit may move
set added [dict create]
set list [open $::env(ECO1_FLOW_DIR)/added_cells.txt]
foreach name [split [read $list] \n] {
    if {$name ne ""} {
        dict set added $name 1
    }
}
close $list
set start [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set start [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

extract_parasitics -for_timing -roughly $eco_capacitance_share -ext_model_file $::env(RCX_RULES)
report_scenes $scenes "$label routed"

# Repair as in the release's ECO stage
# The release's cells are locked from here to the end of legalisation, since repair also moved
# some of them on the first run (430 cells).
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr held
    }
}
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
}
# A later ECO may keep the repair off the start's cells and the nets they drive (ECO_HOLD_START):
# this tool's extraction reads their paths worse than the sign-off does, and the buffers that the
# repair put on them cost the start's worst path 0.1 ns at sign-off on the first trial.
set hold_start_nets [expr {[info exists ::env(ECO_HOLD_START)] && $::env(ECO_HOLD_START)}]
set touch_before [dict create]
set held_nets {}
if {$hold_start_nets} {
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
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -skip_last_gasp -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
dict for {name flag} $touch_before {
    [$block findInst $name] setDoNotTouch $flag
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start $name] 0]
    }
}

set new 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr new
        continue
    }
    lassign [dict get $start $name] status master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
puts "$label repair: $held cells held, $new cells beyond the start, $resized start cells resized, $moved moved"

filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental

detailed_route -output_drc $::env(ECO1_FLOW_DIR)/repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(ECO1_FLOW_DIR)/repair_antenna.rpt]
puts "Antenna violations after the $label repair: $antennas"

check_placement -verbose
detailed_route -check_only -output_drc $::env(ECO1_FLOW_DIR)/final_drc.rpt

# Views of this stage
# Database and DEF go out ahead of extraction, which drops the router's patches. The sign-off
# extracts this DEF for the closing round.
write_db $::env(ECO1_REPAIR_DB)
file mkdir [file dirname $::env(ECO1_REPAIR_DEF)]
write_def $::env(ECO1_REPAIR_DEF)

extract_parasitics -for_timing -roughly $eco_capacitance_share -ext_model_file $::env(RCX_RULES)
report_scenes $scenes "After $label repair"
report_design_area
