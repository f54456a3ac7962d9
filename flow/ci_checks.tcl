# Checks of the stitched placement: constraints, SRAMs and supplies

source flow/settings.tcl
read_db $::env(CHECK_DB)
source flow/read_views.tcl
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set failures 0

# Every endpoint constrained, every register clocked
set report $::env(FLOW_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set findings [read $file]
close $file
puts $findings

# An endpoint reached only from an asynchronous pin counts as unconstrained to the timer, yet it is
# bounded by that pin's set_max_delay. In shift, functional D and clock gate enables are false by
# design. Only other endpoints fail.
set shift [string match "*shift*" $::env(CHECK_SDC)]
set listing [lindex [regexp -inline {unconstrained endpoints?\.\n((?:  \S+\n?)*)} $findings] 1]
set bounded 0
set false_in_shift 0
foreach pin $listing {
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
        incr bounded
    } elseif {$shift && [regexp {/(D|GATE)$} $pin]} {
        incr false_in_shift
    } else {
        puts "Unconstrained endpoint $pin"
        incr failures
    }
}
puts "Endpoints bounded only by set_max_delay: $bounded, false in shift: $false_in_shift"
if {[regexp {unclocked|loop|generated clock} $findings]} {
    incr failures
}

# SRAMs inside the core, on the grid, in an allowed orientation and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set problems {}
    if {$orient ni {R0 MX MY R180}} {
        lappend problems "orientation $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[llength $problems]} {
        puts "Illegal SRAM [$inst getName]: [join $problems {, }]"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getId] > [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            puts "SRAMs overlap: [$first getName] [$second getName]"
            incr failures
        }
    }
}
puts "SRAMs checked: [llength $macros]"

# Supplies: every supply pin on its net, and each net one connected grid fed from the pads
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[$mterm getName]"
            incr failures
        }
    }
}
# Cells are not on their rows before detailed placement, so only the grid itself is traced here
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "Supply $net: $message"
        incr failures
    }
}

if {$failures} {
    error "$failures check(s) failed"
}
puts "All checks passed"
