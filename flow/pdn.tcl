# Power grid over the L, SRAM grids and the ring

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(SCAN_DB)
source flow/read_views.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring supplies
# Abutment left the pads' core supply buses on nets of their own, which the feeds below would short
# to VDD and VSS. Their pins move to the core nets.
foreach {suffix net} {vdd_RING VDD vss_RING VSS} {
    foreach ring [$block getNets] {
        if {![string match *.$suffix [$ring getName]]} {
            continue
        }
        foreach iterm [$ring getITerms] {
            $iterm disconnect
            $iterm connect [$block findNet $net]
        }
        odb::dbNet_destroy $ring
    }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 crosses the upright Metal4 supply pins, and the core's TopMetal1 straps pass over the SRAMs.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps over the cells
# The rails join TopMetal1 through stacked vias, and straps placed freely by the grid generator cut the
# stacks of the other net and left whole rows unconnected. So each Metal5 strap is drawn right over a
# rail of its own net, where the rail's stacks join it and no other stack is in the way.
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_per_strap [expr {round($metal5_strap_pitch * $dbu / $row_step)}]
set core_bottom [[$block getCoreArea] yMin]
foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set metal5 [[[ord::get_db] getTech] findLayer Metal5]
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
            continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {round(double($middle - $core_bottom) / $row_step)}]
        if {$row % $rows_per_strap != 0 && $row % $rows_per_strap != $rows_per_strap / 2} {
            continue
        }
        set half_strap [expr {round($metal5_strap_width * $dbu / 2)}]
        odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$middle - $half_strap}] \
            [$box xMax] [expr {$middle + $half_strap}] STRIPE
    }
}

# Geometry of the L
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set notch_area 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] * [$box getDY] > $notch_area} {
        set notch_area [expr {[$box getDX] * [$box getDY]}]
        set notch_x [$box xMin]
        set notch_y [$box yMin]
    }
}
puts [format "Notch from (%.2f %.2f)" [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# Shapes that overlap a box are cut back to its edges, vias inside it go
proc clear_box {x0 y0 x1 y1 layers} {
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                set bx0 [$box xMin]
                set by0 [$box yMin]
                set bx1 [$box xMax]
                set by1 [$box yMax]
                if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
                    continue
                }
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set cx [expr {($bx0 + $bx1) / 2}]
                    set cy [expr {($by0 + $by1) / 2}]
                    set touched [expr {[[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers}]
                    if {$touched && $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                        odb::dbSBox_destroy $box
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ni $layers} {
                    continue
                }
                set type [$box getWireShapeType]
                set pieces {}
                if {$bx0 < $x0} { lappend pieces [list $bx0 $by0 $x0 $by1] }
                if {$bx1 > $x1} { lappend pieces [list $x1 $by0 $bx1 $by1] }
                set cx0 [expr {max($bx0, $x0)}]
                set cx1 [expr {min($bx1, $x1)}]
                if {$by0 < $y0} { lappend pieces [list $cx0 $by0 $cx1 $y0] }
                if {$by1 > $y1} { lappend pieces [list $cx0 $y1 $cx1 $by1] }
                set least [expr {min($bx1 - $bx0, $by1 - $by0)}]
                odb::dbSBox_destroy $box
                foreach piece $pieces {
                    lassign $piece px0 py0 px1 py1
                    if {min($px1 - $px0, $py1 - $py0) >= $least} {
                        odb::dbSBox_create $swire $layer {*}$piece $type
                    }
                }
            }
        }
    }
}

# A TopVia2 of the given size, copied from one that the grid generator placed
proc find_via {width height} {
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                    continue
                }
                set via [$box getBlockVia]
                if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
                    continue
                }
                if {[$box getDX] == $width && [$box getDY] == $height} {
                    return $via
                }
            }
        }
    }
    error "no TopVia2 of $width x $height"
}

proc add_via {net via x y} {
    set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $via [expr {round($x)}] [expr {round($y)}] STRIPE
}

proc add_wire {net layer x0 y0 x1 y1 type} {
    set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
    set layer [[[ord::get_db] getTech] findLayer $layer]
    odb::dbSBox_create $swire $layer [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}] $type
}

set width [expr {round($ring_width * $dbu)}]
set strap [expr {round($strap_width * $dbu)}]
set corner_via [find_via $width $width]
set upright_via [find_via $strap $width]
set level_via [find_via $width $strap]

# Nothing over the notch, and no ring beside it
set die [$block getDieArea]
clear_box $notch_x $notch_y $core_x1 $core_y1 {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# The rail on the notch's south edge also serves the top row of the east arm, so it stays whole
set rail_half [expr {round($rail_width * $dbu / 2)}]
clear_box $notch_x [expr {$notch_y + $rail_half}] $core_x1 $core_y1 {Metal1}

# Metal5 straps of the north arm end short of the notch's routing blockage, to keep their spacing to it
set metal5_gap [expr {round(0.5 * $dbu)}]
clear_box [expr {$notch_x - $metal5_gap}] [expr {$notch_y + $rail_half}] $core_x1 $core_y1 {Metal5}
clear_box $notch_x $core_y1 [$die xMax] [$die yMax] {TopMetal1 TopMetal2}
clear_box $core_x1 $notch_y [$die xMax] [$die yMax] {TopMetal1 TopMetal2}

# TopMetal2 stays off the SRAMs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($macro_halo * $dbu)}]
        clear_box [expr {max([$box xMin] - $margin, $core_x0)}] [expr {max([$box yMin] - $margin, $core_y0)}] \
            [expr {min([$box xMax] + $margin, $core_x1)}] [expr {min([$box yMax] + $margin, $core_y1)}] {TopMetal2}
    }
}

# Ring along the inner edges of the L
# The grid starts with VDD, so VDD is the inner ring wire and VSS the outer, as on the other sides.
set offset [expr {round($ring_offset * $dbu)}]
set spacing [expr {round($ring_spacing * $dbu)}]
set half [expr {$width / 2}]
foreach net {VSS VDD} index {1 0} {
    set near [expr {$offset + $index * ($width + $spacing)}]
    set far [expr {$near + $width}]
    set centre [expr {$near + $half}]
    add_wire $net TopMetal1 [expr {$notch_x + $near}] [expr {$notch_y + $near}] [expr {$notch_x + $far}] [expr {$core_y1 + $far}] RING
    add_wire $net TopMetal2 [expr {$notch_x + $near}] [expr {$notch_y + $near}] [expr {$core_x1 + $far}] [expr {$notch_y + $far}] RING
    add_wire $net TopMetal2 $notch_x [expr {$core_y1 + $near}] [expr {$notch_x + $far}] [expr {$core_y1 + $far}] RING
    add_wire $net TopMetal1 [expr {$core_x1 + $near}] $notch_y [expr {$core_x1 + $far}] [expr {$notch_y + $far}] RING
    add_via $net $corner_via [expr {$notch_x + $centre}] [expr {$notch_y + $centre}]
    add_via $net $corner_via [expr {$notch_x + $centre}] [expr {$core_y1 + $centre}]
    add_via $net $corner_via [expr {$core_x1 + $centre}] [expr {$notch_y + $centre}]
    dict set ring_centre $net $centre
    dict set ring_far $net $far
}

# Straps that stop at the notch run on to the inner ring
# A strap that meets the notch inside the band of the other ring leg would cross it on its own layer,
# so it stays where it ends.
set band [expr {[tcl::mathfunc::max {*}[dict values $ring_far]] + $spacing}]
foreach net {VDD VSS} {
    set centre [dict get $ring_centre $net]
    set far [dict get $ring_far $net]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box yMax] == $notch_y && [$box xMin] > $notch_x + $band} {
                add_wire $net TopMetal1 [$box xMin] $notch_y [$box xMax] [expr {$notch_y + $far}] STRIPE
                add_via $net $upright_via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$notch_y + $centre}]
            }
            if {$layer eq "TopMetal2" && [$box xMax] == $notch_x && [$box yMin] > $notch_y + $band} {
                add_wire $net TopMetal2 $notch_x [$box yMin] [expr {$notch_x + $far}] [$box yMax] STRIPE
                add_via $net $level_via [expr {$notch_x + $centre}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}

# Core supply pads to the ring
# The pads carry VSS on TopMetal1 next to their inner edge and VDD on TopMetal2 behind it. Their
# obstructions cover everything else, and an I/O filler's TopMetal1 obstruction is 80 um wide whatever
# its size, so it lies over the next pad. Each feed stops where it meets its pin's edge and has no via
# inside the pad. A feed that must pass the other net's ring wire on that wire's layer changes layer
# in the gap between ring and pads.
proc shapes_on {layer x0 y0 x1 y1} {
    set found {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend found [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $found
}

proc has_via {x0 y0 x1 y1} {
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A box from depth a to depth b (inward from the pad edge is positive), over the span along the side
proc across {side edge a b low high} {
    switch $side {
        west  { return [list [expr {$edge - $b}] $low [expr {$edge - $a}] $high] }
        east  { return [list [expr {$edge + $a}] $low [expr {$edge + $b}] $high] }
        south { return [list $low [expr {$edge - $b}] $high [expr {$edge - $a}]] }
        north { return [list $low [expr {$edge + $a}] $high [expr {$edge + $b}]] }
    }
}

set clearance [expr {round(1.9 * $dbu)}]
# A pad's feeds are wider than 5 um and, on the west and east sides, run side by side from the inner
# ring wire to the pad's pin over more than 50 um, where the kit's recommended rule TM2.bR asks for
# 5 um between TopMetal2 lines: so the feeds of one pad stand 5 um apart.
set feed_gap [expr {round(5.0 * $dbu)}]
set feed_step [expr {round(2.0 * $dbu)}]
set feed_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
        set pin_edge [expr {round(23.5 * $dbu)}]
        set pad_layer TopMetal2
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net VSS
        set pin_edge [expr {round(2.0 * $dbu)}]
        set pad_layer TopMetal1
    } else {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $core_x0} {
        set side west
        set edge [$box xMax]
    } elseif {[$box xMin] >= $core_x1} {
        set side east
        set edge [$box xMin]
    } elseif {[$box yMax] <= $core_y0} {
        set side south
        set edge [$box yMax]
    } else {
        set side north
        set edge [$box yMin]
    }
    set upright [expr {$side in {west east}}]
    set ring_layer [expr {$upright ? "TopMetal1" : "TopMetal2"}]
    set other_layer [expr {$upright ? "TopMetal2" : "TopMetal1"}]
    set low [expr {$upright ? [$box yMin] : [$box xMin]}]
    set high [expr {$upright ? [$box yMax] : [$box xMax]}]

    # Ring wires of this side as depths from the pad edge, outer first
    set wires {}
    foreach shape [shapes_on $ring_layer {*}[across $side $edge [expr {-100 * $dbu}] 0 $low $high]] {
        lassign $shape owner sx0 sy0 sx1 sy1
        if {($upright && $sy1 - $sy0 < 100 * $dbu) || (!$upright && $sx1 - $sx0 < 100 * $dbu)} {
            continue
        }
        switch $side {
            west  { set depths [list [expr {$edge - $sx0}] [expr {$edge - $sx1}]] }
            east  { set depths [list [expr {$sx0 - $edge}] [expr {$sx1 - $edge}]] }
            south { set depths [list [expr {$edge - $sy0}] [expr {$edge - $sy1}]] }
            north { set depths [list [expr {$sy0 - $edge}] [expr {$sy1 - $edge}]] }
        }
        lappend wires [list [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::min {*}$depths] $owner]
    }
    set wires [lsort -integer -decreasing -index 0 $wires]
    set own [lsearch -index 2 -inline $wires $net]
    if {$own eq ""} {
        error "no $net ring wire beside [$inst getName]"
    }
    set outer [expr {[lindex $wires 0 2] eq $net}]
    lassign $own ring_near ring_far
    set ring_outer [lindex $wires 0 0]
    set feed_layer [expr {$outer ? $ring_layer : $other_layer}]
    set gap_centre [expr {$ring_outer / 2}]

    # Three feeds per pad where the other net leaves room
    set placed 0
    for {set start [expr {$low + round(8.0 * $dbu)}]} {$placed < 3 && $start + $width <= $low + round(72.0 * $dbu)} {incr start $feed_step} {
        set stop [expr {$start + $width}]
        set middle [expr {$start + $half}]
        set ring_part [across $side $edge $ring_far [expr {$gap_centre + $half}] $start $stop]
        set pad_part [across $side $edge [expr {$gap_centre - $half}] $pin_edge $start $stop]
        set vias {}
        if {$feed_layer ne $ring_layer} {
            lappend vias [expr {($ring_near + $ring_far) / 2}]
        }
        if {$feed_layer ne $pad_layer} {
            lappend vias $gap_centre
        }
        set blocked 0
        foreach {layer part} [list $feed_layer $ring_part $pad_layer $pad_part] {
            lassign $part fx0 fy0 fx1 fy1
            foreach shape [shapes_on $layer [expr {$fx0 - $clearance}] [expr {$fy0 - $clearance}] [expr {$fx1 + $clearance}] [expr {$fy1 + $clearance}]] {
                if {[lindex $shape 0] ne $net} {
                    set blocked 1
                }
            }
        }
        # A second via array over one that the grid generator placed breaks cut spacing
        foreach depth $vias {
            lassign [across $side $edge [expr {$depth - $half - $clearance}] [expr {$depth + $half + $clearance}] \
                [expr {$start - $clearance}] [expr {$stop + $clearance}]] vx0 vy0 vx1 vy1
            if {[has_via $vx0 $vy0 $vx1 $vy1]} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        add_wire $net $feed_layer {*}$ring_part STRIPE
        add_wire $net $pad_layer {*}$pad_part STRIPE
        foreach depth $vias {
            lassign [across $side $edge $depth $depth $middle $middle] vx vy
            add_via $net $corner_via $vx $vy
        }
        dict lappend contacts $net [list $pad_layer {*}[across $side $edge [expr {$pin_edge - round(2.0 * $dbu)}] $pin_edge $start $stop]]
        incr placed
        incr feed_count
        incr start [expr {$width + $feed_gap - $feed_step}]
    }
    if {$placed == 0} {
        error "no clear feed for [$inst getName]"
    }
}
puts "Pad feeds: $feed_count"

# Supply pins on the pads, so that the grid is judged as fed from them alone
foreach net {VDD VSS} type {POWER GROUND} {
    set supply [$block findNet $net]
    $supply setSpecial
    set term [odb::dbBTerm_create $supply $net]
    $term setIoType INOUT
    $term setSigType $type
    foreach contact [dict get $contacts $net] {
        lassign $contact layer x0 y0 x1 y1
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
    }
}


write_def [file rootname $::env(PDN_DB)].def
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(PDN_DB)
write_def [file rootname $::env(PDN_DB)].def
