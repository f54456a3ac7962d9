# Global and detailed routing and fill

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(CTS_DB)
source flow/read_corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_mode $mode
}

# Propagated clocks in every mode, whatever the constraints set
foreach mode {func shift capture} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/dont_use.tcl

# Global route
# Metal2 and Metal3 are held well below their capacity, because a crowded Metal2 slows the
# detailed router far more than the longer wires above it cost.
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
global_route -verbose -congestion_report_file $::env(FLOW_DIR)/congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement
global_connect

estimate_parasitics -global_routing
report_scenes $scenes "Global route"
write_db $::env(GROUTE_DB)

# Detailed route
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(FLOW_DIR)/antenna.rpt]
puts "Antenna violations after detailed routing: $antennas"

# Fill
# Only plain fill cells, because the decap cells break Metal1 spacing in the kit's rules.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(FLOW_DIR)/final_drc.rpt

# Routed database
# It is written ahead of extraction, which drops the router's patches. The ECO stage writes the
# final views from it.
write_db $::env(ROUTE_DB)

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes $scenes "Detailed route"
report_group_clocks {func_slow func_fast shift_slow shift_fast}
report_design_area
