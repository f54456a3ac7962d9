# Static IR drop of both rails on the functional workload at 1.25 times its power, fed from the core
# supply pads alone. This runs in OpenROAD, whose power agrees with the sign-off's.

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/handoff/read_corner.tcl
read_spef $::env(HANDOFF_DIR)/touladi_$::env(CORNER).spef
read_sdc $::env(HANDOFF_DIR)/touladi_func.sdc

set margin 1.25
set limit_mv 24.0

# Workload activity
# The sign-off's power check runs the testbench's sustained workload on the routed netlist and keeps
# each pin's toggle rate (per second) and duty in its activity file. The rates are scaled by the
# margin, which scales every dynamic power and leaves leakage alone.
set file [open $::env(ACTIVITY)]
set activity [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} {
    error "no activity in $::env(ACTIVITY)"
}
set annotated 0
set pins [get_pins -hierarchical *]
foreach pin $pins {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $margin * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "function-ir: activity of $annotated of [llength $pins] pins from [dict size $activity] entries"
with_output_to_variable power { report_power }
puts $power
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total
puts "function-ir: power $total W at $margin times the workload"

# Sources at the core supply pads, on each pad's own supply pin
set faults 0
foreach net {VDD VSS} pattern {u_pad_vdd_* u_pad_vss_*} pin {vdd vss} voltage {1.2 0.0} {
    set sources [file join $::env(IR_MAP_DIR) function_ir_[string tolower $net]_sources.csv]
    set file [open $sources w]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [[$inst findITerm $pin] getBBox]
            puts $file [format "%.2f, %.2f, 10, %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $voltage]
        }
    }
    close $file

    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages [file join $::env(IR_MAP_DIR) function_ir_[string tolower $net].csv]
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    # Worst drop of any pin against the rail's own voltage
    set file [open $voltages]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
        set fields [split $line ","]
        set pin_drop [expr {abs([lindex $fields end] - $voltage) * 1000.0}]
        if {$pin_drop > $worst} {
            set worst $pin_drop
            set worst_at [lrange $fields 0 end-1]
        }
    }
    close $file
    set drop($net) $worst
    puts [format "function-ir: %s worst %.2f mV at %s" $net $worst [join $worst_at ","]]
    if {$worst > $limit_mv} {
        incr faults
    }

    set picture [file join $::env(IR_MAP_DIR) function_ir_[string tolower $net].png]
    exec python3 scripts/ir_map.py $voltages $picture $voltage "function, $net"
    puts "function-ir: map of $net in $picture"
}

set figure [format "VDD %.2f mV, VSS %.2f mV at %.2f times the workload's power (limit %.0f mV a rail)" \
    $drop(VDD) $drop(VSS) $margin $limit_mv]
puts "function-ir: [expr {$faults ? "FAIL" : "PASS"}], $figure"
