Release 1.0: runs r11 (base) and r12 (ECO)
==========================================

Release 1.0 builds both revisions of ``asd_top`` from a clean checkout into an
empty build folder, writes their hand-off views, and signs both off. The RTL
is the frozen 213a91b; the ECO revision is ``eco/rtl.patch`` on it. Run r11
is the base and run r12 the ECO on r11's routed database.

One flow change precedes it: the post-route repair puts the slew buffer of a
weak driver beside that driver (commit 4a69a16). In run r09 the buffer went
halfway to the load in each of three rounds, and a ``nand2_2`` still drove
458 um of wire at 1.232 ns of slew against 1 ns, the base's one open item.

Commands and wall times
-----------------------

All on this machine (15 cores), the flow on cores 0 to 7 with eight threads,
sign-off with ``-j 4``. The checkout is a fresh clone with ``build`` linked
to an empty folder.

===== ========== ================================================ ============= ========
step  commit     command                                          start, end    wall
===== ========== ================================================ ============= ========
1     95ffcfc    ``make views-all``: base to GDS, ECO on it,      01:42 - 03:08 86 min
                 views of both (base 57 min, ECO 21 min)
2     05706de    views of step 1 committed; ``git pull``;         03:11 - 04:40 89 min
                 ``make signoff``: views rebuilt, both sign-offs
                 and the own checks side by side
3     d5ba0c4    ``make checks-both`` (own checks, see finding 3) 03:19 - 03:37 18 min
3     d5ba0c4    ``make release``                                 03:19 - 03:47 28 min
4     d5ba0c4    ``signoff run signoff/asd_top.toml --record``,   03:47 - 05:11 84 min
                 base
4     d5ba0c4    the same with ``-D variant=eco`` (see finding 5) 04:26 - 06:02 96 min
5     ce40efd    ``make release-base``                            05:15 - 05:42 26 min
5     474b411    ``make release-eco``                             06:05 - 06:32 27 min
===== ========== ================================================ ============= ========

Step 2 rebuilt nothing of the flow: its stages redo themselves only when the
content of their inputs changes, and the commits after 95ffcfc change views,
the pending list, the Makefile's sign-off targets and ``runs/signoff.csv``
only. Commit ce40efd records the base's figures and 474b411 the ECO's, so the
base's last release run reads the same files as the ECO's but for the ECO's
rows of ``runs/signoff.csv``. The views
that step 2 rebuilt equal the ones committed from step 1 (sign-off's
``rebuilt``: 9 of 9 files in each revision).

Verdicts
--------

============================================ ======================= =======================
run                                          base, r11               ECO, r12
============================================ ======================= =======================
step 2, ``make signoff``                     FAIL on ``record`` only FAIL on ``record`` only
step 3, ``make release``                     FAIL on ``record`` only FAIL on ``record`` only
step 5, ``make release``                     SIGNOFF PASS (31)       SIGNOFF PASS (32)
============================================ ======================= =======================

In steps 2 and 3 every check passed but ``record``, in both revisions: sign-off
counted 370 endpoints under the SDC's exceptions, and ``runs/signoff.csv``
held 372 from runs r09 and r10. Step 4 recorded the figures of both
revisions (each run SIGNOFF PASS, ``record`` writing instead of comparing),
and step 5 compares with them.

Figures
-------

From the sign-off runs of step 5 (``runs/release_1.0_signoff.txt``) and the
own checks of step 3 (``runs/release_1.0_checks.txt``). Slow corner (1.08 V,
125 C) with 5% OCV unless a corner is named.

========================================== ====================== ======================
figure                                     base, r11              ECO, r12
========================================== ====================== ======================
setup slack, slow                          +0.306 ns              +0.025 ns
hold slack, all corners                    +0.031 ns (fast)       +0.032 ns (fast)
worst slew, slow                           0.469 ns at an SRAM    0.443 ns at an SRAM
                                           input (limit 0.595)    input (limit 0.595)
clock-pin slew, typical                    105 ps                 105 ps
port-register spread from the mean         0.463 ns               0.470 ns
synthesized cells                          37,487                 37,226 (patched RTL)
placed cells                               50,794                 50,824
cell area                                  795,620 um2            796,030 um2
wire length                                2.534 m                2.536 m
DRC, LVS, antennas                         clean                  clean
workload power, slow / typical             37.33 / 44.92 mW       37.33 / 44.92 mW
static IR drop, slow / typical             0.139% / 0.135%        0.140% / 0.136%
ECO cells added, removed, resized, moved   -                      34, 6, 7, 4
idle power, slow / typical / fast          13.83 / 14.00 / 14.07% 13.83 / 14.00 / 14.08%
gating                                     96.5%                  96.5%
scan chains shifted                        8 of 8                 8 of 8
floorplan utilization on the plan's basis  54.0%                  same outline
========================================== ====================== ======================

The ECO's worst setup path is inside the change, ``u_compare/lane[0]`` to
``u_compare/lane[1]``, at +0.025 ns; in run r10 the ECO had +0.138 ns. The
ECO's repair works with a setup margin of 0.1 ns on nets that it times by
placement estimates until the next round extracts them (a listed weakness
since run r08), and this path kept only a quarter of that margin after
extraction.

Findings
--------

1. **The slew miss is closed.** With the buffer beside a weak driver, r11's
   routed base has no pin over its slew, capacitance or fanout limit at any
   corner; the worst slew at slow is an SRAM data input at 0.469 ns against
   its 0.595 ns limit. Before the release, the same repair on r09's routed
   database gave the same result (an ``--only electrical,slack`` run: every
   item passed, and sign-off asked for the pending row's removal).
2. **The flow does not repeat from the clock tree on.** Run r11 repeats r09's
   inputs exactly up to the repair, yet the clock-tree stage's log differs
   (the tree hook's warnings come in another order), and the routed database
   that reaches the repair differs: the repair's first round found a mean clk
   arrival of 4.200 ns against 4.267 ns in r09 and put 141 delay cells on
   early port registers against 72. Synthesis, floorplan and placement give
   the same logs. The two tree builds have not been compared further. So a
   rebuild from committed files gives an equivalent layout, not the same
   one, and the committed views match the database of the build that wrote
   them; the ``rebuilt`` check holds only within one build folder.
3. **Parallel targets.** ``make views-all`` runs the base's views beside the
   ECO's flow. Its first start passed make's job server to the flow's own
   make, which ran synthesis's two steps at once and stopped in a second;
   the flow's sub-makes now run with ``-j1`` (95ffcfc). In step 2 the two
   revisions' own checks ran side by side and both scan shift simulations
   wrote the same netlist file, so both failed to compile; ``make signoff``
   now runs them one after the other (d5ba0c4), and step 3 ran them so.
4. **Record of the exceptions.** The count of endpoints under exceptions
   moved from 372 to 370 with the new database, which ``record`` reads as
   out of its tolerance. The sign-off configuration was not changed; the
   figures of both revisions were recorded (step 4).
5. **Memory.** Four sign-off runs side by side (two of step 2, two of step
   4) ran the machine's 47 GB out, and the kernel ended the ECO's record
   run 31 minutes in. It was started again once step 2 ended; its orphaned
   DRC jobs were ended by their process ids. Two or three sign-offs side by
   side fit.

Not run
-------

The release runs of step 5 left the kit's extra DRC rules out, as sign-off
does in a release of over 10,000 cells (its note); the whole runs of steps 2
and 4 ran them, and their DRC passed on both revisions. Sign-off checked no
metal density in any run (its note: density was not checked). CI's
script (``.ci/run``) was not run on these commits; ``make ci``, which it
calls, passed on a fresh clone of 9e9f842 with an empty build folder and an
empty HOME (8 of 8 steps, 844 s). The strict
antenna deck that the sign-off manual gives for a top's GDS was not run;
sign-off's antenna check passed.
