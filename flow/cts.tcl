# Clock trees and timing repair at both corners

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(DPLACE_DB)
source flow/read_corners.tcl
source flow/reports.tcl
read_mode func

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers
source flow/dont_use.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock block cells
# Every delay cell and mux of the clock block stays as synthesis wrote it. Earlier repairs had
# resized some muxes, so they go back to the wrapper's cell first.
set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
set kept {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_clocks\..*u_cell$} [$inst getName]]} {
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master_name] && $master_name ne "sg13g2_mux2_2"} {
            $inst swapMaster $mux_master
        }
        lappend kept [$inst getName]
    }
}

# Scan input delay lines
# Timing-driven placement took the delay cells of the scan input copies for buffers and removed
# them, so groups 1 and 2 would shift on undelayed scan inputs. A missing line is rebuilt here
# under the names that synthesis gave it, beside its bypass mux.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set row_height [expr {round(3.78 * $dbu)}]
set step [expr {round(4.8 * $dbu)}]
foreach index {2 3 4 5} {
    if {[$block findInst "u_core.u_clocks.scan_once\\\[$index\\\].u_delay.stage\\\[0\\\].u_cell"] ne "NULL"} {
        continue
    }
    set group [expr {$index < 4 ? 1 : 2}]
    set mux [$block findInst "u_core.u_clocks.scan_group$group\\\[$index\\\].u_mux.u_cell"]
    set delayed_pin [$mux findITerm A1]
    set previous [$delayed_pin getNet]
    $delayed_pin disconnect
    lassign [$mux getLocation] mux_x mux_y
    set count 0
    foreach line [lrange {scan_once scan_twice} 0 [expr {$group - 1}]] {
        set stages [dict get {scan_once 16 scan_twice 17} $line]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name "u_core.u_clocks.$line\\\[$index\\\].u_delay.stage\\\[$stage\\\].u_cell"
            set cell [odb::dbInst_create $block $delay_master $name]
            [$cell findITerm A] connect $previous
            set previous [odb::dbNet_create $block "u_core.u_clocks.$line\\\[$index\\\].u_delay.tap\\\[$stage\\\]"]
            [$cell findITerm X] connect $previous
            $cell setLocation [expr {$mux_x - ($count % 16) * $step}] [expr {$mux_y - (1 + $count / 16) * $row_height}]
            $cell setPlacementStatus PLACED
            lappend kept $name
            incr count
        }
    }
    $delayed_pin connect $previous
    puts "Scan input $index: $count delay cells rebuilt"
}
global_connect

set_dont_touch [get_cells $kept]
puts "Clock block cells kept: [llength $kept]"

# Nets inside the delay lines get no buffers
set line_nets {}
foreach name $kept {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
        lappend line_nets [[$inst findITerm X] getNet]
    }
}
foreach net $line_nets {
    $net setDoNotTouch 1
}

# Clock root at the core centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set root [insert_buffer -buffer_cell $clock_root_cell -net [get_nets [$pad_net getName]] \
    -location [list [expr {($centre_x - 30 * $dbu) / double($dbu)}] [expr {($centre_y - 12 * $dbu) / double($dbu)}]] \
    -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# Stagger lines beside the root
# The centre is the corner of the empty quarter, so the lines run west from it in two rows. The
# first line (16 cells) goes out on the upper row and the second (17 cells) comes back on the
# lower one.
foreach name $kept {
    set inst [$block findInst $name]
    if {[regexp {u_delay_group(\d)\.stage\\?\[(\d+)\\?\]} $name -> line stage]} {
        if {$line == 1} {
            set x [expr {$centre_x - 40 * $dbu - $stage * $step}]
            set y [expr {$centre_y - 3 * $row_height}]
        } else {
            set x [expr {$centre_x - 40 * $dbu - (16 - $stage) * $step}]
            set y [expr {$centre_y - 4 * $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    } elseif {[regexp {u_mux_group(\d)\.u_cell$} $name -> line]} {
        set x [expr {$line == 1 ? $centre_x - 40 * $dbu - 17 * $step : $centre_x - 40 * $dbu + $step}]
        $inst setLocation $x [expr {$centre_y - (2 + $line) * $row_height}]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
estimate_parasitics -placement

# Trees below the group muxes and the test clock muxes
# IHP's Liberty limits every fanout to 8, clock nets too. A set buffer distance strung a dozen
# repeaters along the wire from the clock pad and doubled the insertion delay, so none is given.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -buf_list $clock_buffers

# Clocks left without a tree
# The tree builder leaves nets of a few registers on their mux or gate, which the sign-off
# reads as a missing tree, so each gets one buffer.
set bare {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isCore]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getName] in $bare} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [$net getName]
        }
    }
}
foreach name $bare {
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name clock_leaf -net_name clock_leaf]
    puts "Clock net $name: [llength $loads] loads behind [get_full_name $buffer]"
}
detailed_placement

# Timing with the tree
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_mode $mode
}

# Propagated clocks in every mode, whatever the constraints set, so that repairs see the tree
foreach mode {func shift capture} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}
estimate_parasitics -placement
report_group_clocks {func_slow func_fast shift_slow shift_fast}

report_scenes $scenes "After the tree"

# Setup, then hold
# Setup repair aims well past zero and may spend area on it, because routed and extracted wires
# took up to 1.3 ns from the multiplier paths of the comb cancellers. At its default price the
# repair stopped short of any margin.
set_opt_config -area_per_period $area_per_period
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
report_scenes $scenes "After setup repair"

# Hold
# SRAM inputs keep 0.1 ns of hold in hand, because the router and extraction ate up to that much
# there. Their clock pins get the difference to the general margin as extra hold uncertainty, for
# the repair alone. The repair also keeps some setup slack, because the scan outputs sit between a
# hold window in shift and a setup window in capture.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
foreach mode {func shift capture} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clocks
}
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
foreach mode {func shift capture} {
    set_mode $mode
    set_clock_uncertainty -hold $hold_uncertainty $sram_clocks
}

set added 0
set added_area 0.0
set known [dict create {*}[concat {*}[lmap name $before { list $name 1 }]]]
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        set master [$inst getMaster]
        incr added
        set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "Hold repair added %d cells, %.0f um2" $added $added_area]
report_scenes $scenes "After hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes $scenes "After legal placement"

# Scan enable tree, buffered since placement
set enable_loads {}
foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SCE]
    if {$enable_pin ne "NULL"} {
        dict incr enable_loads [[$enable_pin getNet] getName]
    }
}
puts "Scan enable: [dict size $enable_loads] nets, largest fanout [tcl::mathfunc::max {*}[dict values $enable_loads]]"
report_clock_skew
report_design_area
report_checks -path_delay max -scenes func_slow -fields {fanout cap slew}
report_checks -path_delay max -scenes capture_slow -fields {fanout cap slew}

write_db $::env(CTS_DB)
