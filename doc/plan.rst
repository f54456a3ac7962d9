touladi specification
=====================

touladi is the receiver of a magneto-inductive link for subsea sensors and mine
communications. Three coils feed an outside ADC, which sends 16-bit samples of
the X, Y and Z axes in turn over one parallel bus. The chip decimates each axis
to 25.6 kS/s, filters it, removes the mains hum, mixes it to complex baseband,
combines the three axes into one signal, recovers carrier and symbol timing and
decides BPSK or two-tone FSK symbols at up to 2 kbaud. A host reads the symbols
and sets the receiver up over SPI. The ports and registers are given in the
interface specification.

The design is one flat level, ``touladi``: the pad ring, about 60,000 standard
cells (31,000 were first planned, see below) and ten SRAMs in IHP SG13G2.
``touladi`` holds the 64 pads and ``touladi_core``, which holds the logic.

Data path
---------

The core clock is 115.2 MHz (8.680 ns). One output set is one 25.6 kS/s sample
of each axis, so a set lasts 4,500 core cycles and carries 120 ADC words, one
every 37.5 cycles. Every unit after the CIC works once per set and is
clock-gated for the rest of it.

.. table:: Stages and cycle budget per set

   ===================  ============================  =======================================  ========================
   Stage                Rate                          Work per set                             Cycles per set
   ===================  ============================  =======================================  ========================
   ADC capture          3.072 MS/s words              120 words into the async FIFO            1 per word
   CIC, one per axis    1.024 MS/s in, 25.6 kS/s out  40 integrator steps, one comb step       a few per input
   Channel filter       25.6 kS/s                     3 x 64 taps in the filter engine         66 with 3 slices
   Comb canceller       25.6 kS/s                     read, interpolate, subtract, write back  8 at most, read to write
   NCO mixer            25.6 kS/s                     3 real-to-complex mixes                  about 10
   Image low-pass       25.6 kS/s                     6 x 16 taps in the filter engine         36 with 3 slices
   MRC combiner         25.6 kS/s                     sliding covariance, weights, combine     about 100
   Costas, Gardner      25.6 kS/s in, up to 2 kbaud   loop updates, cubic interpolation        about 80
   Decision and buffer  up to 2 kbaud                 one 16-bit word per symbol               a few
   ===================  ============================  =======================================  ========================

The filter engine applies a 64-tap FIR per axis that holds both the CIC droop
compensation and the channel band-pass (one coefficient set for BPSK and one
for FSK), and after the mixer a 16-tap low-pass on each axis's I and Q that
removes the image at twice the carrier. The requirements estimate that four
multiplier slices are three quarters busy, which is about 13,500
multiply-accumulates a set. That load would be a 4,500-tap filter per axis with
about 72 kbit of history per axis, which no listed memory holds and which would
cost over 4 mm2 as flip-flops. We keep the program at 288 multiply-accumulates
a set, so the engine is busy for about 130 of the 4,500 cycles and clock-gated
for the rest. The taps of every output are spread over all slices. The
testbench reads the longest busy span from the register ``ENGINE_SPAN`` and
prints it as ``FIGURE engine_cycles``; the limit is 4,500.

``ENGINE_SLICES`` (3 to 6) is the sizing parameter. It is set after the first
synthesis to bring the cell count nearest 31,000, and nothing is added or cut
to reach a count. The first synthesis gave 54,169 cells with four slices, so
the engine has three, and its busy span is 134 cycles a set. Three slices gave
51,346 cells in the first synthesis (run p2), and the released netlist (run
s7, ``make signoff`` in a fresh clone), with the registers kept for the
equivalence checks and the tracker of the comb cancellers, has 62,708 cells in
the sign-off's count (12,529 flops, pads and SRAMs included). The count is
well above 31,000 because the comb cancellers, the MRC combiner and the
Gardner loop came out two to four times their estimates (table below), not
because of the engine.

Units
-----

.. table:: Units of touladi_core (planning estimates, and cells after synthesis in run r12)

   ====================  ==========  ===========================================================  =======  ======  ==========
   Module                Clock       Contents                                                     Cells    Flops   Cells, r12
   ====================  ==========  ===========================================================  =======  ======  ==========
   adc_capture           ADC         input register, axis tag, frame check, FIFO write side       800      200     51
   async_fifo            both        8 words of 18 bits, Gray pointers, synchronizers             above            588
   sample_router         core        FIFO read side, restart on an X word, decimation count       200      30      213
   cic_decimator (x3)    core        order 5, R = 40, 43-bit, rounded to 16 bits                  1,200    450     1,038
   filter_engine         core        sequencer, coefficient ROM, ENGINE_SLICES MAC slices         7,400    600     6,540
   filter_history (x3)   core        one axis's 64 x 16-bit history and tap select                1,700    1,030   1,791
   lowpass_history (x3)  core        one axis's two 16 x 16-bit I/Q histories and tap select      870      530     922
   mac_slice             core        16 x 16 multiply in two stages, 40-bit accumulate            1,600    120     in engine
   comb_canceller (x3)   core        mains phase and tracking, template and previous-period SRAM  1,500    350     6,868
   nco_mixer             core        carrier NCO, quarter-wave sine ROM, shared multiplier        2,000    250     3,182
   mrc_combiner          core        history SRAM ports, sliding covariance, weights, combining   3,000    600     6,701
   costas_loop           core        phase detector, PI loop filter, carrier lock                 1,000    200     1,244
   gardner_timing        core        cubic Farrow interpolator, Gardner detector, timing lock     2,000    400     4,890
   symbol_decider        core        BPSK or FSK decision, symbol word                            700      120     1,273
   symbol_buffer         core        symbol SRAM port, pointers, count, arbitration               300      60      344
   spi_slave             SPI         mode 0 shifter, frame decode, request and acknowledge        600      150     248
   reg_file              core        control and status registers, snapshot, interrupt            1,300    520     1,287
   clock_reset           all         reset synchronizers, clock muxes, stagger delays             300      50      160
   ====================  ==========  ===========================================================  =======  ======  ==========

The r12 column is the floorplan stage's count of each unit's cells, an average over
the three copies where there are three. Pads and top-level cells make up the
remaining 1,257.

SRAMs, clock gates, synchronizers, clock muxes and delay lines appear only
inside the wrappers ``sram_512x32``, ``sram_256x32``, ``sram_512x16``,
``clock_gate``, ``sync_2ff``, ``clock_mux`` and ``clock_delay``.

Memories
--------

.. table:: SRAMs

   ==========================  ================================  =============================================  ======================
   Instance                    Macro                             Use                                            Accesses per set
   ==========================  ================================  =============================================  ======================
   u_comb_x/y/z.u_template     RM_IHPSG13_1P_512x32_c2_bm_bist   harmonic template, 512 phase bins              2 reads, 2 writes
   u_comb_x/y/z.u_previous     RM_IHPSG13_1P_512x32_c2_bm_bist   ring of 1,024 16-bit input samples             1 read, 1 half write
   u_mrc.u_history_x/y/z       RM_IHPSG13_1P_256x32_c2_bm_bist   last 256 complex baseband samples              1 read, 1 write
   u_symbols.u_buffer          RM_IHPSG13_1P_512x16_c2_bm_bist   decided symbols awaiting readout               1 write per symbol
   ==========================  ================================  =============================================  ======================

All are single-port. A_DLY is tied to 1 and every A_BIST pin to 0. A_BM is all
ones except for the half-word writes of the previous-period ring. The 512x32
read takes 6.4 to 6.5 ns from the clock at the slow corner, which leaves about
1.3 ns of the cycle after uncertainty and OCV, so every A_DOUT goes straight
into a flop at the pins and every address, data and enable comes from a flop
beside them.

With 50 Hz mains a period is exactly 512 samples, and with 60 Hz it is 426.67,
so the phase accumulator steps the template by 1.0 or 1.2 bins and the update
is split between the two neighbouring bins by the fraction. At 49.5 Hz a
period is 517.2 samples, longer than 512 words, so the previous-period memory
keeps two samples a word and holds 1,024 samples, enough for any mains
frequency above 25 Hz. A template update takes at most eight cycles from the
read to the write-back, and the next access to the same bin comes about 4,500
cycles later, so there is no read-after-write hazard.

After ``rst_n`` and after every signal-path reset, the comb cancellers and the
MRC combiner write zeros through their nine SRAMs, one word a cycle, before the
first set is processed. The sliding sums of the MRC start from zero, and a
stale history word would otherwise be subtracted from them although it was
never added, which would leave a permanent error. The sweep takes 512 cycles,
and the first set cannot arrive in fewer than 4,500. The symbol buffer is never
swept, so decided symbols stay readable.

Pipeline
--------

With 0.26 ns of setup uncertainty and 5% OCV, about 7.0 ns of the 8.68 ns
cycle is left for logic and wires at the slow corner (1.08 V, 125 C). The RTL
aims at 6.5 ns a stage. A 16 x 16 multiply alone takes 6.8 ns, so each MAC
slice splits it: radix-4 Booth partial products are compressed to carry-save
form in the first cycle, and the second cycle adds sum, carry and the 40-bit
accumulator in one 3:2 stage and one carry-propagate adder, which keeps the
accumulate at one cycle. The other multipliers are pipelined the same way.
Every signal between an SRAM cluster and the central logic is registered at
both ends, since those wires run up to about a millimetre.

Clocks, modes and resets
------------------------

.. table:: Clocks

   =========  ====================  =========  ===========================
   Clock      Source                Period     Modes
   =========  ====================  =========  ===========================
   clk        core clock pad        8.680 ns   func
   clk        core clock pad        25 ns      shift, capture
   adc_clk    forwarded ADC clock   325.5 ns   func
   spi_sck    SPI clock             50 ns      func (runs only in a frame)
   =========  ====================  =========  ===========================

``adc_clk`` and ``spi_sck`` are asynchronous to ``clk``. The modes are held by
case analysis: ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0, ``shift``
has both at 1 and ``capture`` has ``test_mode`` = 1 and ``scan_en`` = 0. In the
test modes a ``clock_mux`` feeds the ADC and SPI domains from the core clock,
so every flop shifts on the test clock.

Every flop has an asynchronous reset. Each domain has its own reset
synchronizer, asserted at once and released on its clock. The register bit
``CTRL.DSP_RESET`` resets the signal path alone. The symbol buffer, the SPI
slave and the registers stay alive, and the ADC FIFO pointers are reset by
``rst_n`` only. While the signal path is in reset the sample router keeps
draining the FIFO, and after it ends the router waits for an X word, so all
three CICs restart on the same triple. ``rst_n`` must stay low for at least
1.3 us, four periods of the slowest clock. The SPI frame logic is reset while
``spi_cs_n`` is high and released by ``spi_cs_n`` falling, because ``spi_sck``
runs only inside frames and a synchronizer on it would lose the first edges.
The request, address, direction and write data of a frame sit in flops that
only ``rst_n`` clears, so raising ``spi_cs_n`` early never erases a request.
In the test modes every flop's reset comes straight from ``rst_n``.

Staggered-clock scan
--------------------

Scan uses ``sg13g2_sdfrbpq_1``, swapped in after the floorplan and stitched
after the first global placement, ordered by location inside each group. There
are six chains, two per clock group, and their lengths are equal within 5%.
Each ends in a tail flop on group 0's branch, because group 2's own last flop
fires too late for the 8.75 ns output delay.

The ``clk`` pad drives a root buffer near the core centre that splits into
three branches. Each branch has a ``clock_delay`` line and a ``clock_mux``
whose select is ``test_mode & scan_en``. Group 0 has no delay, group 1 has D
and group 2 has 2D. The groups' edges must be at least 3 ns apart with at most
0.6 ns of skew inside a group, so D must reach 3.6 ns at the fast corner after
the early derate. A delay cell takes about 0.245 ns at the fast corner and 0.57
to 0.60 ns at the slow one. Sixteen cells give 3.92 ns, or 3.72 ns after the 5%
derate, which passes, and fifteen give 3.49 ns, which fails. Group 2 fires 2D
after group 0 and must still be 3.6 ns ahead of group 0's next edge 25 ns
later: at the slow corner 2D with the late derate is 2 x 16 x 0.60 x 1.05 =
20.2 ns, which leaves 4.8 ns, and seventeen cells in both lines would leave
only 3.6 ns. So the first line is 16 abutted cells. The second has 17, because
group 2's tree is shorter than group 1's and the routed gap from group 1 to
group 2 at the fast corner kept too little margin with 16. That leaves 33 x
0.60 x 1.05 = 20.8 ns, or 4.2 ns ahead of group 0's next edge. The stagger
script confirms both gaps from the routed extraction at both corners (r12:
3.25 ns at the fast corner, 4.79 ns from group 2 to group 0 at the slow one).
In ``func`` and ``capture`` the delays are bypassed and the three branches are
balanced to one insertion delay.

The stagger brings these hazards, each handled in the design.

- The scan inputs of groups 1 and 2 pass through a copy of their group's delay
  line with its own bypass mux on the same select, so their input timing
  follows the clock in every mode. Their head registers are listed under
  ``[[timing.offset]]`` with the stagger as the reason.
- A delayed copy of the last rising edge stays in the delay lines for up to 2D
  plus the high time, about 32 ns at the slow corner. ``scan_en`` and
  ``test_mode`` therefore change only while ``clk`` is low, at least 35 ns
  after its last rising edge.
- The kit has only rising-edge flops, so the MISO register runs on an inverted
  ``spi_sck``. The inversion sits on the functional input of its clock mux, so
  in the test modes every flop fires on its group's rising edge.
- In ``shift`` the functional D pins and the clock gates' enables are not
  captured, and timing them against a later group's edge would show false hold
  misses. The ``shift`` constraints set false paths to them, and the scan shift
  simulation proves that every flop captures its scan input.
- In the test modes the SRAMs are disabled by ``test_mode``.

Floorplan
---------

The core is an L whose north-east quarter stays empty for the coil front end
of the next revision: a hard placement blockage, a routing blockage on Metal1
to Metal5 and no grid. The west side has 22 pads (the ADC bus, its frame and
clock, and two core VDD and VSS pairs), so with 80 um pads, 180 um corners and
the 140 um of bond pad and seal ring outside them the die is at least 22 x 80
+ 2 x 180 + 2 x 140 = 2,400 um wide. The core box follows from 52%
utilization of the area that the SRAMs, their halos and the notch leave free,
and the die is the larger of that box plus 2 x 360 um and the pad-limited
2,400 um. For the netlist of the frozen RTL this gave a core box of 544 rows
(2,056.3 um) and a die of 2,780 um, and that outline is now fixed.

Each comb canceller's two 512x32 SRAMs face each other across a channel of
about 150 um that holds that axis's comb datapath and register ports. The X
and Y clusters sit side by side along the inner edge of the east arm and the
Z cluster along the inner edge of the north arm. The MRC histories form a
second row behind them with their pins toward the logic, and the symbol buffer
sits beside the register file near the south pads. The SRAMs are placed only
in R0, MX, MY or R180, with their pin edge running east-west, because their
supply pins are upright Metal4 stripes that the Metal5 straps must cross.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers carry a spare population, so that a small fix after tapeout
changes only metal and via masks. The spares are added to the release 1.1 layout (ECO 1's final
database) as a base-layer change that moves no cell, and serve no function until an ECO wires
them in. The cell counts, the utilization figure and the hold-buffer share leave them out and
report them apart, and the sign-off's goals count them as added cells. Once an ECO uses a
spare it is logic: the ECO stage lists the spares it used, and the utilization and hold-buffer
checks read that list and count them with the logic (on ECO 2's layout of run s11, 57.4% with
the unused spares 0.68% apart, and 1.90%), and fail on a spare in use that the list leaves out.

The logic cells of the release 1.1 layout are its standard cells other than fill, tie and antenna
cells: 75,836. The population is 1,310 spare cells (1.73%) and 435 tie cells. Its mix follows
the cells that ECO 1 added, by function, with three changes. Every cluster holds an inverter, a
NAND2 and an AND-OR gate, the smallest set from which any small function can be built, which
raises the share of inverters and NAND gates. MUX2 cells are added, although synthesis mapped
none in ECO 1, because a change to a register's read or write path takes one MUX2 a bit, and
such a change is the likeliest small fix on a register file (ECO 2 is one). Buffers come in two
sizes, the smaller for hold and short nets and the larger for long rerouted nets, and the
clusters beside the comb cancellers' step registers hold more of the smaller ones, so that a
change that reads an axis's loop state far away can drive the long wire from its source, one
buffer a bit.

.. table:: Spare mix against the cells that ECO 1 added

   ============  =====================================  =======  =======  ============
   Function      Cells                                  Spares   Share    ECO 1 share
   ============  =====================================  =======  =======  ============
   AND-OR        a21oi 227, o21ai 67, a22oi 67          361      27.6%    34.8%
   NAND          nand2 195, nand3 33                    228      17.4%    17.8%
   Inverter      inv_1 227                              227      17.3%    13.3%
   Buffer        buf_2 138, buf_8 33                    171      13.1%    11.5%
   MUX2          mux2_1 129                             129      9.8%     0.0%
   NOR           nor2 67, nor3 33                       100      7.6%     13.0%
   XOR           xor2 34, xnor2 33                      67       5.1%     7.5%
   Scan flop     sdfrbpq_1 27                           27       2.1%     2.0%
   ============  =====================================  =======  =======  ============

The ECO 1 shares are of its 11,149 added cells other than tie cells. ANDs and ORs count with
NANDs and NORs, and delay cells with buffers.

Clusters stand on a 130 um grid over the standard-cell rows. A grid point inside the notch, an
SRAM or its 10 um halo, or with fewer than 40 logic cells nearer to it than to any other point is
dropped, and a cluster is then added near any logic cell still more than 100 um from the nearest
one, until none is. This gives 161 clusters, and every logic cell has a cluster within 98.6 um
(centre to centre). A cluster's size follows the logic cells nearest to it, with the cells of the
register file, the three comb cancellers and the Costas and timing loops counted 1.5 times, so
sizes run from 3 to 24 cells (median 6) before two additions. A change to a register's read path
takes up to two MUX2 cells for each bit of the 16-bit read word and a buffer for each select that
drives them, so the 23 clusters that hold register file cells, its read path included, share 64
more MUX2 cells and 8 more buf_2 cells by their share of those cells, and hold 72 MUX2 cells, 31
buf_2 cells and 14 scan flops in all. The 9 clusters that hold the comb cancellers' step
registers share 64 more buf_2 cells. Each spare goes into the free site nearest its cluster's centre, in the rows of
fill cells, and only the fill cells under a spare are taken out. The rest of their span is filled
again.

Every input of a spare gate and every spare flop's data input is tied low, and every spare flop's
reset input is tied high, through the cluster's own tie cells at eight pins at most, which is the
kit's fanout limit. Outputs stay open. A spare flop's clock pin joins a free-running leaf of any
group (no clock gate above it) that has room under the fanout limit of 8, clocks at least three
flops other than the chains' head and tail flops and lies within 50 um of the cluster's centre,
because ECO 1 saw 270 ps of clock slew on a farther leaf. The flop then goes into the chain just
ahead of a chained flop on the same leaf whose scan input comes from within 500 um, taking that
flop's scan input, and its scan enable from that flop's net if it has room under the
fanout limit, or else from the nearest scan enable net that has. It is then clocked and
shift-tested, its hold to the next flop is a
clock-to-output on one leaf, and the path into it keeps any hold buffers that the next flop had.
An ECO that uses a spare flop as a register changes only its data, reset and output wiring, so
the clock tree and the chains stay as they are. Of the 46 flops that 4% of the spare logic would
give, 27 found such a leaf, and the chains are then 2,045, 2,044, 2,042, 2,041, 1,988 and 2,008
flops long (spread 2.8%).

The stage (``make spares``) surveys ECO 1's final database, plans the clusters, places the spare
and tie cells with every start cell held, connects ties, clocks and chains, and reroutes only the
nets whose pins changed. The GDS is then made with seal ring and fill by the release's recipe. The
goals of ``signoff/touladi_spares.toml`` follow from the plan: 1,745 cells added (the spare and
tie cells), none moved, resized or removed. Timing in every mode and corner, DRC with the density
windows, LVS, IR drop and the project's checks must pass on this base, with release 1.1's setup
margin of +0.055 ns (``func``, slow corner) kept, or its loss explained by the reopened nets.

.. include:: units/floorplan.rst

Power grid and IR drop
----------------------

The grid has Metal1 follow-pins, Metal5 horizontal straps, TopMetal1 vertical
straps and TopMetal2 horizontal straps over the cells, and Metal5 and TopMetal1
only over the SRAMs. A TopMetal1 and TopMetal2 ring around the L is fed from
the six core VDD and six core VSS pads alone. The limit is 24 mV (2% of
1.2 V) per rail at 1.25 times the sustained functional power and at 1.25 times
the shift power with half the scan flops toggling each cycle. Static drop
scales with current, so the limit at the workload's own power is 1.6%, which
the sign-off command checks. The shift case is a script of the project that
runs the grid analysis with shift activity at 40 MHz and 1.25 times its power.

Unit details
------------

.. include:: units/clocking.rst

.. include:: units/engine.rst

.. include:: units/comb_mixer_mrc.rst

.. include:: units/loops.rst

Verification and sign-off
-------------------------

The Python model in ``model/`` is bit-true for the CIC and channel filter
outputs, which the testbench compares through the snapshot registers, and
behavioural for the later stages, whose result the testbench checks as decided
bits. The sign-off command (``signoff``) checks the testbench on RTL and
netlists, coverage and mutants, equivalence, crossings, timing in every mode
and corner, the layout, the grid and static IR drop, DRC and LVS. The project's
own scripts measure the rest.

.. table:: Targets that the project's scripts measure

   ==============================================================  ==================================
   Target                                                          Measured by
   ==============================================================  ==================================
   utilization, keep-outs, pin sides, macro orientation, layers    floorplan check (also in CI)
   six chains, lengths within 5%                                   chain check on the stitched layout
   group edges 3 ns apart, skew within a group at most 0.6 ns      stagger script, slow and fast
   hold buffers under 8% of cell area                              hold buffer script
   shift IR drop at 1.25 times shift power                         shift IR script
   every chain shifts a pattern through                            scan shift simulation
   no control output unknown after reset                           four-state simulation
   TopMetal2 5 um beside lines wider than 5 um over runs of 50 um  TopMetal2 spacing script on the
   (the kit's recommended rule TM2.bR)                             chip's GDS (failing cases in CI)
   ==============================================================  ==================================

ECO 1 on the release layout
---------------------------

ECO 1 (comb canceller specification, section ECO 1: integrating fine loop) is made on the
release 1.0 routed database, the output of its timing ECO stage, and not by a new layout.
The stages are: the netlist difference between the release's synthesized netlist and the
patched copy's, made with the same synthesis script and settings (registers keep their
names); the copy of the changed registers' fan-in cones and the removal of the cells that no
longer drive anything; placement of the new cells with every cell of the release held; clock
connections to leaf buffers of the comb's gated clock; stitching into the chains of the same
clock group; incremental routing with antenna repair; the release ECO stage's repair of
timing, hold, slew and capacitance; and a closing round that repairs on the sign-off's own
parasitics of that layout, reroutes the nets whose pins changed, and writes the final views.

Goals of the ECO, fixed before its first sign-off run and checked by the sign-off as goals of
``signoff/touladi_eco1.toml``:

- No cell of the release moves or changes size (``cells_moved`` and ``cells_resized`` at
  most 0). Removed cells are not counted as moved; the frozen table lists them.
- Cells added (``cells_added``): at least the 9,653 cells of the copied cones, counted by the
  netlist difference on the patched synthesis, and at most 25% more (12,066). The release's
  layout holds 19% more logic cells than its synthesized netlist (74,543 against 62,738: clock
  tree, timing, hold and slew repair); the new cells stand among locked cells and their wires
  reach the comb's start registers across its SRAM channel, so 25% is allowed.
- Cells removed (``cells_removed``): at least the 7,945 cells of the release's synthesized
  netlist that no longer drive a register or an output of the patched design (among them the
  621 registers that the patch drops), and at most 25% more (9,931) for the repair buffers of
  the release that only served them.

ECO 2 on the spare base
-----------------------

ECO 2 adds the MAINS_AXIS field of COMB_CFG, which selects the axis whose step MAINS_STEP shows
(interface specification, COMB_CFG and MAINS_STEP). It is made on the spare base's routed
database and changes only metal and via masks: its gates are spares of the base, rewired, and
no cell is added, removed, moved or resized.

The ECO copy (``eco/eco1.patch`` and then ``eco/eco2.patch`` on the released sources) is
synthesized with the release's script and settings and is the netlist that the sign-off proves
the layout against. Its netlist difference with ECO 1's gives the registers whose next state
changes: the two new MAINS_AXIS flops and the read register's bits. Resynthesis also moves about
700 cells in modules whose RTL did not change, so the layout does not copy its cones. The change
is written instead as a gate-level patch in cells of the spare mix (``scripts/eco2_patch.py``),
on nets of the spare base that it finds by register name and by the structure beside them:

- MAINS_AXIS is two spare scan flops, each loaded through a MUX2 from the write data when
  COMB_CFG is written. They keep their free-running clock and their place in the chains, so the
  clock tree and the chains do not change. Their data and reset pins leave the tie cells for the
  register file's write path and reset.
- Each select bit drives 16 MUX2 cells through two buffers, under the fanout limit of 8.
- Each MAINS_STEP bit takes Y or X in a first MUX2 and then Z or that in a second, beside the
  register file, and the read path's pin that took the X step takes the result (through an
  inverter where that pin read the inverted step). The Y and Z steps reach the register file
  from a buffer beside their step register, or from an inverter on an inverted copy where the
  register's own net has no room for another load. The Z wire runs about 1.6 mm, which would
  take it over the 0.3 pF output limit of the register's own flop.
- The read-back of bits 9:8 ORs MAINS_AXIS, gated by the read enable and the COMB_CFG decode
  that the read path already has, into what those bits loaded before (0 for COMB_CFG).

That is 79 spares: 2 scan flops, 34 MUX2, 34 buffers, 6 inverters, 2 AND-OR and one NAND2. Each
gate takes the free spare of its cell nearest to the instance that the patch names for it (the
step register for a step driver, the read path's pin for a selection), in the patch's order.
Used spares leave their tie nets, and unused ones stay tied. The stage then takes up the wires
of the nets whose pins changed and routes them again with the router's incremental global and
detailed routing, and reports timing, slew, capacitance and fanout on its own extraction. The
sign-off's timing judges the layout, and a miss there would be mended with spare cells only.

The masks that change are Metal1 to Metal5 and Via1 to Via4. The spares' pins lie on Metal1,
so their access changes Metal1 and Via1, and the changed nets route on Metal2 to Metal5, the
signal layers. The contacts, TopMetal1, TopMetal2, their vias and every base layer stay as they
are. The goals of ``signoff/touladi_eco2.toml`` follow from the patch: no cell added, removed,
moved or resized, and at most 340 nets rerouted, which is twice the 170 nets whose pins change,
so that the router may reroute one neighbour for each.

ECO 3 on the release 1.2 layout
-------------------------------

ECO 3 (comb canceller specification, ECO 3: normalized loop with gears, lock and restarts) is
made on ECO 2's final database, on all layers, as ECO 1 was made on release 1.0's. The netlist
difference of the ECO 3 copy's synthesis against ECO 2's decided it. ``make eco3-count``
counts the growth by cell function in the changed modules (the three comb cancellers, their
clock gates and the register file) and holds it against the unused spares within 98.6 um of
those modules' cells:

.. table:: Netlist difference of ECO 3 against the spares within reach

   =====================  ======  ======  ======  ===========
   Cell function          ECO 2   ECO 3   Growth  Free spares
   =====================  ======  ======  ======  ===========
   Flops                  2,433   2,931   498     24
   MUX2                   18      17      -1      76
   NAND, NOR, AND, OR     15,698  19,120  3,422   467
   XOR, XNOR              1,767   2,395   628     52
   Buffers, inverters     3,607   3,844   237     255
   =====================  ======  ======  ======  ===========

The 498 new flops alone are twenty times the free spare flops within reach, so the change
cannot be made in metal. The stages are ECO 1's, with three differences. Every cell of
release 1.2 keeps its place and size, the unused spares among them, which stay tied, and the
12 spares that ECO 2 used for the Y and Z steps leave with the logic that they served, since
the register file's read path is copied from the patched netlist, which takes the steps
without them. New flops join a leaf buffer of
their comb's gated clock that has room, or a new leaf buffer where none near them has, fed
from the net that feeds the leaf buffers or, where that is full too, through a new buffer
from the net above, so that the new leaf sits at the depth of the others. And the new flops
are stitched into the chains of their own clock group one group after another in turn, so
that the six chains stay within 5% while they grow.

Goals of ECO 3, fixed before its first sign-off run and checked by the sign-off as goals of
``signoff/touladi_eco3.toml``:

- No cell of release 1.2 moves or changes size (``cells_moved`` and ``cells_resized`` at
  most 0).
- Cells added (``cells_added``): at least the 15,931 cells of the difference (15,433 copied
  cone cells and 498 new registers), and at most 25% more (19,913), for the clock leaves and
  the repair of timing, hold, slew and capacitance, as for ECO 1. Synthesis builds the comb
  cancellers' logic anew, so the difference copies nearly all of it, not only the new loop.
- Cells removed (``cells_removed``): at least the 11,741 cells that no longer drive a
  register or an output of the patched design (the 12 spares above among them), and at most
  25% more (14,676).

The ECO adds logic to a die whose size is fixed, so the utilization of the free area rises
from release 1.2's 57.4% and can pass the plan's 60% (Floorplan). That is a known limit of
ECO 3, not a reason to move cells of release 1.2.

ECO 4 laid out anew
-------------------

ECO 4 mends three faults of the functions: the FSK carrier lock that reported presence on noise,
the carrier and timing locks that stayed up on the comb cancellers' replay after a carrier
stopped, and a snapshot record mixed from two sets after a cancel (carrier, timing and decision
loops specification, Carrier loop and Timing loop; comb canceller specification, Stop flush;
interface specification, Registers and Symbol words). It was first made as a functional
ECO on ECO 3's final database, with the stages of ECO 3. The netlist difference against ECO 3
came to 510 new flops and 8,146 copied cone cells, twenty times the free spare flops in reach,
so it had to be made on all layers. The comb channels, however, were full of ECO 3's cells. The
placer took the copied cones 130 to 141 um from their neighbours on average, and the routed
layouts missed setup by 4.2 to 4.4 ns on the Y comb, still 2.6 to 3.3 ns after the closing
round on the sign-off's parasitics (runs e15 and e16, runs/eco4.rst). Muting the comb output
behind its register, so that its cone stayed, and a denser placement of the new cells gained
little, because every copied or new path, even a 25-bit add, was spread over 300 to 500 um.

The ECO therefore cannot carry the change, and ECO 4 is a new run. The released sources
stay frozen, as they must: the four ECO patches are applied to a copy of them, the ECO 4 copy,
and the flow of release 1.0, unchanged, lays that copy out again in folders of its own
(``flow/eco4_layout.mk``). The floorplan, pads, macro places, power grid, clock structure and
scan plan are therefore those of release 1.0. The spare stage of release 1.2 then adds its
spare population to the result (Spare cells), and that spare base is the chip. The first run
of the flow on the copy met setup after the flow's own timing ECO, at +0.177 ns on the layout
tool's extraction (run n1).

The review of ECO 4 found that the stop flush, started by a drop of the error level alone,
also took a live carrier that fades for a stop (design review W1). The drop now mutes the
output and arms the canceller, and the flush starts only when the error repeats the one kept
for its bin a period earlier (comb canceller specification, Stop flush). That adds about 500
flops, and the same flow laid the copy out again (runs n4 and n5).

ECO 5 laid out anew
-------------------

ECO 5 mends the locks that still came back after a carrier stopped under ECO 4's flush, with
strong or FSK carriers and after a fade-out (comb canceller specification, Stop flush, and
Combining and gain). It changes the stop logic of all three comb cancellers and the combiner's
gain control, 193 flops in all, in the same full comb channels where ECO 4 as an ECO on ECO 3's
database missed setup by 2.6 to 4.4 ns, so it is laid out anew in the same way: the five
patches are applied to a copy of the released sources, the ECO 5 copy, which the flow of
release 1.0 lays out in folders of its own (``flow/eco5_layout.mk``), and the spare stage adds
its population to the result.

The chip's sign-off configuration, ``signoff/touladi_eco5.toml``, names the ECO 5 copy as its
design and holds the layout before the spare stage as its frozen start, so that its goals are
those of the spare stage: the planned spare and tie cells added, and no cell of the new layout
moved, resized or removed.

ECO 6 laid out anew
-------------------

ECO 6 mends the locks that came back after weaker carriers stopped under ECO 5's flush, and the
late falls of FSK near mains harmonics (comb canceller specification, Stop flush). It adds a
slow input level, a longer arm under a mains lock and a single clearing lap to all three comb
cancellers, 132 flops in all. The ECO 5 layout has 6 spare flops on clock leaves with room, and
an ECO on all layers of a final database already missed setup by 2.6 to 4.4 ns for ECO 4, so
ECO 6 is laid out anew as ECO 4 and ECO 5 were: the six patches are applied to a copy of the
released sources, the ECO 6 copy, which the flow of release 1.0 lays out in folders of its own
(``flow/eco6_layout.mk``), and the spare stage adds its population to the result. The chip's
sign-off configuration, ``signoff/touladi_eco6.toml``, holds the layout before the spare stage
as its frozen start, as that of ECO 5 did.

ECO 7 laid out anew
-------------------

ECO 7 mends a live carrier that fades to about a third on axes without a mains lock, which ECO
6 muted one mains period longer and in some draws flushed (comb canceller specification, Stop
flush). It adds to each comb canceller a comparator of the input level against a quarter of
its held level, which synthesizes alone to about 70 cells, some of them of a kind that the
spare mix lacks, on a chain of some 25 gates. It adds no flop. Three such comparators would
take about a seventh of the ECO 6 chip's spares and run their chains from cluster to cluster
within one cycle, so ECO 7 is laid out anew as ECO 4 to ECO 6 were: the seven patches are
applied to a copy of the released sources, the ECO 7 copy, which the flow of release 1.0 lays
out in folders of its own (``flow/eco7_layout.mk``), and the spare stage adds its population
to the result. The chip's sign-off configuration, ``signoff/touladi_eco7.toml``, holds the
layout before the spare stage as its frozen start.

