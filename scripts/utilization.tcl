# Standard-cell area over the free area of the core

source flow/settings.tcl
source scripts/read_check_db.tcl

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Area of a union of boxes inside the core, over a grid of their own edges
proc union_area {boxes} {
    global core_box dbu
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set xs [list $core_x0 $core_x1]
    set ys [list $core_y0 $core_y1]
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $core_x0)}]
        set y0 [expr {max($y0, $core_y0)}]
        set x1 [expr {min($x1, $core_x1)}]
        set y1 [expr {min($y1, $core_y1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        set width [expr {[lindex $xs $i+1] - $x}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [lindex $ys $j]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set area [expr {$area + double($width) * ([lindex $ys $j+1] - $y)}]
                    break
                }
            }
        }
    }
    return [expr {$area / $dbu / $dbu}]
}

# The notch is the placement blockage at the core's north-east corner
set notch {}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blocked $corners
    if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set notch $corners
    }
}

# SRAMs with their halos, and standard cells without fill
# Spare cells and their ties serve no function until an ECO uses them, so they are counted apart;
# the spares that an ECO uses (the list named by USED_SPARES) count with the logic
source scripts/used_spares.tcl
set used_list [used_spares utilization]
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
set cell_area 0.0
set spare_area 0.0
set spares 0
set used_area 0.0
set used 0
set unlisted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$master getType] eq "CORE" && ![string match {sg13g2_fill*} [$master getName]]
              && ![string match {sg13g2_decap*} [$master getName]]} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[dict exists $used_spare [$inst getName]]} {
            set cell_area [expr {$cell_area + $area}]
            set used_area [expr {$used_area + $area}]
            incr used
        } elseif {[string match $spare_pattern [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
            if {[spare_in_use $inst]} {
                lappend unlisted [$inst getName]
            }
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set macros [llength $macro_boxes]

# Other blockages lie over the SRAM halos, so the union counts them once
set core_area [union_area [list $core_box]]
set notch_area [expr {[llength $notch] ? [union_area [list $notch]] : 0.0}]
set macro_area [union_area $macro_boxes]
set taken_area [union_area [concat $blocked $macro_boxes]]
set free_area [expr {$core_area - $taken_area}]
set utilization [expr {$cell_area / $free_area}]
set ceiling [expr {$target_utilization + $utilization_growth}]
puts [format "utilization: core %.0f um2, notch %.0f um2, %d SRAMs with halos %.0f um2, blocked in all %.0f um2, free %.0f um2" \
    $core_area $notch_area $macros $macro_area $taken_area $free_area]
set figure [format "%.0f um2 of cells, %.1f%% of the free area against the %.0f%% start (at most %.0f%%)" \
    $cell_area [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $ceiling}]]
if {$spares} {
    puts [format "utilization: %d spare and tie cells, %.0f um2 (%.2f%% of the free area), counted apart" \
        $spares $spare_area [expr {100 * $spare_area / $free_area}]]
}
if {$used_list ne ""} {
    puts [format "utilization: %d used spares, %.0f um2 (%.2f%% of the free area), counted with the logic, from %s" \
        $used $used_area [expr {100 * $used_area / $free_area}] $used_list]
}
if {[llength $unlisted]} {
    puts "utilization: FAIL, [llength $unlisted] used spares counted as spares, missing from the used-spare list\
        ([lrange $unlisted 0 2])"
}
if {$macros != 10 || $notch_area <= 0} {
    puts "utilization: FAIL, $macros SRAMs and a notch of $notch_area um2 found, 10 SRAMs and one notch expected"
}
puts "utilization: [expr {$utilization <= $ceiling && !$used_faults && ![llength $unlisted] ? "PASS" : "FAIL"}], $figure"
