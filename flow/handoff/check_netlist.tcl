# Netlist with supply pins, linked against the cells' LEFs

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_DIR)/touladi.pg.v
link_design touladi

# Supply connections of every instance
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
set results [open $::env(RESULTS) w]
puts $results "view\tcorner\tcheck\tvalue"
puts $results "netlist_pg\t-\tinstances\t[llength [$block getInsts]]"
puts $results "netlist_pg\t-\tunconnected supply pins\t$unconnected"
close $results
