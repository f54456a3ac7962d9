# Survey of the start layout for the spare plan: logic cells, clock leaves, macros and keep-outs

read_db $::env(SPARES_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(SPARES_SURVEY) w]
proc um {value} { return [format %.2f [expr {double($value) / $::dbu}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

set core [$block getCoreArea]
puts $out "core [box $core]"
foreach row [$block getRows] {
    puts $out "row [$row getName] [box [$row getBBox]] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [box [$blockage getBBox]] [$blockage isSoft]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Cells
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        puts $out "macro [$inst getName] [box $box] [um $margin]"
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
        if {[regexp {^sg13g2_fill} $name]} {
            puts $out "fill [$inst getName] $name [box $box] [$inst getOrient]"
        }
        continue
    }
    puts $out "cell [$inst getName] $name [box $box]"
}

# Clock leaves: buffer-driven clock nets with flop loads, their group and whether a gate is above
# Clock gates also have a CLK pin, so flops are counted by their cell. The chains' head and tail
# flops stand by the scan ports, fed from far away, so they are not counted as flops that a spare
# could go ahead of.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} { continue }
    set sinks 0
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        incr sinks
        set sink [$iterm getInst]
        if {[regexp {dfrbpq} [[$sink getMaster] getName]] && ![regexp {^scan_(head|tail)_} [$sink getName]]} {
            incr flops
        }
    }
    if {$flops == 0} { continue }
    set root $net
    set gate none
    set source none
    while {1} {
        set up [driver_of $root]
        if {$up eq ""} { set source [$root getName]; break }
        set inst [$up getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            set root [[$inst findITerm A] getNet]
            continue
        }
        if {[regexp {slgcp|lgcp} $master] && $gate eq "none"} {
            set gate [$inst getName]
            set root [[$inst findITerm CLK] getNet]
            continue
        }
        set source [$inst getName]
        break
    }
    set b [[$driver getInst] getBBox]
    puts $out "leaf [$net getName] [[$driver getInst] getName] [um [expr {([$b xMin] + [$b xMax]) / 2}]]\
        [um [expr {([$b yMin] + [$b yMax]) / 2}]] $sinks $flops $gate $source"
}
close $out
