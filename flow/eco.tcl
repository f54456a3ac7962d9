# Timing ECO on the routed database, then fill and the final views

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(ROUTE_DB)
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

# Timing on the routed wires
# The extraction rules hold one nominal model, and the sign-off times the slow corner with 1.12
# times its capacitance and the fast one with 0.88 times. The ECO times late paths with 12% more
# capacitance and early ones with 6% less, which covered the long nets that the nominal wires
# passed and the sign-off failed by 0.02 ns on r8.
extract_parasitics -for_timing -roughly $eco_capacitance_share -ext_model_file $::env(RCX_RULES)
report_scenes $scenes "Routed"

# Repair
# Detailed routing took up to 1 ns from long nets that global routing had estimated short, and
# moved hold on a few paths by tens of picoseconds, and long nets can exceed the slew limit
# on extracted wires. The repair estimates wires from global routing with the layers' nominal
# capacitance, so limits are held with a margin that covers both the 12% that the slow corner
# adds and the estimate's shortfall against the routed extraction (r11: 305.6 fF against 300 on
# one MRC register output at 15% margin; r14: 316.9 fF on a 1.2 mm COMB_CFG net, at least 11% more
# than the estimate that the 15% margin left; s5: 309.6 fF on an MRC history register output at
# 25%, 15% over the estimate after the corner's 12%; n4: 312.2 fF on a scan tail's 1.56 mm net at
# 35%). Only cells are sized or added here. The
# clock tree stays as built, because the stagger between the scan groups was measured on it.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design -cap_margin $eco_load_margin -slew_margin $eco_load_margin
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -skip_last_gasp -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Cells that drive nothing
# Timing repair after the clock tree left three buffers whose outputs had lost every load on r12,
# so their nets were the only driven nets without parasitics in the hand-off SPEF. They are
# removed, and the wires of the nets that fed them are rerouted.
set unloaded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            incr loaded
        }
    }
    if {$outputs > 0 && $loaded == 0} {
        lappend unloaded $inst
    }
}
set unloaded_names {}
foreach inst $unloaded {
    lappend unloaded_names [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO: [llength $unloaded_names] cells without loads removed: $unloaded_names"
detailed_placement

set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "ECO: $added cells added, $changed sized or moved"

# Fill goes in ahead of the router, which then sees the rails that fill cells draw where the
# grid's own rails stop short, as at the notch corner
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental

detailed_route -output_drc $::env(FLOW_DIR)/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(FLOW_DIR)/eco_antenna.rpt]
puts "Antenna violations after the ECO: $antennas"

check_placement -verbose
detailed_route -check_only -output_drc $::env(FLOW_DIR)/final_drc.rpt

# Final views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(ECO_DB)
file mkdir [file dirname $::env(FINAL_DEF)]
write_def $::env(FINAL_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        if {[string match {COVER*} [$cell getType]] || [string match {*SPACER} [$cell getType]]
            || [string match {ENDCAP*} [$cell getType]] || [$cell getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

extract_parasitics -for_timing -roughly $eco_capacitance_share -ext_model_file $::env(RCX_RULES)
report_scenes $scenes "After the ECO"
report_group_clocks {func_slow func_fast shift_slow shift_fast}
report_design_area
