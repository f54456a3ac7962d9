Hand-off of r5 (h1)
===================

Run h1 is a ``make handoff`` on the layout of r5 against the reports of
sign-off run r7, at commit ``bd8ce76``::

    make handoff FINAL_DIR=/var/cache/touladi-build/final_r5 FLOW_DIR=/var/cache/touladi-build/flow_r5 \
        SIGNOFF_DIR=/var/cache/touladi-build/signoff_r7 THREADS=4

It took 6 minutes 19 seconds and ended with ``44 passed, 0 failed, 3 not
judged``. It wrote the GDS, the netlist with and without supply pins, the LEF
abstract, Liberty models and SPEF at the slow, typical and fast corners, the
SDC of the three modes, the chain order, the pinout and the IR maps of both
workloads.

First attempts
--------------

The views were first made with the layout tool alone. Its extraction and
timer did not give the sign-off's slack on the same layout, and its power
gave the scan flop half the sign-off's figure on the same activity. OpenROAD,
which the sign-off runs, gave the sign-off's SPEF and slacks exactly and its
power within 4%, so it now extracts, writes the models, times the read-back
and computes the functional power. Every row below takes the slow corner's
capacitance, 1.12 times the nominal extraction.

.. table:: Functional mode, slow corner, layout of r5

   =======================================  ==================  ===============
   Tool and parasitics                      Setup WNS (ns)      Hold WNS (ns)
   =======================================  ==================  ===============
   layout tool, its own extraction          0.373               0.216
   layout tool, the sign-off's SPEF         0.444               0.216
   OpenROAD, its own extraction             0.697               0.225
   sign-off (r7)                            0.697               0.225
   =======================================  ==================  ===============

On the sign-off's workload activity the layout tool gave 4.26 mW in all and
2.46 uW for ``scan_head_0``, against 5.39 mW and 4.96 uW in the sign-off's
power report. The two clock buffers compared agreed to three digits. A copy
of the shift IR check that reads the DEF, run once in OpenROAD on the same
layout, gave 11.45 mV on VDD and 11.20 mV on VSS against the check's 10.20 and
9.89 mV. The check itself is unchanged and still runs in the layout tool.

The timer writes its Liberty model without the constraints' derates. The
read-back therefore compares the model with the flat netlist without derates
on either side, and lists the model's optimism with derates apart.

Read-back
---------

The hand-off netlist, SPEF and SDC, timed one mode and corner a run, gave
the sign-off's worst slack in all 18 figures, every one within 0.0005 ns
(tolerance 0.010 ns).

.. table:: Worst slack in ns, hand-off and sign-off alike

   =======  ===============  =====  =====
   Mode     Corner           Setup  Hold
   =======  ===============  =====  =====
   func     slow_1p08V_125C  0.697  0.225
   func     typ_1p20V_25C    2.524  0.122
   func     fast_1p32V_m40C  3.215  0.069
   shift    slow_1p08V_125C  2.100  0.146
   shift    typ_1p20V_25C    4.645  0.094
   shift    fast_1p32V_m40C  6.087  0.068
   capture  slow_1p08V_125C  2.100  0.146
   capture  typ_1p20V_25C    4.645  0.094
   capture  fast_1p32V_m40C  6.087  0.069
   =======  ===============  =====  =====

.. table:: Other comparisons

   ==================================================  ============================  ============================  ==========
   Figure                                              Hand-off                      Reference                     Result
   ==================================================  ============================  ============================  ==========
   SPEF, three corners, line by line                   same                          sign-off's, date line aside   pass
   Unannotated drivers                                 44                            44 port nets                  pass
   Model at a board top, 40 port checks a corner       0.027, 0.020, 0.016 ns apart  netlist, 0.050 ns             pass
   Model optimism with derates, slow, typical, fast    0.373, 0.262, 0.197 ns        flat netlist, derated         not judged
   GDS top cell and box, read by KLayout               touladi, 0 0 2780 2780        LEF macro and size            pass
   LEF pins without a shape                            0                             0                             pass
   Pads in the pinout, each with a LEF pin             64                            48 LEF pins                   pass
   Pad order on each side                              22, 19, 13, 10                floorplan settings            pass
   Instances, netlist with and without supplies        68,008                        68,008                        pass
   Supply pins left open in the netlist                0                             0                             pass
   Scan flops on the traced chains                     12,456                        12,456 in the layout          pass
   Scan shift simulation with the chain file           24 of 24 chain passes         every chain                   pass
   Functional IR drop at 1.25 times, VDD and VSS       1.49 and 1.26 mV              24 mV                         pass
   Shift IR drop at 1.25 times, VDD and VSS            10.20 and 9.89 mV             24 mV                         pass
   Four IR maps                                        650 by 600 PNG                PNG                           pass
   Workload power at 1.25 times                        6.49 mW                       6.73 mW, tolerance 5%         pass
   ==================================================  ============================  ============================  ==========

Not compared
------------

- Ports timed by ``set_max_delay`` alone (``rst_n``, the straps, the status
  pins, ``irq`` and the scan ports in operation), because the model keeps the
  clock latency inside its arcs. The model covers operation only, so the test
  modes were not timed through it.
- The IR drop against the sign-off's own figure (0.10% on the workload),
  because the sign-off feeds the grid at the ring's feed points and the maps
  at the pads. Only the power was compared.
- The GDS beyond its top cell and box. It is a copy of the signed-off file,
  whose DRC and LVS the sign-off judged.
- The LEF's obstructions and antenna figures, which no tool read back.
- The netlist with supply pins was linked against the cells' LEFs, not run
  through LVS.

h2: make handoff on the layout of s1
------------------------------------

``make signoff`` of run s1 went on to ``make handoff`` on its own layout (commit
``1c05430``). Every view was written: GDS, the netlist with and without supply pins,
the LEF abstract, the Liberty model and SPEF at each corner, the SDC of the three
modes, the scan chain order, the IR maps and table, and the pinout. The read-back
ended with 43 comparisons passed, 10 failed and 3 not judged::

    SPEF  unannotated drivers, every mode and corner   47   at most 44 (port nets)   FAIL
    Liberty, LEF  model optimism with derates slow_1p08V_125C  0.393 ns  netlist, derated  not judged

In each of the nine mode and corner runs the timer found 47 drivers without parasitics
where the 44 nets between a pad and its bond pad, which are not routed, were expected
(44 in h1). The three other nets were not identified before this record; they may be
nets that the ECO stage made. The model's optimism against derated flat timing rose
from 0.373 to 0.393 ns at the slow corner (0.274 and 0.205 ns at the typical and fast
corners), at the ``spi_cs_n`` check as before.

h3: make handoff on r13
-----------------------

After the ECO stage removed the three cells without loads (``closure.rst``, r13),
``make handoff`` on r13 (commit ``4be2d19``, against the sign-off of r13) ended with 44
comparisons passed, none failed and 3 not judged::

    SPEF  unannotated drivers, every mode and corner   44   at most 44 (port nets)   pass   pad to bond pad, not routed
    netlist  instances, with and without supply pins   70840   70840   pass

The nine mode and corner runs each gave 44 unannotated drivers, so those rows are no
longer printed one by one. Setup and hold from the hand-off views equal the sign-off's
in every mode and corner. The model's optimism with derates is unchanged (0.393, 0.274
and 0.205 ns), and is still not judged, since the model carries no derates
(``doc/integration.rst``).

h4: make handoff in s2
----------------------

``make signoff`` of s2 (commit ``ef633cd``) went on to ``make handoff`` on its own layout.
Every view was written, and the read-back gave the result of h3: 44 comparisons passed,
none failed, and the model's optimism with derates (0.393, 0.274 and 0.205 ns at the
slow, typical and fast corners) not judged. The timer found 44 unannotated drivers, the
pad to bond pad nets, in each of the nine mode and corner runs, and 70,840 instances in
both netlists.


h5: make handoff in s4
----------------------

``make signoff`` of s4 (commit ``e2a1ccd``, the comb canceller's new pairing rule and
the ECO margin of 25%) went on to ``make handoff`` on its own layout. Every view was
written, and the read-back gave 44 comparisons passed, none failed, and 3 not judged:
the model's optimism with derates, now 0.335, 0.237 and 0.180 ns at the slow, typical
and fast corners (0.393, 0.274 and 0.205 ns in h4), each at the setup check of
``spi_cs_n``. Without derates the model and the netlist agree within 0.026 ns at the
ports. Both netlists hold 70,707 instances, the SPEF of each corner equals the
sign-off's line by line (the date line aside), the 12,537 scan flops are all on the
chains and the shift simulation passes 24 of 24 chain passes. The IR maps give 1.43 mV
on VDD and 1.25 mV on VSS at 1.25 times the workload's power, and 10.57 and 9.95 mV in
shift. We did not look into why the optimism fell with the new layout.


h6-model: the chip model with derates
-------------------------------------

Run h6-model is ``make handoff-views`` and ``make handoff-check`` on the s4 layout
(commit ``e2a1ccd``, read from its release build) with the hand-off scripts of
commit ``a5c7c8e``, into a folder of its own::

    make handoff-views HANDOFF_DIR=/var/cache/touladi-model/handoff \
        FINAL_DIR=/var/cache/touladi-release4/main/build/final \
        FLOW_DIR=/var/cache/touladi-release4/main/build/flow \
        SIGNOFF_DIR=/var/cache/touladi-release4/main/build/signoff/touladi THREADS=4

and ``make handoff-check`` with the same variables.

The views took 4 minutes 35 seconds and the read-back 3 minutes 39 seconds.

Up to h5 the model's optimism against derated flat timing was only listed. Its cause
is that a setup or hold arc is one number, the data path less the clock latency, and
a cell delay derate at the board does not touch a check arc at all. In h5 the model
timed with and without derates gave the same slack at every input. The timer's model
writer also drops every ``set_timing_derate`` of its session: a typical-corner model
written with 2.0 and 0.5 derates on cells, wires and checks held exactly the values of
the one without. Each setup and hold arc is therefore moved after writing by the
slack that the derates take off the flat paths behind it, for each data edge and
clock edge (95 tables a corner, at most 0.525, 0.341 and 0.238 ns at the slow, typical
and fast corners, each at ``scan_in[5]``). The clock-to-output arcs are left as
written, since one table serves early and late paths, and take the 5% at the board.
The functional SDC the model is written from has no ``set_driving_cell``; its 1.0 ns
input transition at every input, clocks included, goes into the arcs, and the board
times with the same constraints, so it biases none of the figures below.

The read-back now times the hand-off model as an integrator does (5% cell delay
derates on the chip, none on its checks) and compares it port by port with the derated
netlist, setup and hold apart. Optimism over 0.05 ns fails. The writer's model is still
compared without derates.

.. table:: Worst optimism of the model against the derated netlist, 20 ports a check

   ===============  ============  ============  ===================  ===================
   Corner           Setup, h5     Hold, h5      Setup, h6-model      Hold, h6-model
   ===============  ============  ============  ===================  ===================
   slow_1p08V_125C  0.335 ns      0.285 ns      0.000 ns             0.024 ns
   typ_1p20V_25C    0.237 ns      0.192 ns      0.000 ns             0.019 ns
   fast_1p32V_m40C  0.180 ns      0.139 ns      0.000 ns             0.016 ns
   ===============  ============  ============  ===================  ===================

In h6-model no port reads more than 0.001 ns pessimistic, and the hold figure is at
``spi_miso`` in each corner, as without derates. The h5 columns are the new comparison
run on the results of h5 (a copy of its views, its ``model_<corner>.tsv`` also standing
for the writer's model), which failed as it should::

    Liberty, LEF  model optimism with derates, setup slow_1p08V_125C  0.335 ns  netlist, derated, 20 ports  FAIL  worst at setup spi_cs_n, no pessimism
    44 passed, 6 failed

The read-back of h6-model ends with 50 comparisons passed and none failed::

    Liberty, LEF  writer's model slow_1p08V_125C, 40 checks           0.026 ns apart  netlist, no derates         pass  worst at hold spi_miso
    Liberty, LEF  model optimism with derates, setup slow_1p08V_125C  0.000 ns        netlist, derated, 20 ports  pass  worst at setup adc_data[2], no pessimism
    Liberty, LEF  model optimism with derates, hold slow_1p08V_125C   0.024 ns        netlist, derated, 20 ports  pass  worst at hold spi_miso, no pessimism
    50 passed, 0 failed

Timed with no derate on its cell delays, the same model read 0.384 ns optimistic at
the setup of ``spi_miso`` (slow corner), so the board's derate on the chip is needed.
Every other row equals h5's. Not checked: the ports timed by ``set_max_delay`` alone,
whose arcs were moved in the same way but are still not compared, and a board whose
input transition differs from the constraints' 1.0 ns.

Hand-off of the release (h7)
----------------------------

Run h7 is the ``make handoff`` that ``make signoff`` ran in the fresh clone of
``f9a1306`` (run s7), on the layout of the released RTL. Every view was written and read
back, with the chip model derated as in h6-model::

    Liberty, LEF  writer's model slow_1p08V_125C, 40 checks           0.029 ns apart  netlist, no derates         pass  worst at hold spi_miso
    Liberty, LEF  model optimism with derates, setup slow_1p08V_125C  0.000 ns        netlist, derated, 20 ports  pass  worst at setup adc_data[6], no pessimism
    Liberty, LEF  model optimism with derates, hold slow_1p08V_125C   0.028 ns        netlist, derated, 20 ports  pass  worst at hold spi_miso, no pessimism
    IR maps       function, worst drop a rail                         VDD 1.38 mV, VSS 1.34 mV    24 mV     pass
    IR maps       shift, worst drop a rail                            VDD 11.58 mV, VSS 10.90 mV  24 mV     pass
    50 passed, 0 failed

The hold optimism is 0.028, 0.019 and 0.015 ns at the slow, typical and fast corners,
and setup reads none. Run s6 on ``64707cd`` gave the same read-back. The model's arcs
still hold the constraints' 1.0 ns input transition, and the ports timed by
``set_max_delay`` alone are still not compared.
