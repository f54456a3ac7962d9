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

The test command is ``make ci``, and CI runs it. It applies the ECO 1 patch and then the
ECO 2 patch to a copy of the sources (``make eco2-src``) and runs the sign-off checks
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on that copy
(``signoff/touladi_eco2.toml``). On the release it then runs the flow through global
placement and scan stitching with its checks in every mode, the floorplan check and its
failing case, the equivalence proof of the stitched netlist against the RTL and its failing
one-gate case, and the early sign-off run on the stitched layout. Every step runs whatever
the others give. At the end ``make ci`` prints the count of passed and failed steps, and it
fails if any step failed.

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
   ``checks``                   the project's own checks
   ``test-checks``              the failing cases of those checks
   ``eco1``                     ECO 1 on the release 1.0 layout (release 1.1)
   ``spares``                   the spare cells on ECO 1's layout (the spare base)
   ``eco2``                     ECO 2 on the spare base, in metal alone (release 1.2)
   ``eco3``                     ECO 3 on the ECO 2 layout, on all layers (``ECO3_PATCH``
                                names the patch, ``eco/eco3.patch`` by default)
   ``signoff``                  all four layouts, their sign-off, the project's checks and the
                                hand-off (below)
   ``spares-checks``            the project's checks on the spare base
   ``eco2-checks``              the project's checks on the ECO 2 layout
   ``eco3-checks``              the project's checks on the ECO 3 layout
   ``handoff``                  the hand-off views of the ECO 2 layout, written and read back
   ``handoff-eco1``             the same for release 1.1
   ``handoff-release``          the same for release 1.0
   ``test-handoff-annotation``  the failing case of the read-back's SPEF comparison
   ``carrier-runs``             the bench's two carrier runs on the release, outside the
                                sign-off
   ``eco1-carrier-runs``        the same on the ECO 1 copy
   ``spares-picture``           the spare base with the spares picked out
   ``eco2-picture``             the ECO 2 layout with the used spares picked out
   ``eco3-picture``             the ECO 3 layout with the added cells and the spares it
                                took picked out
   ===========================  ==============================================================

``make signoff`` builds all four layouts and runs the sign-off command on the four
configurations (``touladi``, ``touladi_eco1``, ``touladi_spares`` and ``touladi_eco2``)
side by side, at most ``SIGNOFF_PARALLEL`` of them at once (two by default). It then runs
``make spares-checks`` and ``make eco2-checks``, and last ``make handoff``.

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
``eco/``            ECO 1, ECO 2 and ECO 3: the patches to the release sources
                    and the design descriptions of the patched copies
==================  ==========================================================
