Build and test
==============

Everything is built and tested from make in the top folder. Every output goes to
``build/``, which is never committed, and each stage of the flow is redone only when the
content of its inputs changes.

Tools
-----

The project's sign-off is the machine's ``signoff`` command, and only its ``SIGNOFF PASS``
counts. Synthesis, layout, simulation and equivalence run on the four tools given in
*Tools* in ``tools/``, and everything specific to those four stands in that folder. We
also need OpenROAD, KLayout, Verilator and Python 3 with NumPy. The PDK is found through
``$PDK_ROOT`` and the flow platform through ``$FLOW_HOME``.

Test command
------------

The test command is ``make ci``, and CI runs it. It applies the seven ECO patches to a copy of
the sources (``make eco7-src``) and runs the sign-off checks ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` on that copy (``signoff/touladi_eco7.toml``). On the release
sources it then runs the flow through global placement and scan stitching with its checks in
every mode, the floorplan check and its failing case, the equivalence proof of the stitched
netlist against the RTL and its failing one-gate case, the early sign-off run on the
stitched layout, and the failing and passing cases of the TopMetal2 spacing check
(``make test-tm2-space``). Every step runs whatever the others give. At the end ``make ci`` prints the
count of passed and failed steps, and it fails if any step failed.

CI runs ``.ci/run`` in a clean clone. The script installs make and NumPy if either is
missing, takes ``$PDK_ROOT`` and ``$FLOW_HOME`` from the environment (``/opt/pdk`` and
``/opt/orfs/flow`` otherwise) and calls ``make ci``.

Make targets
------------

.. table:: Make targets

   ===========================  ==============================================================
   Target                       Builds or runs
   ===========================  ==============================================================
   ``ci``                       the test command above
   ``final``                    the release 1.0 layout in ``build/final`` (DEF, netlist, GDS
                                with seal ring and fill)
   ``eco7-src``                 the seven ECO patches applied to a copy of the sources in
                                ``build/eco7/src``
   ``eco7-layout``              that copy laid out by the same flow in ``build/eco7``
   ``eco7-spares``              its spare base, the chip, with GDS
   ``checks``                   the project's own checks on the release 1.0 layout
   ``eco7-checks``              the same on the chip
   ``test-checks``              the failing cases of those checks
   ``signoff``                  the chip, its sign-off, its project checks and its hand-off
                                (below)
   ``handoff``                  the hand-off views of the chip, written and read back
   ``handoff-release``          the same for release 1.0
   ``test-handoff-annotation``  the failing case of the read-back's SPEF comparison
   ``carrier-runs``             the bench's two carrier runs on the release sources, outside
                                the sign-off
   ``eco7-carrier-runs``        the same on the ECO 7 copy, for a host that writes 0x00D5 once
   ``eco7-picture``             the chip with the spares picked out
   ===========================  ==============================================================

``make signoff`` lays out the ECO 7 copy and its spare base, runs the sign-off command on
``signoff/touladi_eco7.toml``, then ``make eco7-checks`` and last ``make handoff``.

The ECO stages on the release 1.0 layout that made releases 1.1 and 1.2 and the trial
layouts of ECO 3 and ECO 4 (``flow/eco1.mk`` to ``flow/eco4.mk``, ``flow/spares.mk``,
``flow/eco1/``, ``flow/eco2/`` and the sign-off configurations ``touladi_eco1``,
``touladi_spares``, ``touladi_eco2`` and ``touladi_eco3``), and the layouts of the ECO 4, ECO 5
and ECO 6 copies (``flow/eco4_layout.mk``, ``flow/eco5_layout.mk``, ``flow/eco6_layout.mk``,
``touladi_eco4``, ``touladi_eco5`` and ``touladi_eco6``), are no longer part of the build. They run at
the commits that README names.

Folders
-------

==================  ==========================================================
Folder              Contents
==================  ==========================================================
``doc/``            specification (``plan.rst``), ports and registers
                    (``interface.rst``), review table (``design_review.rst``),
                    integration notes (``integration.rst``), the units
                    (``units/``), this document
``rtl/``            SystemVerilog, one module per file
``tb/``             self-checking top-level testbench
``model/``          Python reference model and filter coefficient generator
``tests/``          vectors and their generator, bad cases of the checks
                    (``cases/``), unit and netlist benches
``constraints/``    SDC for the modes ``func``, ``shift`` and ``capture``
``flow/``           layout scripts, one per stage, and their settings
``scripts/``        the project's own checks
``signoff/``        sign-off configuration and the locked limits
``tools/``          everything specific to the synthesis, layout, simulation
                    and equivalence tools
``runs/``           run table and records
``eco/``            ECO 1 to ECO 7: the patches to the release sources and the
                    design descriptions of the patched copies
==================  ==========================================================
