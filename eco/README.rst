ECO patches
===========

The released sources stay frozen, and every change since release 1.0 is a patch here that
make applies to a copy. Releases 1.1 and 1.2 were made as ECOs on the release layout. From
ECO 4 the patches are applied together and the release's flow lays the copy out anew, with
the spare stage on the result (plan, ECO 4 laid out anew). Now the seven patches are applied
(``make eco7-src``) and ``flow/eco7_layout.mk`` lays the ECO 7 copy out. The ECO stages
``flow/eco1.mk`` to ``flow/eco4.mk`` and ``flow/spares.mk``, which worked on the release
layout, and their sign-off configurations are kept as the records of releases 1.1 and 1.2
and of the ECO 3 and ECO 4 trial layouts. They run at commit 9c5ba68, the last one whose
Makefile includes them. ``flow/eco4_layout.mk`` and ``signoff/touladi_eco4.toml``, which laid
out and signed off the ECO 4 copy (run n5), run at commit 9586708, and
``flow/eco5_layout.mk`` and ``signoff/touladi_eco5.toml``, which laid out and signed off the
ECO 5 copy (run n7), at commit a1f90ca, and ``flow/eco6_layout.mk`` and
``signoff/touladi_eco6.toml``, which laid out and signed off the ECO 6 copy (run n10), at
commit 71e8038. The sections below describe each stage as it stood at its commit.

ECO 1
-----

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

ECO 2
-----

ECO 2 adds the field MAINS_AXIS, COMB_CFG[9:8], which selects the axis whose step
MAINS_STEP shows, so that a host can see whether Y and Z follow the mains (interface
specification, Registers and Programming). Its reset value 0 shows X, as release 1.1
does. The field is kept small enough to be made later in metal only on spare cells: two
flops and two MUX2 cells for each of the 16 bits of MAINS_STEP.

``eco2.patch`` holds every change to the ECO 1 copy, as a unified diff against it:

- ``rtl/reg_file.sv``: the field, written and reset with the comb settings, so that
  only ``rst_n`` clears it, and the selection of MAINS_STEP.
- ``rtl/touladi_core.sv``: the steps of Y and Z are routed to the register file.
- ``model/eco2_experiment.py``: the mains jump of 0.05 Hz under the host procedure,
  with and without the procedure written again, and the steps of the three axes.
- ``tb/`` and ``tests/unit/host/``: the checks of the field in the top-level bench,
  with its description, and in the register file's unit bench.

``make eco2-src`` copies ``rtl``, ``tb``, ``tests`` and ``model`` to ``build/eco2/src``
and applies ``eco1.patch`` and then ``eco2.patch`` there. ``eco2_design.json`` in this
folder is the design description of that copy, which ``signoff/touladi_eco2.toml``
names. ``make eco2-synth`` synthesizes the copy with the release's script.

The layout change is made in metal only, on spare cells that ``make spares`` adds to
the base layers of the ECO 1 layout (``flow/spares.mk``). ``make eco2`` writes the
change as a gate-level patch on the spare base's netlist, maps its gates onto free
spares and reroutes the changed nets (``flow/eco2.mk``). The specification describes
both, in its sections Spare cells and ECO 2 on the spare base.

In that synthesis the register file has 1,348 cells against 1,287 for ECO 1, two of
them the new flops, and the design 62,011 against 61,205 (12,132 and 12,130 flops). The
other 745 cells of the difference lie in modules whose RTL is unchanged, such as the
three comb cancellers (99 to 132 more) and the MRC combiner (119 more). A second
synthesis of the ECO 1 copy gave its netlist again, byte for byte, so this is no
variation between runs.

The patch was written with ``diff -ruN`` against the ECO 1 copy, with the paths of the
repository.

ECO 3
-----

ECO 3 changes the three comb cancellers' mains loop (comb canceller specification, ECO 3:
normalized loop with gears, lock and restarts) and adds the lock bit of each axis to STATUS.
Its patch ``eco3.patch`` is a unified diff against the ECO 2 copy, written as ``eco2.patch``
was:

- ``rtl/comb_canceller.sv``: the normalized lag, the gears, the second integrator, the lock
  detector, the coarse restarts and the ``mains_lock`` output; ``rtl/touladi_core.sv`` and
  ``rtl/reg_file.sv``: the lock bits into STATUS[7:5].
- ``model/touladi_model.py``: the ECO 3 loop as ``fine_loop="eco3"``, and
  ``model/eco3_experiment.py``, which runs its cases against ECO 1's.
- ``tests/unit/comb/``: the comb unit bench compares the RTL with the ECO 3 model, lock bit
  included, and adds the drift, jump, strap and hum-level cases; ``tests/unit/host/``: the
  register file's new inputs.
- ``tb/``: the top-level bench reads the lock bits and all three steps through MAINS_AXIS.

``make eco3-src`` copies ``rtl``, ``tb``,
``tests`` and ``model`` to ``build/eco3/src`` and applies ``eco1.patch``, ``eco2.patch``
and ``eco3.patch`` there, and ``make eco3-synth`` synthesizes the copy with the release's
script. ``eco3_design.json`` in this folder is the design description of that copy, which
``signoff/touladi_eco3.toml`` names; a file that the patch adds must be listed there too.

The change adds a few hundred flops and several thousand cells, far more than the free
spares of release 1.2, so it is made on all layers on ECO 2's final database, as ECO 1 was
made on release 1.0's (``flow/eco3.mk``). ``make eco3-count`` counts the netlist
difference against ECO 2's by cell function, holds it against the free spares within the
spare plan's reach of the changed modules and stops unless all layers are needed. ``make
eco3`` then runs the ECO 1 stage's scripts on ECO 2's database with every cell of release
1.2 held. A spare that ECO 2 used goes only where the patch leaves its output unloaded,
and a free spare takes the place of a new cell of its own kind only within 10 um of it,
with another such spare left in its cluster. ``make eco3-reach`` measures the reach of
the spares that are left, and ``make eco3-except`` writes the frozen table's except list
for ``signoff/touladi_eco3.toml``, which must be written again after the edit whenever
the patch changes.

The worst setup path of release 1.2 runs from the Y comb canceller's ``settings[4]`` to
``step[15]`` with 0.023 ns to spare. ECO 3 changes the step's next value, so the stage copies
that whole cone. With the whole loop update in cycle 7 the copy, placed among the held cells,
stayed 0.54 ns short after the repairs, so the RTL registers the learned rate and the integral
term a cycle early, and the layout then kept 0.35 ns (runs/eco3.rst).

ECO 4
-----

ECO 4 mends three faults of the functions, each at its cause: the FSK carrier lock took the
average of ``|I| + |Q|``, which the combiner's gain control holds whatever its input, so it
was up on noise; the comb cancellers' templates replayed their share of a carrier after it
stopped, and the locks stayed up on the replay; and SNAP_X, SNAP_Y and SNAP_Z took each axis's
value as it came while ARM was set, so a cancel before the Z value left a mixed record. Its
patch ``eco4.patch`` is a unified diff against the ECO 3 copy, written with ``git diff``:

- ``rtl/comb_canceller.sv``: the stop flush (comb canceller specification, Stop flush).
- ``rtl/gardner_timing.sv`` and ``rtl/costas_loop.sv``: the FSK presence measure and its
  average as the carrier lock in FSK; ``rtl/touladi_core.sv``: their wiring, and the timing
  lock ANDed with the carrier lock (carrier, timing and decision loops specification).
- ``rtl/reg_file.sv``: the capture registers of X and Y, so that the four snapshot registers
  change together.
- ``model/``: the same rules in the reference model, ``model/stop_experiment.py`` (carrier
  bursts that stop, with and without the flush) and ``model/presence_experiment.py`` (FSK
  noise and signals).
- ``tests/``: the comb unit case stop505, the loop unit bench's FSK noise and FSK stop cases,
  the host unit bench's cancel and re-arm before Z, and the chain vectors regenerated.
- ``tb/``: the top-level bench's runs fsk_noise, carrier_stop and snap_cancel, each of which
  fails on the ECO 3 copy.

``make eco4-src`` applies the four patches to ``build/eco4/src``, ``make eco4-synth``
synthesizes the copy, and ``eco4_design.json`` is its design description, which
``signoff/touladi_eco4.toml`` names. The change adds 507 flops and about 10,000 copied cone
cells, far more than the free spares, so ``make eco4`` makes it on all layers on ECO 3's final
database with the stages of ECO 3 (``flow/eco4.mk``), every cell of ECO 3's layout held.
Both layout trials missed setup by 2.6 to 4.4 ns, because the copied cones could only be
placed 130 to 141 um from their neighbours on the full die (runs e15 and e16,
``runs/eco4.rst``), so the patched design is laid out anew instead.

ECO 5
-----

ECO 5 mends the locks that came back after a carrier stopped, which the stop flush of ECO 4
left in five ways: two laps at gain 1 kept a few percent of a strong carrier's replay, axes
whose own level never dropped by half kept all of theirs, a carrier that faded out armed the
flush and ran the arm out before its replay showed, an FSK carrier whose tones lie near mains
harmonics (as at the reset CARRIER_STEP with 50 Hz mains) was learned so far that its error
did not drop at all, and the combiner's gain shift ran down over the mute, so the weaker axes'
replay was lifted and the first sets after the mute threw the carrier loop off. Its patch
``eco5.patch`` is a unified diff against the ECO 4 copy, written with ``git diff``:

- ``rtl/comb_canceller.sv``: four laps, the first of them clearing the template on an axis
  without a mains lock; an arm on an output level over three times the input's, which also
  keeps an arm or a flush from ending on a new signal; and a flush started on any axis by a
  flush on another, which ends on a new signal as the axis's own does (comb canceller
  specification, Stop flush); ``rtl/touladi_core.sv``: the OR of the three flush flags and
  the mute flags to the combiner.
- ``rtl/mrc_combiner.sv``: the gain shift holds while the comb canceller of the reference axis
  mutes it (comb canceller specification, Combining and gain).
- ``model/``: the same rules (the stop rule ``clear``, the model's default) and
  ``model/eco5_experiment.py``, which runs stops, fade-outs, live fades, keyed carriers,
  bursts after a stop, a carrier on one axis alone and noise alone through the whole
  receiver under the ECO 4 and ECO 5 rules.
- ``tests/``: the comb unit cases clear045, fadeout050, join045, live045 and harmonic045 and
  the MRC unit case of a mute, which fail on the ECO 4 copy or its bit-exact model (join045
  and live045 need the new port), and the fade limits of the comb unit cases taken from the
  end of the fall.
- ``tb/``: the top-level run carrier_stop as six stops. The first four fail on the ECO 4
  copy, and in the last two an 800 LSB carrier reaches X alone or Z alone, so that this
  axis must start its own flush.

The change adds 193 flops and touches the comb cancellers' stop logic and the combiner's
gain control, in all three comb channels. An ECO on the ECO 4 database would have had to
place the changed cones among held cells in full comb channels, as ECO 4's own trial on ECO
3's database did, where it missed setup by 2.6 to 4.4 ns, so ECO 5 is laid out anew by the
same flow: ``make eco5-src`` applies the five patches to ``build/eco5/src``,
``flow/eco5_layout.mk`` lays the copy out and adds the spares, and ``eco5_design.json`` is
its design description, which ``signoff/touladi_eco5.toml`` names.

ECO 6
-----

ECO 6 mends the locks that still came back after a carrier stopped under ECO 5's flush with
weaker carriers: a replay not far above the noise, or one read at 60 Hz at other fractions of
the bins, failed the replay check through the whole arm, the arm ran out and unmuted the
output with the replay in it, and at template gain 2^-5 the replay lasted about 32 periods. FSK
near mains harmonics at 1,500 to 2,000 LSB also dropped the locks up to 37 ms after the stop,
because its error fell by less than half. Its patch ``eco6.patch`` is a unified diff against
the ECO 5 copy, written with ``git diff``:

- ``rtl/comb_canceller.sv``: a slow average of the input level whose drop by half arms the
  canceller and, while it lasts, keeps an arm or a flush from ending on a new signal; an arm
  of about two and a half periods on an axis with a mains lock; and a flush of one clearing
  lap, not shared with the other axes, where an arm runs out on an axis without a mains lock
  while its input is still down (comb canceller specification, Stop flush).
- ``model/``: the same rules, the model's default, and groups of weak carriers and drawn stops
  in ``model/eco5_experiment.py``, with the ECO 5 rules kept as ``eco5`` and each new rule
  left out once.
- ``tests/unit/comb/``: the unit cases weak045 and weak605, which fail on the ECO 5 rules, and
  the mute limits of fade000, fade020 and tone505 taken from the longer arm.
- ``tb/``: cases 7 to 9 of carrier_stop, weak carriers at COMB_CFG 0x00B5 and at the reset
  value under either strap with 300 LSB of noise, which fail on the ECO 5 copy, and each
  case's strap, COMB_CFG, carrier offset and axis phases.

The change adds 132 flops to the three comb channels, far more than the spare flops on clock
leaves with room in the ECO 5 layout (6), and an ECO on all layers of a final database
already failed for ECO 4, so ECO 6 is laid out anew by the same flow: ``make eco6-src``
applies the six patches to ``build/eco6/src``, ``flow/eco6_layout.mk`` lays the copy out and
adds the spares, and ``eco6_design.json`` is its design description, which
``signoff/touladi_eco6.toml`` names.

ECO 7
-----

ECO 7 mends a live carrier that fades to about a third on axes without a mains lock, which ECO
6 muted for one mains period longer than before: the arm ran out with the input still under
half its held level, and the clearing lap that followed muted the output for another period.
In the model, in about one fade in twelve the replay check also fired on the live carrier during the arm and
all three axes flushed four laps, about 100 ms. Its patch ``eco7.patch`` is a unified diff
against the ECO 6 copy, written with ``git diff``:

- ``rtl/comb_canceller.sv``: a test of the input level against a quarter of its held level.
  Without a mains lock and with the input between a quarter and a half of its held level, the
  replay check starts no flush, and the clearing lap of an arm that has run out passes the
  input to the output instead of muting it (comb canceller specification, Stop flush).
- ``model/``: the same rules, the model's default, with the ECO 6 rules kept as ``eco6`` in
  ``model/eco5_experiment.py``, and ``model/eco7_experiment.py``, which runs the live fade of
  the interface specification's Symbol words under the rules of ECO 5, ECO 6 and ECO 7.
- ``tests/unit/comb/``: the unit case live033, a 3,000 LSB carrier faded to 0.33 without hum,
  which must be muted once, for the arm alone, and carry the input through the lap; on the
  ECO 6 copy it is muted to 53.3 ms against the limit of 37 ms.
- ``tb/``: the live fade of the interface specification with tap 2 captured every half
  millisecond, run after the nine stops of the carrier_stop suite and alone as live_fade, which
  fails on the ECO 6 copy.

The change adds no flop. Its comparator of 27 bits synthesizes alone to 70 cells, 10 of them
AND-OR gates of a kind that the spare mix does not hold, and three of them would take about a
seventh of the 1,461 spares of the ECO 6 chip and put a chain of some 25 gates from cluster to
cluster into one cycle. ECO 7 is therefore laid out anew by the same flow: ``make eco7-src``
applies the seven patches to ``build/eco7/src``, ``flow/eco7_layout.mk`` lays the copy out and
adds the spares, and ``eco7_design.json`` is its design description, which
``signoff/touladi_eco7.toml`` names.

