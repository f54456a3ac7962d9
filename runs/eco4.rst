ECO 4 laid out anew
===================

ECO 4 mends three faults of the functions at their causes (carrier, timing and decision loops
specification, Carrier loop and Timing loop; comb canceller specification, Stop flush;
interface specification, Symbol words and Registers). Its first form, a functional ECO on ECO
3's database, missed setup by 2.6 to 4.4 ns, so the ECO 4 copy of the sources is laid
out anew with the release's own flow. This record keeps the model, bench and
layout runs.

The faults
----------

- In FSK the carrier lock averaged ``|I| + |Q|``, which the combiner's gain control holds
  between 4,096 and 12,288 for any input, so with noise alone it was high most of the time and
  most symbol words carried bit 14.
- After a carrier stopped, the comb cancellers' templates replayed the share of the carrier
  that they had learned (about 0.26 of it at template gain 2^-3), the gain control lifted the
  replay to the normal level, and the Costas and Gardner lock detectors accepted it for
  hundreds of milliseconds. The Gardner detector also held through silence and came back on
  noise, because in BPSK it moves only on phase reversals.
- SNAP_X, SNAP_Y and SNAP_Z took each axis's value as it came while ARM was set, and SNAP_SET
  only at the end, so a cancel or a new ARM between the X and Z values left a record mixed
  from two sets.

The mends: the FSK carrier lock averages a symbol-spaced measure from the timing loop that
noise leaves at zero; each comb canceller mutes its output and relearns its template at gain 1
for two periods after a sudden drop of its error level; the chip's timing lock is the timing
detector's lock AND the carrier lock; and X and Y wait in capture registers until the capture
finishes.

Model (t25 to t27)
------------------

t25 is ``model/stop_experiment.py --carrier 0.03 0.3 --tail 0.6 --noise 2`` on the ECO 4 copy
with the timing lock's AND: a BPSK burst at 3,220 Hz and 2,000 baud with 4,000, 2,500 and 1,500
LSB on the three axes at 0, +30 and -30 degrees, 300 LSB rms of noise and no hum, stopped after
30 ms or 300 ms.

.. table:: Lock fall after the carrier stops, model (t25)

   ======================  ==================  ==================  ==========================
   Burst, comb             Carrier lock falls  Timing lock falls   Words 20 to 70 ms with a
                                                                   lock bit
   ======================  ==================  ==================  ==========================
   30 ms, no flush         160 to 540 ms       160 to 415 ms       100 of 100
   30 ms, flush            9.6 ms              9.6 ms              0 of 100
   30 ms, comb bypassed    6.1 ms              6.1 ms              0 of 101
   300 ms, flush           5.7 ms              5.7 ms              0 of 99
   ======================  ==================  ==================  ==========================

COMB_CFG 0x00B3, 0x00C5 and 0x00D5 gave the same rows, because with no hum the loop stays in
gears 0 and 1 and the template shift at 3. Each axis flushed once, muting 40 to 44 ms. Noise
alone flushed no axis in 2 s at any of the three settings. Without the timing lock's AND, the
flush alone let the timing lock stay up 55 to 64 ms and mark 74 of the 100 words with bit 13,
because zeros bring no reversal.

t26 is ``model/eco3_experiment.py`` with and without the flush (``--no-flush``): 53 of its 54
cases never flushed and gave the same figures, and the strap correction at 1.5 s (49.5 Hz)
flushed Y once with the same settling time. The same script's burst pairs showed the known
limit of the flush: a second burst that starts 5 to 15 ms after the first stops, at half or a
quarter of its level, locked 60 to 86 ms after its start, against 0 to 8 ms without the flush.
The first flush design ran one period at gain 1; on the unit case stop505 that left 0.05 of the
carrier, on which the carrier lock came back for up to 264 ms, so the flush runs two periods.
Holding the slow level after a flush started a new flush every period, so a flush that runs to
its end clears it.

t27 is ``model/presence_experiment.py``. The first presence measure, the one-symbol term
``D - U`` averaged over 16 symbols, reached 1.56 times the 2,560 threshold on noise alone in
250 ms runs and 1.82 times in 1 s runs, and 32 symbols still reached 1.27 times, so the measure
takes the two-symbol term as well. With both terms the largest average on noise (300 and 1,000
LSB rms, 4 seeds of 250 ms) was 1,643, and the FSK workload locked in 11.5 to 13.0 ms against
0.6 ms before. A clean FSK carrier that stops lets the lock fall 7.4 to 11.5 ms later.

Benches (b23 to b27)
--------------------

b23, the comb unit bench: all 29 cases match the model (0 sets differ). The new case stop505
(50.5 Hz hum at 0x00B3 with a 3,000 LSB BPSK carrier from 0.25 to 0.65 s) reads 0.023 of the
carrier in the output from 5 to 145 ms after the stop (limit 0.05), and 0.167 with the ECO 3
canceller, where 3,884 sets differ from the model. The known misses acquire495, carrier505 and
procedure495 are unchanged, so the bench still ends with its listed failure.

b24, the loop unit bench: 7 of 7 cases pass. Its two new cases fail on the ECO 3 RTL (noise
alone: lock high for 5,042 of 5,119 samples; FSK stop: lock still high at the end).

b25, the host unit bench: the cancel and the re-arm between X and Z keep the finished record,
and the next capture takes a whole set; on the ECO 3 register file 3 checks fail (SNAP_X after
the cancel, SNAP_X and SNAP_Z after the re-arm).

b26, the top-level bench's new runs on the ECO 4 copy, and on the ECO 3 copy before it:

.. table:: New top-level runs (b26)

   ==================================  ==============================  ===========================
   Run                                 ECO 3 copy                      ECO 4 copy
   ==================================  ==============================  ===========================
   fsk_noise, 300 LSB                  lock high 100% from 5 ms, 51    0%, 0 of 51 words
                                       of 51 words with bit 14
   fsk_noise, FSK carrier stops        lock high 20 ms later, flag 2   falls 10.51 ms later,
                                       not set                         flag 2 set
   carrier_stop, 0x00B3, 30 ms burst   locks never fall in 70 ms, 101  both fall 9.76 ms later,
                                       of 101 words with lock bits     0 of 100 words
   carrier_stop, 0x00C5                fails as 0x00B3                 both fall 9.76 ms later,
                                                                       0 of 100 words
   carrier_stop, 0x00D5, 300 ms burst  fails as 0x00B3                 both fall 9.90 ms later,
                                                                       0 words
   carrier_stop, comb bypassed         timing lock back on noise in    7.96 and 7.30 ms, 0 of
                                       two of three seeds              101 words
   fsk_noise, 1,000 LSB                fails as 300 LSB                0%, 0 of 51 words, stop
                                                                       13.05 ms
   snap_cancel, cancel after X         X of the new set, Y, Z and SET  record of set 22 kept
                                       of the old                      whole
   snap_cancel, re-arm after X         4 of 4 reads changed before     0 of 4 changed, then a
                                       the capture                     whole record of set 27
   ==================================  ==============================  ===========================

The fsk run's window grew from 18 to 30 ms, because the first word with both locks now comes
at symbol 28 (14.6 ms) instead of 14. The sign-off's list allows 12 runs, so the two seeds of
the resets run share one run (``+seeds=2``) and snap_cancel follows the frontend run, whose
vectors it uses.

b27, ``make eco4-carrier-runs``: the two carrier runs on the ECO 4 copy for a host that writes
0x00D5 once, read from 2.1 s.

Layout trials on ECO 3's database (e15, e16)
--------------------------------------------

e15 ran ECO 3's stages with the first patch on ECO 3's final database. The netlist difference
held 507 new flops and 9,695 copied cone cells. With every cell of the ECO 3 layout held, the
placer took the new cells 141 um from the mean of their neighbours on average (ECO 3: 87 um)
and legalisation another 10 um (ECO 3: 4 um), out of comb channels that ECO 3's cells filled.

::

    ECO4 routed            func_slow     setup WNS  -4.358 TNS  -420.866   hold WNS  -0.257
    ECO4 close 1, repaired func_slow     setup WNS  -3.071 TNS  -208.351   hold WNS   0.269
    setup/func/slow_1p08V_125C -3.2696 ns, u_core.u_comb_y.product[1] to u_core.u_comb_y.comb[6]

The worst path is the Y comb's error adder, which the mute in front of the output register had
made a changed cone. e16 moved the mute behind the register, so that the register and its cone
stay, and let the new cells pack at a target density of 0.85 instead of 0.75. The difference
fell to 8,146 copied cone cells, but the placer still took them 130 um away, and the new
flush logic itself now missed:

::

    ECO4 routed            func_slow     setup WNS  -4.169 TNS  -477.667
    setup/func/slow_1p08V_125C -2.5945 ns, u_core.u_comb_y.slow_level[1] to u_core.u_comb_y.slow_level[24]

That path is one 25-bit add and its mux, laid from x = 1,976 um to x = 1,490 um. Every copied
or new path was spread the same way, so no repair within the held layout could recover 2.6 ns.

The copy laid out anew (n1, n2)
-------------------------------

n1 ran the release's flow on the ECO 4 copy in a scratch tree, and n2 the same through
``make eco4-layout eco4-spares`` at 6ad2631, with the same result:

::

    Routed                 func_slow     setup WNS  -0.606 TNS    -1.250   hold WNS   0.110
    After the ECO          func_slow     setup WNS   0.177 TNS     0.000   hold WNS   0.251
    After the ECO          func_fast     setup WNS   2.845 TNS     0.000   hold WNS   0.087

The spare stage on n2 planned 1,349 spares in 161 clusters (1.66% of 81,190 logic cells, every
logic cell within 99.0 um) and 437 tie cells, and found a free-running clock leaf with room for
7 spare flops, against 27 on release 1.1's layout.

.. table:: Before and after

   ==============================  =====================  =====================  ====================
   Figure                          ECO 3 layout (e12)     ECO 4 on ECO 3 (e16)   ECO 4 anew (n2)   
   ==============================  =====================  =====================  ====================
   Setup, func slow, layout tool   +0.151 ns              -2.929 ns              +0.177 ns
   Hold, func slow, layout tool    +0.280 ns              +0.288 ns              +0.251 ns
   Synthesized cells               66,311                 69,984                 69,984
   Spare cells, ties               1,310, 435             (ECO 3's)              1,349, 437
   ==============================  =====================  =====================  ====================

Sign-off (e17, e18, s12), project checks (e19) and CI (c18)
-----------------------------------------------------------

e17 signed off n2's layout before 6ad2631 and passed 25 checks. Its bench and gate-level chain
runs read the release's own chain vectors, because the sign-off runs the bench in the top
folder, so the patch's bench now takes the vectors' folder as a plusarg. Its crossing check
found one new path: chain 0 of the new layout starts on an ADC-domain flop, and its head flop
takes that flop's reset, the ADC domain's synchronised reset. The head flop feeds only the
first flop's scan input, so the path is listed with that reason.

s12 is ``make signoff`` in a fresh clone of 6ad2631. Its layouts are byte-identical in DEF and
netlist to n2's. The sign-off passed 28 checks (timing 57 of 57 at +0.487 ns of setup and
+0.103 ns of hold, DRC with the density windows 0, LVS, IR drop 0.104%, goals 1,786 cells
added and none moved, resized or removed, bench 17 of 17, gate-level runs, coverage) and
failed on the mutant score, on the crossing above and on the missing record row, before the
commit that lists them. The project's checks stopped at utilization, 62.6% of the free area,
before the rule for an open check came in, so e19 ran them all again on n2's layout
(``make eco4-checks``):

::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2181 to 2201 flops at 25 ns
    chain-order: PASS, 6 chains of 2199 2201 2196 2197 2181 2184 flops, spread 0.9% (limit 5%)
    hold-buffers: PASS, 2582 cells named hold*, 24797 um2 of 1497297 um2, 1.66% (limit 8%)
    stagger: PASS, fast corner, gaps 3.46, 3.25 and 16.18 ns (at least 3.0)
    shift-ir: PASS, VDD 12.38 mV, VSS 11.68 mV at 1.25 times the shift power (limit 24 mV a rail)
    utilization: FAIL, 1497297 um2 of cells, 62.6% of the free area against the 52% start (at most 60%)

e18 is the sign-off of n2's layout with ``--record`` at 459c98b, which lists the crossing and
the pending rows, and wrote the record rows of ``touladi_eco4``. It ended ``SIGNOFF OPEN`` with 29
checks passed and the mutant score open. The hand-off inside s12 (h13) read its views back 50
of 50, with 1,482 unannotated drivers, 44 on port nets and 1,438 on unloaded nets (the unused
spares' outputs among them). ``make signoff`` in s12 ended with status 2 after 1 h 55 min, on
the sign-off's verdict and the utilization check, which 459c98b lists. c18 is CI on a clean clone
of 6ad2631: 6 steps passed, and the sign-off's bench checks failed on the mutant score alone
(23 of 30, control 14 of 20), in 32 min on a loaded machine. c19, on 459c98b with the pending
row, passed all 7 steps in 21 min, the mutant score reported as open.

The muted arm (t28, b28, n3, n4, e20 to e23, b29, d3, d4, c20)
--------------------------------------------------------------

The review of ECO 4 (design review W1) found that the stop flush, which started on a drop of
the error level alone, also started on a live carrier that fades to a third, learned it at
gain 1 and replayed it. The first mend, studied in the model and written in RTL, let the drop
only arm the canceller and started the flush once the error repeated the one kept for its bin
a period earlier in the previous-period memory (the replay check). It needs about a period of
the replay to see it, so the flush started 25 to 28 ms after a stop, and in the chip testbench
both locks fell only 34.31 ms after a 30 ms burst stopped, with 29 of 101 words from 20 to 70
ms carrying a lock bit (carrier_stop failed at 0x00B3, 0x00C5 and 0x00D5, and fsk_noise's FSK
lock fell after 48.80 ms). The arm therefore mutes the output at once and holds the slow
level. A level that comes back above three quarters of the held one ends the arm, and an arm
that runs out takes the fast level as the slow one, so that a faded carrier does not arm again.

t28 is the reference model with the muted arm (``python3 model/replay_experiment.py --rules
none level replay --mains 50 60 49.5``, ``python3 model/stop_experiment.py --noise 0`` and
``python3 model/eco3_experiment.py``). Errors of the fades are counted in runs of 32 words,
each at its own offset, because a word slipped while the locks were down shifts every later
bit. Counted at one offset, as the review had done, a slip read as 186 to 231 wrong words
with both lock bits, under either rule.

.. table:: Model runs (t28)

   ==========================================  ===============  ===============  ===============
   Case                                        No flush         Level drop       Muted arm
   ==========================================  ===============  ===============  ===============
   54 stops, words 20 to 70 ms with a lock     170 of 5,399     54 of 5,376      0 of 5,370
   bit
   54 stops, carrier lock back after its fall  20 cases         13 cases         7 cases
   Fades to 0.33, muted ms, errors of 600      0, 4             40 to 42, 34 to  30 to 32, 29 to
                                                                52               31
   Fades to 0.25, errors of 600                14 to 24         39 to 47         36 to 42
   Chip testbench burst (30 ms), both locks    160 to 540 ms    9.6 ms (t25)     9.6 ms
   fall
   Noise alone 2 s, arms and flushes           none             none             none
   ECO 3's 54 cases, flushes                   none             1 (t26)          none (1 arm)
   ==========================================  ===============  ===============  ===============

b28 is the comb unit bench and the chip testbench's list on the patched copy, with the
simulator. Every comb case matches the model (0 sets differ), and the known misses
acquire495, carrier505 and procedure495 are unchanged. The new cases fade000, fade020 and
tone505 mute one arm of 760 sets (limit 887) on the muted arm and fail on the level drop's RTL
with 1,012 to 1,013 sets, and stop505 is muted 3.0 ms after the stop with 0.019 of the
carrier left from 5 to 145 ms. All 14 top-level runs pass: carrier_stop's locks fall 9.76 ms
after the stop at 0x00B3 and 0x00C5 and 9.90 ms at 0x00D5 with a 300 ms burst, no word from
20 to 70 ms carries a lock bit, and fsk_noise's FSK lock falls 10.51 ms after its carrier
stops. b29 is ``make eco4-carrier-runs`` on the new copy: 0.077, 0.072 and 0.014 of the hum
on X, Y and Z at 49.5 Hz and 0.038, 0.034 and 0.025 at 60.5 Hz from 2.1 s, no bit error, as
b27.

n3 is ``make eco4-layout eco4-spares`` with the muted arm (20ad43c). The flow's timing ECO left
+0.528 ns of setup (func, slow corner) and +0.104 ns of hold (fast corner) on the layout
tool's extraction, and the spare stage added 1,956 spare and tie cells, 27 spare flops among
them in the chains. e20 signed it off with ``--record`` (484f792): 26 checks passed, the
mutant score stayed open at 23 of 30 with the same seven survivors (control 15 of 20), and
three checks failed:

::

    FAIL  crossings    15 of 16 items passed
            fail other/u_core.u_clocks.u_sync_adc.u_second: ... scan_head_0: matches no crossing
    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout11937/X 321 fF (at most 300)
    FAIL  drc          3 of 4 items passed
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'

The crossing entry named a reset path of n2's chain 0 that this layout does not have, and
was removed. fanout11937 is a ``sg13g2_buf_1`` by the CIC's last chained flop that drives the
chain tail ``scan_tail_0`` 1.56 mm away by the scan ports, and the spare stage had put a spare
flop ahead of that tail, on the same net. GatPoly read 14.84% of the die. The spare plan now
counts no chain head or tail as a flop that a spare may go ahead of, and the stage takes no
follower whose scan input comes from over 500 um away (8eb8e08). The fill tile's GatPoly bar
is 3.3 um wide instead of 3.0, with the Activ square 4.5 um (e0f22f1).

n4 is the spare stage again with those changes: 1,948 cells, 21 spare flops chained. e22
signed it off (3aa1308): DRC passed with the new fill, but fanout11937/X still read 312.2 fF
without the spare on its net, so the net was over its limit on the layout itself. The flow's
timing ECO held loads 35% under their limits on the global-route estimate, and this net came
out 25% over the estimate after the slow corner's 12%. The margin is now 45% (a5af56d).

d3 ran the kit's extra DRC rules on n3's GDS, with the sign-off's ``drc`` and ``extra_rules``
on in a configuration copied outside ``signoff/`` (72 min): no marker outside the kit's black
boxes, and only the GatPoly density above failed.

n5 is the flow and the spare stage again with that margin (f822852), in a clean clone with a
build of its own: the repair buffered 169 nets and sized fanout11937 up to ``sg13g2_buf_2``,
setup after the flow's ECO was +0.526 ns and hold +0.104 ns, and the spare stage added 1,953
cells with the same 21 chained flops and 11 followers as n4. e24 is its sign-off with
``--record``: 28 checks passed (timing 57 of 57 at +0.907 ns of setup and +0.117 ns of hold,
electrical, crossings, DRC with the density deck, LVS 26 of 26, IR drop 0.124%, goals 1,953
cells added and none moved, resized or removed), and it failed on the mutant check alone:

::

    FAIL  mutants      4 of 5 items passed
            fail pending/all: nothing fails under the pending row touladi_eco4:mutants:all: remove the row

e24 ran beside e22, the project's checks and the extra-rules DRC with a load of about 20, and
three of the seven survivors of e20 and e22 (6, 7 and 17, none of which changes a pin) were
counted as hung, so 26 of 30 read as caught. m16 ran the mutant check alone on the same
sources on a quiet machine: 23 of 30 caught with the same seven survivors and 15 of 20 in
control logic, ``SIGNOFF PARTIAL`` with the mutant score open under its pending row. The lock
check was not applicable in e24, because
the clean clone had no lock folder beside it, and ``signoff lock`` in the working tree passed
(33 locked files, none missing or changed).

e22 was stopped by the kernel's out-of-memory killer after its mutant check, with four sign-offs
and checks side by side, so its LVS and goals did not run. d5, the extra rules on n5's GDS, was
stopped after 50 minutes to leave the machine quiet for m16 and CI, so the extra rules were
last run on n3 (d3). The only difference between n3 and n5 is 169 buffers, sizing, the spare
flops by the chain tails and the fill tiles.

e21 and e25 are ``make eco4-checks`` on n3 and n5. On n5:

::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2260 to 2280 flops at 25 ns
    chain-order: PASS, 6 chains of 2276 2280 2275 2276 2260 2279 flops, spread 0.9% (limit 5%)
    hold-buffers: PASS, 2366 cells named hold*, 24502 um2 of 1564091 um2, 1.57% (limit 8%)
    stagger: PASS, fast corner, gaps 3.51, 3.21 and 16.29 ns (at least 3.0)
    shift-ir: PASS, VDD 13.16 mV, VSS 11.64 mV at 1.25 times the shift power (limit 24 mV a rail)
    utilization: FAIL, 1564091 um2 of cells, 65.4% of the free area against the 52% start (at most 60%)

Utilization rose from 62.6% (s12) to 65.4%, about 67,000 um2 more cells: the replay check's
474 flops and its adders, and synthesis's own restructuring of the comb cancellers' cones (more
AND-OR and inverter area, fewer buffers). h14 is ``make handoff`` on n5 in the same clone
(53 min): 50 of 50 read-back comparisons passed, with 1,535 unannotated drivers, 44 of them on
port nets and the rest on unloaded nets, 24 of 24 chain passes on the hand-off netlist and a
workload IR map of 1.83 mV a rail.

c20 was CI on 3aa1308, stopped when the load margin changed. c21 is CI on a clean clone of
53cf296: 7 steps passed, 0 failed, in 27 min, with the mutant score reported as open (23 of
30). The commit after it changes only records.

.. table:: The ECO 4 layout before and after the muted arm

   ===========================  ==================  ==================
   Figure                       n2 (s12, e18, e19)  n5 (e24, e25)
   ===========================  ==================  ==================
   Synthesized cells            69,954              75,627
   Setup, hold                  +0.487, +0.103 ns   +0.907, +0.117 ns
   Cell area (sign-off)         1,514,041 um2       1,583,200 um2
   Utilization                  62.6%               65.4%
   Spare and tie cells          1,786               1,953
   Spare flops chained          7                   21
   Chain spread                 0.9%                0.9%
   IR drop, workload and shift  0.104%, 12.38 mV    0.124%, 13.16 mV
   Power (sign-off)             6.10 mW             6.32 mW
   ===========================  ==================  ==================

Not run or not checked
----------------------

- The ECO 4 trials' GDS and sign-off were not completed (e16's GDS was stopped).
- The chip testbench has no run of a carrier that stops with hum present, which the model
  covers (t28).
- ``make signoff`` as one target was not run at the final commit. n5 is the flow and the spare
  stage in a clean clone of f822852, signed off by e24 and checked by e25 and h14 there.
- The kit's extra DRC rules ran on n3 only (d3), and d5 on n5 was stopped.
- No release run of the ECO 4 layout.
- The FSK presence measure that holds at carrier offsets (design review W2) was tried in the
  model and the RTL in a scratch tree and not taken. Its figures are in the review.
