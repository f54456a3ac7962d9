# A spare wired into the logic and left out of the used-spare list: a new spare buffer takes the
# input of the first hold buffer, which the spare then drives, so the spare is in use but would
# be counted as a spare
set master [[ord::get_db] findMaster sg13g2_buf_2]
set spare [odb::dbInst_create $block $master "spare_bad_used_buf"]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set load [$inst findITerm A]
        if {$load ne "NULL" && [$load getNet] ne "NULL"} {
            break
        }
    }
}
set net [$load getNet]
$load disconnect
[$spare findITerm A] connect $net
set output [odb::dbNet_create $block "spare_bad_used_net"]
[$spare findITerm X] connect $output
$load connect $output
puts "edit: spare_bad_used_buf drives [[$load getInst] getName]/A"
