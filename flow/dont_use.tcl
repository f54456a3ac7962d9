# Cells that repair and resizing must leave alone

set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
