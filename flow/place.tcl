# Global placement, timing driven

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(PDN_DB)
source flow/read_views.tcl
read_sdc constraints/touladi_func.sdc

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers
source flow/dont_use.tcl

# Clock block
# The delay lines and clock muxes are the stagger itself, and the timing-driven
# passes would otherwise remove the scan-input delay lines as buffers.
set clock_block {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_core\.u_clocks\..*u_cell$} [$inst getName]]} {
        lappend clock_block [$inst getName]
    }
}
set_dont_touch [get_cells $clock_block]
puts "Clock block cells kept: [llength $clock_block]"

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Repair buffers from the timing-driven passes are left where the placer put
# them, some on the edge of the empty quarter, so legalize before stitching.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(PLACE_DB)
