# Three of every four TopMetal1 strap pieces of both rails are removed, which cuts the grid
foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                if {[incr count] % 4} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
}
