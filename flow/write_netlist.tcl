# Netlist of the stitched placement

read_db $::env(STITCH_DB)
source flow/read_views.tcl

# Pad fillers, corners, bond pads and core fill are layout only
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        if {[string match {COVER*} [$cell getType]] || [string match {*SPACER} [$cell getType]]
            || [string match {ENDCAP*} [$cell getType]] || [$cell getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$cell getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(STITCH_NETLIST)
