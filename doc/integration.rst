Integration notes
=================

touladi is a complete die: a 2,780 um square in IHP SG13G2 with a ring of 64
pads, ten SRAMs and about 60,000 standard cells in an L-shaped core. The board
or package reaches it only at its bond pads. The core runs on one 1.2 V supply
and the pads on a separate I/O supply. Ports, registers and their behaviour
are in the interface specification. Each figure below names the run that made
it, and ``runs/`` keeps the records.

Supplies and pads
-----------------

The core supply VDD and its ground VSS come in through six ``sg13g2_IOPadVdd``
and six ``sg13g2_IOPadVss`` pads, two pairs each on the west and south sides and
one pair each on the north and east sides. These twelve pads feed the core
ring, and the core takes its supply from them alone. The pad ring has its own
supply, brought in by four ``sg13g2_IOPadIOVdd`` and four
``sg13g2_IOPadIOVss`` pads, two pairs on the south side and one pair each on
the north and east sides. The pads abut, so that supply is one net around the
die, named ``IO_CORNER_NORTH_WEST_INST.iovdd_RING`` and ``..iovss_RING`` in
the netlist and the LEF.

.. table:: Supplies

   ======  ========================================  =====  ======================
   Supply  Pins in the netlist and LEF               Pads   Voltage at sign-off
   ======  ========================================  =====  ======================
   core    ``VDD``, ``VSS``                          6 + 6  1.08, 1.20 and 1.32 V
   I/O     ``..iovdd_RING``, ``..iovss_RING``        4 + 4  3.0, 3.3 and 3.6 V
   ======  ========================================  =====  ======================

The voltages are those of the sign-off's slow, typical and fast corners. Every
signal pad is an ``sg13g2_IOPadIn`` or an ``sg13g2_IOPadOut16mA`` and sits on
both supplies. The order of the pads along each side is in the pinout file
and in the floorplan section of the specification.

The static drop of the core grid, fed at the core supply pads, was 0.102%
(1.22 mV on VDD) on the testbench's sustained workload, which draws 5.50 mW
(run s7). At 1.25 times that workload's power the
hand-off maps give 1.38 mV on VDD and 1.34 mV on VSS, and in scan shift at
1.25 times its power, with half the scan flops toggling, 11.58 mV and 10.90 mV
(h7, the hand-off of s7). The limit is 24 mV a rail. The shift figures come
from the layout tool's power, which reads low (see Known limitations).

Board timing
------------

The timing assumes a 10 pF load on every output and a 1.0 ns transition on
every input. Port delays count from the clock's edge at its pad, as the board
sees it.

.. table:: Clocks

   ===========  ===================  =============================  ===================================
   Clock        Pin                  Period                         Note
   ===========  ===================  =============================  ===================================
   ``clk``      core clock pad       8.68 ns (115.2 MHz)            25 ns (40 MHz) in the test modes
   ``adc_clk``  forwarded ADC clock  325.5 ns (3.072 MHz)           asynchronous to ``clk``
   ``spi_sck``  SPI clock            50 ns or longer (20 MHz)       runs only inside a frame
   ===========  ===================  =============================  ===================================

Setup uncertainty is 0.26 ns in operation and 0.75 ns in the test modes, and
hold uncertainty is 0.05 ns, with 5% on-chip variation on cells and wires.
The constraints also define ``spi_frame`` on the output of the SPI frame clock
mux, which ``spi_cs_n`` falling clocks. It times the release of the frame
reset against the first rising edge of ``spi_sck``.

.. table:: Port budgets

   =========================================  ===========  =========================================
   Ports                                      Clock        Budget
   =========================================  ===========  =========================================
   ``adc_data[15:0]``, ``adc_frame``          ``adc_clk``  valid from 130 ns after a rising edge
                                                           to the next rising edge
   ``spi_mosi``, ``spi_cs_n``                 ``spi_sck``  0 to 20 ns after the rising edge
   ``spi_miso``                               ``spi_sck``  launched on the falling edge, valid 10 ns
                                                           before the next rising edge
   ``scan_in[5:0]`` (test modes)              ``clk``      10 ns input delay
   ``scan_out[5:0]`` (test modes)             ``clk``      8.75 ns output delay
   ``stat_*``, ``irq``                        none         levels, at most 20 ns from their flops
   ``strap_mains60``, ``strap_fsk``           none         static while the chip runs
   ``rst_n``                                  none         asynchronous, see below
   =========================================  ===========  =========================================

The status pins and ``irq`` come from flops on ``clk`` and never glitch, so
the host may sample them at any time. The SPI frame rules (chip select to
clock, time between frames) are in the interface specification, SPI frames.

Every mode and corner closed on the ECO 1 layout of release 1.1 (s9, the same
in its release run v8). The worst setup slack is +0.055 ns in the functional
mode at the slow corner, against +1.020 ns on release 1.0's layout (s7), and
the worst hold slack is +0.125 ns in the functional mode at the fast corner
(+0.117 ns in s7).

The setup margin is set by the Y comb canceller's integrating mains loop, which
ECO 1 added. Every endpoint within 0.5 ns of failing (38 at this corner) is the Y
canceller's ``step``, ``phase`` or ``wrapped``, launched from ``settings[4]``
or ``settings[1]``, the bits of the canceller's copy of COMB_CFG that set the
loop's shifts. The worst paths in the sign-off's report of s9:

.. table:: Worst setup paths of the ECO layout, functional mode, slow corner (s9)

   ==========================  ==========================  ===========  =========
   Startpoint (``u_comb_y``)   Endpoint (``u_comb_y``)     Logic cells  Slack
   ==========================  ==========================  ===========  =========
   ``settings[4]``             ``step[15]``                42           +0.055 ns
   ``settings[4]``             ``phase[27]``               41           +0.057 ns
   ``settings[1]``             ``step[6]``                 44           +0.083 ns
   ==========================  ==========================  ===========  =========

On the worst path the 42 cells between the flops were all added by ECO 1, most
of them of drive 1 or 2, and take 7.49 ns of the 8.68 ns period with their
wires. ``settings[4]`` takes its clock from a leaf buffer that arrives late,
0.115 ns after the capture flop's clock once the common path's pessimism is
removed. The rest is the launch flop's 0.38 ns from clock to output, the
capture flop's 0.38 ns of setup and the 0.26 ns of setup uncertainty. Sizing
the new cells up moved them among the held cells of the release and lost time
on the sign-off's extraction (run e3), so the ECO's closing round only adds
buffers on long wires behind the new cells.

Reset
-----

``rst_n`` is the chip reset, active low and asynchronous. It must stay low for
at least 1.3 us, which is four periods of ``adc_clk``, so that the reset
synchronizer of each clock domain sees its clock while the reset is low. After ``rst_n``
rises, the first SPI frame may start 200 ns later, and the signal-path
memories are swept to zero for 512 core cycles (4.4 us) before the first
output set. The register bit CTRL.DSP_RESET resets the signal path alone, and
any length of one core cycle or more is enough. The SPI frame logic is held in
reset while ``spi_cs_n`` is high, which must last at least 50 ns between
frames. The interface specification, Resets, gives what each reset clears.

Modes and test
--------------

Two pins select the mode.

.. table:: Mode pins

   ===========  =============  ===========  ===============================================
   Mode         ``test_mode``  ``scan_en``  Clocks
   ===========  =============  ===========  ===============================================
   operation    0              0            ``clk``, ``adc_clk`` and ``spi_sck``
   shift        1              1            ``clk`` at 40 MHz, three groups staggered
   capture      1              0            ``clk`` at 40 MHz, three groups aligned
   ===========  =============  ===========  ===============================================

In both test modes ``clk`` also clocks the ADC and SPI logic, every flop takes
its reset straight from ``rst_n``, and the SRAMs are disabled. The tester sets
the ADC, SPI and strap inputs while the clock is stopped ahead of a capture,
and strobes ``spi_miso`` after it.

The flops form six chains, two on each of three clock groups. In shift, group
1 is clocked a delay D after group 0 and group 2 a delay 2D after it, where D
is a line of 16 delay cells, 3.9 ns to 9.3 ns depending on the corner. The
scan inputs of groups 1 and 2 pass through a copy of their group's delay, and
every chain ends in a tail flop on group 0, so the tester drives and strobes
every chain against the same edge of ``clk``. The stagger check on r5 found
the groups' edges at least 3.09 ns apart (fast corner) and the skew within a
group at most 0.12 ns.

.. table:: Chains (h1)

   =====  ===============  ================  =====  ======
   Chain  Input            Output            Group  Flops
   =====  ===============  ================  =====  ======
   0      ``scan_in[0]``   ``scan_out[0]``   0      2,096
   1      ``scan_in[1]``   ``scan_out[1]``   0      2,097
   2      ``scan_in[2]``   ``scan_out[2]``   1      2,094
   3      ``scan_in[3]``   ``scan_out[3]``   1      2,094
   4      ``scan_in[4]``   ``scan_out[4]``   2      2,037
   5      ``scan_in[5]``   ``scan_out[5]``   2      2,038
   =====  ===============  ================  =====  ======

The counts include the head and tail flops. After rising edge m, a chain of L
flops shows at its output the bit that its input took at edge m - L + 1.

``test_mode`` and ``scan_en`` may change only while ``clk`` is low, at least
35 ns after its last rising edge, because delayed copies of that edge stay in
the stagger lines for up to about 32 ns. The change must also leave the
``scan_en`` tree 10 ns before the next rising edge. The tester therefore holds
``clk`` low for one extra period around each change, so the two rising edges
on either side are 50 ns apart and the change falls between 35 and 40 ns after
the first. A usual pattern is:

#. ``test_mode`` = 1 and ``scan_en`` = 1, ``rst_n`` high, with ``clk`` held
   low for one extra period around the change of ``scan_en``.
#. Shift in at 40 MHz, ``scan_in`` changing 10 ns after each rising edge,
   for the length of the longest chain.
#. ``scan_en`` = 0 in the same kind of window, then a capture edge.
#. ``scan_en`` = 1 again and shift out, strobing ``scan_out`` 20 ns after each
   rising edge.

The project's scan shift simulation follows this protocol, and it passed on
every chain of the hand-off netlist with the delay cells at 0.25 and 0.6 ns
(h1).

The reserved quarter
--------------------

The north-east quarter of the core box is kept for the coil front end of the
next revision. On r5 it is the box from (1,389.6, 1,387.3) to (2,417.8,
2,415.4) um, about 1,028 um on a side. It holds no cell, no signal wire and no
power grid. The routing blockage covers Metal1 to Metal5, and the layout has
no signal wire above Metal5 anywhere.

Only these cross into it or lie in it:

- the core ring along its west and south edges, on TopMetal1 and TopMetal2,
  in a band 2 to 23 um wide, with the ends of the straps that meet it;
- the metal fill of Metal1 to TopMetal2 and the Activ and GatPoly fill of the
  GDS, spread over the rest of the quarter;
- the pad ring along its north and east die edges, where only the I/O supply
  pads (``iovdd_n0``, ``iovss_n0``, ``iovdd_e0``, ``iovss_e0``) face it.

Nothing else may be placed or routed there. The floorplan section of the
specification gives how the flow keeps it clear.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the
routed database, the final DEF and GDS, and the committed constraints. It
takes ``FINAL_DIR``, ``FLOW_DIR`` and ``SIGNOFF_DIR`` on the command line, for
example::

    make handoff FINAL_DIR=build/final FLOW_DIR=build/flow SIGNOFF_DIR=build/signoff/touladi THREADS=4

It then reads every view back and writes ``readback.txt``. ``make signoff``
runs it as its last step.

.. table:: Views

   ===================================  ==========================================================
   File                                 Use
   ===================================  ==========================================================
   ``touladi.gds``                      the layout as signed off, with seal ring and fill; top
                                        cell ``touladi``, origin at the die's lower left corner
   ``touladi.v``, ``touladi.pg.v``      the routed netlist without and with supply pins; fill
                                        and pad fillers are left out, bond pads and antenna
                                        diodes stay, as in the sign-off's netlist
   ``touladi.lef``                      abstract of the die: the 44 signal pins, the supply pins,
                                        and obstructions on Metal1 to TopMetal2
   ``touladi_<corner>.lib``             timing model of the die in operation, one per corner
   ``touladi_<corner>.spef``            parasitics of the routed nets, one per corner
   ``touladi_func.sdc``,                constraints of each mode as the sign-off timed them, in
   ``..shift.sdc``, ``..capture.sdc``   one file each, with propagated clocks
   ``touladi_scan_chains.txt``          the six chains in shift order with their pads and group
   ``touladi_pinout.csv``               every pad with side, place, bond pad centre, cell, pin,
                                        domain and function
   ``ir/``                              IR maps and the table of the worst drop of each rail
   ``readback.txt``                     the read-back against the sign-off's report
   ===================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Time the netlist and a SPEF with the flow platform's
copy of the standard cell Liberty and the kit's pad and SRAM views of the same
corner, since those are the views that the sign-off reads. With them, the
hand-off netlist, SPEF and SDC give the sign-off's worst setup and hold in
every mode and corner to the picosecond. Enable recovery and removal checks as
the sign-off does.

In the LEF, each signal pin is a 3 by 70 um Metal5 shape against the inner
edge of its bond pad, and the bond pad itself is an obstruction. VDD and VSS
have pins where the core ring's feeds meet the pads (TopMetal2 for VDD,
TopMetal1 for VSS) and on the bond pads of their twelve pads, and the I/O
supply has its pins on the bond pads of its eight pads. Bond to the bond
pads, whose centres the pinout gives.

The scan chain file lists, for each chain, a line ``chain N group G length
L``, a comment line with its input and output pins and pads, and then its
flops in shift order, the first after the scan input first. The project's
scan shift simulation reads it as it is.

The extraction rules of the kit hold one nominal model. As at sign-off, the
slow and fast SPEF take its capacitance times 1.12 and 0.88, which they carry
in their ``*C_UNIT`` line, and the resistance is the same at every corner.

A timer reading the SPEF reports the 44 port nets from pad to bond pad as
unannotated, since they have no routed wire. In release 1.1 it also reports the
96 data outputs of the three previous-period memories, which ECO 1 leaves on the
die idle with nothing reading them, so they have no wire either. The read-back
of release 1.1's views (h10, ``make handoff`` on the layout of s9) counts both
kinds apart and fails on any other unannotated driver. In release 1.2 the unloaded
drivers are 1,311 (h11): 1,206 outputs of unused spares, the 96 memory outputs, 8
spare tie cells whose every load ECO 2 took, and one inverter whose only load ECO 2
moved to a spare.

Timing model
~~~~~~~~~~~~

Each ``touladi_<corner>.lib`` holds the die as one cell in operation. The
data inputs have setup and hold arcs to the clock pins that capture them, and
every output has a clock-to-output arc over loads of 1 to 15 pF. The arcs are
taken at the constraints' 1.0 ns input transition, at the clock pins as well,
and do not follow the board's slew.

The setup and hold arcs already hold the sign-off's 5% on-chip variation. The
timer writes its model without derates whatever the session sets, so each of
these arcs is then moved by the slack that the derates take off the flat paths
behind it, for each data edge and clock edge. The clock-to-output arcs carry
no derates, because one table serves both the early and the late path, and
take them at the board. Time the model with the chip's own derates on its
cell delays, whatever the board uses for its own cells and wires, and with
none on its checks::

    set chip [get_lib_cells touladi_slow_1p08V_125C/touladi]
    set_timing_derate -early 0.95 -cell_delay $chip
    set_timing_derate -late 1.05 -cell_delay $chip
    set_timing_derate -early 1.0 -cell_check $chip
    set_timing_derate -late 1.0 -cell_check $chip

The chip's functional constraints, read at the board, set the same. A board
that derates its checks must still leave the chip's at 1.0, or the setup and
hold arcs are derated twice. Without the cell delay derates the model reads
0.38 ns optimistic at ``spi_miso`` (slow corner).

Timed this way at a board-level top with the functional constraints, the model
gave the port slacks of the flat netlist with SPEF and the same derates, as
the table shows. The figures come from run h7, ``make handoff`` on the layout of
s7 (commit ``f9a1306``), as part of ``make signoff``. Run h6-model on the s4
layout gave the same within 0.004 ns. Optimism is the model's slack less the
netlist's, and the read-back fails a corner and check whose optimism exceeds
0.05 ns.

.. table:: Chip model against the flat netlist, both with derates, 20 ports a check (h7)

   ===============  ==============  =============  =================
   Corner           Setup optimism  Hold optimism  Largest pessimism
   ===============  ==============  =============  =================
   slow_1p08V_125C  0.000 ns        0.028 ns       below 0.001 ns
   typ_1p20V_25C    0.000 ns        0.019 ns       below 0.001 ns
   fast_1p32V_m40C  0.000 ns        0.015 ns       below 0.001 ns
   ===============  ==============  =============  =================

The setup and hold arcs agree to the picosecond because each was moved by the
flat slack of its own paths, so the comparison mainly shows that the arcs, the
clock edges and the board's derates fit together. The shift does not depend
on the board's input delays, which are never derated. The hold optimism is at
``spi_miso`` in every corner, where the early path reads the same table as
the late one (0.029, 0.020 and 0.016 ns without derates). The writer's own
model stays in the hand-off's ``work/`` folder and agrees with the netlist
within 0.029 ns when neither has derates.

MAINS_AXIS and the spare cells
------------------------------

From release 1.2 (ECO 2) COMB_CFG bits 9:8 hold MAINS_AXIS, which selects the axis whose mains
step MAINS_STEP shows: 0 for X, its reset value, 1 for Y, and 2 or 3 for Z. Only the chip reset
clears it. A host of release 1.1 that writes 0 there reads the same as before. The interface
specification gives the field, the ordering of a write and a following read, and the procedure
after a change of the mains frequency.

The base layers of release 1.2 carry 1,310 spare cells and 435 tie cells (specification, Spare
cells), so that a later fix can change only metal and via masks. They stand in 161 clusters over
the standard-cell rows, every logic cell within 98.6 um of one, with more beside the register
file (MUX2 cells) and beside the comb cancellers' step registers (buffers). Their mix is
inverters, buffers of two sizes, NAND2 and NAND3, NOR2 and NOR3, AND-OR (a21oi, o21ai, a22oi),
XOR and XNOR, MUX2, and 27 scan flops with reset. Every spare input is tied low and every spare
flop's reset high through its cluster's own tie cells, and outputs are open. The spare flops
are clocked by free-running leaves and sit in the scan chains, so the scan protocol above covers
them. A later fix is written as gates of this mix on the design's nets, each gate takes the
nearest free spare of its cell, and only the changed nets are rerouted. ECO 2 used 79 of them.
The 1,666 spare and tie cells that ECO 2 left unused take 0.68% of the free core area (s11)
and no power beyond leakage.

Known limitations
-----------------

.. table:: Limitations

   ==========================================================  ==================================  =========
   Limitation                                                  Figure                              Run
   ==========================================================  ==================================  =========
   Not signed off: the mutant score over all modules is open   23 of 30 caught, bar 26             s7
   Setup margin of the ECO 1 layout (release 1.1), Y comb      +0.055 ns, functional mode, slow
   canceller ``settings[4]`` to ``step[15]``, 42 cells         corner (+1.020 ns in s7)            s9
   Hum left with the workload carrier on all axes (limit 0.1)  0.105 to 0.224 from 1 s under the   b13, t7
   under the host procedure of the interface specification     procedure; 0.10 to 0.31 rms in the
                                                               model's windows, up to 0.52
   Mains tracking on an axis whose offset keeps one polarity,
   with strong crossing jitter or the workload carrier         coarse value 0.006 to 0.036 off     t8
   (comb specification, Known limits)                          (bit-true model)
   Release 1.1 and earlier: MAINS_STEP shows the step of X
   alone (release 1.2 selects the axis by MAINS_AXIS)          Y and Z seen only by their hum      b11
   The timing model's arcs hold the 1.0 ns input transition
   of the constraints and do not follow the board's slew       not measured                        h7
   The timing model covers operation only, and ports timed
   by ``set_max_delay`` alone (``rst_n``, straps, status,
   ``irq``, scan ports) carry the clock latency in their arcs  not compared                        h1
   Output pads: 10 pF is inside their delay tables (15 pF)
   but over their Liberty's capacitance and slew limits        listed at sign-off                  r7
   Gap from group 1 to group 2 at the fast corner, on the
   routed extraction                                           3.16 ns against 3 ns                s7
   The shift IR check takes its power from the layout tool,
   which gives the scan flop half of OpenROAD's figure         10.20 mV, 11.45 mV with OpenROAD    h1
   DRC without the kit's extra rules, and 795 markers where
   each bond pad meets its I/O cell not counted                0 violations otherwise              r7
   ==========================================================  ==================================  =========

The scan flop's power was compared on the functional workload: for
``scan_head_0`` the layout tool gives 2.46 uW and OpenROAD, as at sign-off,
4.96 uW. The functional maps therefore come from OpenROAD. A copy of the shift
check run once in OpenROAD on the same layout gave 11.45 mV on VDD and
11.20 mV on VSS, against the check's 10.20 and 9.89 mV, still well within the
24 mV limit. The hand-off keeps the check's own maps.
