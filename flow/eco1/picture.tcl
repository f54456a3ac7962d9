# Picture of the ECO's final layout with the added cells highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set list [open $::env(PICTURE_HIGHLIGHT)]
set count 0
foreach name [split [read $list] \n] {
    if {$name eq ""} {
        continue
    }
    if {[$block findInst $name] ne "NULL"} {
        gui::highlight_inst $name 0
        incr count
    }
}
close $list
puts "Highlighted $count added cells"
# The highlight needs the GUI, whose window is not square offscreen, so the image is cut to the
# die. Signal wiring is hidden so the added cells stand out against the placement.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -width 2400 -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] [file normalize $::env(PICTURE_PNG)]
exit
