# Pinout of the die: every pad with its side, place along the side, bond pad, cell, domain and function

source flow/settings.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Bond pads by centre
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad} {
        set box [$inst getBBox]
        lappend bond_pads [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Pads by side, from the die edge nearest each pad
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side ""
    foreach {name gap} $edges {
        if {$side eq "" || $gap < $nearest} {
            set side $name
            set nearest $gap
        }
    }
    set along [expr {$side in {north south} ? $x : $y}]

    # Bond pad nearest the pad's centre
    set bond ""
    foreach entry $bond_pads {
        lassign $entry candidate bond_x bond_y
        set distance [expr {hypot($bond_x - $x, $bond_y - $y)}]
        if {$bond eq "" || $distance < $bond_distance} {
            set bond $candidate
            set bond_distance $distance
            set bond_centre [list $bond_x $bond_y]
        }
    }
    set bond_net [[$bond findITerm pad] getNet]

    # The bond pad's net is the port or the supply that the pad brings in. A supply pad is of the core
    # domain when that net is on its own vdd or vss pin.
    set supplies {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            dict set supplies [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    set net_name [$bond_net getName]
    set pin [[lindex [$bond_net getBTerms] 0] getName]
    if {[$bond_net getSigType] in {POWER GROUND}} {
        set kind [expr {[$bond_net getSigType] eq "POWER" ? "supply" : "ground"}]
        if {$net_name in [list [dict get $supplies vdd] [dict get $supplies vss]]} {
            set domain core
        } else {
            set domain I/O
        }
        set function "$domain $kind"
    } else {
        set domain I/O
        set function [string tolower [[lindex [$bond_net getBTerms] 0] getIoType]]
    }
    lappend rows [list $side $along [$inst getName] [$master getName] {*}$bond_centre $pin $domain $function]
}

# Order along each side: north and south from west, east and west from south
set file [open $::env(PINOUT) w]
puts $file "side,position,pad,cell,bond_x_um,bond_y_um,pin,domain,function"
foreach side {west south east north} {
    set position 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side along name cell bond_x bond_y pin domain function
        incr position
        puts $file [join [list $side $position $name $cell [microns $bond_x] [microns $bond_y] $pin $domain $function] ,]
    }
}
close $file
puts "Pinout of [llength $rows] pads written to $::env(PINOUT)"
