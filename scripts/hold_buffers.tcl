# Area of the hold repair's buffers against the standard-cell area

source scripts/read_check_db.tcl

set limit 0.08
set pattern $::env(HOLD_PATTERN)

# Physical-only cells are no part of the cell area, and spare and tie cells of the spare
# population, which serve no function until an ECO uses them, are counted apart; the spares that
# an ECO uses (the list named by USED_SPARES) count with the logic
source scripts/used_spares.tcl
set used_list [used_spares hold-buffers]
set spare_count 0
set used_count 0
set unlisted {}
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {sg13g2_fill*} [$master getName]]
        || [string match {sg13g2_decap*} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $used_spare [$inst getName]]} {
        incr used_count
    } elseif {[string match $spare_pattern [$inst getName]]} {
        incr spare_count
        if {[spare_in_use $inst]} {
            lappend unlisted [$inst getName]
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
set figure [format "%d cells named %s, %.0f um2 of %.0f um2, %.2f%% (limit %.0f%%)" \
    $hold_count $pattern $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
if {$spare_count} {
    puts "hold-buffers: $spare_count spare and tie cells left out of the cell area"
}
if {$used_list ne ""} {
    puts "hold-buffers: $used_count used spares counted in the cell area, from $used_list"
}
if {[llength $unlisted]} {
    puts "hold-buffers: FAIL, [llength $unlisted] used spares counted as spares, missing from the used-spare list\
        ([lrange $unlisted 0 2])"
}
if {$hold_count == 0} {
    puts "hold-buffers: note that no cell matches $pattern"
}
puts "hold-buffers: [expr {$share < $limit && !$used_faults && ![llength $unlisted] ? "PASS" : "FAIL"}], $figure"
