# Area of the hold repair's buffers against the standard-cell area

source scripts/read_check_db.tcl

set limit 0.08
set pattern $::env(HOLD_PATTERN)

# Physical-only cells are no part of the cell area, and spare and tie cells of the spare
# population, which serve no function until an ECO uses them, are counted apart
set spare_pattern spare_*
set spare_count 0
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
    if {[string match $spare_pattern [$inst getName]]} {
        incr spare_count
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
if {$hold_count == 0} {
    puts "hold-buffers: note that no cell matches $pattern"
}
puts "hold-buffers: [expr {$share < $limit ? "PASS" : "FAIL"}], $figure"
