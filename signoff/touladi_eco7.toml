# touladi with ECO 7: the ECO 7 copy of the sources laid out by the release's flow, with spare cells in its base layers
include = "signoff/touladi.limits.toml"
design = "eco/eco7_design.json"
patience = 3

[vars]
synth_dir = "build/eco7/synth"
final_dir = "build/eco7/spares/final"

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

# The chip starts from the ECO 7 copy's own layout, made by the release's flow, and keeps its
# ports, pins, outline, placement, clock tree and netlist; only the spare and tie cells, their
# nets and the spare flops' places in the clock leaves and chains are new
[frozen]
start = "build/eco7/final/touladi.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = [
    "spare_*",
    # Flops that now take their scan input from the spare flop just ahead of them in the chain,
    # from build/eco7/spares/flow/chain_followers.txt of the spare stage
    "u_core.u_clocks.u_sync_core.u_second", "u_core.u_fifo.read_binary[3]$_DFFE_PN0P_",
    "u_core.u_regs.framing_seen$_DFF_PN0_"
]
reason = "the spare population of the floorplan specification: spare gates with their inputs tied through the cluster's own tie cells and their outputs open, and spare scan flops on free-running clock leaves with room, each stitched into the chain just ahead of a chained flop on its leaf, which then takes its scan input from the spare"

# Goals of the chip (specification, sections Spare cells and ECO 7 laid out anew): the planned
# spare and tie cells added (build/eco7/spares/plan_summary.txt, 1,507 spares and 487 ties), and
# no cell of the start moved, resized or removed
[[goal]]
figure = "cells_added"
min = 1994
max = 1994

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
