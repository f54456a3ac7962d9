ECO 1
=====

Release 1.0 is frozen: its RTL, testbench and scripts stay as they are, and make builds its
routed database exactly as before. ECO 1 replaces the comb cancellers' sign-sign fine mains
loop by the integrating loop of the comb canceller specification (section ECO 1:
integrating fine loop), because with the workload carrier the released loop leaves 0.10 to
0.31 of the hum against a tenth.

``eco1.patch`` holds every change to the released sources, as a unified diff against them:

- ``rtl/comb_canceller.sv``: the integrating loop, the per-set steps kept for tracking
  shifts below 11, the wider phase accumulator and the window taken around one centre;
  the divider, the delayed input and the previous-period port are removed and the
  previous-period memory is held idle.
- ``rtl/sram_512x32.sv``: the macro instance carries ``keep``, so that the idle
  previous-period memories, which stay on the die, stay in every netlist made from the
  patched RTL too (the sign-off's RTL comparison otherwise found them only in the final
  netlist); the patched synthesis is byte-identical with and without it.
- ``tests/unit/comb/``: the comb unit bench compares the RTL with the model's ECO 1 loop,
  writes COMB_CFG during a case, and adds cases with the workload carrier under the host
  procedure, which fail on the release's loop.
- ``tb/touladi_tb.sv``: the mains runs also check the integrating loop at the reset value.

The patch adds about 240 ms of signal to each mains run. So that the top-level bench stays
under 40 s in all, ``design.json`` runs ``mains_low`` and ``mains_high`` with the core clock
at 69.44 ns and SPI half periods of 62.5 ns, as ``carrier_low`` already runs: the mains runs
check only per-set results, and the filter engine needs 134 core cycles of the 562 that a
set then leaves. The release's description keeps its 34.72 ns.

``make eco1-src`` copies ``rtl``, ``tb``, ``tests`` and ``model`` to ``build/eco1/src`` and
applies the patch there. ``design.json`` in this folder is the design description of that
copy, which ``signoff/touladi_eco1.toml`` names. ``make eco1-synth`` synthesizes the copy
with the release's script, and ``make eco1`` applies the change to the release's routed
database (``flow/eco1.mk``).

The patch was written with ``diff -u`` against the release files, with the paths of the
repository.
