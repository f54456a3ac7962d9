# Repair, legal placement and a first look at timing and routing

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(STITCH_DB)
source flow/read_views.tcl
read_sdc constraints/touladi_func.sdc

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers
source flow/dont_use.tcl

# Scan enable, test mode and the resets fan out to every flop, so their nets are buffered too
estimate_parasitics -placement
repair_design -case_ports
global_connect

detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area

# Routing demand
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_DIR)/congestion.rpt

write_db $::env(DPLACE_DB)
write_def [file rootname $::env(DPLACE_DB)].def
