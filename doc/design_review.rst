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
the runs named, and were not put through a separate review.

.. table:: Changes

   ====  ==================================================================  ==============================================================  ====================================
   #     Case                                                                Change                                                          Covered by
   ====  ==================================================================  ==============================================================  ====================================
   I1    One low-pass history for all six I/Q streams put 1,600 flops in     One history per axis in that axis's group, and the mixer in     chain check: 2.8% spread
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
