# Scan flops in place of every flop

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(FLOORPLAN_DB)
source flow/read_views.tcl

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "sg13g2_dfrbp*" [$master getName]]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        puts "Kept off the chains: [$inst getName]"
        continue
    }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        error "[$inst getName] uses its inverted output, which the scan flop lacks"
    }
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable

    # Until the chains are stitched each flop reloads its own output in shift
    set output [dict get $nets Q]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_q"]
        [$flop findITerm Q] connect $output
    }
    [$flop findITerm SCD] connect $output
    incr swapped
}
puts "Swapped $swapped flops to $scan_flop"

write_db $::env(SCAN_DB)
