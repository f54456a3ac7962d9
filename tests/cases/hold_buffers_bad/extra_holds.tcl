# Ten thousand unplaced delay cells under the hold repair's names
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 10000} {incr index} {
    odb::dbInst_create $block $master "hold_extra_$index"
}
