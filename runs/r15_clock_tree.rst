Run r15, clock tree trials
==========================

Release 1.1 rebuilds the clock tree for power. Every trial tree was built on
r13's placed database (``3_place.odb`` of the release 1.0.1 build) with the
stock clock step and ``flow/post_cts.tcl``, and judged on its clock-tree
database with placement parasitics: ``scripts/idle_power.sh`` for power,
``scripts/clock_skew.tcl`` for insertion and ``scripts/clock_tree_levels.tcl``
for counts and wire. r13's own clock-tree database was measured the same way.
Nothing was routed until the last trial had won; run r15 is the full build
of that tree.

What the r13 tree spent
-----------------------

On r13's clock-tree database the clock network took 8.23 mW of the 22.96 mW
busy standard-cell power at the slow corner, and 2.35 of the 3.08 mW idle
power (``clock_tree_r13_cts.txt``). Reading the tree level by level showed
four causes.

- 419 of its 2,142 "buffers" were the tree builder's dummy loads,
  inverters with no output that only add capacitance to balance leaves.
- Every level, the leaves included, was a ``buf_8``, whose input is 8.0 fF
  against 3.5 fF for a ``buf_4``. The builder's leaves held 4.8 clock pins on
  average, so a leaf's load was small for a ``buf_8``.
- The builder put a repeater every 100 um of trunk.
- The leaf-delay pass put 125 delay cells ahead of clock gates and
  free-running registers, 0.54 mW that ran while the block idled.

Trials
------

Clock power is the clock group's busy figure, idle the ratio of idle to busy
standard-cell power, both at the slow corner. Setup is the worst slack after
the clock step's repair (placement parasitics), hold the buffers that repair
added.

===== ======================================================= ====== ====== ========== ========= ======= ======
trial change                                                  clock  idle   insertion  wire      setup   hold
                                                              (mW)   (%)    slow (ns)  (mm)      (ns)    bufs
===== ======================================================= ====== ====== ========== ========= ======= ======
r13   r13's tree: buf_8, 100 um, delay cells ahead of gates    8.23  13.41  2.17-4.77  193.5     +0.098    741
A     buf_4 cluster leaves, 250 um                             6.69  12.36  1.82-3.99  189.4     +0.112    724
B     A without delay cells                                    6.16  10.45  1.34-3.99  184.3     +0.001  1,199
C     B with the builder's insertion-delay balancing           8.17  16.51  2.75-3.70  208.1     +0.018  1,303
D     B without dummy loads                                    5.67  10.16  1.34-3.98  183.7     +0.011  1,206
F     D with a buffer per 500 um tile under each root gate       --     --  1.34-7.17  161.1     -2.030  2,791
G     tiles of 300 um, buf_4 trunks                            4.04  10.27  1.63-7.05  162.6     -0.768  1,829
I     buf_4 trunks, 80 um clusters, delay cells behind gates   5.26  10.86  2.34-4.67  187.3     +0.056    666
J     I with 50 um clusters, only buf_4 listed                 5.78  11.68  2.14-4.76  189.3     +0.015    822
K     J with a buf_4 root                                      5.36  11.54  2.42-5.22  189.7     +0.054    879
L     K with 80 um clusters, free registers left early         4.54   9.32  1.92-5.15  186.7     +0.114  (-2.55)
M     I with free registers left early                         4.97   9.53  1.77-4.67  186.7     +0.100    902
N     M with far loads on buf_4                                4.80   9.28  1.77-4.73  186.6     +0.090    923
O     N with a repeater every 400 um                           4.61   9.08  1.58-4.30  181.6     +0.074    854
R     O with every leaf a buf_4                                4.50   9.10  1.58-4.30  181.3     +0.071    837
S     R, scan chain ends as port registers, second pass on     4.57   9.23  1.58-4.30  181.6     +0.121    808
T     S with a repeater every 200 um and the fanout split        --     --  1.93-5.22    --      +0.055    701
U     S with the fanout split                                  4.57   9.23  1.58-4.30    --      +0.045    828
===== ======================================================= ====== ====== ========== ========= ======= ======

Trial E (tiles of 300 um) was stopped in its setup repair at -0.95 ns, and
trial H, a copy of J, was stopped before it finished. L's hold column gives
the worst hold slack, since its repair stopped after 14 buffers.

Balancing by the builder (C) put 300 buffers ahead of the gates, which is
what the idle block pays for. Splitting each root gate's loads by tile (E, F,
G) cut the wire by 20 mm, but the builder then hung the tile buffers on a
tree of its own and the far tiles came 3 ns late, which no repair mends. A
``buf_4`` root (K, L) made the gated trees 0.5 ns deeper, and with the
free-running registers left early, L's hold misses reached 2.55 ns at the
broadcast root registers, beyond repair. The trees with a ``buf_8`` root and
``buf_4`` below it (I to R) kept the insertion of r13's tree or less.

Delay cells ahead of the free-running registers (86 in I, 0.35 mW, running
while idle) went in M. Only the 13 port registers among the 185 keep one,
because their arrival must stay within 0.5 ns of the mean. The other
registers stay early, and the data paths from them took about 160 more hold
buffers than r13's tree needed.

A design review of tree R (``doc/design_review.rst``, rows 25 to 29) found
the first register of the ``hclk`` scan chain 0.511 ns before ``hclk``'s
mean, because the clock step's port list left the scan ports out, and a
second delay pass that never added a cell, because it stopped at the first
pass's cells. Tree S fixes both (commit 0a5e3b8). Its ``hclk`` port registers
are within 0.243 ns of the mean, 11 ``clk`` port registers are more than
0.5 ns early against 21 in R (the post-route step delays those), and the
clock step added 29 fewer hold buffers. Eight more delay cells ahead of
free-running port registers cost 0.03 mW of idle power.

Tree S is the tree of run r15, which built exactly this database
(its ``4_cts.odb`` equals trial S's byte for byte). Against r13 its clock
power is 45% lower and the idle ratio 4.2 points lower, on the same
placement. The pictures ``clock_tree_r13_cts.png`` and
``clock_tree_r15_cts.png`` show both trees' nets as flight lines from driver
to loads (green ahead of the gates, yellow behind them), with excerpts in
``clock_tree_r13_cts.txt`` and ``clock_tree_r15_cts.txt``.

Global route
------------

The first full build of tree S stopped in global routing (GRT-0116). The
first route had needed five extra iterations to clear its overflow, and
after the stage's own repair, bins in channel B near the C2 and C3 pins
(x 1,050 to 1,470 um, y 612 to 705 um) stayed one track over their 20 to 22
horizontal tracks. The tree itself puts less clock wire there than r13's:
308 clock nets span 24.4 mm of the channel against 334 nets and 26.9 mm on
r13's tree. The overflow comes from the channel's signal nets at the margin.
With Metal3 at 0.45 of its tracks the stage failed the same way; at 0.40
(``flow/pre_grt.tcl``) it ended without overflow and with -0.058 ns of setup
at global route, against -0.157 ns in r13. Placement keeps 0.5, so the
placed database stays r13's.

Fanout
------

Sign-off's record run of r15 failed its electrical check: seven root
buffers of gated trees (``u_input/pipe_clk``, four coefficient capture
trees, the write data and the output buffer) drove 32 or 16 loads, against
the kit's fanout limit of 8. With a repeater every 400 um the builder joins
branches that lie closer than that straight to the root. The trials had been
judged on power, insertion, slack and slew, and the fanout of clock buffers
was not read until sign-off. On tree S's database a count of clock cells over
eight loads gives the same seven, and r13's tree has none.

Trial T went back to a repeater every 200 um. It still needed 4 split
buffers, and its registers came 0.65 ns later on average (mean 4.20 ns).
Trial U keeps tree S and splits each such buffer's loads along their longer
span into groups of eight or fewer, with a ``buf_8`` at each group's centre:
16 buffers, no cell over a fanout of 8, and the same clock power, idle ratio
and insertion as S. The clock step does this from commit 055decf, and run
r17 is built with it.

Not judged here
---------------

These are placement parasitics. On r13 the routed figures came out higher
(8.64 mW clock, 13.97% idle, against 8.23 mW and 13.41% here), so routed
figures for S are expected about 5% above the table's. Setup and hold are
the flow's own figures after its repair, not sign-off's.
