Scan group balance (p1, p2)
===========================

The first placement (p1) met setup at the slow corner with 1.04 ns to spare
(ideal clocks, SRAM read data into its register), and the trial global route
had no overflow. Its stitching failed the chain check.

::

    Group 0: 3069 flops
    Group 1: 5270 flops
    Group 2: 3194 flops
    scan chains: spread 41.8%

Group 1 held the whole image low-pass history (1,600 flops) besides axis Y's
units, the mixer, the MRC and the Costas loop. Two chains per group cannot
come within 5% of each other when the groups differ by 70%.

The low-pass history was split into one instance per axis, each in its axis's
group, and the mixer moved to group 0, next to the engine that it feeds. With
three slices the second placement (p2) gave:

.. table:: Before and after

   ==============  ============  ==========================
   Figure          p1            p2
   ==============  ============  ==========================
   Chain lengths   41.8% apart   1,870 to 1,929 (3.1% apart)
   Setup WNS       +1.04 ns      +1.07 ns
   Hold WNS        -0.52 ns      -0.54 ns
   Overflow        0             0
   ==============  ============  ==========================

The hold misses are at the SRAM data inputs and are left to hold repair after
the clock trees. Note that p2 was synthesized while the comb canceller's mains
tracking was being reworked, so its counts move with that change.
