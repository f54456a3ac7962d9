Closure after the first full pass (r8 to r11)
=============================================

The review of the first full pass (``doc/design_review.rst``, "Review of the first
full pass") listed seven findings. This record gives the runs that showed and closed
the ones with figures: F1 (MISO constraint), F3 (stagger extraction), F4 (retimed
registers) and the ECO stage that closed the last timing items. F2 (mains tracking
with a carrier) is in ``tracker.rst`` and ``bench.rst``, F5 (mutants) in
``bench.rst``.

F1: MISO output delay
---------------------

``spi_miso`` was constrained with ``set_output_delay -clock spi_sck -clock_fall``.
The register launches on the falling edge, so that analysis captured at the next
falling edge, a whole period later. A mode 0 host samples MISO on the rising edge, so
the path is half a period less the 10 ns output delay. The output delay is now
referenced to the rising edge (commit ``5f5de74``), and the SPI timing table of
``doc/interface.rst`` says so. ``scripts/port_slack.tcl`` timed the port on the
routed database of r5 with its parasitics at each corner:

.. table:: MISO slack on the layout of r5 (ns)

   ======================  =======  =======  =======
   Constraint              Slow     Typical  Fast
   ======================  =======  =======  =======
   falling edge, setup     31.68    34.50    35.97
   falling edge, hold      6.67     4.16     2.93
   rising edge, setup      6.68     9.50     10.97
   rising edge, hold       31.67    29.16    27.93
   ======================  =======  =======  =======

The other port constraints were read for the same kind of error. The ADC inputs are
referenced to the rising ``adc_clk`` edge that samples them, the SPI inputs to the
rising ``spi_sck`` edge, and the scan ports to the test clock edge that shifts them;
none needed a change.

F3: stagger on the routed extraction
------------------------------------

``scripts/stagger.tcl`` estimated the wires from placement while it judged the routed
database. It now reads the routed extraction (``extract_parasitics`` with the kit's
rules) at each corner (commit ``2609c7c``). On r5 the two readings of the fast
corner were close, and the gap from group 1 to group 2 kept 0.04 ns over the 3 ns bar
on the routed extraction, less than the extraction's error. The second delay line got
a 17th cell (group 2, and the copy that times its scan input), which the slow-corner
gap from group 2 back to group 0 allows: the two lines together must stay under
33.9 cells (``doc/units/clocking.rst``).

.. table:: Gaps between the groups' edges (ns), group 0 to 1, 1 to 2, 2 back to 0

   ============================  =================  =================
   Run and reading               Fast corner        Slow corner
   ============================  =================  =================
   r5, placement estimate        3.54, 3.09, 16.54  not read
   r5, routed extraction         3.54, 3.04, 16.39  8.29, 7.18, 5.24
   r8 (17 cells), routed         3.46, 3.24, 16.23  8.15, 7.61, 4.89
   ============================  =================  =================

F4: retimed registers
---------------------

``signoff/touladi.toml`` listed ``u_core.u_mrc.*`` under ``[[retimed]]``. The entry
now names the four registers that synthesis joined, the X and Z SRAM enables and
write enables of the MRC histories, which it drives from the Y registers (commit
``c0c806d``). On the synthesis netlist of r5 the ``rtl`` check without any entry
failed on six macro inputs (``A_MEN``, ``A_REN`` and ``A_WEN`` of the X and Z
histories), and with the narrow entry it passed, 7 of 7 items, in 273 s.

ECO stage
---------

The routed database of r8 missed setup in the functional mode at the slow corner
(-0.158 ns, from ``COMB_CFG`` in the register file to the update shifters of the
three comb cancellers, with 3 ns slews) and hold at the fast corner (-0.045 ns). The
first was fixed at its cause: each comb canceller now registers ``COMB_CFG`` (commit
``ef12670``). For the rest, ``flow/eco.tcl`` is a stage of its own on the routed
database: it extracts the routed wires, times late paths with 12% more capacitance
and early paths with 6% less (the sign-off scales its one extraction model so at its
slow and fast corners), repairs slew, capacitance, setup and hold with margins of
0.15 and 0.06 ns, legalises, places the fill cells ahead of the incremental route and
routes again. On r8 it took the functional setup slack from -0.158 to +0.203 ns and
the fast hold slack from -0.045 to +0.107 ns, with a clean route. Placing the fill
after the route had left one Metal1 spacing marker at the notch corner.

Layouts r9 to r11
-----------------

r9 (commit ``78be06a``) and r10 (the same commit, rebuilt from an empty build folder)
gave the same figures, so the flow repeats exactly at a pinned thread count:
synthesis 59,666 cells (pads and SRAMs counted), and after the route the functional
slack at the slow corner was +0.763 ns for setup and -0.056 ns for hold at the fast
corner. The ECO stage added 1,491 cells and left:

.. code-block:: text

   After the ECO          func_slow     setup WNS   0.198 TNS     0.000   hold WNS   0.256 TNS     0.000
   After the ECO          func_fast     setup WNS   2.806 TNS     0.000   hold WNS   0.107 TNS     0.000
   After the ECO          shift_slow    setup WNS   1.461 TNS     0.000   hold WNS   0.340 TNS     0.000
   After the ECO          shift_fast    setup WNS   5.580 TNS     0.000   hold WNS   0.107 TNS     0.000
   After the ECO          capture_slow  setup WNS   1.461 TNS     0.000   hold WNS   0.340 TNS     0.000
   After the ECO          capture_fast  setup WNS   5.580 TNS     0.000   hold WNS   0.107 TNS     0.000

The router's own check found no marker after the ECO.

Closure runs r12 and s1
-----------------------

r11 left one electrical item (a register output at 305.6 fF against 300 at the slow
corner), because the ECO repaired capacitance on the nominal wires. With capacitance
and slew held 15% inside their limits (commit ``3e5aff0``) the ECO resized 18 cells
more, and r12 passed every layout, timing and electrical check (setup slack 0.763 ns,
hold 0.114 ns; ``signoff.rst``). Its bench still measured the 49.0 Hz hum at 84 ms.
Run s1 is ``make signoff`` in a fresh clone of the repository, with the testbench
that measures from 104 ms and keeps Y with one polarity; its layout came out
identical to r12 (the project's checks gave the same figures to the last digit).

Layout r13: cells without loads
-------------------------------

The hand-off read-back of s1 (h2) found 47 drivers without parasitics in the SPEF,
where only the 44 nets from a pad to its bond pad are expected. Listing them in the
timer gave three cells of the post-tree timing repair, ``rebuffer2936``,
``rebuffer4694`` and ``rebuffer5332``, whose outputs drive nothing. They were already
there in the tree stage's database of r12, and with no load their nets get no wire.
The ECO stage now removes every core cell without a load after its repairs and
destroys the wires of the nets that fed them, which the incremental route then
routes again (commit ``4be2d19``). In r13 it printed::

   ECO: 3 cells without loads removed: rebuffer2936 rebuffer4694 rebuffer5332

.. table:: r12 and r13 after the ECO (ECO stage's own timing on the extracted wires)

   =======  ===============  ===============  =================  =================
   Run      func_slow setup  func_slow hold   func_fast hold     Cells in the
            WNS (ns)         WNS (ns)         WNS (ns)           hand-off netlist
   =======  ===============  ===============  =================  =================
   r12      0.127            0.257            0.107              70,843
   r13      0.127            0.258            0.107              70,840
   =======  ===============  ===============  =================  =================

The sign-off of r13 (``signoff.rst``) gave the figures of r12, and its hand-off (h3,
``handoff.rst``) found 44 unannotated drivers in every mode and corner.
