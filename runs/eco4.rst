ECO 4 laid out anew
===================

ECO 4 mends three faults of the functions at their causes (carrier, timing and decision loops
specification, Carrier loop and Timing loop; comb canceller specification, ECO 4: stop flush;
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

Not run or not checked
----------------------

- The ECO 4 trials' GDS and sign-off were not completed (e16's GDS was stopped).
- No model run covers a carrier that stops with hum present at the chip's pins.
