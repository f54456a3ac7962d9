Runs
====

One row for each run that decided something. Timing is the functional mode at
the slow corner (1.08 V, 125 C) with 5% derates and the specified uncertainty.
Until the clock trees exist, clocks are ideal. Area is the standard-cell area
placed in the core. The status, targets and known limitations of every release,
with the runs that give them, are kept in ``releases.rst``.

.. table:: Run table

   ====  =======  ========================  ========  ========  ==========  ==========  =====  =============  ==========================
   Run   Commit   Stage reached             WNS (ns)  TNS (ns)  Hold (ns)   Overflow    DRC    Area (um2)     Record
   ====  =======  ========================  ========  ========  ==========  ==========  =====  =============  ==========================
   y1    3b31bc2  synthesis, 4 slices       n/a       n/a       n/a         n/a         n/a    969,394        ``first_synthesis.rst``
   p1    3b31bc2  detailed placement        +1.04     0.00      -0.52       0           n/a    1,136,798      ``scan_balance.rst``
   b1    3b31bc2  testbench, 9 runs         n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   b3    5861a9d  testbench, 9 runs         n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   p2    5861a9d  detailed placement        +1.07     0.00      -0.54       0           n/a    1,227,532      ``scan_balance.rst``
   b5    805d754  testbench, 9 runs         n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   b6    fb63855  testbench, 9 runs         n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   r0    6f203a5  detailed route, GDS       -3.390    -8.22     -0.078      0           274    1,310,704      ``first_route.rst``
   r1    99b599b  detailed route, GDS       -0.254    -2.54     +0.023      0           3      1,310,756      ``first_route.rst``
   r3    2b0aeea  sign-off, partial         +0.000    0.00      +0.000      0           n/a    1,313,000      ``signoff.rst``
   r4    30b4e6b  sign-off                  +0.000    0.00      +0.000      0           4      1,313,065      ``signoff.rst``
   r5    e3ecc12  sign-off                  +0.000    0.00      +0.000      0           0      1,313,103      ``signoff.rst``
   m5    828bfee  testbench and mutants     n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   r6    57647bf  sign-off, r5 layout       +0.000    0.00      +0.000      0           0      1,313,103      ``signoff.rst``
   m7    d30a730  testbench and mutants     n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   r7    209ccf0  sign-off, r5 layout       +0.000    0.00      +0.000      0           0      1,313,103      ``signoff.rst``
   t1    36aa6dc  model, mains, carrier     n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   t2    e5a8b54  model, unit bench, bench  n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   r8    e434e20  detailed route, ECO       +0.203    0.00      +0.107      0           0      n/a            ``closure.rst``
   t3    57c75b1  model, mains, carrier     n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   r9    78be06a  ECO, GDS                  +0.198    0.00      +0.107      0           0      n/a            ``closure.rst``
   m8    78be06a  testbench and mutants     n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   r10   78be06a  sign-off, stopped         +0.000    0.00      +0.000      0           n/a    n/a            ``signoff.rst``
   t4    1215ad8  unit bench, bench         n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   r11   1215ad8  sign-off                  +0.974    0.00      +0.115      0           0      1,340,695      ``signoff.rst``
   m9    9248d05  testbench, mutants        n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   r12   3e5aff0  sign-off, record          +0.763    0.00      +0.114      0           0      1,345,448      ``signoff.rst``
   m10   f74643c  coverage and mutants      n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   b7    f74643c  testbench                 n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   b8    aa66eaf  carrier runs              n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   s1    1c05430  make signoff, new clone   +0.763    0.00      +0.114      0           0      1,345,448      ``signoff.rst``
   b10   af7895c  testbench                 n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   m11   af7895c  mutants                   n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   r13   4be2d19  sign-off                  +0.763    0.00      +0.114      0           0      1,345,430      ``signoff.rst``
   h3    4be2d19  hand-off, r13 layout      n/a       n/a       n/a         n/a         n/a    n/a            ``handoff.rst``
   s2    ef633cd  make signoff, new clone   +0.763    0.00      +0.114      0           0      1,345,430      ``signoff.rst``
   h4    ef633cd  hand-off, s2 layout       n/a       n/a       n/a         n/a         n/a    n/a            ``handoff.rst``
   b11   6906cdd  testbench                 n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   m12   6906cdd  mutants                   n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   s3    e8067cf  make signoff, repeat      +0.763    0.00      +0.114      0           0      1,345,430      ``signoff.rst``
   t5    2895fdd  unit bench, bench         n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   r14   2895fdd  sign-off                  +0.676    0.00      +0.113      0           0      1,346,500      ``signoff.rst``
   r15   4206f13  sign-off, record          +0.676    0.00      +0.113      0           0      1,346,597      ``signoff.rst``
   s4    e2a1ccd  make signoff, new clone   +0.676    0.00      +0.113      0           0      1,346,597      ``signoff.rst``
   h5    e2a1ccd  hand-off, s4 layout       n/a       n/a       n/a         n/a         n/a    n/a            ``handoff.rst``
   t6    71a9223  model, carrier level      n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   v4    e2a1ccd  release run, s4 layout    +0.676    0.00      +0.113      0           0      1,346,597      ``signoff.rst``
   t7    2b91ff1  model, COMB_CFG schedule  n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   b12   0c57e3e  carrier runs, procedure   n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   h6    e2a1ccd  hand-off, derated model   n/a       n/a       n/a         n/a         n/a    n/a            ``handoff.rst``
   t8    6a2a559  model, unit bench, bench  n/a       n/a       n/a         n/a         n/a    n/a            ``tracker.rst``
   s5    9002a0d  make signoff, new clone   +0.576    0.00      +0.088      0           0      1,348,281      ``signoff.rst``
   s6    64707cd  make signoff, new clone   +1.020    0.00      +0.117      0           0      1,371,226      ``signoff.rst``
   b13   64707cd  carrier runs, procedure   n/a       n/a       n/a         n/a         n/a    n/a            ``bench.rst``
   s7    f9a1306  make signoff, new clone   +1.020    0.00      +0.117      0           0      1,371,226      ``signoff.rst``
   h7    f9a1306  hand-off, s7 layout       n/a       n/a       n/a         n/a         n/a    n/a            ``handoff.rst``
   v5    f9a1306  release run, s7 layout    +1.020    0.00      +0.117      0           0      1,371,226      ``signoff.rst``
   t9    d28ce45  model, ECO 1 detector     n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   t10   d28ce45  model, ECO 1 loop         n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   t11   d28ce45  model, ECO 1 slow loop    n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   t12   d28ce45  model, zero bits, jump    n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   t13   d28ce45  model, gains at n = 0     n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   t14   d28ce45  model, per-set steps      n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   y2    a2c7cff  synthesis, ECO 1 patch    n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   b14   a2c7cff  carrier runs, ECO 1       n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   m13   a2c7cff  bench, coverage, mutants  n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   e1    45aa1bb  ECO layout, scratch       -0.305    n/a       n/a         n/a         0      n/a            ``eco1.rst``
   e2    45aa1bb  ECO layout, ECO 1 patch   -9.225    -1229.25  +0.108      n/a         0      2,063,530      ``eco1.rst``
   e3    5b2fc91  ECO layout, sign-off      -0.067    n/a       +0.107      n/a         0      2,043,519      ``eco1.rst``
   e4    a17713c  ECO layout, close round   +0.055    0.00      +0.125      n/a         0      1,371,523      ``eco1.rst``
   v6    a17713c  release run, e4 layout    +0.055    0.00      +0.125      n/a         0      1,371,523      ``eco1.rst``
   v7    1073c39  release run, e4 layout    +0.055    0.00      +0.125      n/a         0      1,371,523      ``eco1.rst``
   s8    1073c39  make signoff, new clone   +0.055    0.00      +0.125      n/a         0      1,371,523      ``eco1.rst``
   h8    1073c39  hand-off, s8 ECO layout   n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   h9    87b0923  hand-off read-back, s8    n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   b15   1b4adb5  bench, coverage, mutants  n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   s9    1b4adb5  make signoff, new clone   +0.055    0.00      +0.125      n/a         0      1,371,523      ``eco1.rst``
   h10   1b4adb5  hand-off, s9 ECO layout   n/a       n/a       n/a         n/a         n/a    n/a            ``eco1.rst``
   v8    1b4adb5  release run, s9 layout    +0.055    0.00      +0.125      n/a         0      1,371,523      ``eco1.rst``
   e5    c7f4280  spare base, partial       +0.033    0.00      +0.124      n/a         0      n/a            ``eco2.rst``
   e6    c7f4280  ECO 2, first stage        +0.010    0.00      +0.124      n/a         0      n/a            ``eco2.rst``
   e7    1d7d39d  spare base, revised       n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   e8    1d7d39d  ECO 2 on e7               n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   t15   1d7d39d  model, 0.05 Hz jump       n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   b16   1d7d39d  bench, coverage, mutants  n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   m14   1d7d39d  mutants, ECO 2 copy       n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   t16   ccdf7bc  model, 0.05 Hz jump       n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   s10   ccdf7bc  make signoff, stopped     n/a       n/a       n/a         n/a         n/a    1,388,871      ``eco2.rst``
   v9    ccdf7bc  release run, s10 ECO 2    +0.023    0.00      +0.125      n/a         0      1,388,871      ``eco2.rst``
   e9    ccdf7bc  sign-off, s10 spares      n/a       n/a       n/a         n/a         0      1,388,871      ``eco2.rst``
   s11   2942971  make signoff, new clone   +0.023    0.00      +0.125      n/a         0      1,388,871      ``eco2.rst``
   h11   2942971  hand-off, s11 ECO 2       n/a       n/a       n/a         n/a         n/a    n/a            ``eco2.rst``
   e10   ccdf7bc  record, s10 ECO 2         +0.023    0.00      +0.125      n/a         n/a    1,388,871      ``eco2.rst``
   e11   ccdf7bc  record, s10 spares        +0.033    0.00      +0.125      n/a         n/a    1,388,871      ``eco2.rst``
   v10   58eaa2a  release run, s10 ECO 2    +0.023    0.00      +0.125      n/a         0      1,388,871      ``eco2.rst``
   d1    920200e  extra DRC rules, s11      n/a       n/a       n/a         n/a         0      n/a            ``eco3.rst``
   t17   2bc3823  model, ECO 3 design A     n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t18   2bc3823  model, ECO 3 design B     n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t19   2bc3823  model, ECO 3 design C     n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t20   2bc3823  model, ECO 1 same cases   n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t21   2bc3823  model, hum level          n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t22   2bc3823  model, ramps 14 s         n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t23   2bc3823  model, five draws         n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t24   2bc3823  model, comb unit cases    n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   b20   2bc3823  comb unit bench, ECO 3    n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   e12   65d0adc  ECO 3 stage, GDS          +0.355    0.00      +0.118      n/a         0      1,469,510      ``eco3.rst``
   e13   fc508bf  sign-off, e12             +0.355    0.00      +0.118      n/a         0      1,469,510      ``eco3.rst``
   e14   fc508bf  record, e12               +0.355    0.00      +0.118      n/a         n/a    1,469,510      ``eco3.rst``
   c15   fc508bf  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   m15   7bc2dee  comb unit bench, mutant   n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   b21   7bc2dee  comb unit bench, ECO 3    n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   c16   f94097f  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   b22   f94097f  carrier runs, ECO 3       n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   h12   f94097f  hand-off, e12 layout      n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   c17   537ee81  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco3.rst``
   t25   9c5ba68  model, carrier stop       n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   t26   9c5ba68  model, flush on ECO 3     n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   t27   9c5ba68  model, FSK presence       n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   b23   9c5ba68  comb unit bench, ECO 4    n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   b24   9c5ba68  loop unit bench, ECO 4    n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   b25   9c5ba68  host unit bench, ECO 4    n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   b26   9c5ba68  bench new runs, ECO 4     n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   e15   9ba65e1  ECO 4 stage on ECO 3      -3.270    -231.80   +0.087      n/a         n/a    n/a            ``eco4.rst``
   e16   9c5ba68  ECO 4 stage on ECO 3      -2.595    -221.90   +0.071      n/a         n/a    n/a            ``eco4.rst``
   n1    9c5ba68  flow on ECO 4 copy        +0.177    0.00      +0.087      0           n/a    n/a            ``eco4.rst``
   n2    6ad2631  flow and spares, ECO 4    +0.177    0.00      +0.087      0           0      n/a            ``eco4.rst``
   b27   6ad2631  carrier runs, ECO 4       n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   e17   6ad2631  sign-off, n2              +0.487    0.00      +0.103      n/a         0      1,514,041      ``eco4.rst``
   c18   6ad2631  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   s12   6ad2631  make signoff, new clone   +0.487    0.00      +0.103      n/a         0      1,514,041      ``eco4.rst``
   e19   6ad2631  project checks, n2        n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   e18   459c98b  record, n2                +0.487    0.00      +0.103      n/a         0      1,514,041      ``eco4.rst``
   h13   6ad2631  hand-off, s12 layout      n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   c19   459c98b  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   t28   20ad43c  model, muted arm          n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   b28   20ad43c  benches, muted arm        n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   n3    20ad43c  flow and spares, ECO 4    +0.528    0.00      +0.104      0           n/a    n/a            ``eco4.rst``
   b29   20ad43c  carrier runs, ECO 4       n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   e20   484f792  sign-off, n3              +0.915    0.00      +0.117      n/a         1      1,582,800      ``eco4.rst``
   e21   484f792  project checks, n3        n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   d3    484f792  extra DRC rules, n3       n/a       n/a       n/a         n/a         1      n/a            ``eco4.rst``
   n4    e0f22f1  spares again, ECO 4       n/a       n/a       n/a         0           n/a    n/a            ``eco4.rst``
   c20   3aa1308  CI, stopped               n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   e22   3aa1308  sign-off, n4, stopped     n/a       n/a       n/a         n/a         0      n/a            ``eco4.rst``
   n5    f822852  flow and spares, ECO 4    +0.526    0.00      +0.104      0           n/a    n/a            ``eco4.rst``
   e24   f822852  sign-off, n5              +0.907    0.00      +0.117      n/a         0      1,583,200      ``eco4.rst``
   e25   f822852  project checks, n5        n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   d5    f822852  extra DRC rules, stopped  n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   m16   f822852  mutants alone, n5         n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   h14   f822852  hand-off, n5              n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   c21   53cf296  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco4.rst``
   t29   c02dfc3  model, ECO 5 stops        n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   b30   c02dfc3  comb unit bench, ECO 5    n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   b31   c02dfc3  sign-off bench, ECO 5     n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   n6    f00a97d  flow, first patch         n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   n7    c02dfc3  flow and spares, ECO 5    +0.476    0.00      +0.109      0           0      n/a            ``eco5.rst``
   b32   ec49d67  carrier runs, ECO 5       n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   e26   ec49d67  sign-off, n7              +0.914    0.00      +0.115      n/a         0      1,596,000      ``eco5.rst``
   e27   ec49d67  project checks, n7        n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   d6    ec49d67  extra DRC rules, n7       n/a       n/a       n/a         n/a         0      n/a            ``eco5.rst``
   h15   ec49d67  hand-off, n7              n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   b33   29bfcd8  bench, stops on one axis  n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   t30   29bfcd8  model, one axis, hum      n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   e28   fd48097  sign-off, n7, record      +0.914    0.00      +0.115      n/a         0      1,596,000      ``eco5.rst``
   c22   fd48097  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   c23   3fe6ba3  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco5.rst``
   s13   3fe6ba3  make signoff, new clone   +0.914    0.00      +0.115      n/a         0      1,596,000      ``eco5.rst``
   t31   c033e6f  model, first ECO 6 form   n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   n8    c033e6f  flow and spares, first    +0.226    0.00      +0.106      0           0      n/a            ``eco6.rst``
   e29   c033e6f  sign-off, n8, stopped     n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   e30   c033e6f  project checks, n8        n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   c24   c033e6f  CI, stopped               n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   t32   6664c9d  model, ECO 6 stops        n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   b34   6664c9d  unit benches, ECO 6       n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   b35   6664c9d  bench, carrier_stop       n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   n9    6664c9d  flow and spares, ECO 6    +0.169    0.00      +0.103      0           0      n/a            ``eco6.rst``
   e31   8325cd4  sign-off, n9, stopped     n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   e32   8325cd4  project checks, n9        n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   c25   8325cd4  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   e33   75ff49d  sign-off, n9, stopped     n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   b36   9b6b386  bench, mute check         n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   c26   9b6b386  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   e34   9b6b386  sign-off, n9, record      +0.582    0.00      +0.120      n/a         0      1,610,500      ``eco6.rst``
   d7    9b6b386  extra DRC rules, n9       n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   n11   29df2f0  flow and spares, n9 grid  +0.169    0.00      +0.103      0           0      n/a            ``eco6.rst``
   n10   201de14  flow and spares, ECO 6    +0.155    0.00      +0.109      0           0      n/a            ``eco6.rst``
   e36   cf3a14d  project checks, n10       n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   e35   643bfe9  sign-off, n10, record     +0.673    0.00      +0.119      n/a         0      1,610,521      ``eco6.rst``
   c27   643bfe9  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco6.rst``
   t33   e1432ca  model, ECO 7 stops        n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   b37   e1432ca  unit benches, ECO 7       n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   n12   e1432ca  flow and spares, ECO 7    +0.149    0.00      +0.109      0           0      n/a            ``eco7.rst``
   n13   e1432ca  flow and spares, ECO 7    +0.149    0.00      +0.109      0           0      n/a            ``eco7.rst``
   e38   112c8f3  project checks, n13       n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   e37   112c8f3  sign-off, n13, stopped    n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   b38   112c8f3  bench, stops and fade     n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   c29   112c8f3  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   e39   b21b9bd  sign-off, n13, record     +0.549    0.00      +0.108      n/a         0      1,633,850      ``eco7.rst``
   c30   b21b9bd  CI, clean clone           n/a       n/a       n/a         n/a         n/a    n/a            ``eco7.rst``
   ====  =======  ========================  ========  ========  ==========  ==========  =====  =============  ==========================

For the placement runs, hold is reported before any hold repair and overflow is
that of a trial global route. For the routed runs, WNS and TNS are the worst
over the three modes at the slow corner, hold the worst at either corner, and
DRC the router's own count of markers; r0 ran its later stages on an older
placement. For r3 to r7 the slack columns only say that the sign-off command
found no negative slack in any mode or corner, and DRC counts the deck's
failing rules. From r11 on the sign-off's own worst setup and hold slack over
all modes and corners are given. r8 and r9 give the ECO stage's own timing on
the extracted wires, and r10 was stopped after its timing checks. The sign-off
command's figures are in ``signoff.rst``. b10 and m11 ran the sign-off's bench and
mutant checks alone, on the bench with the changed mains runs, and h3 is the
hand-off of r13. b11 and m12 ran the same two checks with ``carrier_low`` added to the
sign-off's list without its hum limits. s3 repeated s2 on a machine with empty build
caches, in the main checkout. r14 failed the capacitance limit on one net and the record;
its area is rounded, since its report was not kept. v4 is the release run
(``--release``) on the layout of s4. h6 (h6-model in ``handoff.rst``) wrote the hand-off
views of s4 again with the derated chip model. t8 also covers the check of 1/16 on
``1070d06``, and t7 was run again on the released rules of ``64707cd``. s7 is release
1.0, h7 its hand-off and v5 its release run. The first synthesis, once
named s1 like the first ``make signoff``, is y1.

t9 to t14 are the model runs of ECO 1, y2 the synthesis of its patched RTL (62,182 cells),
b14 and m13 the patch's carrier runs and sign-off bench, coverage and mutants on the
patched copy, e1 and e2 the ECO's layout stage on the scratch and the real patch, and e3 the stage of
the commit that records it with a partial sign-off (placement, equivalence, frozen, clocks,
electrical and routing pass, slack fails by 0.067 ns). e4 is the stage with its closing round
(the sign-off's WNS, hold and cell area; e3's area column was the layout tool's design area,
macros included), v6 the first release run on it (``rtl`` and ``record`` failed, fixed in
``42eade2`` and ``1073c39``), v7 the release run of release 1.1 on the same layout, s8 its ``make signoff`` in a fresh
clone (its row gives the ECO layout's figures; release 1.0's layout gave s7's again), and h8
the hand-off of the ECO layout inside s8 (49 of 50 read-back comparisons).
h9 read s8's hand-off views again with unloaded outputs counted apart (50 of 50), b15
ran the sign-off's bench, coverage, gate-level and mutant checks on the patched copy's new
bench list, and s9, h10 and v8 are the fresh-clone ``make signoff``, hand-off and release run
of release 1.1 (commit ``1b4adb5``).
e1's WNS is the sign-off's (three endpoints); e2's slack and area are the stage's own
report on extracted wires, the area being the design area that the layout tool reports.
e5 and e7 are the spare stage and e6 and e8 ECO 2's stage on them. e5's sign-off was
partial and e7's and e8's were cut off; e6's WNS and hold are the sign-off's. t15 and t16
are the model's 0.05 Hz mains jump with the three steps readable, b16 and m14 the
sign-off's bench, coverage and mutant checks on the ECO 2 copy. s10 was a fresh-clone
``make signoff`` of ``ccdf7bc`` whose spare base and ECO 2 sign-offs were stopped by the
out-of-memory killer. Its area column is the sign-off's cell area of the spare base and of
ECO 2, which are the same, since ECO 2 adds no cell. v9 and v10 are release runs on s10's ECO
2 layout, e9 a sign-off of s10's spare base stopped at its mutant check with every earlier
check passed, and e10 and e11 the recording runs that wrote the record rows of ECO 2 and
the spare base. s11 is release 1.2's fresh-clone ``make signoff``; its row gives the ECO 2
layout's figures (the spare base read +0.033 ns of setup), and its layouts are
byte-identical in netlist and DEF to s10's. h11 is the hand-off of s11's ECO 2 layout. d1 ran the kit's extra DRC rules once on s11's ECO 2 layout,
with none flagged outside the kit's cells. t17 to t24 are the model runs of ECO 3's loop
(designs A and B were model states that the record describes but the patch does not keep),
b17 to b21 the comb unit bench on the ECO 3 RTL after each change of it, and m15 that bench on
the RTL with the surviving mutant's line changed. e12 is the ECO 3 stage on ECO 2's final
database (its WNS and hold are the sign-off's extraction of the repaired layout), e13 its
sign-off, e14 the run that wrote its record rows, c15 to c17 CI on a clean clone (c15 failed on the mutant score before its pending row, c16 and c17 passed), b22 the carrier runs on the ECO 3 copy and h12 the hand-off of e12's views.
t25 to t27 are the model runs of ECO 4's mends and b23 to b26 its unit and top-level bench
runs. e15 and e16 are ECO 4 made as a stage on ECO 3's database, their WNS and hold from the
sign-off's extraction in the closing round. n1 is the release's flow on the ECO 4 copy in a
scratch tree and n2 the same with the spare stage through make, their WNS and hold the layout
tool's after the flow's timing ECO (the func fast hold). b27 is the carrier runs on the ECO 4
copy, e17 the sign-off of n2, whose bench and gate-level chain runs still read the release's
vectors (the vectors' folder became a plusarg in 6ad2631 after e17 had copied the sources), and
c18 CI on a clean clone of 6ad2631 (6 passed, the mutant score failed before its pending row). s12 is ``make signoff`` in a fresh
clone of 6ad2631, whose layouts are byte-identical to n2's, and e19 the project's checks on
n2's layout after the rule for an open check. e18 signed off n2's
layout with ``--record`` at 459c98b, and h13 is the hand-off inside s12. c19 is CI on a clean clone of 459c98b (7
passed, 0 failed, 21 min).
t28 and b28 are the model and bench runs of the stop flush's muted arm, and b29 the carrier
runs with it. n3, n4 and n5 are the ECO 4 layout with the muted arm, the spare stage again
with its follower rule and wider GatPoly fill, and the flow again with a wider load margin,
their WNS and hold the layout tool's after the flow's timing ECO. e20, e22 and e24 are their
sign-offs (e22 stopped by the out-of-memory killer after its mutant check), e21 and e25 the
project's checks, d3 and d5 the kit's extra DRC rules (d5 stopped), m16 the mutant check alone
on a quiet machine, h14 the hand-off of n5 and c20 CI on 3aa1308, stopped when the load margin
changed. c21 is CI on a clean clone of 53cf296 (7 passed, 0 failed, 27 min).
t29 and t30 are the model runs of ECO 5's stop flush, b30 its comb and combiner unit benches,
b31 and b33 the sign-off's bench check on the ECO 5 copy before and after the stops on one
axis, and b32 the carrier runs. n6 laid out the first ECO 5 patch and was stopped before its
sign-off, and n7 is the flow and the spare stage on the reviewed patch, its WNS and hold the
layout tool's after the flow's timing ECO. e26 and e28 are n7's sign-offs with ``--record``,
e27 the project's checks, d6 the kit's extra DRC rules, h15 the hand-off and c22 and c23 CI on
a clean clone. s13 is ``make signoff`` in a fresh clone of 3fe6ba3, whose layouts are
byte-identical to n7's.
t31 and t32 are the model runs of ECO 6's first and final forms, b34 its comb, mixer and
combiner unit benches and b35 the chip testbench's stops. n8 laid out the first form, and its
sign-off e29 and CI c24 were stopped when the bench check failed on mains_low; e30 is the
project's checks on n8. n9 is the flow and the spare stage on the final form, its WNS and hold
the layout tool's after the flow's timing ECO. e31 is n9's first sign-off, stopped when its
crossings check found the head flop of chain 0 on an ADC-domain reset, e32 the project's
checks on n9 and c25 CI on a clean clone of 8325cd4, whose mutant score in control logic
failed. e33 was stopped for that, b36 is carrier_stop with the snapshot check of cases 5 and
6, c26 CI on a clean clone of 9b6b386 and e34 the sign-off of n9 with ``--record``. d7, the
kit's extra DRC rules on n9, had not finished when the records were written. n11 is the flow
and spare stage at 29df2f0, whose pad feeds break TM2.bR in three places, and n10 the same
with the feeds 5 um apart (201de14); e36 is the project's checks on n10, e35 its sign-off with
``--record`` and c27 CI on a clean clone of 643bfe9.
t33 is the model run of ECO 7's rules, b37 its unit benches and b38 the chip testbench's
carrier_stop suite with the live fade. n12 and n13 are the flow and the spare stage of the ECO
7 copy with six and eight threads, byte-identical, their WNS and hold the layout tool's after
the flow's timing ECO. e38 is the project's checks on n13. e37, n13's first sign-off, was
stopped and c29 failed when the bench check failed on the live fade in Verilator, which kept
the captures of all three axes in one queue; e39 is the sign-off of n13 with ``--record`` after
the mend and c30 CI on a clean clone of b21b9bd.
