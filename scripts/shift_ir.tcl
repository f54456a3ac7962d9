# Static IR drop of both rails in scan shift, fed from the core supply pads alone

source scripts/read_check_db.tcl
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_sdc constraints/touladi_shift.sdc
set_propagated_clock [all_clocks]

set limit_mv 24.0
set shift_mhz 40.0
set margin 1.25

# Shift workload
# Half the scan flops toggle each cycle. The clock runs 1.25 times faster than the tester's
# 40 MHz, which scales every dynamic power by the margin and leaves leakage alone.
create_clock -name clk -period [expr {1000.0 / ($shift_mhz * $margin)}] [get_ports clk]
set_propagated_clock [all_clocks]
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"]
set_power_activity -input -activity 0.5
set_power_activity -pins [get_pins -of_objects $flops -filter "name == Q"] -activity 0.5
report_power

# Sources at the core supply pads, on each pad's own supply pin
set faults 0
foreach net {VDD VSS} pattern {u_pad_vdd_* u_pad_vss_*} pin {vdd vss} voltage {1.2 0.0} {
    set sources [file join $::env(IR_MAP_DIR) shift_ir_[string tolower $net]_sources.csv]
    set file [open $sources w]
    set pads 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set box [[$inst findITerm $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $file [format "%.2f, %.2f, 10, %.2f" $x $y $voltage]
        incr pads
    }
    close $file
    if {$pads != 6} {
        puts "shift-ir: $net has $pads core supply pads, 6 expected"
        incr faults
    }

    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages [file join $::env(IR_MAP_DIR) shift_ir_[string tolower $net].csv]
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    # Worst drop from the pin voltages, against the rail's own voltage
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
    puts [format "shift-ir: %s worst %.2f mV at %s" $net $worst [join $worst_at ","]]
    if {$worst > $limit_mv} {
        incr faults
    }

    # IR map
    set picture [file join $::env(IR_MAP_DIR) shift_ir_[string tolower $net].png]
    exec python3 scripts/ir_map.py $voltages $picture $voltage "shift, $net"
    puts "shift-ir: map of $net in $picture"
}

set figure [format "VDD %.2f mV, VSS %.2f mV at %.2f times the shift power (limit %.0f mV a rail)" \
    $drop(VDD) $drop(VSS) $margin $limit_mv]
puts "shift-ir: [expr {$faults ? "FAIL" : "PASS"}], $figure"
