# Every TopMetal1 and TopMetal2 strap is drawn a tenth as wide, which raises the grid's resistance
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
            if {$x2 - $x1 < $y2 - $y1} {
                set middle [expr {($x1 + $x2) / 2}]; set half [expr {($x2 - $x1) / 20}]
                set x1 [expr {$middle - $half}]; set x2 [expr {$middle + $half}]
            } else {
                set middle [expr {($y1 + $y2) / 2}]; set half [expr {($y2 - $y1) / 20}]
                set y1 [expr {$middle - $half}]; set y2 [expr {$middle + $half}]
            }
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        }
    }
}
