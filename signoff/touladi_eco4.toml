# touladi with ECO 4: the FSK presence, the comb cancellers' stop flush, the timing lock qualified by the carrier lock and the whole snapshot record, on the ECO 3 layout, made on all layers
include = "signoff/touladi.limits.toml"
design = "eco/eco4_design.json"
patience = 3

[vars]
synth_dir = "build/eco4/synth"
final_dir = "build/eco4/final"

[files]
synth = "$synth_dir/touladi.v"
def = "$final_dir/touladi.def"
gds = "$final_dir/touladi.gds"

# Pad views at each corner
# The extra rules run on one core each and take most of an hour at this die size; a release
# leaves them out above 10,000 cells too
[decks]
extra_rules = false

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/touladi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/touladi_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/touladi_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the RTL ties scan_out low and leaves scan_in to the stitching"

# The SPI frame flop is clocked by spi_cs_n falling, which comes at least half an
# SCK period before the first SCK edge of a frame
[[timing.clock]]
name = "spi_frame"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]


# The kit's views with the pad ring added: the I/O cells and the bond pads outside them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Crossings in functional mode

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_clocks.u_sync_core.*", "u_core.u_clocks.u_sync_adc.*"]
reason = "the chip reset is asserted at once and released through a two-flop synchroniser in the core and ADC domains"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.u_clocks.frame_open"]
reason = "the SPI clock runs only inside frames, and no frame may start while rst_n is low or within 200 ns after it rises, so the release of the SPI flops never meets an SCK or frame edge"

[[crossing]]
scheme = "synchroniser"
from = ["strap_mains60", "strap_fsk"]
reason = "static strap pins, read through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc.framing_error_toggle", "u_core.u_spi.request", "u_core.u_regs.acknowledge"]
reason = "toggles that change once per event, each followed by a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage"]
reason = "a FIFO word is read only after the write pointer that covers it has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_address", "u_core.u_spi.request_read", "u_core.u_spi.request_data"]
reason = "held by the SPI side until the next frame's header, and copied only after the request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_spi.miso_shift"]
reason = "held by the register file, and loaded into MISO only when the synchronised acknowledge matches the request"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_clocks.frame_open", "spi_cs_n"]
reason = "the SPI frame reset: it is released by spi_cs_n falling with SCK low, at least half an SCK period before the first SCK edge, which recovery timing checks"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["scan_head_*"]
reason = "the head flops of clock groups 1 and 2 feed only the scan input of their chain's first flop, which scan_en turns away outside shift"

# Crossings in the test modes

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "adc_data", "adc_frame", "spi_mosi", "strap_mains60", "strap_fsk"]
reason = "in the test modes the flops' resets come straight from rst_n, and the tester holds rst_n and every functional input steady while the test clock runs"

# Board load on the output pads: 10 pF, within the pad's tables (they reach 15 pF)
# but over the limits its Liberty states
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_stat_carrier_lock/pad", "u_pad_stat_timing_lock/pad", "u_pad_stat_data_ready/pad",
        "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load on every output lies inside the output pad's delay tables, which reach 15 pF, but above the capacitance and slew limits of its Liberty"

# Staggered scan clocks
[[timing.offset]]
name = ["scan_head_*", "scan_tail_*"]
reason = "in shift the stagger delay lines clock the three groups D apart, so every chain's head and tail register lies up to D from the mean clock arrival over all registers; the heads of groups 1 and 2 take their scan inputs through copies of those lines, and the tails all run on group 0"

# Mutants
[[mutants.keep]]
module = "clock_delay"
reason = "its delays are its function, and the stagger delay lines act only in the test modes, which the scan shift simulation covers"

[[mutants.keep]]
module = "clock_mux"
reason = "a kit mux cell whose second input, the test clock or the delayed scan data, is selected only in the test modes, which the scan shift simulation covers"

# Registers that synthesis joined
# The SRAM enables of the three MRC histories come from registers that are equal from reset on,
# and synthesis drives the X and Z macros from the Y registers
[[retimed]]
registers = ["u_core.u_mrc.port_enable[0]", "u_core.u_mrc.port_enable[2]", "u_core.u_mrc.port_write[0]", "u_core.u_mrc.port_write[2]"]
reason = "synthesis drives the X and Z history SRAM enables from the Y axis registers, which are equal to those of X and Z from reset on, so from a random start the macro inputs differ; the equivalence checker proves the stitched netlist equal to the RTL"


# ECO 4 starts from ECO 3's final layout and is made on all layers: its netlist difference with
# ECO 3 needs far more cells than the free spares in reach give. Every cell of ECO 3's layout keeps
# its place and size, unused spares with their ties among them. The except list is written by
# scripts/eco1_except.py (make eco4-except, from build/eco3/final/touladi.def and the stage's
# removed_cells.txt, patch.txt and added_cells.txt), in lines of 100 characters, and is written
# again whenever the patch changes, ahead of the closing round, whose sign-off run reads this file.
[frozen]
start = "build/eco3/final/touladi.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Removed cells
    "_2474*", "eco3_1013", "eco3_1021", "eco3_1022", "eco3_1023", "eco3_1024", "eco3_10241*",
    "eco3_10242*", "eco3_10243*", "eco3_10244*", "eco3_10245*", "eco3_10246*", "eco3_10247*",
    "eco3_10248*", "eco3_10249*", "eco3_1025", "eco3_10250*", "eco3_10251*", "eco3_1026",
    "eco3_10264*", "eco3_10267*", "eco3_1027", "eco3_1028", "eco3_10285*", "eco3_1029",
    "eco3_10340*", "eco3_1036", "eco3_1037", "eco3_1038", "eco3_1039", "eco3_1040", "eco3_1041",
    "eco3_1042", "eco3_1044", "eco3_10461*", "eco3_10468*", "eco3_10469*", "eco3_10470*",
    "eco3_10546*", "eco3_10547*", "eco3_10548*", "eco3_10549*", "eco3_10563*", "eco3_10564*",
    "eco3_10565*", "eco3_106", "eco3_10621*", "eco3_10622*", "eco3_10623*", "eco3_10624*",
    "eco3_1066", "eco3_10675*", "eco3_10693*", "eco3_107", "eco3_10769*", "eco3_1078", "eco3_108",
    "eco3_10886*", "eco3_10887*", "eco3_10891*", "eco3_10893*", "eco3_10896*", "eco3_10897*",
    "eco3_10899*", "eco3_109", "eco3_10900*", "eco3_10901*", "eco3_10904*", "eco3_10905*",
    "eco3_10906*", "eco3_10907*", "eco3_10908*", "eco3_10909*", "eco3_10910*", "eco3_10911*",
    "eco3_10912*", "eco3_10913*", "eco3_10914*", "eco3_10916*", "eco3_10917*", "eco3_10919*",
    "eco3_10923*", "eco3_10926*", "eco3_10927*", "eco3_10928*", "eco3_10929*", "eco3_10934*",
    "eco3_10935*", "eco3_10962*", "eco3_10963*", "eco3_10964*", "eco3_10965*", "eco3_10966*",
    "eco3_10967*", "eco3_10968*", "eco3_10969*", "eco3_10970*", "eco3_10971*", "eco3_10972*",
    "eco3_10973*", "eco3_10974*", "eco3_10975*", "eco3_10976*", "eco3_10977*", "eco3_10978*",
    "eco3_10979*", "eco3_10980*", "eco3_10981*", "eco3_10982*", "eco3_10983*", "eco3_10984*",
    "eco3_10985*", "eco3_10986*", "eco3_10987*", "eco3_10988*", "eco3_10989*", "eco3_10990*",
    "eco3_10991*", "eco3_10992*", "eco3_10993*", "eco3_110", "eco3_11087*", "eco3_111",
    "eco3_11195*", "eco3_11197*", "eco3_11198*", "eco3_112", "eco3_11202*", "eco3_11239*",
    "eco3_11241*", "eco3_1126", "eco3_11264*", "eco3_113", "eco3_11339*", "eco3_11386*",
    "eco3_11387*", "eco3_114", "eco3_11404*", "eco3_11405*", "eco3_11406*", "eco3_11407*",
    "eco3_11408*", "eco3_11409*", "eco3_11410*", "eco3_11411*", "eco3_11412*", "eco3_11413*",
    "eco3_11414*", "eco3_11415*", "eco3_11416*", "eco3_11417*", "eco3_11418*", "eco3_11419*",
    "eco3_11420*", "eco3_11421*", "eco3_11422*", "eco3_11423*", "eco3_11424*", "eco3_11425*",
    "eco3_11426*", "eco3_11427*", "eco3_11428*", "eco3_11429*", "eco3_11430*", "eco3_11431*",
    "eco3_11432*", "eco3_11433*", "eco3_11434*", "eco3_11435*", "eco3_11436*", "eco3_11437*",
    "eco3_11438*", "eco3_11439*", "eco3_11440*", "eco3_11441*", "eco3_11442*", "eco3_11443*",
    "eco3_11444*", "eco3_11445*", "eco3_11446*", "eco3_11447*", "eco3_11448*", "eco3_11449*",
    "eco3_11450*", "eco3_11451*", "eco3_11452*", "eco3_11453*", "eco3_11454*", "eco3_11455*",
    "eco3_11456*", "eco3_11457*", "eco3_11458*", "eco3_11459*", "eco3_11460*", "eco3_11461*",
    "eco3_11462*", "eco3_11463*", "eco3_11464*", "eco3_11465*", "eco3_11466*", "eco3_11467*",
    "eco3_11468*", "eco3_11469*", "eco3_11470*", "eco3_115", "eco3_11511*", "eco3_11517*",
    "eco3_11518*", "eco3_11594*", "eco3_11609*", "eco3_11659*", "eco3_11663*", "eco3_11681*",
    "eco3_11690*", "eco3_11698*", "eco3_11748*", "eco3_118", "eco3_11838*", "eco3_11839*",
    "eco3_11840*", "eco3_11841*", "eco3_11842*", "eco3_11843*", "eco3_11844*", "eco3_11845*",
    "eco3_11846*", "eco3_11847*", "eco3_11848*", "eco3_11849*", "eco3_11850*", "eco3_11851*",
    "eco3_11852*", "eco3_11853*", "eco3_11854*", "eco3_11855*", "eco3_11856*", "eco3_11857*",
    "eco3_11858*", "eco3_11859*", "eco3_11860*", "eco3_11861*", "eco3_11862*", "eco3_11863*",
    "eco3_11864*", "eco3_11865*", "eco3_11866*", "eco3_11867*", "eco3_11868*", "eco3_11869*",
    "eco3_11870*", "eco3_11871*", "eco3_11872*", "eco3_11873*", "eco3_11874*", "eco3_11875*",
    "eco3_11876*", "eco3_11877*", "eco3_11878*", "eco3_11879*", "eco3_11919*", "eco3_11926*",
    "eco3_11988*", "eco3_11999*", "eco3_12043*", "eco3_12137*", "eco3_12149*", "eco3_12150*",
    "eco3_12151*", "eco3_12152*", "eco3_12153*", "eco3_12154*", "eco3_12155*", "eco3_12156*",
    "eco3_12157*", "eco3_12158*", "eco3_12159*", "eco3_12160*", "eco3_12161*", "eco3_12162*",
    "eco3_12163*", "eco3_12164*", "eco3_12165*", "eco3_12166*", "eco3_12167*", "eco3_12168*",
    "eco3_12169*", "eco3_12170*", "eco3_12171*", "eco3_12172*", "eco3_12173*", "eco3_12174*",
    "eco3_12175*", "eco3_12176*", "eco3_12177*", "eco3_12178*", "eco3_12179*", "eco3_12180*",
    "eco3_12181*", "eco3_12182*", "eco3_12183*", "eco3_12190*", "eco3_12242*", "eco3_12276*",
    "eco3_12289*", "eco3_12310*", "eco3_12315*", "eco3_12419*", "eco3_12421*", "eco3_12430*",
    "eco3_12431*", "eco3_12432*", "eco3_12433*", "eco3_12434*", "eco3_12435*", "eco3_12436*",
    "eco3_12437*", "eco3_12438*", "eco3_12439*", "eco3_12440*", "eco3_12441*", "eco3_12442*",
    "eco3_12443*", "eco3_12444*", "eco3_12445*", "eco3_12446*", "eco3_12447*", "eco3_12448*",
    "eco3_12449*", "eco3_12450*", "eco3_12451*", "eco3_12452*", "eco3_12453*", "eco3_12454*",
    "eco3_12455*", "eco3_12456*", "eco3_12457*", "eco3_12458*", "eco3_12459*", "eco3_12460*",
    "eco3_12461*", "eco3_12462*", "eco3_12463*", "eco3_12464*", "eco3_12465*", "eco3_12466*",
    "eco3_12467*", "eco3_12468*", "eco3_12469*", "eco3_12470*", "eco3_12471*", "eco3_12472*",
    "eco3_12473*", "eco3_12474*", "eco3_12475*", "eco3_12476*", "eco3_12477*", "eco3_12478*",
    "eco3_12479*", "eco3_12480*", "eco3_12481*", "eco3_12482*", "eco3_12483*", "eco3_12484*",
    "eco3_12485*", "eco3_12565*", "eco3_12566*", "eco3_1257", "eco3_12609*", "eco3_1261",
    "eco3_1262", "eco3_12657*", "eco3_12658*", "eco3_1269", "eco3_1270", "eco3_1271", "eco3_1272",
    "eco3_1273", "eco3_1274", "eco3_12741*", "eco3_1275", "eco3_12906*", "eco3_12910*",
    "eco3_12911*", "eco3_12912*", "eco3_12913*", "eco3_12914*", "eco3_12915*", "eco3_12916*",
    "eco3_12917*", "eco3_12918*", "eco3_12919*", "eco3_12920*", "eco3_12921*", "eco3_12922*",
    "eco3_12923*", "eco3_12924*", "eco3_12925*", "eco3_12926*", "eco3_12927*", "eco3_12928*",
    "eco3_12929*", "eco3_12930*", "eco3_12931*", "eco3_12932*", "eco3_12933*", "eco3_12934*",
    "eco3_12935*", "eco3_12936*", "eco3_12937*", "eco3_12938*", "eco3_12939*", "eco3_12940*",
    "eco3_12941*", "eco3_12942*", "eco3_12943*", "eco3_12944*", "eco3_12945*", "eco3_12946*",
    "eco3_12947*", "eco3_12948*", "eco3_12949*", "eco3_12950*", "eco3_12951*", "eco3_12952*",
    "eco3_12953*", "eco3_12954*", "eco3_12955*", "eco3_12956*", "eco3_12957*", "eco3_12958*",
    "eco3_12959*", "eco3_12960*", "eco3_12961*", "eco3_12962*", "eco3_12963*", "eco3_12964*",
    "eco3_12965*", "eco3_12966*", "eco3_12967*", "eco3_12968*", "eco3_12971*", "eco3_12972*",
    "eco3_13001*", "eco3_13002*", "eco3_13009*", "eco3_13017*", "eco3_13018*", "eco3_13030*",
    "eco3_13033*", "eco3_13051*", "eco3_13054*", "eco3_13060*", "eco3_13066*", "eco3_13104*",
    "eco3_13185*", "eco3_13186*", "eco3_13203*", "eco3_13204*", "eco3_13205*", "eco3_13206*",
    "eco3_13207*", "eco3_13208*", "eco3_13209*", "eco3_13210*", "eco3_13211*", "eco3_13212*",
    "eco3_13240*", "eco3_13250*", "eco3_13298*", "eco3_13313*", "eco3_13328*", "eco3_1334",
    "eco3_13384*", "eco3_13396*", "eco3_13397*", "eco3_13398*", "eco3_13399*", "eco3_13400*",
    "eco3_13401*", "eco3_13402*", "eco3_13403*", "eco3_13404*", "eco3_13405*", "eco3_13406*",
    "eco3_13407*", "eco3_13408*", "eco3_13409*", "eco3_13410*", "eco3_13411*", "eco3_13412*",
    "eco3_13413*", "eco3_13513*", "eco3_13541*", "eco3_13553*", "eco3_13554*", "eco3_13555*",
    "eco3_13597*", "eco3_13607*", "eco3_13706*", "eco3_13707*", "eco3_13708*", "eco3_13709*",
    "eco3_13710*", "eco3_13711*", "eco3_13712*", "eco3_13713*", "eco3_13714*", "eco3_13909*",
    "eco3_13942*", "eco3_14006*", "eco3_14007*", "eco3_14008*", "eco3_14010*", "eco3_14011*",
    "eco3_14012*", "eco3_14013*", "eco3_14014*", "eco3_14015*", "eco3_14016*", "eco3_14017*",
    "eco3_14018*", "eco3_14019*", "eco3_14020*", "eco3_14021*", "eco3_14022*", "eco3_14023*",
    "eco3_14024*", "eco3_14025*", "eco3_14026*", "eco3_14183*", "eco3_14218*", "eco3_14257*",
    "eco3_14258*", "eco3_14259*", "eco3_14260*", "eco3_14261*", "eco3_14262*", "eco3_14263*",
    "eco3_14264*", "eco3_14265*", "eco3_14266*", "eco3_14267*", "eco3_14268*", "eco3_14290*",
    "eco3_14335*", "eco3_14336*", "eco3_14337*", "eco3_14338*", "eco3_14339*", "eco3_14371*",
    "eco3_14423*", "eco3_14436*", "eco3_14482*", "eco3_14485*", "eco3_14487*", "eco3_14488*",
    "eco3_14489*", "eco3_14490*", "eco3_14492*", "eco3_14495*", "eco3_14496*", "eco3_14497*",
    "eco3_14498*", "eco3_14499*", "eco3_14500*", "eco3_14501*", "eco3_14502*", "eco3_14503*",
    "eco3_14504*", "eco3_14505*", "eco3_14506*", "eco3_14507*", "eco3_14508*", "eco3_14509*",
    "eco3_14510*", "eco3_14511*", "eco3_14512*", "eco3_14513*", "eco3_14514*", "eco3_14515*",
    "eco3_14516*", "eco3_14517*", "eco3_14518*", "eco3_14519*", "eco3_14520*", "eco3_14521*",
    "eco3_14522*", "eco3_14523*", "eco3_14524*", "eco3_14571*", "eco3_14573*", "eco3_14575*",
    "eco3_14584*", "eco3_14585*", "eco3_14593*", "eco3_14614*", "eco3_14626*", "eco3_14627*",
    "eco3_14628*", "eco3_14632*", "eco3_14633*", "eco3_14634*", "eco3_14637*", "eco3_14649*",
    "eco3_14657*", "eco3_1470", "eco3_14709*", "eco3_14710*", "eco3_14711*", "eco3_14712*",
    "eco3_14713*", "eco3_14714*", "eco3_14715*", "eco3_14716*", "eco3_14717*", "eco3_14718*",
    "eco3_14719*", "eco3_14720*", "eco3_14721*", "eco3_14722*", "eco3_14723*", "eco3_14893*",
    "eco3_14894*", "eco3_1514", "eco3_1515", "eco3_1516", "eco3_1517", "eco3_1518", "eco3_1519",
    "eco3_1520", "eco3_1521", "eco3_1522", "eco3_1523", "eco3_1524", "eco3_1525", "eco3_1526",
    "eco3_1527", "eco3_1528", "eco3_1530", "eco3_1780*", "eco3_1781*", "eco3_1782*", "eco3_1786*",
    "eco3_1788*", "eco3_1789*", "eco3_1790*", "eco3_1791*", "eco3_1792*", "eco3_1793*",
    "eco3_1794*", "eco3_1795*", "eco3_1796*", "eco3_1797*", "eco3_1798*", "eco3_1799*",
    "eco3_1800*", "eco3_1801*", "eco3_1802*", "eco3_1803*", "eco3_1804*", "eco3_1805*",
    "eco3_1806*", "eco3_1807*", "eco3_1808*", "eco3_1809*", "eco3_1810*", "eco3_1811*",
    "eco3_1812*", "eco3_1813*", "eco3_1814*", "eco3_1815*", "eco3_1816*", "eco3_1817*",
    "eco3_1818*", "eco3_1819*", "eco3_1820*", "eco3_1821*", "eco3_1822*", "eco3_1823*",
    "eco3_1824*", "eco3_1825*", "eco3_1826*", "eco3_1827*", "eco3_1828*", "eco3_1829*",
    "eco3_1830*", "eco3_1831*", "eco3_1832*", "eco3_1833*", "eco3_1834*", "eco3_1835*",
    "eco3_1836*", "eco3_1837*", "eco3_1838*", "eco3_1839*", "eco3_1840*", "eco3_1841*",
    "eco3_1842*", "eco3_1843*", "eco3_1844*", "eco3_1845*", "eco3_1846*", "eco3_1847*",
    "eco3_1848*", "eco3_1849*", "eco3_1851*", "eco3_1852*", "eco3_1853*", "eco3_1854*",
    "eco3_1856*", "eco3_2174*", "eco3_2175*", "eco3_2176*", "eco3_2177*", "eco3_2178*",
    "eco3_2179*", "eco3_2180*", "eco3_2181*", "eco3_2182*", "eco3_2183*", "eco3_2184*",
    "eco3_2185*", "eco3_2186*", "eco3_2187*", "eco3_2188*", "eco3_2189*", "eco3_2190*",
    "eco3_2191*", "eco3_2192*", "eco3_2193*", "eco3_2194*", "eco3_2201*", "eco3_2202*",
    "eco3_2203*", "eco3_2204*", "eco3_2207*", "eco3_2208*", "eco3_2209*", "eco3_2210*",
    "eco3_2211*", "eco3_2212*", "eco3_2213*", "eco3_2214*", "eco3_2215*", "eco3_2466*",
    "eco3_2467*", "eco3_2468*", "eco3_2469*", "eco3_247*", "eco3_2480*", "eco3_2481*", "eco3_2482*",
    "eco3_2483*", "eco3_2484*", "eco3_2485*", "eco3_2486*", "eco3_2487*", "eco3_2488*",
    "eco3_2489*", "eco3_2490*", "eco3_2491*", "eco3_2492*", "eco3_2493*", "eco3_2494*",
    "eco3_2495*", "eco3_2496*", "eco3_2497*", "eco3_2498*", "eco3_2499*", "eco3_2500*",
    "eco3_2501*", "eco3_2502*", "eco3_2503*", "eco3_2504*", "eco3_2505*", "eco3_2506*",
    "eco3_2507*", "eco3_2508*", "eco3_2509*", "eco3_251*", "eco3_2520*", "eco3_2521*", "eco3_2522*",
    "eco3_2523*", "eco3_2524*", "eco3_2525*", "eco3_2526*", "eco3_2527*", "eco3_2528*",
    "eco3_2529*", "eco3_253*", "eco3_2540*", "eco3_2541*", "eco3_2764*", "eco3_2765*", "eco3_2766*",
    "eco3_2767*", "eco3_2768*", "eco3_2769*", "eco3_2770*", "eco3_2771*", "eco3_2772*",
    "eco3_2773*", "eco3_2774*", "eco3_2775*", "eco3_2776*", "eco3_2777*", "eco3_2778*",
    "eco3_2779*", "eco3_2780*", "eco3_2782*", "eco3_2783*", "eco3_2784*", "eco3_2785*",
    "eco3_2786*", "eco3_2787*", "eco3_2788*", "eco3_2789*", "eco3_2790*", "eco3_2791*",
    "eco3_2792*", "eco3_2793*", "eco3_2794*", "eco3_2795*", "eco3_2796*", "eco3_2797*",
    "eco3_2798*", "eco3_2799*", "eco3_2800*", "eco3_2801*", "eco3_2802*", "eco3_2803*",
    "eco3_2804*", "eco3_2805*", "eco3_2806*", "eco3_2807*", "eco3_2808*", "eco3_2809*",
    "eco3_2810*", "eco3_2811*", "eco3_2812*", "eco3_2813*", "eco3_2814*", "eco3_2815*",
    "eco3_2816*", "eco3_2817*", "eco3_3026*", "eco3_3027*", "eco3_3028*", "eco3_3029*",
    "eco3_3030*", "eco3_3031*", "eco3_3032*", "eco3_3033*", "eco3_3034*", "eco3_3035*",
    "eco3_3036*", "eco3_3037*", "eco3_3038*", "eco3_3039*", "eco3_3040*", "eco3_3041*",
    "eco3_3042*", "eco3_3043*", "eco3_3044*", "eco3_3045*", "eco3_3047*", "eco3_3048*",
    "eco3_3049*", "eco3_3050*", "eco3_3051*", "eco3_3052*", "eco3_3053*", "eco3_3054*",
    "eco3_3058*", "eco3_3077*", "eco3_3078*", "eco3_3079*", "eco3_3082*", "eco3_3084*",
    "eco3_3085*", "eco3_3086*", "eco3_3087*", "eco3_3248*", "eco3_3255*", "eco3_3256*",
    "eco3_3257*", "eco3_3258*", "eco3_3259*", "eco3_3260*", "eco3_3261*", "eco3_3262*",
    "eco3_3263*", "eco3_3264*", "eco3_3265*", "eco3_3266*", "eco3_3267*", "eco3_3268*",
    "eco3_3269*", "eco3_3270*", "eco3_3271*", "eco3_3272*", "eco3_3273*", "eco3_3274*",
    "eco3_3275*", "eco3_3279*", "eco3_3281*", "eco3_3282*", "eco3_3295*", "eco3_3296*",
    "eco3_3318*", "eco3_3319*", "eco3_3320*", "eco3_3321*", "eco3_3322*", "eco3_3323*",
    "eco3_3324*", "eco3_3325*", "eco3_3326*", "eco3_3360*", "eco3_3370*", "eco3_3504*",
    "eco3_3587*", "eco3_3588*", "eco3_3589*", "eco3_3590*", "eco3_3594*", "eco3_3597*",
    "eco3_3617*", "eco3_3618*", "eco3_3619*", "eco3_3621*", "eco3_3622*", "eco3_3623*",
    "eco3_3624*", "eco3_3625*", "eco3_3626*", "eco3_3627*", "eco3_3628*", "eco3_3629*",
    "eco3_3630*", "eco3_3631*", "eco3_3632*", "eco3_3633*", "eco3_3634*", "eco3_3635*",
    "eco3_3636*", "eco3_3637*", "eco3_3638*", "eco3_364", "eco3_3649*", "eco3_365", "eco3_3654*",
    "eco3_3661*", "eco3_3662*", "eco3_3664*", "eco3_3665*", "eco3_3666*", "eco3_3667*",
    "eco3_3668*", "eco3_369", "eco3_3702*", "eco3_3703*", "eco3_3704*", "eco3_3705*", "eco3_3706*",
    "eco3_3883*", "eco3_3886*", "eco3_3890*", "eco3_3891*", "eco3_4065*", "eco3_4066*",
    "eco3_4067*", "eco3_4068*", "eco3_4069*", "eco3_4070*", "eco3_4071*", "eco3_4072*",
    "eco3_4073*", "eco3_4074*", "eco3_4075*", "eco3_4076*", "eco3_4077*", "eco3_4078*",
    "eco3_4079*", "eco3_4080*", "eco3_4081*", "eco3_4082*", "eco3_4083*", "eco3_4084*",
    "eco3_4085*", "eco3_4096*", "eco3_4135*", "eco3_4136*", "eco3_4138*", "eco3_4144*",
    "eco3_4145*", "eco3_4146*", "eco3_4147*", "eco3_4148*", "eco3_4149*", "eco3_4150*",
    "eco3_4151*", "eco3_4152*", "eco3_4153*", "eco3_4154*", "eco3_4155*", "eco3_4156*",
    "eco3_4157*", "eco3_4158*", "eco3_4159*", "eco3_416*", "eco3_4170*", "eco3_4171*", "eco3_4172*",
    "eco3_4173*", "eco3_4174*", "eco3_4175*", "eco3_4176*", "eco3_4177*", "eco3_4178*",
    "eco3_4179*", "eco3_4180*", "eco3_4181*", "eco3_4182*", "eco3_4183*", "eco3_4184*",
    "eco3_4185*", "eco3_4186*", "eco3_4187*", "eco3_4188*", "eco3_4189*", "eco3_4190*",
    "eco3_4191*", "eco3_4192*", "eco3_4193*", "eco3_4194*", "eco3_4195*", "eco3_4196*",
    "eco3_4197*", "eco3_4198*", "eco3_4199*", "eco3_4200*", "eco3_4201*", "eco3_4202*",
    "eco3_4203*", "eco3_4211*", "eco3_4213*", "eco3_4214*", "eco3_4215*", "eco3_4227*",
    "eco3_4228*", "eco3_4229*", "eco3_4307*", "eco3_4384*", "eco3_4422*", "eco3_4423*",
    "eco3_4424*", "eco3_4464*", "eco3_4465*", "eco3_4469*", "eco3_4470*", "eco3_4471*",
    "eco3_4472*", "eco3_4482*", "eco3_4484*", "eco3_4485*", "eco3_4486*", "eco3_4487*",
    "eco3_4488*", "eco3_4489*", "eco3_4490*", "eco3_4491*", "eco3_4492*", "eco3_4493*",
    "eco3_4494*", "eco3_4495*", "eco3_4496*", "eco3_4497*", "eco3_4503*", "eco3_4510*",
    "eco3_4516*", "eco3_4527*", "eco3_4533*", "eco3_492", "eco3_5148*", "eco3_5149*", "eco3_5168*",
    "eco3_5182*", "eco3_5193*", "eco3_5194*", "eco3_5195*", "eco3_5196*", "eco3_5197*",
    "eco3_5198*", "eco3_5199*", "eco3_5200*", "eco3_5202*", "eco3_5338*", "eco3_5339*",
    "eco3_5341*", "eco3_5344*", "eco3_5347*", "eco3_5348*", "eco3_5349*", "eco3_5350*",
    "eco3_5353*", "eco3_5356*", "eco3_5357*", "eco3_5408*", "eco3_5409*", "eco3_5421*", "eco3_552",
    "eco3_553", "eco3_5588*", "eco3_5629*", "eco3_5668*", "eco3_5675*", "eco3_5714*", "eco3_5719*",
    "eco3_5840*", "eco3_5841*", "eco3_5842*", "eco3_5846*", "eco3_5847*", "eco3_5848*",
    "eco3_5849*", "eco3_5850*", "eco3_5851*", "eco3_5852*", "eco3_5853*", "eco3_5854*",
    "eco3_5855*", "eco3_5856*", "eco3_5857*", "eco3_5858*", "eco3_5859*", "eco3_5860*",
    "eco3_5861*", "eco3_5862*", "eco3_5863*", "eco3_5864*", "eco3_5865*", "eco3_5866*",
    "eco3_5867*", "eco3_5868*", "eco3_5869*", "eco3_5870*", "eco3_5871*", "eco3_5872*",
    "eco3_5873*", "eco3_5874*", "eco3_5875*", "eco3_5876*", "eco3_5877*", "eco3_5878*",
    "eco3_5879*", "eco3_5880*", "eco3_5881*", "eco3_5882*", "eco3_5883*", "eco3_5884*",
    "eco3_5936*", "eco3_603", "eco3_6072*", "eco3_608", "eco3_612", "eco3_6271*", "eco3_6279*",
    "eco3_6280*", "eco3_63", "eco3_6779*", "eco3_6780*", "eco3_6781*", "eco3_6782*", "eco3_6799*",
    "eco3_6800*", "eco3_6801*", "eco3_6802*", "eco3_6803*", "eco3_6804*", "eco3_6805*",
    "eco3_6807*", "eco3_6809*", "eco3_6812*", "eco3_6862*", "eco3_6863*", "eco3_6887*",
    "eco3_6899*", "eco3_6983*", "eco3_6984*", "eco3_6985*", "eco3_6986*", "eco3_6987*",
    "eco3_6988*", "eco3_6989*", "eco3_6990*", "eco3_6991*", "eco3_6992*", "eco3_6993*",
    "eco3_6994*", "eco3_6995*", "eco3_6996*", "eco3_6997*", "eco3_6998*", "eco3_6999*",
    "eco3_7000*", "eco3_7001*", "eco3_7002*", "eco3_7003*", "eco3_7004*", "eco3_7005*",
    "eco3_7006*", "eco3_7007*", "eco3_7008*", "eco3_7009*", "eco3_7010*", "eco3_7011*",
    "eco3_7012*", "eco3_7013*", "eco3_7014*", "eco3_7015*", "eco3_7016*", "eco3_7017*",
    "eco3_7018*", "eco3_7019*", "eco3_7020*", "eco3_7021*", "eco3_7022*", "eco3_7023*",
    "eco3_7024*", "eco3_7025*", "eco3_7026*", "eco3_7027*", "eco3_7028*", "eco3_7029*",
    "eco3_7030*", "eco3_7031*", "eco3_7032*", "eco3_7033*", "eco3_7074*", "eco3_7075*",
    "eco3_7091*", "eco3_7108*", "eco3_7112*", "eco3_7113*", "eco3_7114*", "eco3_7177*",
    "eco3_7302*", "eco3_7303*", "eco3_7304*", "eco3_7305*", "eco3_7306*", "eco3_7307*",
    "eco3_7308*", "eco3_7309*", "eco3_7310*", "eco3_7311*", "eco3_7312*", "eco3_7313*",
    "eco3_7314*", "eco3_7315*", "eco3_7316*", "eco3_7317*", "eco3_7318*", "eco3_7319*",
    "eco3_7320*", "eco3_7321*", "eco3_7322*", "eco3_7323*", "eco3_7324*", "eco3_7325*",
    "eco3_7326*", "eco3_7327*", "eco3_7328*", "eco3_7329*", "eco3_7330*", "eco3_7331*",
    "eco3_7332*", "eco3_7333*", "eco3_7334*", "eco3_7442*", "eco3_7444*", "eco3_7478*",
    "eco3_7485*", "eco3_7489*", "eco3_7490*", "eco3_75", "eco3_7533*", "eco3_757", "eco3_758",
    "eco3_76", "eco3_7601*", "eco3_7602*", "eco3_7603*", "eco3_7606*", "eco3_7619*", "eco3_762*",
    "eco3_763*", "eco3_764*", "eco3_765", "eco3_7650*", "eco3_7651*", "eco3_7652*", "eco3_7653*",
    "eco3_7654*", "eco3_7655*", "eco3_7656*", "eco3_7657*", "eco3_766", "eco3_767", "eco3_7678*",
    "eco3_768", "eco3_7687*", "eco3_769", "eco3_77", "eco3_770", "eco3_771", "eco3_772", "eco3_773",
    "eco3_774", "eco3_775", "eco3_776", "eco3_7765*", "eco3_777", "eco3_778", "eco3_7787*",
    "eco3_779", "eco3_7793*", "eco3_7795*", "eco3_7796*", "eco3_7797*", "eco3_7798*", "eco3_7799*",
    "eco3_78", "eco3_780", "eco3_781", "eco3_782", "eco3_783", "eco3_784", "eco3_7847*", "eco3_785",
    "eco3_786", "eco3_787", "eco3_788", "eco3_7883*", "eco3_789", "eco3_790", "eco3_7901*",
    "eco3_7902*", "eco3_7903*", "eco3_7911*", "eco3_7912*", "eco3_7913*", "eco3_7914*",
    "eco3_7915*", "eco3_7916*", "eco3_7917*", "eco3_7918*", "eco3_7919*", "eco3_7920*",
    "eco3_7921*", "eco3_7922*", "eco3_7923*", "eco3_7924*", "eco3_7925*", "eco3_7926*",
    "eco3_7927*", "eco3_7928*", "eco3_7929*", "eco3_7930*", "eco3_7931*", "eco3_7932*",
    "eco3_7933*", "eco3_7934*", "eco3_7935*", "eco3_7936*", "eco3_7937*", "eco3_7938*",
    "eco3_7939*", "eco3_7940*", "eco3_7941*", "eco3_7942*", "eco3_7943*", "eco3_7944*",
    "eco3_7945*", "eco3_7946*", "eco3_7947*", "eco3_7948*", "eco3_7949*", "eco3_7950*",
    "eco3_7951*", "eco3_7952*", "eco3_7953*", "eco3_7954*", "eco3_7955*", "eco3_7956*",
    "eco3_7957*", "eco3_7958*", "eco3_7959*", "eco3_7960*", "eco3_7961*", "eco3_7962*",
    "eco3_7963*", "eco3_7964*", "eco3_7965*", "eco3_7966*", "eco3_7967*", "eco3_7968*",
    "eco3_7969*", "eco3_7970*", "eco3_7971*", "eco3_7972*", "eco3_7973*", "eco3_7974*",
    "eco3_7975*", "eco3_7976*", "eco3_7977*", "eco3_7978*", "eco3_7979*", "eco3_7980*",
    "eco3_7981*", "eco3_7982*", "eco3_7983*", "eco3_7984*", "eco3_7985*", "eco3_7986*",
    "eco3_7987*", "eco3_7988*", "eco3_7989*", "eco3_7990*", "eco3_7991*", "eco3_7992*",
    "eco3_8083*", "eco3_8087*", "eco3_8095*", "eco3_8096*", "eco3_8097*", "eco3_8098*",
    "eco3_8099*", "eco3_8100*", "eco3_8101*", "eco3_8102*", "eco3_8103*", "eco3_8104*",
    "eco3_8105*", "eco3_8106*", "eco3_8186*", "eco3_8204*", "eco3_8255*", "eco3_8257*",
    "eco3_8258*", "eco3_8259*", "eco3_8260*", "eco3_8261*", "eco3_8262*", "eco3_8263*",
    "eco3_8264*", "eco3_8265*", "eco3_8266*", "eco3_8267*", "eco3_8268*", "eco3_8269*",
    "eco3_8270*", "eco3_8271*", "eco3_8272*", "eco3_8273*", "eco3_8274*", "eco3_8275*",
    "eco3_8276*", "eco3_8277*", "eco3_8305*", "eco3_8328*", "eco3_8332*", "eco3_8349*",
    "eco3_8354*", "eco3_8461*", "eco3_8529*", "eco3_8530*", "eco3_8531*", "eco3_8532*",
    "eco3_8533*", "eco3_8534*", "eco3_8535*", "eco3_8536*", "eco3_8537*", "eco3_8538*",
    "eco3_8539*", "eco3_8540*", "eco3_8541*", "eco3_8542*", "eco3_8543*", "eco3_8544*",
    "eco3_8545*", "eco3_8546*", "eco3_8547*", "eco3_8548*", "eco3_8549*", "eco3_8550*",
    "eco3_8551*", "eco3_8552*", "eco3_8553*", "eco3_8554*", "eco3_8555*", "eco3_8556*",
    "eco3_8557*", "eco3_8558*", "eco3_8559*", "eco3_8560*", "eco3_8561*", "eco3_8562*",
    "eco3_8563*", "eco3_8601*", "eco3_8610*", "eco3_8615*", "eco3_8616*", "eco3_8665*",
    "eco3_8668*", "eco3_8680*", "eco3_8691*", "eco3_87", "eco3_88", "eco3_8810*", "eco3_8811*",
    "eco3_8812*", "eco3_8813*", "eco3_8814*", "eco3_8815*", "eco3_8816*", "eco3_8817*",
    "eco3_8818*", "eco3_8819*", "eco3_8820*", "eco3_8821*", "eco3_8822*", "eco3_8823*",
    "eco3_8824*", "eco3_8949*", "eco3_8952*", "eco3_9110*", "eco3_9111*", "eco3_9112*",
    "eco3_9113*", "eco3_9114*", "eco3_9115*", "eco3_9116*", "eco3_9117*", "eco3_9118*",
    "eco3_9119*", "eco3_9120*", "eco3_9121*", "eco3_9122*", "eco3_9123*", "eco3_9124*",
    "eco3_9125*", "eco3_9126*", "eco3_9127*", "eco3_9128*", "eco3_9129*", "eco3_9201*",
    "eco3_9243*", "eco3_9245*", "eco3_9260*", "eco3_9264*", "eco3_9304*", "eco3_9305*",
    "eco3_9306*", "eco3_9307*", "eco3_9308*", "eco3_9309*", "eco3_9310*", "eco3_9311*",
    "eco3_9314*", "eco3_9438*", "eco3_9478*", "eco3_9505*", "eco3_9525*", "eco3_9526*",
    "eco3_9527*", "eco3_9528*", "eco3_9563*", "eco3_9564*", "eco3_9565*", "eco3_9566*",
    "eco3_9568*", "eco3_9569*", "eco3_9570*", "eco3_9572*", "eco3_9595*", "eco3_965", "eco3_9662*",
    "eco3_9682*", "eco3_9683*", "eco3_9685*", "eco3_9686*", "eco3_9687*", "eco3_9688*",
    "eco3_9689*", "eco3_9690*", "eco3_9691*", "eco3_9692*", "eco3_9693*", "eco3_9694*",
    "eco3_9695*", "eco3_9696*", "eco3_9697*", "eco3_9698*", "eco3_9699*", "eco3_9700*",
    "eco3_9701*", "eco3_9702*", "eco3_9703*", "eco3_9704*", "eco3_9705*", "eco3_9706*",
    "eco3_9707*", "eco3_9708*", "eco3_9709*", "eco3_9710*", "eco3_9711*", "eco3_9712*",
    "eco3_9713*", "eco3_9714*", "eco3_9715*", "eco3_9716*", "eco3_9717*", "eco3_9718*",
    "eco3_9719*", "eco3_9720*", "eco3_9721*", "eco3_9722*", "eco3_9723*", "eco3_9724*",
    "eco3_9807*", "eco3_9809*", "eco3_9810*", "eco3_9812*", "eco3_9822*", "eco3_9824*",
    "eco3_9826*", "eco3_9827*", "eco3_9828*", "eco3_9835*", "eco3_9845*", "eco3_9853*",
    "eco3_9854*", "eco3_9855*", "eco3_9856*", "eco3_9857*", "eco3_9858*", "eco3_9859*",
    "eco3_9860*", "eco3_9861*", "eco3_9862*", "eco3_9863*", "fanout11094*", "fanout11098*",
    "fanout11110*", "fanout11111*", "fanout16237*", "fanout21089*", "fanout21339*", "fanout21398*",
    "fanout21490*", "fanout21499*", "fanout21510*", "fanout21537*", "fanout21538*", "fanout21556*",
    "fanout21557*", "fanout21559*", "fanout21717*", "fanout21722*", "fanout21727*", "hold14563*",
    "hold14567*", "hold14568*", "hold14569*", "hold14570*", "hold14573*", "hold14575*",
    "hold14576*", "hold14578*", "hold15087*", "hold15088*", "hold15093*", "hold15102*",
    "hold15108*", "hold15115*", "hold15116*", "hold15125*", "hold15131*", "hold15132*",
    "hold15137*", "hold15144*", "hold15152*", "hold15154*", "hold15159*", "hold15163*",
    "hold15164*", "hold15167*", "hold15168*", "hold15180*", "hold20836*", "hold20853*",
    "load_slew24012*", "rebuffer11656*", "rebuffer12060*", "rebuffer12073*", "rebuffer12083*",
    "rebuffer12249*", "rebuffer21891*", "rebuffer21892*", "rebuffer21929*", "rebuffer21930*",
    "rebuffer21931*", "rebuffer21932*", "rebuffer21933*", "rebuffer22101*", "rebuffer22102*",
    "rebuffer22103*", "rebuffer22204*", "rebuffer22205*", "rebuffer22206*", "rebuffer22207*",
    "rebuffer22208*", "rebuffer22209*", "rebuffer22210*", "rebuffer22242*", "rebuffer22243*",
    "rebuffer22244*", "rebuffer22245*", "rebuffer22399*", "rebuffer22677*", "rebuffer22678*",
    "rebuffer22679*", "rebuffer22708*", "rebuffer22709*", "rebuffer22710*", "rebuffer22754*",
    "rebuffer22755*", "rebuffer22756*", "rebuffer22757*", "rebuffer22758*", "rebuffer22759*",
    "rebuffer22760*", "rebuffer22761*", "rebuffer22764*", "rebuffer22821*", "rebuffer23412*",
    "rebuffer23426*", "rebuffer23427*", "rebuffer23573*", "rebuffer23574*", "rebuffer23576*",
    "rebuffer23585*", "rebuffer23653*", "rebuffer23686*", "rebuffer23690*", "rebuffer23722*",
    "rebuffer23731*", "rebuffer23817*", "rebuffer23837*", "rebuffer23880*", "rebuffer23888*",
    "rebuffer23889*", "rebuffer23903*", "rebuffer23904*", "rebuffer23912*", "rebuffer23937*",
    "rebuffer23938*", "rebuffer23945*", "rebuffer2680*", "rebuffer2681*", "rebuffer2682*",
    "rebuffer2683*", "rebuffer4592*", "rebuffer4597*", "rebuffer4625*", "rebuffer4626*",
    "rebuffer4627*", "rebuffer4849*", "rebuffer4855*", "rebuffer4856*", "rebuffer5711*",
    "rebuffer5776*", "rebuffer5777*", "rebuffer5778*", "rebuffer6102*", "rebuffer6132*",
    "rebuffer6133*", "rebuffer6204*", "rebuffer6206*", "rebuffer6387*", "rebuffer6388*",
    "rebuffer6392*", "rebuffer6393*", "rebuffer6425*", "rebuffer6426*", "rebuffer6427*",
    "rebuffer6428*", "rebuffer6430*", "rebuffer6431*", "rebuffer6494*", "rebuffer6495*",
    "rebuffer6496*", "rebuffer6497*", "rebuffer6498*", "rebuffer6500*", "rebuffer6502*",
    "rebuffer6645*", "rebuffer9666*", "rebuffer9689*", "spare_095_a21oi_0*", "spare_095_inv_1*",
    "spare_095_nand2_0*", "spare_095_o21ai_0*", "spare_149_inv_1*", "spare_151_a21oi_0*",
    "u_core.u_costas._1143*", "u_core.u_costas._1171*", "u_core.u_costas._1172*",
    "u_core.u_costas._1215*", "u_core.u_costas._1395*", "u_core.u_costas._1396*",
    "u_core.u_costas._1397*", "u_core.u_costas._1398*", "u_core.u_costas._1399*",
    "u_core.u_costas._140*", "u_core.u_costas._141*", "u_core.u_costas._142*",
    "u_core.u_costas._143*", "u_core.u_costas._144*", "u_core.u_costas._145*",
    "u_core.u_costas._1460*", "u_core.u_costas._1461*", "u_core.u_costas._1462*",
    "u_core.u_costas._1518*", "u_core.u_costas._1785*", "u_core.u_costas._1786*",
    "u_core.u_costas._1787*", "u_core.u_costas._1788*", "u_core.u_costas._1789*",
    "u_core.u_costas._179*", "u_core.u_costas._18*", "u_core.u_costas._190*",
    "u_core.u_costas._191*", "u_core.u_costas._192*", "u_core.u_costas._193*",
    "u_core.u_costas._194*", "u_core.u_costas._1950*", "u_core.u_costas._1951*",
    "u_core.u_costas._1952*", "u_core.u_costas._1953*", "u_core.u_costas._203*",
    "u_core.u_costas._204*", "u_core.u_costas._205*", "u_core.u_costas._206*",
    "u_core.u_costas._2070*", "u_core.u_costas._2071*", "u_core.u_costas._2073*",
    "u_core.u_costas._2074*", "u_core.u_costas._2075*", "u_core.u_costas._2076*",
    "u_core.u_costas._2077*", "u_core.u_costas._2097*", "u_core.u_costas._2098*",
    "u_core.u_costas._2099*", "u_core.u_costas._210*", "u_core.u_costas._2110*",
    "u_core.u_costas._2111*", "u_core.u_costas._2112*", "u_core.u_costas._2113*",
    "u_core.u_costas._2116*", "u_core.u_costas._2117*", "u_core.u_costas._2118*",
    "u_core.u_costas._2119*", "u_core.u_costas._212*", "u_core.u_costas._213*",
    "u_core.u_costas._2172*", "u_core.u_costas._2173*", "u_core.u_costas._2174*",
    "u_core.u_costas._2175*", "u_core.u_costas._2176*", "u_core.u_costas._2177*",
    "u_core.u_costas._2178*", "u_core.u_costas._2179*", "u_core.u_costas._2180*",
    "u_core.u_costas._2181*", "u_core.u_costas._2182*", "u_core.u_costas._2183*",
    "u_core.u_costas._2184*", "u_core.u_costas._2185*", "u_core.u_costas._2188*",
    "u_core.u_costas._2189*", "u_core.u_costas._2190*", "u_core.u_costas._2283*",
    "u_core.u_decider._1575*", "u_core.u_decider._1576*", "u_core.u_gardner._06116*",
    "u_core.u_gardner._06781*", "u_core.u_gardner._06876*", "u_core.u_gardner._06877*",
    "u_core.u_gardner._06878*", "u_core.u_gardner._06879*", "u_core.u_gardner._06880*",
    "u_core.u_gardner._06881*", "u_core.u_gardner._06882*", "u_core.u_gardner._06883*",
    "u_core.u_gardner._07064*", "u_core.u_gardner._07317*", "u_core.u_gardner._07318*",
    "u_core.u_gardner._07319*", "u_core.u_gardner._07320*", "u_core.u_gardner._07321*",
    "u_core.u_gardner._07322*", "u_core.u_gardner._07364*", "u_core.u_gardner._07365*",
    "u_core.u_gardner._07366*", "u_core.u_gardner._07795*", "u_core.u_gardner._07796*",
    "u_core.u_gardner._07797*", "u_core.u_gardner._07930*", "u_core.u_gardner._08040*",
    "u_core.u_gardner._08041*", "u_core.u_gardner._08042*", "u_core.u_gardner._08043*",
    "u_core.u_gardner._08044*", "u_core.u_gardner._08045*", "u_core.u_gardner._08094*",
    "u_core.u_gardner._08171*", "u_core.u_gardner._08188*", "u_core.u_gardner._08189*",
    "u_core.u_gardner._0819*", "u_core.u_gardner._08200*", "u_core.u_gardner._08201*",
    "u_core.u_gardner._08202*", "u_core.u_gardner._08203*", "u_core.u_gardner._08204*",
    "u_core.u_gardner._08211*", "u_core.u_gardner._08231*", "u_core.u_gardner._08324*",
    "u_core.u_gardner._08325*", "u_core.u_gardner._08326*", "u_core.u_gardner._08327*",
    "u_core.u_gardner._08328*", "u_core.u_gardner._08329*", "u_core.u_gardner._0833*",
    "u_core.u_gardner._08409*", "u_core.u_gardner._0841*", "u_core.u_gardner._0842*",
    "u_core.u_gardner._0843*", "u_core.u_gardner._0844*", "u_core.u_gardner._0845*",
    "u_core.u_gardner._0846*", "u_core.u_gardner._0847*", "u_core.u_gardner._08480*",
    "u_core.u_gardner._08481*", "u_core.u_gardner._08482*", "u_core.u_gardner._08487*",
    "u_core.u_gardner._08488*", "u_core.u_gardner._08489*", "u_core.u_gardner._08493*",
    "u_core.u_gardner._08494*", "u_core.u_gardner._08498*", "u_core.u_gardner._08536*",
    "u_core.u_gardner._08537*", "u_core.u_gardner._08596*", "u_core.u_gardner._08597*",
    "u_core.u_gardner._08605*", "u_core.u_gardner._08606*", "u_core.u_gardner._08607*",
    "u_core.u_gardner._08608*", "u_core.u_gardner._08609*", "u_core.u_gardner._08610*",
    "u_core.u_gardner._08612*", "u_core.u_gardner._08613*", "u_core.u_gardner._08614*",
    "u_core.u_gardner._08615*", "u_core.u_gardner._08616*", "u_core.u_gardner._08617*",
    "u_core.u_gardner._08618*", "u_core.u_gardner._08619*", "u_core.u_gardner._08620*",
    "u_core.u_gardner._08621*", "u_core.u_gardner._08622*", "u_core.u_gardner._08623*",
    "u_core.u_gardner._08624*", "u_core.u_gardner._08626*", "u_core.u_gardner._08627*",
    "u_core.u_gardner._08628*", "u_core.u_gardner._08660*", "u_core.u_gardner._08661*",
    "u_core.u_gardner._08665*", "u_core.u_gardner._08672*", "u_core.u_gardner._08673*",
    "u_core.u_gardner._08819*", "u_core.u_gardner._0882*", "u_core.u_gardner._08830*",
    "u_core.u_gardner._08831*", "u_core.u_gardner._08832*", "u_core.u_gardner._08833*",
    "u_core.u_gardner._08834*", "u_core.u_gardner._08835*", "u_core.u_gardner._08836*",
    "u_core.u_gardner._08837*", "u_core.u_gardner._08838*", "u_core.u_gardner._08958*",
    "u_core.u_gardner._08959*", "u_core.u_gardner._0896*", "u_core.u_gardner._08974*",
    "u_core.u_gardner._08975*", "u_core.u_gardner._08976*", "u_core.u_gardner._08991*",
    "u_core.u_gardner._08992*", "u_core.u_gardner._08993*", "u_core.u_gardner._08994*",
    "u_core.u_gardner._08995*", "u_core.u_gardner._09002*", "u_core.u_gardner._09003*",
    "u_core.u_gardner._09005*", "u_core.u_gardner._09006*", "u_core.u_gardner._09007*",
    "u_core.u_gardner._09008*", "u_core.u_mixer._2935*", "u_core.u_mixer._4311*",
    "u_core.u_mixer._4776*", "u_core.u_mixer._4777*", "u_core.u_mixer._4778*",
    "u_core.u_mixer._4779*", "u_core.u_mixer._478*", "u_core.u_mixer._479*", "u_core.u_mixer._480*",
    "u_core.u_mixer._481*", "u_core.u_mixer._482*", "u_core.u_mixer._483*", "u_core.u_mixer._484*",
    "u_core.u_mixer._485*", "u_core.u_mixer._486*", "u_core.u_mixer._5281*", "u_core.u_regs._1150*",
    "u_core.u_regs._1284*", "u_core.u_regs._1285*", "u_core.u_regs._1287*", "u_core.u_regs._1288*",
    "u_core.u_regs._1290*", "u_core.u_regs._1291*", "u_core.u_regs._1292*", "u_core.u_regs._1293*",
    "u_core.u_regs._1294*", "u_core.u_regs._1295*", "u_core.u_regs._1302*", "u_core.u_regs._1303*",
    "u_core.u_regs._1305*", "u_core.u_regs._1306*", "u_core.u_regs._1307*", "u_core.u_regs._1357*",
    "u_core.u_regs._1358*", "u_core.u_regs._1459*", "u_core.u_regs._146*", "u_core.u_regs._147*",
    "u_core.u_regs._148*", "u_core.u_regs._149*", "u_core.u_regs._15*", "u_core.u_regs._160*",
    "u_core.u_regs._161*", "u_core.u_regs._162*", "u_core.u_regs._163*", "u_core.u_regs._164*",
    "u_core.u_regs._1650*", "u_core.u_regs._1651*", "u_core.u_regs._1652*", "u_core.u_regs._1653*",
    "u_core.u_regs._1654*", "u_core.u_regs._1655*", "u_core.u_regs._1656*", "u_core.u_regs._1974*",
    "u_core.u_regs._1989*",
    # New registers of the patch
    "u_core.u_comb_x.error_size*", "u_core.u_comb_x.fast*", "u_core.u_comb_x.flush*",
    "u_core.u_comb_x.muted*", "u_core.u_comb_x.slow*", "u_core.u_comb_y.error_size*",
    "u_core.u_comb_y.fast*", "u_core.u_comb_y.flush*", "u_core.u_comb_y.muted*",
    "u_core.u_comb_y.slow*", "u_core.u_comb_z.error_size*", "u_core.u_comb_z.fast*",
    "u_core.u_comb_z.flush*", "u_core.u_comb_z.muted*", "u_core.u_comb_z.slow*",
    "u_core.u_costas.presence*", "u_core.u_gardner.earlier*", "u_core.u_gardner.presence*",
    "u_core.u_regs.capture*",
    # Clock leaf buffers added for new registers
    "eco4*",
]
reason = "ECO 4 adds the comb cancellers' stop flush, the FSK presence measure of the timing loop and its average in the Costas loop, the timing lock's AND with the carrier lock and the snapshot's capture registers. The cells that the patched netlist no longer needs are removed, among them any spare that ECO 3 used whose output the patch leaves unloaded. Each new flop joins a leaf buffer of its unit's gated clock, or takes its clock from a new leaf buffer on that clock where no leaf buffer near it had room under the fanout limit of 8"

# Goals of ECO 4 (specification, ECO 4 on the ECO 3 layout): no cell of the ECO 3 layout moved or
# resized, and cells added and removed at most 25% over the netlist difference that make eco4-count
# writes (build/eco4/eco4_count.txt): 8,656 added (8,146 copied cone cells and 510 new registers)
# and 2,763 removed. The bounds, like the except list above, are written again from that file
# whenever the patch changes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 10820

[[goal]]
figure = "cells_removed"
max = 3454
