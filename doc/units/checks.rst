Project checks
==============

The sign-off command does not measure the scan, stagger, hold buffer and shift IR
targets, so the project has its own checks for them. Each one is a make target that
ends with one line ``NAME: PASS, figure`` or ``NAME: FAIL, figure``. A check that
cannot run fails as well: a missing database or netlist, a line it cannot parse, a
crash or a time-out (30 minutes) all give FAIL and a non-zero exit. ``make checks``
runs them all and ``make test-checks`` feeds each one a bad case from ``tests/cases/``
and passes only when the check fails on it for the expected reason.

The databases can be given on the command line. By default the netlist checks read
the stitched placement, the stagger reads the clock tree database and the others
read the routed database.

.. table:: Make variables of the checks

   ======================  ===================================  ============================
   Variable                Default                              Used by
   ======================  ===================================  ============================
   ``CHECK_NETLIST_DB``    ``5_stitch.odb`` of the flow         ``scan-shift``, ``reset-x``
   ``CHECK_CHAINS``        ``scan_chains.txt`` of the flow      ``scan-shift``, ``chain-order``
   ``CHECK_CTS_DB``        ``7_cts.odb`` of the flow            ``stagger``
   ``CHECK_ROUTE_DB``      ``9_route.odb`` of the flow          the others
   ``CHAIN_HANDOFF``       ``build/final/scan_chains.txt``      ``chain-order``
   ``HOLD_PATTERN``        ``hold*``                            ``hold-buffers``
   ``USED_SPARES``         empty (no spare in use)              ``utilization``,
                                                                ``hold-buffers``
   ======================  ===================================  ============================

For example, ``make checks CHECK_NETLIST_DB=build/route/9_route.odb`` runs the scan
shift on the routed netlist.

Checks
------

.. list-table:: Checks, limits and bad cases
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Bad case
   * - ``scan-shift``
     - a random pattern through every chain in shift, at 25 ns
     - output equals input delayed by the chain length
     - one flop's scan input tied low
   * - ``reset-x``
     - control outputs after reset from all X
     - never unknown
     - IRQ flag 0 and mask bit 0 without reset
   * - ``utilization``
     - cell area over the free core area, unused spare and tie cells apart
     - at most 60%; every spare in use on the used-spare list
     - 10,000 extra buffers; a spare wired into the logic but not listed; a named list that
       cannot be read
   * - ``chain-order``
     - chains traced in the database, against the stitching record
     - same order, lengths within 5%
     - two flops swapped in the record
   * - ``hold-buffers``
     - area of cells named ``hold*`` over the cell area, unused spare and tie cells apart
     - under 8%; every spare in use on the used-spare list
     - 10,000 extra delay cells; a spare wired into the logic but not listed; a named list
       that cannot be read
   * - ``stagger``
     - clock arrival at every flop in shift, slow and fast corner, 5% derates
     - gaps at least 3 ns, skew at most 0.6 ns
     - group 1 clock taken after four delay cells
   * - ``shift-ir``
     - static drop of VDD and VSS at 1.25 times the shift power
     - at most 24 mV a rail
     - TopMetal1 and TopMetal2 straps a tenth as wide, and three in four
       TopMetal1 strap pieces removed

Scan shift
~~~~~~~~~~

The netlist is written from the database without the physical-only cells and is
simulated in four states with the kit's cell models. Those models have no delays, so
``tests/netlist/cells.v`` replaces two of them. The delay cell of the stagger lines
gets a fixed delay, and the run is made twice, at 0.25 ns and at 0.6 ns a cell, the
fast and slow ends of its range. The scan flop is built on the kit's own primitives
with a clock-to-output delay of 0.1 ns. Without it, a flop whose clock passes more
zero-delay buffers would take its neighbour's new value in the same time step.

The bench starts from all X with ``rst_n`` high and ``test_mode`` at 1, and follows
the test protocol. The clock runs at 25 ns and is held low for one extra period around
every change of ``scan_en``. Each run has two shift passes. The first enters shift 35 ns
after the last rising edge and leaves 40 ns after it, and the second does the reverse
after one capture edge, so both ends of the window are used in both directions.
``scan_in`` changes 10 ns after each rising edge and ``scan_out`` is strobed 20 ns after
it. After edge m, the output of a chain of L flops (tail included) must carry the bit
taken at edge m - L + 1. The bench also searches the delay that fits, so a chain one
flop short is reported as such.

Because every flop must take its scan input, this run is the proof of the false paths
that the shift constraints set to the D pins of the scan flops and to the enables of
the clock gates.

Reset
~~~~~

The same netlist and models run in operation (``test_mode`` and ``scan_en`` at 0) with
``clk`` at 115.2 MHz and ``adc_clk`` at 3.072 MHz, both running from time 0. Every flop,
latch and memory starts unknown, and ``rst_n`` is low for 1.3 us. ``spi_miso``, the
``stat_*`` pins, ``irq`` and ``scan_out`` are sampled on every falling edge of ``clk``
for 3 us after ``rst_n`` rises, and none may be unknown in any sample.

Layout checks
~~~~~~~~~~~~~

The utilization takes every core cell but fill and decap cells, and the free area is
the core less the union of the notch, the other placement blockages and the SRAMs
with their halos. The start is 52%, and the limit is the start plus the growth that
the floorplan settings allow.

Spare and tie cells of the spare population (named ``spare_*``) serve no function until
an ECO uses them, so the utilization and hold-buffer checks count them apart. The spares
that an ECO uses are wired into the logic and count with it: the ECO stage lists them
(ECO 2's ``build/eco2/flow/used_spares.txt``, the instance name first on each line), and
``USED_SPARES`` names that list (``make eco2-checks`` sets it; empty for layouts with no
spare in use). Both checks fail when the named list is missing or unreadable or names a
cell that is no spare of the layout, and when a spare left off it is in use, that is when
an output of a spare gate or flop drives a pin other than a scan data input (unused spare
gates have open outputs and unused spare flops drive only the next flop's scan input).
The bad cases ``test-utilization-used`` and ``test-hold-buffers-used`` wire a new spare
buffer in front of a hold buffer with no list entry (``tests/cases/used_spare_bad``), and
``test-utilization-used-list`` and ``test-hold-buffers-used-list`` name a list that does
not exist. On the ECO 2 layout of run s11, with its list, the 79 used spares (1,110 um2)
count with the logic: utilization 57.4% with the unused spare and tie cells 0.68% apart,
hold buffers 1.90%.

The chain order is traced from each ``scan_out`` pad back through buffers, delay
cells and the scan flops' SCD pins to its scan input, and written as the hand-off file
in the format of the stitching record. An odd number of inverters on a chain is a fault.

The stagger check traces the clock of every scan flop back to the group mux of
``u_core.u_clocks`` (group 1 or 2) or to the ``clk`` pad (group 0). The gaps are the
earliest arrival of a group with the early derate against the latest arrival of the
group before it with the late derate, and group 2 is taken against the next group 0
edge 25 ns later. Skew is the spread of one derate's arrivals within a group, because
the flops of a group share their delay line. Wire loads are estimated from the
placement.

The shift IR check computes the cell powers at the typical corner in shift with half
the scan flops toggling each cycle. The clock is set to 50 MHz (1.25 times 40 MHz) so
that every dynamic power is 1.25 times its shift value. The sources sit on the supply
pins of the six core VDD pads and the six core VSS pads. The maps go to
``build/checks/shift_ir_vdd.png`` and ``shift_ir_vss.png``, with the worst drop of each
rail at the top of the colour scale.

Results
-------

.. table:: Results on the routed layout of run r5

   ================  ========================================================  ======
   Target            Figure                                                    Result
   ================  ========================================================  ======
   ``scan-shift``    24 of 24 chain passes, chains of 2,037 to 2,097 flops     PASS
   ``reset-x``       0 of 11 control outputs unknown                           PASS
   ``utilization``   54.9% of the free area, 1,313,065 um2 of cells            PASS
   ``chain-order``   2,096, 2,097, 2,094, 2,094, 2,037 and 2,038, spread 2.9%  PASS
   ``hold-buffers``  919 cells, 0.94%                                          PASS
   ``stagger``       slow: gaps 8.21, 7.24 and 5.53 ns, skew at most 0.12 ns   PASS
                     fast: gaps 3.54, 3.09 and 16.54 ns, skew at most 0.08 ns
   ``shift-ir``      VDD 10.20 mV, VSS 9.89 mV                                 PASS
   ================  ========================================================  ======

Note that the group 1 to group 2 gap at the fast corner has only 90 ps in hand. The
stagger figures rest on wire estimates from the placement and not on extracted
parasitics. The shift IR check has two bad cases. Narrowing every TopMetal1 and
TopMetal2 strap to a tenth of its width keeps the grid whole and raises the drop over
the limit (30.5 mV on VDD and 30.6 mV on VSS on the layout of run r4). Removing three in
four TopMetal1 strap pieces cuts the grid, so that case fails on the connectivity check
before any drop is computed.
