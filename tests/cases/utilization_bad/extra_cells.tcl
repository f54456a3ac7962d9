# Ten thousand unplaced buffers, about 400,000 um2 more cell area
set master [[ord::get_db] findMaster sg13g2_buf_8]
for {set index 0} {$index < 10000} {incr index} {
    odb::dbInst_create $block $master "extra_buffer_$index"
}
