# Netlists and LEF abstract of the routed layout

source flow/settings.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set views $::env(HANDOFF_DIR)

# Netlists
# Only cells without a signal pin are left out (fill, pad fillers, corners). Bond pads and antenna
# diodes stay, as in the netlist that the sign-off compares and extracts, so the SPEF finds every net.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/touladi.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/touladi.pg.v

# Supply nets for the abstract
# Besides the ring net that abutment made, the layout holds empty I/O supply nets with no pin and
# no wire. They would only give the abstract pins without a shape.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "Empty supply net [$net getName] left out of the abstract"
        odb::dbNet_destroy $net
    }
}

# Bond pads of the core supply pads
# The layout's VDD and VSS pins sit where the core ring's feeds meet the pads, so that the grid is
# checked as fed from the pads alone. The board reaches them at the bond pads, as the I/O ring's pins
# already do, so each core supply bond pad becomes a pin shape of its net too.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bond_pad} {
        continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set pin_term [lindex [$net getBTerms] 0]
    if {$pin_term eq ""} {
        error "supply net [$net getName] has no pin"
    }
    set box [$inst getBBox]
    set placed 0
    foreach pin [$pin_term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                set placed 1
            }
        }
    }
    if {$placed} {
        continue
    }
    set pin [odb::dbBPin_create $pin_term]
    odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    puts "Pin of [$net getName] added at bond pad [$inst getName]"
}

write_abstract_lef $views/touladi.lef
