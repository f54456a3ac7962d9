Floorplan
=========

The chip is one flat layout: the pad ring, the core logic and ten SRAMs. The
core is an L, because its north-east quarter is kept empty for the coil front
end of the next revision. Nothing is placed there, signals may not be routed
there on Metal1 to Metal5, and the power grid stays out of it. The two arms of
the L meet in the south-west quarter, where the shared logic sits, and the SRAM
clusters line the inner edges of the arms.

The outline was derived from the netlist that was synthesized when the RTL was
frozen (run r5), and it has been fixed since. The floorplan stage takes the die
side and the number of core rows as settings. It still prints the derivation for
the netlist it reads, next to the fixed outline and the utilization that follows,
so a later netlist moves the utilization and not the box.

Die and core
------------

The core box is sized so that the standard cells fill 52% of the area that the
SRAMs, their halos and the notch leave free. The cells are counted after the
scan swap, since every flop grows from ``sg13g2_dfrbpq_1`` (49.0 um2) to
``sg13g2_sdfrbpq_1`` (63.5 um2) before placement. The L is three quarters of
the box.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Cell area from synthesis (12,445 flops)
     - 1,049,375 um2
   * - Cell area after the scan swap
     - 1,230,016 um2
   * - Free area at 52% utilization
     - 2,365,416 um2
   * - Ten SRAMs with 10 um halos
     - 789,740 um2
   * - Core box side, sqrt((free + SRAMs) / 0.75)
     - 2,051.1 um, 544 rows of 3.78 um = 2,056.3 um
   * - Die side, max(core + 2 x 360 um, 2,400 um)
     - 2,776.3 um, rounded up to 2,780 um (7,728,400 um2)

The 360 um on each side is the pad cell (180 um), the bond pad and seal ring
offset (140 um) and 40 um for the core ring. The pad-limited die of 2,400 um
comes from the west side, which holds 22 pads of 80 um between two 180 um
corners. With this netlist the core sets the die, so every side has filler
between its pads.

The notch starts at the middle row and the middle site of the core box. Its
placement blockage covers the whole quarter. The routing blockage on Metal1 to
Metal5 starts half a rail higher, because the rail on the notch's south edge
also feeds the east arm. For the same reason the top row of the east arm ends
at the notch: the grid generator draws a shared rail only as far as the
shorter of its two rows.

Pads
----

Pads are placed by side in the order below, spread evenly over the part of the
side they may use. Signal and core supply pads face the two arms of the L. On
the north and east sides only the I/O supply pads face the notch.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads, in order (north and south from west, east and west from south)
   * - West
     - ``adc_clk``, ``adc_frame``, ``adc_data[1:0]``, VSS, VDD, ``adc_data[11:2]``,
       VSS, VDD, ``adc_data[15:12]``
   * - South
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS, IOVDD, IOVSS,
       ``strap_mains60``, ``strap_fsk``, ``stat_carrier_lock``, IOVDD, IOVSS, VDD, VSS,
       ``stat_timing_lock``, ``stat_data_ready``, ``irq``, ``rst_n``
   * - North
     - VDD, VSS, ``scan_in[5:0]``, ``scan_en``, ``test_mode``, ``clk``, then facing the
       notch IOVDD, IOVSS
   * - East
     - ``scan_out[2:0]``, VDD, VSS, ``scan_out[5:3]``, then facing the notch IOVDD, IOVSS

``clk`` is the pad of the north row nearest the core centre, where the clock
root and the stagger lines go.

SRAMs
-----

Every SRAM has its pins and its Metal4 supply stripes on one long edge. The
SRAMs are placed only in R0, MX, MY or R180, so that edge always runs east-west
and the Metal5 straps cross the supply stripes. In R0 the pins face south, in
MX north. Each SRAM is found by its instance path, not by a fixed list of
names.

A comb canceller's two 512x32 SRAMs form a cluster 417 um wide and 533 um deep.
The template sits on top in R0 and the previous-period memory below it in MX,
so both pin edges face a 150 um channel. After the halos the channel holds
130 um of rows, about 54,000 um2, which takes that axis's comb datapath and
register ports.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - SRAMs
     - Orientation
     - Place
   * - ``u_comb_x``, ``u_comb_y`` template
     - R0
     - side by side along the inner edge of the east arm, Y flush with the core's east edge
   * - ``u_comb_x``, ``u_comb_y`` previous
     - MX
     - 150 um below their templates
   * - ``u_mrc.u_history_x``, ``u_history_y``
     - R0
     - a second row under the X and Y clusters, pins facing the logic to the south
   * - ``u_comb_z`` template and previous
     - R0, MX
     - along the inner edge of the north arm, at its top
   * - ``u_mrc.u_history_z``
     - R0
     - under the Z cluster, pins facing the logic to the south
   * - ``u_symbols.u_buffer``
     - MX
     - at the south edge of the south-west quarter, beside the register file and SPI

Macros sit flush with the core edge or with each other's halos. A strip of rows
narrower than the 75.6 um TopMetal1 pitch would get no strap, and its rails
would be left unconnected.

Halos and rows
--------------

Every SRAM has a 10 um halo, as a placement blockage and as cut rows. Between
two clusters, and between a cluster and its history row, the halos meet, so no
rows are left there. Rows use the kit's 0.48 x 3.78 um site. Routing tracks on
Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y, which matches
the cells' pins.

Power grid
----------

The grid uses these layers.

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 48

   * - Layer
     - Direction
     - Width, pitch
     - Where
   * - Metal1
     - horizontal
     - 0.44 um rails
     - every row of the L
   * - Metal5
     - horizontal
     - 1.84 um, 37.8 um
     - over the cells, each right over a rail of its own net, and over the SRAMs,
       crossing their Metal4 supply stripes
   * - TopMetal1
     - vertical
     - 2.2 um, 75.6 um
     - over the cells and the SRAMs
   * - TopMetal2
     - horizontal
     - 2.2 um, 75.6 um
     - over the cells, not over the SRAMs or their halos
   * - TopMetal1/2 ring
     - both
     - 8 um, 5 um apart
     - around the L, VSS outside VDD, 2 um from the core

The rails join TopMetal1 through stacked vias. Metal5 straps placed freely by
the grid generator cut the stacks of the other net, and whole rows were then
left unconnected. Each Metal5 strap over the cells is therefore drawn right over
a rail of its own net, every fifth row, so the rail's stacks join it and no
other stack is in the way.

The grid generator only knows a rectangular core. After it has run, the flow
cuts every supply shape and via out of the notch, removes the ring beside it,
draws the ring along the two inner edges of the L and runs the straps that end
at the notch on to that ring.

The ring is fed from the six core VDD and six core VSS pads alone, by three
8 um feeds per pad. The pads carry VSS on TopMetal1 along their inner edge
(2 to 20 um deep) and VDD on TopMetal2 behind it (23.5 to 38.5 um deep). Every
other part of a pad is covered by its obstruction, and an I/O filler's
TopMetal1 obstruction is 80 um wide whatever its size, so it lies over the next
pad. So
a VSS feed stops on TopMetal1 exactly at the edge of its bus, a VDD feed runs
over the VSS bus on TopMetal2 and stops at the edge of the VDD bus, and no feed
has a via inside a pad. A feed that must cross the other net's ring wire on
that wire's layer changes layer in the gap between the ring and the pads, which
is at least 16 um wide, and no feed via is placed over a via of the grid. The
ring, its offset and the feed width were narrowed until that gap holds a via on
every side. The supply pins of the layout sit where the feeds meet the pads, so
the grid is checked as fed from the pads only.

Abutment joins the pads' supply buses into nets of their own. The core buses
are moved onto VDD and VSS before the feeds are drawn, because the feeds would
otherwise short two nets. The static IR drop is recorded with each sign-off run.

Fill
----

Fill cells without decap fill the rows before detailed routing. In the GDS, the
kit's scripts draw the seal ring and the fill of Metal1 to TopMetal2, and our
own script adds Activ and GatPoly fill in tiles kept 1.5 um clear of every cell
outline. The kit's metal fill is a fixed grid of 1 um squares 1.5 to 2 um
apart, so in the routed core of run r4 Metal2 to Metal5 stayed between 12% and 25% in
some 800 um windows, under the 25% minimum. Our script therefore fills the room
that stays 0.42 um from every wire and fill shape as well. The room is cut into
5 um cells 0.42 um apart, because no filler may be wider than 5 um, and parts
narrower than 1 um are removed. Metal2 takes every cell, Metal3 and Metal4 two
in three, and Metal5 one in three, to keep each layer's global density under
the 60% maximum.

Scan chains
-----------

Every flop but one is swapped for ``sg13g2_sdfrbpq_1`` after the floorplan, with
SCE on ``scan_en``. The exception is the SPI frame flop ``u_core.u_clocks.frame_open``,
which the swap skips by name (``scan_excluded`` in the settings). Its clock mux gives
it ``spi_cs_n`` in ``func`` and group 2 in the test modes, and it always loads 1, so it
has no place in a chain. In a chain its neighbours would tie its functional clock to the
core clock. After global placement each flop's clock is traced back to its
group: a path through a group mux of the clock block gives groups 1 and 2, and
the ``clk`` pad gives group 0. Test clock muxes are followed on their test-mode
input, and clock gates, buffers and delay cells are passed through. Each group
is split at the median x into two chains, and each chain runs in 40 um bands
of alternating direction. A synchroniser's first stage is always followed by
its own second stage, so no chain reads from a first stage. Each chain takes
its input from the clock block's delayed scan input, and its head is the end of
the snake nearest that input, so the delayed input adds no long wire.

Chains of groups 1 and 2 start with a new head flop (``scan_head_2`` to
``scan_head_5``) on their group's clock, which takes the delayed input. Each
chain ends in a new tail flop on group 0's clock beside its ``scan_out`` pad,
which drives the pad. The order is written to ``scan_chains.txt`` in the build
folder.

Results
-------

The first run on the full RTL gave the figures below. Timing is for the
functional mode at the slow corner, with 5% derates, the 0.26 ns setup
uncertainty and ideal clocks, before clock tree synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Cells after synthesis
     - 54,169 (11,533 flops)
   * - Placed utilization of the free area
     - 53.3% after repair and detailed placement
   * - Worst setup slack after detailed placement
     - +1.04 ns (SRAM read data into its register), TNS 0
   * - Worst setup slack of a logic path
     - +1.23 ns (a product register of ``u_decider``)
   * - Worst hold slack
     - -0.52 ns at SRAM data inputs, left for hold repair after the tree
   * - Global routing
     - no overflow, 7.9% of the Metal1 to Metal5 capacity used
   * - Scan chains
     - 1535, 1536, 2636, 2636, 1598, 1598 flops, spread 41.8%

The chains miss the 5% target because group 1 holds 5,270 flops against 3,069
and 3,194 in the others. Its largest unit is ``u_lowpass`` with 1,600 flops.
The floorplan check fails on this until the groups are rebalanced in the RTL.
