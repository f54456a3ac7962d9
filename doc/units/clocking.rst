Clocks, resets, ADC capture and pads
====================================

These units sit between the pads and the signal path. ``clock_reset`` (instance
``u_clocks``) builds the three scan clock groups, the ADC and SPI domain clocks and
every reset net. ``adc_capture`` and ``async_fifo`` bring the ADC words into the core
clock, and ``sample_router`` hands them to the three CICs. The top ``touladi`` holds
the 64 pads and the core.

Clock structure
---------------

The ``clk`` pad feeds three branches, one per scan group. Group 0 takes ``clk``
directly. Group 1 and group 2 each have a ``clock_mux`` that picks either ``clk`` or a
delayed copy of it, with the select ``test_mode & scan_en``. The delayed copies come
from two ``clock_delay`` lines of 16 ``sg13g2_dlygate4sd3_1`` cells each, in series.
The first line gives D to group 1, and the second one continues from it to give 2D to
group 2. Sharing the first line means that the gap between group 1 and group 2 is one
line long, whatever the first line does.

.. table:: Group clocks by mode

   =========  ==============  ==================  ==================
   Group      ``func``        ``capture``         ``shift``
   =========  ==============  ==================  ==================
   0          ``clk``         ``clk``             ``clk``
   1          ``clk``         ``clk``             ``clk`` + D
   2          ``clk``         ``clk``             ``clk`` + 2D
   =========  ==============  ==================  ==================

In ``func`` and ``capture`` the delays are bypassed and the tree builder balances the
three branches to one insertion delay. Below each mux it builds that group's own tree.

Sizing the delay line
~~~~~~~~~~~~~~~~~~~~~

Group edges must be at least 3 ns apart at every flop, and skew inside a group may be
up to 0.6 ns, so D must be at least 3.6 ns at the fast corner after the 5% early derate.
A delay cell driving the next one takes about 0.245 ns at the fast corner and 0.57 to
0.60 ns at the slow corner. The lower bound is

   N x 0.245 ns x 0.95 >= 3.6 ns, so N >= 15.5.

Group 2 fires 2D after group 0, and in ``shift`` the next group 0 edge is 25 ns later.
That edge must still be 3 ns plus skew after group 2's edge at the slow corner with the
5% late derate, so

   2 x N x 0.60 ns x 1.05 <= 25 ns - 3.6 ns, so N <= 16.9.

With the slowest cell figure only 16 cells meet both bounds (17 would need the 0.57 ns
figure). D is then about 3.9 ns fast and 9.1 to 9.6 ns slow, and group 2 fires about
4.8 ns before the next group 0 edge in the worst case. The clock muxes and the
derate on the rest of each tree shift these figures slightly, so the count is
confirmed from extracted timing at both corners.

The routed layout of run r5 showed that the trees below the muxes are not equal. With
16 cells in each line, the gaps read from the routed extraction were 3.54 ns from
group 0 to group 1 and 3.04 ns from group 1 to group 2 at the fast corner, and 5.24 ns
from group 2 to group 0 at the slow corner. A margin of 0.04 ns is smaller than the
difference between two extractions of the same wires (the estimate from placement
gave 3.09 ns), so the second line has 17 cells. That adds about 0.23 ns to the fast
gap and takes about 0.63 ns from the slow one. The upper bound for both lines
together is

   (N1 + N2) x 0.60 ns x 1.05 <= 25 ns - 3.6 ns, so N1 + N2 <= 33.9,

which 16 + 17 = 33 cells meet. An eighteenth cell would break it, even though the
measured slow gap would still be about 4 ns.

The synthesized lines, timed without wires at a light load, agree with this.

.. table:: Line delays before layout (``shift``, from ``clk`` to the group clock)

   ==============  =========  =========
   Corner          Group 1    Group 2
   ==============  =========  =========
   fast, 1.32 V    4.00 ns    7.98 ns
   slow, 1.08 V    9.51 ns    18.99 ns
   ==============  =========  =========

Each figure is taken relative to group 0 and includes the clock mux.

Test clock muxes
~~~~~~~~~~~~~~~~

The ADC and SPI domains run on their own pad clocks in ``func``. In ``shift`` and
``capture`` (``test_mode`` = 1) a ``clock_mux`` puts them on a group clock, so every
flop shifts on the test clock.

.. table:: Domain clocks

   =======================  ===================  ==========================  ==========
   Output                   ``func``             ``test_mode`` = 1           Select
   =======================  ===================  ==========================  ==========
   ``clk_group[0]``         ``clk``              ``clk``                     none
   ``clk_group[1]``         ``clk``              ``clk`` or ``clk`` + D      stagger
   ``clk_group[2]``         ``clk``              ``clk`` or ``clk`` + 2D     stagger
   ``adc_clock``            ``adc_clk``          ``clk_group[0]``            test_mode
   ``spi_clock``            ``spi_sck``          ``clk_group[2]``            test_mode
   ``spi_clock_inverted``   ``~spi_sck``         ``clk_group[2]``            test_mode
   =======================  ===================  ==========================  ==========

The kit has only rising-edge flops, so the MISO register runs on ``spi_clock_inverted``.
The inverter sits on the functional input of its mux and not after it. In the test
modes the MISO register then fires on the rising edge of group 2 like every other flop,
because a falling edge 12.5 ns into the shift period would land within 3 ns of another
group's edge.

``scan_en`` and ``test_mode`` may change only while ``clk`` is low, at least 35 ns after
its last rising edge. A delayed copy of that edge stays in the lines for up to 2D plus
the high time (about 32 ns at the slow corner), and switching a mux inside that window
would add or drop a shift edge.

Scan inputs
~~~~~~~~~~~

Chains 0 and 1 belong to group 0 and chains 2 to 5 to groups 1 and 2. The scan inputs
of groups 1 and 2 pass through their own copy of their group's delay, with a bypass mux
on the stagger select, so that the input timing follows the clock at every corner and
in every mode. In ``capture`` the copies are bypassed, like the clock delays.

.. table:: Scan input timing

   ==================  ==================  ===========================
   Scan input          Group               Path in ``shift``
   ==================  ==================  ===========================
   0, 1                0                   direct
   2, 3                1                   16 delay cells
   4, 5                2                   33 delay cells
   ==================  ==================  ===========================

Every delay cell and mux is an instance of ``clock_delay`` or ``clock_mux`` with
``(* keep *)``, and the flow marks them dont_touch, so synthesis and the router can
neither remove nor resize them.

Resets
------

The ``rst_n`` pad resets everything. Each clock domain gets it through its own
``sync_2ff`` synchronizer, which asserts the reset at once and releases it on the
second rising edge of its clock. ``rst_n`` must stay low for at least 1.3 us (four
``adc_clk`` periods), so both synchronizers see their clock while it is low.

.. table:: Reset nets

   ======================  ========================================  ====================
   Net                     ``func``                                  Users
   ======================  ========================================  ====================
   ``core_rst_n``          ``rst_n`` synchronized on group 0         host side, FIFO read
   ``adc_rst_n``           ``rst_n`` synchronized on ``adc_clock``   ADC capture, FIFO write
   ``dsp_rst_n``           flop of ``core_rst_n`` and not DSP_RESET  signal path
   ``spi_frame_rst_n``     asynchronous, from ``spi_cs_n``           SPI frame logic
   ======================  ========================================  ====================

``dsp_rst_n`` is a flop on group 0 whose D is ``~dsp_reset`` and whose asynchronous
reset is ``core_rst_n``. It is low while the core is in reset, rises one cycle after
``core_rst_n``, and follows the CTRL.DSP_RESET bit one cycle late. Both edges are
synchronous, so the signal path needs no synchronizer of its own.

In the test modes every reset output is ``rst_n`` straight from the pad. Each output
goes through a ``clock_mux`` instance with ``test_mode`` as select, the synchronized
or decoded reset on input 0 and ``rst_n`` on input 1. We use the clock mux wrapper
because it is one kept cell, so the case analysis on ``test_mode`` sees a single mux
and no logic that synthesis has restructured.

SPI frame reset
~~~~~~~~~~~~~~~

``spi_sck`` runs only inside a frame, so the frame logic cannot have a synchronizer on
its own clock. Its reset ``spi_frame_rst_n`` is asserted while ``spi_cs_n`` is high, and
also while ``rst_n`` has not been followed by ``spi_cs_n`` high. It is released by
``spi_cs_n`` falling (SCK low), and the CS-to-SCK setup time is timed as recovery
against the first SCK rising edge.

The second condition needs one bit of state. A flop clocked by the falling edge of
``spi_cs_n`` loads 1, and it is reset while ``rst_n`` and ``spi_cs_n`` are both low.
The frame reset is that flop ANDed with ``~spi_cs_n``. A reset in the middle of a frame
therefore clears the flop and holds the frame logic in reset until ``spi_cs_n`` has
gone high and fallen again, so the SCK edges left in the cut frame are ignored. A reset
while ``spi_cs_n`` is high leaves the flop alone, which does not matter because
``spi_cs_n`` holds the frame reset anyway.

The flop's reset can be released in two ways. When ``spi_cs_n`` rises during ``rst_n``,
the clock of the flop falls, which is not its active edge. When ``rst_n`` rises during
a frame, no ``spi_cs_n`` edge may be near, because no frame may start while ``rst_n``
is low or within 200 ns after it rises. The clock edge and the reset release therefore
never meet. In the test modes the flop is clocked by group 2 and reset by ``rst_n``
alone.

ADC capture
-----------

``adc_capture`` runs on ``adc_clock`` under ``adc_rst_n``. It registers ``adc_data`` and
``adc_frame`` on the rising edge and then tags each word with its axis: a word with
the frame bit is X (tag 0), and each following word takes the previous tag plus one.

.. table:: Axis tag and framing errors

   ===================  ==================  =========================  ===============
   State before         Word                Tag written                Framing error
   ===================  ==================  =========================  ===============
   not aligned          frame bit           0, now aligned             no
   not aligned          no frame bit        nothing written            no
   tag 2                frame bit           0                          no
   tag 0 or 1           frame bit           0                          yes
   tag 0 or 1           no frame bit        previous tag + 1           no
   tag 2                no frame bit        nothing, now not aligned   yes
   ===================  ==================  =========================  ===============

The capture starts not aligned after reset. For example, a bus that runs X, Y, Z, Y
raises one framing error at the fourth word, drops it and every word up to the next
frame bit, and restarts at that X. A framing error toggles ``framing_error_toggle``,
which the register file synchronizes into IRQ bit 4. The tag and data go into the FIFO
as ``{tag[1:0], data[15:0]}``. A word that meets a full FIFO is dropped, which cannot
happen in operation because the router empties the FIFO within a few core cycles.

FIFO
----

``async_fifo`` holds 8 words of 18 bits. The write side runs on ``adc_clock`` under
``adc_rst_n`` and the read side on group 0 under ``core_rst_n``. Each side keeps a 4-bit
binary pointer and a registered Gray copy of it, and each Gray bit crosses through its
own ``sync_2ff``. The FIFO is empty when the read pointer equals the synchronized write
pointer, and full when the write pointer equals the synchronized read pointer with its
two upper Gray bits inverted. ``fifo_word`` is read straight from the storage flops at the
read pointer. Those flops were written at least two core cycles before ``fifo_empty``
falls, so the word is stable when it is taken.

Both pointers are reset by ``rst_n`` only (through ``adc_rst_n`` and ``core_rst_n``),
never by the signal-path reset, so a DSP_RESET never leaves the two sides out of step.

Sample router
-------------

``sample_router`` runs on group 0 under ``dsp_rst_n``. It pops every word that the FIFO
offers (``fifo_pop`` is ``~fifo_empty``), also while ``dsp_rst_n`` is low, when the words
are discarded. After ``dsp_rst_n`` rises it discards words until one is tagged X, and
from that word on it sends each word to the CIC of its tag.

.. table:: Router outputs (registered, one core cycle)

   ====================  =====  ==============================================
   Port                  Width  Meaning
   ====================  =====  ==============================================
   ``sample_valid``      3      one-hot, bit = axis tag of the word
   ``sample``            16     the ADC word
   ``sample_last``       1      the word is its axis's 40th of the set
   ====================  =====  ==============================================

The router holds the decimation count (0 to 39), which advances after each Z word and
restarts at 0 with the first X word after a reset. ``sample_last`` is set on all three
words while the count is 39, so each CIC ends its set on its own 40th word, and the set
is complete with the Z word.

Pads
----

Every input has a ``sg13g2_IOPadIn`` and every output a ``sg13g2_IOPadOut16mA``, named
``u_pad_<port>`` with the bit index appended for buses (``u_pad_adc_data_0``). Supply pads
are named by kind, side and index (``u_pad_vdd_w0``, ``u_pad_iovss_s1``). Every pad has
``(* keep *)``. The supply pins of the pads are connected by the floorplan, which also
decides the order of the pads along each side.

.. table:: Pads by side

   =====  ===============================================  =========================  ======
   Side   Signal pads                                      Supply pads                Total
   =====  ===============================================  =========================  ======
   West   ``adc_data[15:0]``, ``adc_frame``, ``adc_clk``   vdd w0-w1, vss w0-w1       22
   South  ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,         vdd s0-s1, vss s0-s1,      19
          ``spi_miso``, ``strap_mains60``, ``strap_fsk``,  iovdd s0-s1, iovss s0-s1
          ``stat_carrier_lock``, ``stat_timing_lock``,
          ``stat_data_ready``, ``irq``, ``rst_n``
   North  ``clk``, ``test_mode``, ``scan_en``,             vdd n0, vss n0,            13
          ``scan_in[5:0]``                                 iovdd n0, iovss n0
   East   ``scan_out[5:0]``                                vdd e0, vss e0,            10
                                                           iovdd e0, iovss e0
   =====  ===============================================  =========================  ======

Ports
-----

.. table:: ``clock_reset``

   =======================  =====  =====  ==============================================
   Port                     Dir    Width  Meaning
   =======================  =====  =====  ==============================================
   ``clk``                  in     1      core clock pad
   ``adc_clk``              in     1      ADC clock pad
   ``spi_sck``              in     1      SPI clock pad
   ``spi_cs_n``             in     1      SPI chip select pad
   ``rst_n``                in     1      chip reset pad
   ``test_mode``            in     1      test mode pad
   ``scan_en``              in     1      scan enable pad
   ``dsp_reset``            in     1      CTRL.DSP_RESET
   ``scan_in``              in     6      scan input pads
   ``clk_group``            out    3      group clocks
   ``adc_clock``            out    1      ADC domain clock
   ``spi_clock``            out    1      SPI domain clock
   ``spi_clock_inverted``   out    1      MISO register clock
   ``core_rst_n``           out    1      see reset nets
   ``adc_rst_n``            out    1      see reset nets
   ``dsp_rst_n``            out    1      see reset nets
   ``spi_frame_rst_n``      out    1      see reset nets
   ``scan_in_timed``        out    6      scan inputs with their group's delay
   =======================  =====  =====  ==============================================

.. table:: ``adc_capture`` (``adc_clock``)

   ==========================  =====  =====  ========================================
   Port                        Dir    Width  Meaning
   ==========================  =====  =====  ========================================
   ``clk``                     in     1      ``adc_clock``
   ``rst_n``                   in     1      ``adc_rst_n``
   ``adc_data``                in     16     ADC bus
   ``adc_frame``               in     1      frame bit, high with X
   ``fifo_write``              out    1      write strobe
   ``fifo_write_word``         out    18     ``{tag, data}``
   ``framing_error_toggle``    out    1      toggles on each framing error
   ==========================  =====  =====  ========================================

.. table:: ``async_fifo``

   =====================  =====  =====  ===============================
   Port                   Dir    Width  Meaning
   =====================  =====  =====  ===============================
   ``write_clock``        in     1      ``adc_clock``
   ``write_rst_n``        in     1      ``adc_rst_n``
   ``fifo_write``         in     1      write strobe
   ``fifo_write_word``    in     18     word written
   ``clk``                in     1      ``clk_group[0]``
   ``rst_n``              in     1      ``core_rst_n``
   ``fifo_pop``           in     1      read strobe
   ``fifo_empty``         out    1      read side empty
   ``fifo_word``          out    18     oldest word
   =====================  =====  =====  ===============================

.. table:: ``sample_router`` (``clk_group[0]``)

   ====================  =====  =====  ===============================
   Port                  Dir    Width  Meaning
   ====================  =====  =====  ===============================
   ``clk``               in     1      ``clk_group[0]``
   ``rst_n``             in     1      ``dsp_rst_n``
   ``fifo_empty``        in     1      from the FIFO
   ``fifo_word``         in     18     from the FIFO
   ``fifo_pop``          out    1      to the FIFO
   ``sample_valid``      out    3      to the CICs
   ``sample``            out    16     to the CICs
   ``sample_last``       out    1      to the CICs
   ====================  =====  =====  ===============================

The wrappers have the ports below. ``clock_mux`` passes ``clock1`` when ``select`` is 1.

.. table:: Wrappers

   ===============  =========================================================  ==========================
   Module           Ports                                                      Cell
   ===============  =========================================================  ==========================
   ``clock_gate``   ``clock``, ``enable``, ``scan_enable``, ``gated_clock``    ``sg13g2_slgcp_1``
   ``clock_mux``    ``clock0``, ``clock1``, ``select``, ``clock``              ``sg13g2_mux2_2``
   ``clock_delay``  ``clock``, ``delayed``, parameter ``STAGES`` (16)          ``sg13g2_dlygate4sd3_1``
   ===============  =========================================================  ==========================