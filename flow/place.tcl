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

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Repair buffers from the timing-driven passes are left where the placer put
# them, some on the edge of the empty quarter, so legalize before stitching.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(PLACE_DB)
