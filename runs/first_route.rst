First routed layout (r0, r1)
============================

The clock-tree, routing and GDS stages were first run (r0) on a placement made
before two flow fixes. That run met hold everywhere but read -3.39 ns of setup
in ``func`` at the slow corner after extraction, and the router left 274
markers on TopMetal1, TopMetal2 and TopVia2.

.. table:: r0, after detailed routing, extracted

   ==============  ===============  ==============
   Scene           Setup WNS (ns)   Hold WNS (ns)
   ==============  ===============  ==============
   func, slow      -3.390           +0.072
   func, fast      -1.633           -0.078
   shift, slow     -1.229           +0.047
   capture, slow   -0.009           +0.047
   ==============  ===============  ==============

Three causes were found in the paths and the router's report.

- The SPI frame flop, clocked by ``spi_cs_n``, sat in a scan chain, so its
  neighbours' scan paths joined the frame clock to the core clock. The scan
  swap's exclusion list was matched the wrong way round. With the flop kept off
  the chains those paths are gone.
- Timing-driven global placement had removed the 96 delay cells of the
  scan-input copies as if they were buffers, and repair had shrunk five clock
  muxes. The clock block is now dont-touch from placement on.
- The grid's pad feeds and the ring corner overlapped pad and I/O filler metal.

The second pass (r1, commit ``99b599b``) gave:

.. table:: r1, after detailed routing

   ==============  ===============  ===============  ==============
   Scene           Setup WNS (ns)   Setup TNS (ns)   Hold WNS (ns)
   ==============  ===============  ===============  ==============
   func, slow      -0.254           -2.537           +0.166
   func, fast      +3.894           0                +0.023
   shift, slow     -0.981           -1.772           +0.301
   shift, fast     +6.013           0                +0.061
   capture, slow   -0.086           -0.259           +0.301
   capture, fast   +6.013           0                +0.061
   ==============  ===============  ===============  ==============

Global routing ended with no overflow (0.0% of the die above capacity). The
router's last pass left 3 markers on the top metals, and the antenna check
found none. Hold repair inserted 787 buffers. In ``shift`` the groups' mean
clock arrivals were 2.70, 11.92 and 20.82 ns at the slow corner and 1.18, 5.19
and 9.02 ns at the fast one, with skew inside a group of at most 0.154 ns. In
``func`` the three groups lay within 0.05 ns of each other.

The remaining setup misses in ``shift`` are the scan inputs of group 2. Their
input delay counts from the mean clock arrival over all registers, which lies
near group 1, while their data also passes 32 delay cells, so the 5% derates
act on two 20 ns paths at once. The tails of the chains now run on their own
group's clock for the same reason on the output side. These figures are from the
flow's own timer with the kit's extraction rules, not from the sign-off run.
