Design review
=============

The plan was read against the requirements by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan added
the cases S1 to S5. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Runs of the testbench
are named by their ``+test`` argument.

.. table:: Findings

   ====  ==============================================================  ========  ================================================================  =========================================
   #     Failing case                                                    Severity  Fix                                                               Covered by
   ====  ==============================================================  ========  ================================================================  =========================================
   R1    The SPI reset was released by a synchronizer on ``spi_sck``,    high      The frame reset is asynchronous, active while ``spi_cs_n`` is     bench ``spi`` (first frame after reset,
         which runs only in frames, so the first two edges after                   high or ``rst_n`` has not yet been followed by ``spi_cs_n``       cut and back-to-back frames);
         ``rst_n`` fell in reset and a read became a write. A write                high, and released by ``spi_cs_n`` falling. Write data sits in    sign-off recovery on ``spi_cs_n``
         frame also had no SCK edge left for an acknowledge.                       a register that ``spi_cs_n`` does not clear. Writes need no
                                                                                   acknowledge.
   R2    The ten SRAMs did not fit along the two inner edges, and a      high      Macro placement drawn from LEF sizes: comb clusters across a      floorplan run and picture; floorplan
         40 um channel held half of a comb canceller.                              150 um channel, X and Y on the east arm, Z on the north arm,      check script; global route overflow
                                                                                   MRC histories in a second row.
   R3    The die size left out the 70 um bond pad, so 22 west pads did   high      The die edge is 320 um outside the pads' inner side, at least     floorplan run
         not fit on 2.3 mm.                                                        2,400 um.
   R4    Four slices three quarters busy means about 13,500 MACs a set;  high      No change to the program: that load needs a 4,500-tap filter      bench ``workload``, ``FIGURE
         the planned taps need about 60 cycles.                                    and about 72 kbit of history per axis, which no memory holds.     engine_cycles``, limit 4,500
                                                                                   ``ENGINE_SLICES`` is set from the first synthesis.
   R5    Fifteen delay cells give 3.49 ns at the fast corner after       medium    Sixteen cells, with both bounds derived in the specification.     stagger script, slow and fast corners
         derate, under the 3.6 ns needed, and group 2 at 2D caps the
         line at 17 cells.
   R6    The falling-edge MISO register fired 12.5 ns into the shift     medium    The inversion sits on the functional input of the SPI clock mux.  stagger script; scan shift simulation
         period, within 3 ns of another group's edge.
   R7    The scan-in delay copies stayed in the path in capture, and     medium    Each copy has its own bypass mux on the same select.              sign-off timing in ``capture``
         group 2's scan input missed setup by about 3 ns.
   R8    Changing ``scan_en`` with the clock low for two periods         low       ``scan_en`` and ``test_mode`` change only with ``clk`` low, at    scan shift simulation, both window ends
         allowed a change while group 2's delayed pulse was high.                  least 35 ns after its last rising edge.
   R9    A previous-period memory of 512 samples holds one period at     high      Two samples a word with half-word writes: 1,024 samples.          bench ``mains_low``, ``mains_high``
         exactly 50 Hz, and the canceller lost samples at 49.9 Hz.
   R10   The symbol FIFO's pointers were under two resets, so after a    medium    One ``symbol_buffer`` module owns the port, both pointers and     bench ``symbols``
         signal-path reset the host saw stale words.                               the count, under the register side's reset.
   R11   The plan tied a B_DLY pin that single-port macros lack and      low       A_DLY tied to 1, A_BIST pins to 0, A_BM all ones except the       sign-off ``design`` and ``bench``
         left A_BM undriven, which would mask every write.                         half-word writes.
   R12   Groups of whole units could not balance the chains.             low       Histories are split by axis into the axis groups, and the         chain check: six chains within 5%
                                                                                   balance is reached down to submodules.
   R13   In ``shift`` the head registers of groups 1 and 2 arrive D      low       Listed under ``[[timing.offset]]`` with the stagger as reason.    sign-off ``clocks`` in ``shift``
         and 2D from the mean clock arrival.
   S1    No low-pass after the mixer: the image at twice the carrier     high      A 16-tap image low-pass on each axis's I and Q, run by the        bench ``workload`` (axes at different
         has equal power, so two axes 90 degrees apart showed no                   filter engine after the mixer, with its history in                phases)
         average correlation in the MRC.                                           ``lowpass_history``.
   S2    A reset cleared the MRC's sliding sums but not the history      high      A zero sweep of the nine signal-path SRAMs after every reset of   bench ``resets`` (CLEARING for the sweep),
         SRAMs, leaving a permanent error in the covariance.                       the signal path, before the first set.                            bench ``fsk`` (decoding resumes after a
                                                                                                                                                     signal-path reset in mid-traffic)
   S3    The comb canceller could not follow the real mains frequency,   high      A coarse period measurement on the fundamental at the CIC output  bench ``mains_low``, ``mains_high``
         so a template at 50.0 Hz averaged to zero at 49.9 Hz.                     loads the template step, and a fine loop on the previous-period   (MAINS_STEP within 0.002 bins, hum below
                                                                                   memory trims it inside a narrow window.                           a tenth)
   S4    A signal-path reset cleared one side of the ADC FIFO, so the    high      The FIFO pointers are outside the signal-path reset; words are    bench ``resets`` (set alignment after
         CICs received different numbers of samples per axis.                      drained while it is active and the CICs restart on an X word.     DSP_RESET through the snapshot)
   S5    Raising ``spi_cs_n`` soon after the last bit erased a write's   medium    The request toggle, address and flag are held in flops that       bench ``spi`` (CS rising 0 ns and 18 ns
         request and address before the core took them.                            only ``rst_n`` clears.                                            after the last edge)
   ====  ==============================================================  ========  ================================================================  =========================================

Changes during implementation
-----------------------------

These changes to the plan came from runs of the design. They were checked by
the runs named, and later reviewed with the tracker change of F2 (C1 to C13
below).

.. table:: Changes

   ====  ==================================================================  ==============================================================  ====================================
   #     Case                                                                Change                                                          Covered by
   ====  ==================================================================  ==============================================================  ====================================
   I1    One low-pass history for all six I/Q streams put 1,600 flops in     One history per axis in that axis's group, and the mixer in     chain check: 2.9%, r5
         group 1, so the chains could not come within 5%.                    group 0.
   I2    The SPI frame flop is clocked by ``spi_cs_n``; in a chain its       The frame flop stays a plain flop.                              sign-off ``exceptions``, ``slack``
         neighbours tied the frame clock to the core clock.
   I3    Port budgets at pads count from the pad's clock edge, so the        Groups 1 and 2 get a head flop of fixed name on their own       sign-off ``clocks``, ``slack`` in
         heads of groups 1 and 2 are clocked D and 2D later by design.       clock, listed as offset registers; tails stay on group 0.       ``shift`` and ``capture``
   I4    The fine mains detector alone could not pull in from 50 Hz to       A coarse period measurement on the CIC output loads the step.   bench ``mains_low``, ``mains_high``
         49.5 Hz (S3).
   I5    The engine with four slices gave 53,000 cells against 31,000.       Three slices; the planned size is corrected to about 51,000.    first synthesis record
   I6    The comb canceller's description interpolated the template on       Description and model follow the RTL: the integer parts of the  bench ``chain``, model self-check
         bits [31:12] of the bins, the frozen RTL on bits [31:16].           bins, so the estimate can differ by one LSB.
   ====  ==================================================================  ==============================================================  ====================================

Review of the first full pass
-----------------------------

The first full pass (sign-off run r7, layout r5) was read again against the
requirements, together with its constraints, flow, checks and records. Each
finding was first shown by a run or a test, then fixed at its cause. The figures
before and after are in ``runs/closure.rst``.

.. list-table:: Findings on the first full pass
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``spi_miso`` had its output delay on the falling edge of ``spi_sck``. The
       register launches on a falling edge, so the timer captured at the next
       falling edge and allowed 40 ns, where a mode 0 host samples on the next
       rising edge and leaves 15 ns. MISO setup slack read 31.68 ns at the slow
       corner on r5.
     - high
     - The output delay counts from the rising edge. Setup slack on r5 became
       6.68, 9.50 and 10.97 ns at the slow, typical and fast corners. The ADC,
       SPI input and scan ports were checked for the same error: each is already
       timed from the edge that samples it.
     - sign-off ``slack``; ``scripts/port_slack.tcl``
   * - F2
     - With the workload carrier beside the hum, the coarse mains value wandered
       by up to 0.017 bins per sample and the step followed it, so the harmonics
       in the channel were not cancelled (up to 1.08 of the hum left in the
       model). The fine detector had the wrong sign near the truth (C1).
     - high
     - A running mean of the coarse span from periods of both polarities, a fine
       detector from the comb error and a centred slope, COMB_CFG registered at
       each unit, and a reset value of 0x00B3. The step stays within 0.0002 and
       the receiver decodes without error in the model. The hum left with the
       carrier is still 0.07 to 0.18 (limit 0.1), because the template learns a
       periodic share of the carrier. The bench's carrier runs (b8) leave 0.45 to
       0.64 at 140 to 225 ms, with the step within 0.002 and no bit error; listed
       as open (C9 gives the later host procedure and its figures). The testbench then
       showed that an axis whose offset keeps one polarity under the hysteresis
       got no span at all (Y hum 1.30 at 60.5 Hz), so two periods of one
       polarity in a row now make a span of twice the newest.
     - model ``tracker_experiment.py``; comb unit bench (``offset605``); bench ``mains_low``,
       ``mains_high`` and the carrier runs
   * - F3
     - The stagger check estimated wires from placement while judging the
       routed layout. Read from the routed extraction, the fast-corner gap from
       group 1 to group 2 was 3.04 ns on r5, 0.04 ns over the 3 ns bar.
     - medium
     - The check extracts the routed database at each corner. The second delay
       line has 17 cells, within the bound that the slow group 2 to group 0 gap
       sets (section Sizing the delay line).
     - ``make stagger`` on the final layout
   * - F4
     - The retimed list named every register of the MRC combiner, which took all
       of them out of the register-by-register comparison.
     - medium
     - Only the four enable registers that synthesis joined are named. The
       ``rtl`` check passes with that list.
     - sign-off ``rtl``
   * - F5
     - Five mutants over all modules survived the testbench (25 of 30 caught).
     - medium
     - Not met. After the tracker changes the draw moved, and 23 of 30 are
       caught (run m10; 17 of 20 in control logic). Survivors 1, 6, 7, 16, 17 and
       23 change nothing seen at the pins under the specified conditions, two of
       them (16, 23) power alone, which the bench may not observe inside the chip;
       25 has no test yet. Listed in ``signoff/pending`` and ``runs/bench.rst``.
     - sign-off ``mutants``
   * - F6
     - The changes made during implementation (I1 to I6) and the tracker change
       of F2 had no review of their own.
     - medium
     - Reviewed from the requirements and the specification alone (C1 to C13
       below).
     - this table
   * - F7
     - The README gave 51,346 synthesized cells while the sign-off recorded
       58,547.
     - low
     - The README names both counts and their runs: the first is the first
       synthesis of run p2, the second the sign-off's count of the frozen netlist.
     - README

Review of the changes during implementation
-------------------------------------------

The changes I1 to I6 and the tracker change of F2 (T) were reviewed by a
reviewer who had no part in them and read only the requirements and the
specification. The reviewer worked cases through models written from the
specification's text.

.. list-table:: Findings on the changes
   :header-rows: 1
   :widths: 5 6 38 8 43

   * - #
     - Change
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - C1
     - I4
     - The fine detector took its slope from the word read two sets earlier,
       62 to 175 degrees late at the harmonics in the channel, so near the true
       step it pulled the wrong way and sat on the window's edge.
     - high
     - New detector (T): the previous set's comb error times a slope of the
       delayed input centred on that set. Model and comb unit bench.
   * - C2
     - I4
     - The accuracy needed for a tenth of the hum was not derived. At the old
       reset value (``n`` = 4) the step must be within 0.000014, a quarter of an
       LSB of ``mains_step``.
     - high
     - Derived in the specification for ``n`` = 0, 3 and 4. The reset value is
       now 0x00B3, where the model leaves 0.008 of the hum alone against 0.09.
       A phase accumulator fed from all 26 bits was tried in the model and did
       not lower the ``n`` = 4 floor, whose cause is not found.
   * - C3
     - I4
     - With a carrier the coarse value missed 0.002 by two to eight times.
     - high
     - Running mean of the span (T). Model and comb unit bench.
   * - C4
     - I4
     - The window had no defined value before the first coarse value, after a
       MAINS60 change or with ``g`` = 15.
     - low
     - Defined in the specification (T).
   * - C5
     - I1
     - The engine's page still described one low-pass history for six streams.
     - medium
     - Rewritten for three per-axis histories, with the engine's ports.
   * - C6
     - I5
     - The corrected size (about 51,000 cells) was not supported by the later
       netlists, and figures disagreed between pages.
     - medium
     - The plan's unit table now gives the synthesized cells of each unit
       beside the estimates, and the size of the latest netlist with its run.
       The count stays well above 31,000: the comb cancellers, the MRC combiner
       and the Gardner loop came out two to four times their estimates.
   * - C7
     - I2
     - The scan pages did not say how the SPI frame flop is kept out of the
       chains.
     - low
     - Stated in the floorplan's scan section: excluded from the swap by name,
       clocked by group 2 in the test modes, and loading 1.
   * - C8
     - I1
     - The chain spread was given as 2.8% in one place and 2.9% in another,
       with no run.
     - low
     - One figure, (longest - shortest) / shortest, with its run.
   * - C9
     - T
     - No COMB_CFG met the hum limit with the carrier in the tracker change's
       own table, and 60.5 Hz had 4 bit errors at 0x0084.
     - high
     - Partly fixed. With 0x00B3 the model decodes without error at both
       frequencies and holds the step within 0.0002, but leaves 0.07 to 0.18 of
       the hum with the carrier. A host procedure was then specified (interface
       specification, Programming: 0x00B5 from 0.5 s), which halves the carrier
       share that the template learns, but the hum that the template misses,
       because the sign-sign loop does not hold the step with a carrier in the
       error, leaves 0.10 to 0.31 rms over 200 ms windows in the model (t7) and
       0.105 to 0.224 per axis in the carrier runs from 1 s (b13). With an exact
       step the same procedure meets a tenth from 0.4 s. Open, listed in
       ``signoff/pending``; a fine loop that sums its products over a period
       before it moves the step is the next step. Covered by ``make
       carrier-runs`` and ``tracker_experiment.py --schedule``.
   * - C10
     - T
     - The hum measurement counted the carrier's spectrum near the harmonics as
       hum (0.1 to 0.2 of the hum's level over 200 ms).
     - high
     - The model takes the channel output of the same carrier and noise without
       hum off before projecting. The testbench's method is described in
       ``runs/bench.rst``.
   * - C11
     - T
     - A long run of zero bits (an unmodulated carrier) biases the fine detector
       and pins the step on the window's edge within 0.1 s.
     - medium
     - Not fixed. Listed as a known limit in the specification; no run covers it.
   * - C12
     - T
     - The MAINS60 rule gave a wrong reason (spans do not depend on MAINS60).
     - low
     - Rule dropped; the text now says that the next coarse value, at most half a
       period later, loads the step.
   * - C13
     - T
     - The hum-alone floor of 0.09 at ``n`` = 4 was unexplained.
     - low
     - Still unexplained. The reset value moved to ``n`` = 3, ``g`` = 11, where
       the floor is 0.008.

Review of the span rule
-----------------------

The testbench showed that an axis with one polarity got no span (F2), and the rule
then took a span of twice the newest period after two periods of one polarity in a
row (S). That change was reviewed like the others, from the requirements and the
comb specification alone, with a float model of the rule written from the text.

.. list-table:: Findings on the span rule
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - S1
     - Periods were accepted from 256 to 1,023 samples, so above 50.05 Hz a
       missed crossing gave a doubled period that was taken. On an axis with one
       polarity at 60.5 Hz one miss made a span of four periods, loaded the step
       0.019 off and kept the truth out of reach for about 4.5 s.
     - high
     - Periods are accepted from 366 to 640 samples (40 to 70 Hz), which refuses
       twice and half of every mains period in 45 to 66 Hz. Comb unit bench
       ``missed605`` (one rising crossing dropped): never within 0.002 and 0.9 dB
       with the old range, within 0.002 from 53.6 ms and 53.3 dB with the new.
   * - S2
     - On an axis with one polarity an offset drift is not cancelled: 200 LSB/s
       at 49.0 Hz left the coarse value outside the window.
     - medium
     - Not fixed. Known limit in the specification, with the drift it allows.
   * - S3
     - On an axis with one polarity the carrier's crossing jitter grows as the
       slope falls, several times the window.
     - medium
     - Not fixed. Known limit in the specification.
   * - S4
     - The mean never restarts: after a 1 Hz jump or a change of ``mains60`` the
       coarse value takes 2 to 4 s to reach the window, and ramps above about
       0.02 Hz/s are left behind.
     - medium
     - Not fixed. Known limit in the specification, with the restart that would
       answer it.
   * - S5
     - The acquisition time was taken at one start phase of the mains.
     - medium
     - The model now sweeps eight start phases; the specified time moved from
       100 to 104 ms, where the worst axis has 0.113 and all axes 0.062.
   * - S6
     - The text left unstated how the hysteresis arms, which rule takes
       precedence, whether an ignored crossing starts a period, and that an axis
       with one polarity gives one coarse value a period; it also said that a
       fundamental with both polarities never takes the doubled branch, which a
       refused period makes false.
     - low
     - Each is now stated in the specification.

Second review of the span rule
------------------------------

The range of accepted periods (S1) and the span rule were then reviewed again, from the
requirements and the comb specification alone. The cases were worked through the text and a float model of the rule, without the CIC or
fixed point. The range itself holds:
at 25.6 kS/s it is 40.0 to 69.9 Hz, twice and half of every period in 45 to 66 Hz are
refused, and one missed crossing on an axis with both polarities pairs again at once.

.. list-table:: Findings of the second review of the span rule
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - R1
     - An extra crossing splits a period into a refused part and an accepted one. On an
       axis with one polarity a filtered third harmonic of 0.2 of the fundamental at
       49.5 Hz gives periods of about 417 samples and a coarse value 0.11 off; the
       testbench's harmonic with the X carrier gives up to 0.019.
     - high
     - Fixed: a crossing sooner than the shortest accepted period (366 samples) after the
       last taken crossing of its polarity is ignored, in the specification, the model
       and the RTL. In the bit-true model the split came from a third harmonic of 0.4 of
       the fundamental at 49.5 Hz and 0.5 at 60.5 Hz in a narrow band of phases, and
       then no span was ever taken (the coarse value was never set). Comb unit cases
       ``third495`` (0.36) and ``third605`` (0.50), at the phase with the most
       crossings, failed on the old rule (0.110 and 0.079 off after 1 s) and pass on the
       new (acquired in 66 and 54 ms). Left: where the humps are nearly equal, noise picks
       the hump (one phase of 180 at 0.3 and 49.5 Hz, 0.0070 off at times), and with the
       workload carrier an axis with one polarity fails at nearly every phase whatever
       the harmonic, which is S3. The top-level testbench has no such case (its 40 s
       budget is spent), so the unit testbench covers it.
   * - R2
     - The other polarity's period in a sum never ages out, so an axis that stops
       crossing one way keeps its error: 0.0001 to 0.0012 off with a steady mains,
       0.0038 after a ramp of 0.05 Hz/s.
     - high
     - Fixed: a period of the other polarity now pairs only if it ended after the
       previous crossing of the newest polarity, in the specification, the model and the
       RTL. Unit cases ``stale495`` and ``stale605`` (offset drift to one polarity, then
       held) fail on the old rule, 0.0079 and 0.0113 off after 1.5 s, and pass on the
       new one, 0.0004 and 0.0011 (limit 0.002). In model runs with one missed crossing
       of each polarity, with and without drift, both rules gave the same step.
   * - R3
     - One refused period of the other polarity makes a doubled span on an axis with
       both polarities, which carries the drift error (0.011 as a first span at 49.0 Hz).
     - medium
     - Not fixed. Known limit in the specification.
   * - R4
     - The text left unstated whether a refused period breaks a row of one polarity,
       that reset clears the accepted flags, and whether a crossing in the first 256
       samples arms the hysteresis.
     - low
     - Not changed in this release; the RTL and the model were not compared on these
       points.
   * - R5
     - On an axis with one polarity the workload carrier biases the coarse value by
       0.0001 to 0.0007 at 60.5 Hz.
     - low
     - Added to the known limits.

Review of the crossing rule
---------------------------

The rule that answers R1 (a crossing sooner than the shortest period is ignored) was
reviewed from the requirements and the comb specification alone, with a float model of
the rule written from the text, over mains frequencies from 45 to 66 Hz, missed and
spurious crossings, noise, offset drift, axes switching between one and two
polarities, start-up and the counter's wrap. The rule was found to fix the split
periods, to lose no legitimate crossing below 66 Hz, and to change nothing where no
crossing is early.

.. list-table:: Findings on the crossing rule
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - X1
     - Near 45 Hz on a flat-topped wave with one polarity, noise at times moves a
       crossing to the second hump. Two such moves in a row give a refused period a hump
       long, an accepted one and one a hump short, and the short one was doubled: 0.027
       to 0.046 off in the float model.
     - high
     - Fixed: a period is doubled alone only if it is within 1/16 of the period before
       it, in the specification, the model and the RTL. In the bit-true model at 45.5
       Hz with 200 to 300 LSB of noise the worst phase went from 0.05 to 0.09 off to
       0.013 at most (``crossing_experiment.py``). Unit case ``third455`` moves two
       crossings in a row every ten periods: 0.032 off after 1 s without the check,
       within 0.0004 with it.
   * - X2
     - The 16-bit sample counter wraps every 2.56 s, so a polarity that returns after a
       longer absence is measured modulo 65,536 samples: at 60 Hz after 153 periods two
       spans of 1,024 samples instead of 853 loaded the step 0.0074 off.
     - low
     - Not fixed: such a return is rare and the mean forgets it. Known limit in the
       specification; no testbench run.
   * - X3
     - "A second accepted period in a row" could be read three ways (every later period
       doubled, every second one, or the second one already), with different figures.
     - medium
     - The specification now says what the RTL does: an accepted period that finds no
       period of the other polarity is kept as alone, the next one of the same polarity
       is doubled if it also finds none, a refused period ends the row, and R3 and R4
       of the example both give doubled spans. The unit cases ``offset605`` and
       ``missed605`` compare the RTL with the model set by set.
   * - X4
     - The text said both that crossings in the first 256 samples are ignored and that
       they start no period, which differ where the next crossing is early (20 ms apart
       in first-span time in a worked case).
     - low
     - The specification now says that they are not passed on at all, so they are not a
       last taken crossing, which is what the RTL does.
   * - X5
     - Smaller points left open: whether the 366-sample test uses the fraction, whether
       the bounds are inclusive, whether the fraction can reach one, whether the pairing
       rule counts ignored crossings, whether an ignored crossing disarms its polarity,
       and each section's output scaling.
     - low
     - Each is now stated in the specification as the RTL has it: integer parts, both
       bounds included, the first sample beyond zero (fraction below one), taken
       crossings only, every crossing found disarms, and the sum shifted right by 5.

Review of the doubled-span check
--------------------------------

The check that answers X1 (a period is doubled alone only within 1/16 of the one
before it) was reviewed the same way, with a float model of crossing times with
jitter and hump moves on an axis with one polarity, over 20 s runs and 8 or 16 seeds.
Frequency jumps and ramps, a change of ``mains60``, missed crossings and start-up
showed no fault.

.. list-table:: Findings on the doubled-span check
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - D1
     - With 5 to 8 samples of crossing jitter rms on an axis with one polarity the
       check refuses 1 to 40 % of good spans, more of the long ones, so the mean is
       biased: step errors of 2.6 to 13.9 x 10^-4 rms and up to 6 x 10^-4 of bias,
       against 1.5 to 3.6 x 10^-4 without the check.
     - high
     - Not fixed. The suggested rule (the sum of the two periods, checked against the
       mean) was run in the bit-true model and left the flat-top case near 45 Hz 0.10
       to 0.13 off, against 0.013 with the check, since the mean can settle on early
       wrong spans. With the unshaped carrier the bit-true model gave 0.006 to 0.036
       with the check and 0.006 to 0.038 without it. Known limit in the
       specification, inside S3; no testbench run.
   * - D2
     - Two crossings moved together by just under 1/16 of the period get in, and
       their partner spans over 1/16 do not: 0.0020 rms at 60.5 Hz for moves of 28
       samples every ten periods, against 0.0005 with the sum rule.
     - medium
     - Not fixed, for the reason of D1. Known limit in the specification.
   * - D3
     - Periods that alternate between two lengths every period (a disturbance that
       repeats every two mains periods) never give a doubled span, so the axis gets
       no coarse value.
     - low
     - Not fixed. Known limit in the specification.
   * - D4
     - The floor of 366 samples lies 22 samples under the 66 Hz period, so with 8
       samples of jitter 3.5 % of the crossings are ignored and the accepted periods
       are cut short on one side: the step about 10^-3 low.
     - medium
     - Not fixed. Such jitter comes only in the S3 case. Lowering the floor to 330
       would answer it and is left for a later change. Known limit in the
       specification.
   * - D5
     - Seven points of the text could be read two ways: what a failed check does to
       the row, whether the other polarity ends a row, which row a refused period
       ends, how the 1/16 is taken, how a period's integer part is taken, whether a
       crossing in the first 256 samples disarms, and a sample of exactly zero.
     - low
     - Each is now stated in the specification as the RTL has it.

Review of the ECO 1 fine loop
-----------------------------

The integrating fine loop of ECO 1 was reviewed by one reviewer from the requirements,
the changed comb canceller specification and the COMB_CFG register and Programming
section of the interface specification, without the RTL. The cases were worked by hand,
with short scripts of the rules and with scratch runs of the reference model (the comb
canceller with the ECO 1 loop, the workload, the front end and the receiver). The hum
left is the tracker experiment's measure, given for X, Y and Z. The text changed during
the review, when the window registers became ``window_centre``, and E8 to E10 concern
the new text. Other seeds, FSK, the suggested fixes, the RTL and its testbenches were
not run.

.. list-table:: Findings on the ECO 1 fine loop
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - E1
     - A mains frequency that drifts after acquisition, under the procedure of ECO 1.
       From 49.5 Hz the hum left from 2.5 s to 4.8 s is 0.073, 0.089 and 0.082 rms at
       0.002 Hz/s, and 0.167, 0.245 and 0.172 at 0.005 Hz/s, where the release leaves
       0.128, 0.214 and 0.052. The integral path follows a drift only from a standing
       lag, 0.19 bin on X and 0.32 on Y at 0.005 Hz/s.
     - high
     - Not fixed. More integral gain against a specified drift rate, or a second
       integrator, is a loop redesign beyond this ECO, and the steady-state hum with
       the carrier, which ECO 1 is for, is met. The interface specification says that
       the procedure assumes a slowly drifting mains. Known limit of ECO 1 in the
       specification; no testbench run.
   * - E2
     - A jump of 0.05 Hz (16 LSB of ``mains_step``) at 0x00D5 is below the load
       threshold of 32 LSB and inside the window of +/-16, but outside the tracking
       loop's capture range of about 6 to 7 LSB. From 49.5 to 49.55 Hz the hum left is
       0.74 to 1.32 on every axis for 2.4 s, and Y still 0.95 after 3.85 s, where the
       release is back to 0.4 or less within about 2 s. MAINS_STEP shows X only.
     - high
     - Not fixed, for the reason of E1. A load threshold that follows the window, or a
       lock flag per axis, is left for a later change. The interface specification has
       the host write 0x00B3 again after a change of the mains frequency. Known limit
       of ECO 1 in the specification; no testbench run.
   * - E3
     - The detector is linear in the in-band hum, so both gains scale with it, and no
       specification bounds the hum. At 0x00B3 with six times the workload's in-band
       hum and no carrier, X stays at 0.65 with its step 10 LSB off. At 0x00B0 and 3.5
       times, X is at 0.05 to 0.10 with its step on the window's edge. A weaker hum
       slows the loop and tightens E1.
     - medium
     - Not fixed, for the reason of E1. Normalizing the sum by the template's slope
       magnitudes is left for a later change. Known limit of ECO 1 in the
       specification; no testbench run.
   * - E4
     - Below 50 Hz with the 50 Hz strap ``k`` repeats in 1 - step of the sets, where
       ``follows`` is 0 and both bins were written by the set before, so the carrier
       bias that the rule removes stays. At the true step and ``n`` = 3 it is -0.016
       and -0.020 bin of lag on X and Y at 45.5 Hz and -0.011 and -0.012 at 47 Hz.
     - low
     - Not fixed, for the reason of E1. Keeping the set before's ``t0`` as well is
       left for a later change. Known limit of ECO 1 in the specification; no
       testbench run.
   * - E5
     - The rounding figure of 0.02 to 0.04 bin came from the shifts of run t9. At 0x00D5 (``a`` = 11) half an LSB is 1,024 in ``loop_sum``, 0.0024 bin
       on X at 49.5 Hz and 0.0057 on Y at 60.5 Hz.
     - low
     - Fixed in the specification.
   * - E6
     - The loop-gain table did not follow from the detector gain that the text gave
       (4.2 x 10^5 a bin on X). Its 0x00C5 and 0x00D5 rows used the gain at template
       gain shift 5 (3.6 x 10^5, run t9), which the text did not give.
     - low
     - Fixed in the specification: the text gives the gains at shifts 3 and 5, and the
       table the gain of each row.
   * - E7
     - Text that ECO 1 made stale: the sweep of the previous-period memories in the
       interface specification and the zero sweep section, the previous-memory cycles
       of the per-set schedule, the known limit that a fine loop is missing, 4 x 10^-5
       called the resolution of ``mains_step`` (it is what truncation to
       ``mains_step`` leaves at 60.5 Hz), and at most 569 sets a period, where a
       negative correction after a wrap gives 570.
     - low
     - Fixed in the specification. The released text is kept and says what holds until
       and from ECO 1. With 570 sets ``loop_sum`` still cannot overflow.
   * - E8
     - "At the coarse load" could be read as the step loads only, while the register
       table and the released rule say every coarse value. The two readings give
       different results. Y at 0.2 to 0.8 s is 0.561, 0.441 and 0.249 with every coarse
       value and 0.486, 0.103 and 0.113 with the step loads only.
     - low
     - Fixed in the specification: ``window_centre`` takes every coarse value, which
       passes through state ``COARSE_LOAD`` whether or not it loads the step.
   * - E9
     - Before the first coarse value ``window_centre`` is 0 and the text marked no
       window, so taken literally the step would alternate between 0.00104 and 0.9
       every set for about 50 ms.
     - low
     - Fixed in the specification: the window applies only once ``window_valid`` is
       set by the first coarse value, as released.
   * - E10
     - After a change of ``mains60``, with the old window outside the new range, the
       specification's clamp (the ceiling first) and the model's (the floor wins)
       differ: 1.08, 1.00104, 1.08 and so on against 1.08 every set.
     - low
     - Fixed in the specification, which states the order for both loops, and the
       model's clamp follows the RTL. No testbench run.

Review of the ECO 1 slope flags
-------------------------------

The RTL of ECO 1 takes the signs of the fine loop's slope into two flags (``slope_up``,
``slope_down``) at the edge that ends cycle 5 and adds only the error in cycle 8, where
the comb canceller specification computes the slope in cycle 8 (ECO 1: integrating fine
loop). A reviewer who had no part in the loop or its RTL read the requirements, that
section and the patched canceller, and worked through back-to-back sets, a template
write-back on this set's bin and the next, ``follows`` set and clear, phase wraps, COMB_CFG
and ``mains60`` writes inside a set, resets inside a set, the first set after reset and
coarse loads. No fault was shown.

The two forms read the same four registers (``template_read``, ``bin_low_saved``,
``previous_high`` and ``follows``), which only the next set writes, so they agree whenever
sets start at least 7 cycles apart. The filter engine starts them at least 67 cycles apart
(66 cycles of phase A and a pass through its wait state), and 4,500 apart at the data
rate. This was shown in scratch files that are not part of the repository:

- A lockstep simulation of the patched canceller against a model of the specified rule,
  three seeds of 200,000 sets each with random spacing from 67 to 200 cycles, random
  COMB_CFG values, ``mains60`` changes and asynchronous resets: no mismatch in
  ``loop_sum``, ``term_negative`` or ``term_nonzero``, and no change of the four
  registers from cycle 6 to cycle 9. With the spacing forced to 5 and 6 cycles, below
  what the engine can produce, it found 89,182 and 106,311 mismatches.
- A k-induction proof of the same equality for every spacing of 7 cycles or more, with
  the template's read data, reset, COMB_CFG, ``mains60`` and the coarse inputs free in
  every cycle. It fails at 6 and 5 cycles, and with one assertion weakened on purpose.
  The proof opens the clock gate and takes the reset as synchronous, which only the
  simulation covers.

The comb unit bench and the reference model were not run for this review. The
specification's "hold their values from cycle 4 until cycle 9" asks for 8 cycles between
sets where the rule needs 7; at the engine's spacing this makes no difference.

Review of the spare cells and ECO 2
-----------------------------------

A reviewer who had no part in them read the requirements, the specification's Spare cells and
ECO 2 sections, the interface specification's MAINS_AXIS text, the RTL change, the gate patch
and the outputs of the first spare base and ECO 2 layouts (runs e5 and e6). The cases worked
were each cluster's reach to the Y and Z step registers and to the register file, the spare
flops' clocks, chain places and chain hold, tie-offs and antennas, placement against the notch,
the SRAM halos and density, MAINS_AXIS at reset and across the signal-path reset, a COMB_CFG
write followed by a MAINS_STEP read in the next frame, and the gate patch against the RTL. The
reviewer's timing figures came from a session of the router on e6's database with its own
extraction. No fault was shown in the reach (98.6 um at most), the leaves (at most 8 loads, clock
slew at most 0.138 ns), the chains (the order file matches both netlists, scan hold +0.153 ns at
worst), the ties (at most 8 pins a tie cell, outputs open), the keep-outs, the resets, the
consecutive frames (at least 48 cycles of margin) or the patch's functions.

.. list-table:: Findings on the spare cells and ECO 2
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - S1
     - The spare stage joined each spare flop's scan enable to the net of the flop after it
       without counting its loads. In e5, 11 scan enable nets had 9 to 11 loads, against
       a fanout limit of 8 and at most 8 in ECO 1's netlist (one of them ``net1156``, the
       scan enable of the spare that became MAINS_AXIS bit 0 in e6). The sign-off holds
       ``scan_en`` constant in every mode, so it does not time or count these nets.
     - medium
     - Fixed. A spare flop takes the scan enable net of the flop after it only if that net
       has room, and otherwise the nearest scan enable net that has. The stage then counts
       the loads of every scan enable net and stops if any is over 8. A count of the same
       kind on e5's database found the 11 nets, and on e7 it found none.
   * - S2
     - The register file's extra MUX2 cells were planned at one a bit and placed by its
       flops, while ECO 2 takes two a bit at the read path's gates. Only 23 MUX2 spares lay
       within 98.6 um of the 16 MAINS_STEP read pins, and 17 of e6's 79 gates were mapped
       farther than that, up to 196.8 um.
     - low
     - Fixed in the plan, whose base was not yet released. The clusters that hold register
       file cells, its read path included, share 64 extra MUX2 cells and 8 extra buffers
       by their share of those cells (72 MUX2 and 31 buffers in those clusters). In e8 the
       farthest gate was mapped 106.0 um away, and two were beyond 98.6 um.
   * - S3
     - The specification said that ECO 2's stage repairs timing, hold, slew and
       capacitance with spares, but the stage had no timing step, and no run timed the
       layout before the sign-off. The reviewer's own timing found no miss (setup through
       the Z wires +4.433 ns, hold into MAINS_AXIS +0.282 ns).
     - low
     - Fixed. The stage now reports timing, slew, capacitance and fanout on its own
       extraction after routing (e8: setup through the patch's gates +3.98 ns at the slow
       corner, only the output pads over their Liberty limits, as at sign-off), and the
       specification says that the sign-off judges and that a miss would be mended with
       spares only. The sign-off's slack check passed on e6, and on the layout that e8 made
       as s10 and s11 rebuilt it (v9, s11: setup +0.023 ns, hold +0.125 ns).

Review of ECO 3
---------------

A reviewer who had no part in it read the requirements, the comb canceller specification's
ECO 3 section with the ECO 1 loop and the coarse measurement, and the interface
specification's STATUS, COMB_CFG and Programming texts, and worked the cases through them and
through the reference model: drift with the carrier, each jump, a jump during acquisition, a
change of ``mains60`` and each reset mid-acquisition, one axis without hum or without a
fundamental while two hold, every counter and accumulator at its limits, and the lock flag at
its thresholds. The table gives the faults found, and what was done. Figures after a fix come
from the model runs named (runs/eco3.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - V1
     - The "tenth from" figures were taken to the end of 5 s runs, so one late window
       decided them. The 1 Hz jump up at 60.5 Hz read 2.72 s in 5 s and 3.30 s in 6 s, and
       the 0.01 Hz/s ramp up at 49.5 Hz read 6.86 s in 10 s but had windows of 0.115 to 0.140
       after 10 s.
     - high
     - Fixed in the record. Jumps and restarts run 7 s and ramps 14 s, a case is settled
       from the first window after which a whole second of windows is under a tenth, and the
       later windows over a tenth are counted apart (runs t19 to t22; the 1 Hz jump up at
       60.5 Hz now settles after 1.54 s with the restart of V2, and the ramp's later windows
       stand in the pending row ``eco3-model:drift``).
   * - V2
     - A 1 Hz jump at 60.5 Hz moves the span by 1.63 %, not 2 %. With Y's single-span error
       of about 0.77 % rms, eight spans in a row beyond 0.78 % came with a chance of about
       0.27, and on Y the mean did not restart in three of five draws: the step was dragged
       along the window's edge, 327 to 75 LSB off for 0.8 s, with the hum at 1.01 to 1.05.
     - high
     - Fixed. The restart takes twelve spans beyond 1/256 of the mean (0.39 %), about 0.54
       a try on Y after a 1 Hz jump and 8 x 10^-7 without one (specification, Coarse
       restarts). ``far_count`` is 4 bits. In t19 the jump up at 60.5 Hz settles after
       1.54 s and down after 2.61 s.
   * - V3
     - A host of release 1.2 does not get release 1.2's figures at 49.5 Hz: a constant
       frequency settles at 2.42 s against 2.02 s, and the procedure written again after a
       0.05 Hz jump at 3.84 s against 3.63 s, and the text said it "still works".
     - high
     - Not fixed. The slower settling comes from the normalized gains, which give X a lower
       gain than ECO 1 did and Y about the same, and from the noise of single windows at
       gear 3 (over five draws the worst window is no worse, run t23). The interface and
       comb specifications now state the figures, and the pending row ``eco3-model:steady``
       holds them.
   * - V4
     - MAINS_LOCK set on axes that do not hold the mains: on Z without hum, where the carrier
       that the template learns gives a slope sum about 12 times the floor and the lag is
       noise of 0.51 bin rms; on Z without a fundamental, where the fine loop settled 0.8 Hz
       off; and on Y after a 1 Hz jump, where the lag aliases to about 0 while the step is
       327 to 128 LSB off.
     - high
     - Fixed. Lock needs a valid window, that is a coarse value from the axis's own
       fundamental, and V2's restart reloads the step after a 1 Hz jump, which drops lock. In
       t19 MAINS_LOCK_Z never set in either case while X and Y locked as usual.
   * - V5
     - The interface said that a tracking shift of 15 holds the lock bit, but a held step
       dragged along the window's edge (0x00F5 with a ramp of 0.1 Hz/s) is pinned and clears
       it.
     - medium
     - Fixed in the text. With 15 the lag no longer moves the bit, while a pinned step, a
       coarse load and a restart still clear it (interface, Programming).
   * - V6
     - At tracking shifts below 11 the per-set steps sit on the window of +/-4 in normal
       tracking, so the pinned rule cleared the lock bit while the comb left 0.004 of the hum
       (0x0030, no carrier).
     - medium
     - Fixed. The pinned rule applies to tracking shifts of 11 and above only. The comb unit
       cases at 0x0030 compare the lock bit with the model (run t24 and the unit bench).
   * - V7
     - The text said that every rule acts only at the step update of a set that wrapped, but
       the clamp, the coarse load, the tracking-shift rule and the restart act at every set,
       as in the model.
     - medium
     - Fixed in the text (Update rules).
   * - V8
     - ``G = min(gear, g - 10)`` was undefined for a tracking shift of 15 or below 11, where
       the model takes the highest gear as 0.
     - medium
     - Fixed in the text: the highest gear is 0 for every shift outside 11 to 14, which sets
       the window and the template shift.
   * - V9
     - A negative correction larger than the step, right after a wrap, carries the phase back
       over bin 0, and the forward pass that follows ended a period of two sets. In the model
       this came at 0.066 s on Y, and five times in 0.08 to 0.16 s at four times the hum,
       each an invalid lag that cleared lock and gear.
     - medium
     - Fixed. A period ends only on a forward pass from the last quarter into the first
       half, and a backward pass over bin 0 sets a flag that cancels the next forward pass
       (specification, Update rules). The comb unit bench compares the RTL's output, step
       and lock bit with the model set by set, so a difference in the flag shows there.
   * - V10
     - ``lag_average`` rounds down, so a steady positive lag of 1 bin never clears lock and
       one of 1/2 bin never drops to gear 0, while the same negative lags do.
     - medium
     - Not changed. The average settles at most 3 LSB (0.0002 bin) below a positive lag,
       far under the detector's noise of about 0.2 bin a period. The specification states
       it (Lock detector).
   * - V11
     - The guidance that a lock bit low for more than a second means the axis does not hold
       the mains misfires at a quarter of the hum, where Y first locked at 1.10 s (49.5 Hz)
       and 1.43 s (60.5 Hz).
     - medium
     - Fixed in the text: two seconds.
   * - V12
     - Under a ramp of 0.01 Hz/s at 49.5 Hz, gear 3 needs a lag of about 0.53 bin to follow it
       by its integral path alone, which drops it to gear 0, and the loop hunts between gears
       every 0.6 s while the rate reaches only about half the drift.
     - medium
     - Not fixed. This is the drift limit of pending row ``eco3-model:drift`` and Known limits
       of ECO 3, with the runs t17 and t18 that tried a faster second integrator.
   * - V13
     - Jumps of 0.02 Hz had no stated bound, and the jump figures move between draws (0.05 Hz
       up at 60.5 Hz: 0.78 s in one draw, never within 3.5 s in another).
     - medium
     - The record now holds them to 1.6 s, as for 0.05 Hz, and lists the miss (0.02 Hz up at
       60.5 Hz, 2.16 s) in pending row ``eco3-model:jump``. The jump figures are from one
       draw, and the record says so.
   * - V14
     - A quarter of the hum cannot settle at this template gain: with the step held exact
       and the loop held (0x00F5) the template alone leaves 0.13 to 0.23 after 2.4 s.
     - low
     - Confirms the known limit (pending row ``eco3-model:hum-level``).
   * - V15
     - The damping figures of the gears left out the template's memory.
     - low
     - Fixed in the text: 0.83 in gear 0, two real roots in gear 1, and 0.57, 0.74 and 0.70
       in gears 2 to 4, recomputed from the loop with the memory.
   * - V16
     - The text said the window is that of ECO 1, but gear 0 uses +/-32.
     - low
     - Fixed in the text.

Review of ECO 4
---------------

A reviewer who had no part in it read the interface specification's Symbol words, Registers
and Programming texts, the loops specification's Carrier and Timing loop sections, the comb
canceller specification's ECO 4 section and the plan's ECO 4 section, with the ECO 4 copy of
the RTL, and worked cases through the reference model, the comb, loop and host unit benches
and scratch runs of the RTL: fades, interferers, hum steps, mains jumps and COMB_CFG writes
with a carrier on, strong and weak axes, 60 Hz periods, FSK at noise levels up to the gain
control's ceiling, at carrier offsets and at 500 baud, the timing lock's AND against STATUS,
the pins and the flags, and every snapshot corner. The table gives the faults found, and the
last column what was done about each. W1 was mended by the muted arm of the stop flush, and
the ECO 4 layout of run n3 carries the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - W1
     - A live carrier that fades to a third within about 20 ms trips the stop flush. With the
       workload BPSK and hum at 0x00D5 faded to 0.33 at 0.6 s and kept on, all three axes
       flushed 11 to 15 ms later and were muted for 40 ms. From 0.6 to 0.7 s 77 of 199 words
       were wrong, and from 0.7 to 0.9 s 373 of 400 words carried both lock bits with 174 of
       them wrong, against 2 and 0 errors without the flush. The flush learned the live carrier
       at gain 1, and the template replayed it. An in-band tone that ends while the carrier
       goes on trips it too.
     - high
     - Fixed. The level drop now only arms the canceller: it mutes the output at once and holds
       the slow level, and a flush starts only when the error repeats the one kept for its bin a
       period earlier in the previous-period memory (comb canceller specification, ECO 4: stop
       flush). A fade or an ending tone mutes the axes for one arm, 30 to 34 ms, and flushes
       nothing. Counted again in runs of 32 words, each at its own offset, the wrong words
       after such a flush were mostly a slip of one word while the locks were down: with the
       level drop alone the fades of the reference model cost 34 to 52 wrong words of about
       600, 0 to 8 with both lock bits, and 29 to 42 (3 to 13) with the muted arm, against 4 to
       24 with no flush at all (run t28). Comb unit cases fade000, fade020 and tone505 fail on
       the level drop alone and pass now (run b28).
   * - W2
     - The FSK presence measure falls with the carrier offset, because FSK has no carrier
       correction and the offset turns the phase by ``2 pi df / baud`` a symbol. At a combiner
       level of 4,500 and 2 kbaud the lock never settled at 200 Hz (loop unit bench), and at
       500 baud a 50 Hz offset gave no word with bit 14, while the decisions were right.
     - medium
     - Not fixed. A measure that turns ``on`` back by the nearest of eight directions of the
       interpolants one and two symbols earlier, averages the results in I and Q over 16
       symbols and compares their length with the average length of ``on`` was tried in the
       model and the RTL. It locked at offsets up to 200 Hz at 500 and 2,000 baud, but later
       (26 and 47 ms against 14 and 34 ms in the loop unit bench's two FSK cases, and 47 to
       58 ms against about 13 ms with the workload and hum in the model), its largest average
       on noise was
       0.71 to 0.75 of the threshold, its lock fell 40 to 50 ms after a stop at 500 baud, and
       the chip testbench's fsk run failed on the later lock, so it was not taken. Known limit
       in the loops specification, Carrier loop, with the offset limit.
   * - W3
     - With a strong axis (12,000 LSB, no hum, 0x00D5) two laps at gain 1 left 67 to 80 LSB rms
       of the carrier on X against 22 LSB of noise, and in one seed of three 16 words decided
       81 to 132 ms after the stop carried both lock bits.
     - medium
     - Not fixed. The interpolated writes leave about ``f (1 - f)`` of each bin per lap. Known
       limit in the comb canceller specification, ECO 4, and the interface's 20 ms bound is
       qualified there.
   * - W4
     - The comb specification said that no acquisition trips the flush with a carrier in the
       channel. With the workload carrier and hum at 50.0 Hz and 0x00B3, Z started a flush at
       198 ms in gear 0 and ended it 3 ms later when the level returned.
     - low
     - Fixed in the text.
   * - W5
     - The plan and the comb specification cited runs e15, e16, n1, t25 and t26 that no record
       held.
     - low
     - Fixed: runs/eco4.rst and the run table hold them.

Review of the muted arm
-----------------------

A reviewer who had no part in the change read the comb canceller specification's ECO 4
section with the cycle, memory and sweep texts it points to, the interface specification's
Symbol words, the stop flush and replay check of ``rtl/comb_canceller.sv``, the reference
model's comb canceller and its experiments, and the comb unit cases, and worked cases through
the whole receiver model and the comb unit bench. No case showed the RTL and the model apart:
stops at 60.3 and 49.5 Hz, COMB_CFG and MAINS60 changed during an arm or a flush, COMB_BYPASS
toggled and the signal path reset during either, and a fade to a tenth all matched set for
set, and a copy whose arm ended a quarter period early differed in 506 sets. At 60 Hz with a
fixed step 80.2% of the words read from the previous-period memory were one period old and
all of them were used, and the rest were two periods old and all left out. Extra noise that
ends, hum that starts at four times the workload's, mains jumps of +0.5 and -1 Hz and a fade
to a third at 60 Hz behaved as specified. FSK, the wide and workload axis sets, rising noise,
scan, clock gating and gate-level runs were not looked at in this review.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - Y1
     - A carrier that ramps down to 0.01 over 200 ms and then stops, at 0x00C5 and 0x00D5 with
       hum, arms nothing, and its carrier lock stays up until 309 ms after the stop, with 20
       to 40 of 420 words carrying both lock bits from 300 to 1,000 ms after the ramp began.
       The figures are the same without any flush and with the level drop alone.
     - medium
     - Not fixed. A flush started by a replay that holds for 512 sets without a drop was tried
       in the model: it flushed up to 21 times an axis during such ramps, mostly for under 2 ms
       because the tail's level came back, and the carrier lock still stayed up until 283 to
       289 ms after the stop, so it was not kept. Known limit in the comb canceller specification, ECO 4, and the interface
       specification's bound is given for a carrier that stops within a few milliseconds.
   * - Y2
     - A ramp to 0.01 over 50 ms arms and flushes while the tail is still there, and at 0x00C5
       and 0x00D5 the template learns the tail at gain 1: the carrier lock comes back until 222
       to 272 ms, and 37 words from 70 to 300 ms carry bit 14, none both bits (without any
       flush 4 words and 180 ms).
     - medium
     - Not fixed. Known limit in the same section. The proposal is to arm again for a period
       after a flush that ran to its end and to flush again if the replay still holds.
   * - Y3
     - A step to 0.1 or 0.05 of a live carrier leaves the template's replay above it, so the
       check finds a replay and all axes flush, muted 62 to 64 ms with 65 to 72 wrong words of
       600, where the texts said that fades flush nothing.
     - low
     - Fixed in the texts, which now give the depth and the figures (level drop alone 40 to 58
       wrong words, no flush 126 to 195).
   * - Y4
     - A carrier keyed 40 ms on and 40 ms off at full level flushes every axis at each gap:
       four flushes in 300 ms, 140 ms muted, 150 to 153 of 600 words wrong, 27 or 28 with both
       lock bits, against 95 to 105 and 16 to 27 without any flush.
     - low
     - Known limit in the same section.
   * - Y5
     - The register table left out ``muted``, said that the registers are cleared by
       ``rst_n`` and by the signal-path reset, which are the same, and the interface's fade
       sentence covered only fades to about a third.
     - low
     - Fixed in the texts.

Review of ECO 5
---------------

A reviewer who had no part in the change read the requirements, the plan, the comb canceller
specification's Stop flush section and the interface specification's Symbol words, with the
reference model and the RTL of the first ECO 5 patch, and worked cases through the whole
receiver model: carriers of 1,500 to 12,000 LSB, FSK at other tone offsets and baud rates, the
60 Hz strap, hum from 2 s, fades of other lengths and shapes, a new carrier after a stop, keyed
carriers, in-band tones under a live carrier, noise alone for 2 s and COMB_CFG 0x0030. The
first patch had, besides the mends that stand, an arm restart on a falling input level and a
joined flush that ran to its end. The figures after each fix come from the patch that lands
(``model/eco5_experiment.py`` and the reviewer's cases, run t29). Gate-level runs, scan and
the RTL against the model were not looked at in this review.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - #
     - Failing case
     - Severity
     - Fix or reason for none, and what covers it
   * - Z1
     - FSK at the reset CARRIER_STEP (tones on the 44th and 84th harmonics of 50 Hz) with the
       workload's hum at 50 Hz, from 2 s, 1,500 to 3,448 LSB: the locks fell 39 to 43 ms after
       the stop, with 31 to 36 words carrying both bits. The hum holds the input level, so the
       stale arm never fires on the axis whose error does not drop, and it mutes only when
       another axis's flush reaches it.
     - high
     - Not fixed. An arm on a drop of the input level held these cases but followed the
       hum's waveform in the comb unit case cancel50 (73.6 to 20.5 dB). Known limit in the comb
       canceller specification; ECO 4 never dropped these locks.
   * - Z2
     - The same FSK with hum at 60 Hz (4,200 Hz is the 70th harmonic) at 0x00C5 and 0x00D5:
       the locks fall 12 to 18 ms after the stop and come back, 215 to 232 words with both
       bits. No axis flushes, because at template gain 2^-5 the replay is only about twice the
       noise, too little for the replay check but enough for the gain control to lift.
     - high
     - Not fixed, as under ECO 4. Known limit in the same section.
   * - Z3
     - The same FSK without hum at 1,500 LSB: a weak axis neither drops nor goes stale, and
       the combiner's gain, held only while all three axes muted, lifted its replay; the locks
       fell 23 to 38 ms after the stop.
     - high
     - The gain now holds while the reference axis is muted. At 1,500 LSB the locks still
       fall 32 to 35 ms after the stop in two draws of six (22 and 24 words with both bits).
       From 2,000 to 4,906 LSB the carrier lock fell 20.1 to 20.6 ms after the stop in 6 of
       24 draws, the others within 20 ms, at most one word with bit 14, and with the comb
       bypassed it fell at 20.1 ms in one draw of six at 3,448 LSB. Known limit.
   * - Z4
     - A live 4,000 LSB carrier with a 2,000 LSB tone at 3,350 Hz (harmonic 67) that ends: the
       weakest axis flushed, the two others followed and stayed muted for 80 ms, and the one
       axis left carried the tone's replay: 79 of 300 words wrong, 61 with both lock bits
       (ECO 4 and bypass: none).
     - high
     - Fixed: a joined flush ends on a new signal as the axis's own does, and the arm
       restart, which lengthened the mutes of live fades, is gone. The case and two more
       seeds now give no wrong word (comb unit case live045 covers the join's end).
   * - Z5
     - A 9,483 LSB carrier with the workload's hum at 50 Hz pulls the mains loop (its lag reads
       -8,418 to +7,044 while the carrier lasts), and the hum residue after the flush brings
       the locks back from about 118 ms in 20 of 54 draws, as under ECO 4.
     - medium
     - Not fixed, as under ECO 4. Known limit in the same section.
   * - Z6
     - FSK with tones at half the baud rate either side: at 1,200 and 1,600 baud the lock fell
       20.4 to 45 ms after the stop, mostly from the FSK lock detector's own decay (bypassed,
       about half as often).
     - medium
     - Not fixed. The interface specification gives more than 20 ms below about 1,000 baud;
       it now names the rates above that too (Symbol words).
   * - Z7
     - An exponential fade over 200 ms that is then cut: the first flush starts in the fade
       and relearns the carrier at gain 1, and the carrier lock comes back 36 to 58 ms after
       the cut (15 words with bit 14, in one case of 72).
     - low
     - Not fixed. Known limit in the same section.

ECO 6 (comb canceller specification, Stop flush) mends Z3: in the model without hum none of
40 stops of FSK on the reset CARRIER_STEP at 1,500 to 1,950 LSB dropped a lock later than
17.1 ms (run t32). Z2 now fails in 3 of 24 stops at 60 Hz with 0x00C5 and 0x00D5, against 24
of 24 under ECO 5. Z1, Z5 and Z6 stand as before, Z7 was not run again, and under hum two of 12
fade-outs over 32 ms at 49.5 Hz brought the locks back after their flush.

