# Closing round of ECO 1: late paths mended on the sign-off's own parasitics, then fill and the final views
#
# The first repair (repair.tcl) times the layout on this tool's extraction, which read the Y
# comb's paths up to 0.48 ns worse than the sign-off did on the same routed layout (run e3:
# -0.551 ns here, -0.067 ns at sign-off, on u_core.u_comb_y.phase[16]). Read with the
# sign-off's parasitics of that layout, this tool reads the same path at -0.235 ns, with the
# same cells and a launch clock within 0.03 ns. This round therefore reads the sign-off's slow
# and fast parasitics of the repaired layout, one per corner, mends the late paths on them,
# and reroutes only the nets whose pins changed. Every cell of the release stays as it is:
# placed where it was and not resized.
#
# A later ECO runs the same round on its own layout, with its own prefix for the names of the
# buffers (ECO_PREFIX).

source flow/settings.tcl
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set label [string toupper $prefix]
# Setup margin kept by the hold repair of this round; a later ECO may keep its start's margin
set eco1_close_setup_margin [expr {[info exists ::env(ECO_CLOSE_SLACK)] ? $::env(ECO_CLOSE_SLACK) : 0.0}]
set_thread_count $::env(THREADS)
read_db $::env(ECO1_CLOSE_IN_DB)
set round $::env(ECO1_CLOSE_ROUND)
set block [ord::get_db_block]

# Libraries and scenes as in flow/read_corners.tcl, with the sign-off's parasitics named per
# corner. The scenes are defined here, since a scene takes its parasitics when it is defined.
set slow_libs [list $::env(STDCELL_SLOW_LIB) $::env(IO_SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)]
set fast_libs [list $::env(STDCELL_FAST_LIB) $::env(IO_FAST_LIB) {*}$::env(SRAM_FAST_LIBS)]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
foreach {name corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(ECO1_SPEF_DIR)/$corner.spef
    if {![file exists $spef] || [file size $spef] == 0} {
        error "$label close: sign-off parasitics $spef are missing"
    }
    read_spef -name $name $spef
}
set ::clock_tree_built 1
foreach mode {func shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
    read_sdc -mode $mode constraints/touladi_$mode.sdc
    set_propagated_clock [all_clocks]
}
set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/dont_use.tcl
source flow/reports.tcl
report_scenes $scenes "$label close $round, before"

# Cells of the release: locked in place and kept from resizing
set start [dict create]
set list [open $::env(ECO1_FLOW_DIR)/start_cells.txt]
foreach name [split [read $list] \n] {
    if {$name ne ""} {
        dict set start $name 1
    }
}
close $list
if {[dict size $start] == 0} {
    error "$label close: the list of the release's cells is empty"
}
set before [dict create]
set held 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    dict set before $name [list $status [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $start $name]} {
        $inst setDoNotTouch 1
        incr kept
        if {$status ni {FIXED LOCKED}} {
            $inst setPlacementStatus LOCKED
            incr held
        }
    }
}
puts "$label close $round: $kept cells of the release kept from resizing, $held of them locked"

remove_fillers
global_route -start_incremental

# Strong drivers on the long wires of the late paths
# Resizing and general buffering by the repair did not serve here (trials on e3): the comb's
# new cells stand among locked cells, so a larger cell was placed up to 94 um away, and the
# nets that the repair changed were rerouted round the crowded channel; on the sign-off's
# extraction the worst path then lost 0.1 to 2.4 ns while this tool's estimate gained. The
# late paths lose their time instead on a few long wires behind the smallest new cells (e3:
# an a22oi_1 driving 92 fF, 1.06 ns). Each such net gets one buffer beside its driver, which
# leaves the wire's route as it was and moves no other cell.
set buffer_cell sg13g2_buf_4
set long_wire_pf 0.04
set buffered [dict create]
# A driver takes one buffer only: its output net has another name once buffered, and the same
# path comes again in the other modes.
set buffered_pins [dict create]
foreach scene {func_slow shift_slow capture_slow} {
    with_output_to_variable paths {
        report_checks -scene $scene -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $eco1_close_setup_margin -fields {slew cap fanout} -digits 4
    }
    foreach line [split $paths \n] {
        if {![regexp {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((sg13g2_\w+_1)\)} \
                $line -> cap inst pin master]} {
            continue
        }
        set inst_name [string map {\\ {}} $inst]
        set db_inst [$block findInst $inst]
        if {$db_inst eq "NULL"} {
            set db_inst [$block findInst $inst_name]
        }
        if {$db_inst eq "NULL" || [dict exists $start [$db_inst getName]] || $cap < $long_wire_pf
                || [dict exists $buffered_pins [$db_inst getName]/$pin]} {
            continue
        }
        set iterm [$db_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $buffered [$net getName]]} {
            continue
        }
        set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} [$net getName]]]]
        if {[llength $sta_net] != 1} {
            error "$label close: net [$net getName] not found by the timer"
        }
        lassign [$db_inst getLocation] x y
        set dbu [$block getDefUnits]
        set count [dict size $buffered]
        insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_close${round}_buf$count -net_name ${prefix}_close${round}_net$count
        dict set buffered [$net getName] [format "%s %s %.1f fF" [$db_inst getName] $master [expr {$cap * 1000}]]
        dict set buffered_pins [$db_inst getName]/$pin 1
    }
}
dict for {name why} $buffered {
    puts "$label close $round: buffered $name ($why)"
}
puts "$label close $round: [dict size $buffered] long wires behind size-1 new cells buffered"
repair_timing -hold -skip_last_gasp -hold_margin $eco_hold_margin -setup_margin $eco1_close_setup_margin
report_scenes $scenes "$label close $round, repaired"
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $before $name] 0]
        }
    }
}

# Cells added, resized or moved by this round, and the wires of their nets
set new 0
set resized 0
set moved 0
set start_changed 0
set far 0.0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 0
    if {![dict exists $before $name]} {
        incr new
        set changed 1
    } else {
        lassign [dict get $before $name] status master x y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set changed 1
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            set changed 1
            lassign [$inst getLocation] nx ny
            set far [expr {max($far, hypot($nx - $x, $ny - $y) / double([$block getDefUnits]))}]
        }
        if {$changed && [dict exists $start $name]} {
            incr start_changed
        }
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "$label close $round: $new cells added, $resized resized, $moved moved ($start_changed of them cells of the release), wires of $rerouted nets taken up"
puts [format "$label close $round: farthest move %.1f um" $far]
if {$start_changed > 0} {
    error "$label close: $start_changed cells of the release were resized or moved"
}

filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental

detailed_route -output_drc $::env(ECO1_FLOW_DIR)/close${round}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(ECO1_FLOW_DIR)/close${round}_antenna.rpt]
puts "Antenna violations after $label close round $round: $antennas"
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_route -output_drc $::env(ECO1_FLOW_DIR)/close${round}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $::env(ECO1_FLOW_DIR)/close${round}_antenna.rpt]
    puts "Antenna violations after $label close round $round's antenna repair: $antennas"
}

check_placement -verbose
detailed_route -check_only -output_drc $::env(ECO1_FLOW_DIR)/final_drc.rpt

# Views of this round
# Database and DEF go out ahead of any extraction, which drops the router's patches.
write_db $::env(ECO1_CLOSE_DB)
file mkdir [file dirname $::env(ECO1_CLOSE_DEF)]
write_def $::env(ECO1_CLOSE_DEF)

if {$::env(ECO1_CLOSE_NETLIST) ne ""} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[string match {COVER*} [$cell getType]] || [string match {*SPACER} [$cell getType]]
                || [string match {ENDCAP*} [$cell getType]] || [$cell getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(ECO1_CLOSE_NETLIST)
}

# The clock nets are unchanged, so the sign-off's parasitics still time them; the routed
# slack is the sign-off's own
report_group_clocks {func_slow func_fast shift_slow shift_fast}
report_design_area
