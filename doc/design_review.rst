Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan found four more cases. Every fault below was fixed in the specification
before the RTL was written. The last column names the bench run
(``+test=NAME``) or flow run that covers the case.

First review
------------

== ========================================================= ======== ============================================================= ==========================
#  failing case                                              severity fix                                                           covered by
== ========================================================= ======== ============================================================= ==========================
1  Output held off for two group times. Group N starts       serious  A group starts only when every result register is free. A     backpressure
   while N-1's residuals are still in flight, and at N's              norm slice keeps its snapshots until its result register
   end its residuals overwrite N-1's undelivered ones.                is free. At most two groups' results wait.
2  At line rate a group is followed by idle cycles. Gates    serious  Each gate enable is "running, or drain count not zero".       line_rate
   driven by the run state alone stop the lanes and norm              Result registers are clocked whenever a move or the
   slices before the last dump and move.                              compare unit needs them.
3  Partial group (ECO), 1,020-pixel line with eight lanes:   serious  TLAST returns the lane counter to 0 and closes the half. The  ECO runs partial and
   the next line's first pixel lands in an empty lane of              TLAST bit that each result carries marks the group's last     disable; eco_lines (1,020,
   the running partial group.                                         valid lane, and the compare unit drops the lanes after it.    1,023 and 1) in eco-bench
4  Back-to-back groups: group k+1's ``z_0`` dump follows     minor    The residuals are copied from one running sum after ``p_7``   workload
   group k's ``p_11`` by one cycle, so a residual formed              and ``p_11``, fed in order through a queue, so ``z_0`` of
   late reads the new ``E_z``.                                        the next group enters only after ``p_11`` has left.
                                                                      (Snapshots of ``E_z`` in the first plan.)
5  A 32-bit host write to a coefficient word with the bit    minor    The low half is staged and the high-half write writes the     coef_halves
   masks tied high overwrites the other half.                         whole word.
6  Core reset alone at band 57 leaves the input stage        serious  After a core reset the input stage drops beats through the    reset_core, framing
   misaligned for good.                                               next TLAST. A TLAST on another band than 127 sets a sticky
                                                                      framing error.
7  Disable after a 1,023-pixel line: seven pixels wait in    serious  Idle is defined. On disable the input stage stops at TLAST,   disable
   a half for ever.                                                   drops the partial half and counts it.
8  Core reset during an AHB read in its wait states: the     serious  An AHB-side core-ready flag. A waiting read and every new     reset_core
   read return is destroyed and HREADYOUT stays low.                  transfer end with ERROR.
9  Shift, threshold or mean bank written mid-group.          serious  Configuration and memories are written only while idle.       config_busy
                                                                      Other writes are dropped with a sticky bit.
10 A clipped band or dump makes ``E_bt`` exceed ``E_z``,     minor    Bit 30 marks saturation anywhere in the pixel's path.         clip
   the pixel is flagged and nothing says why.
11 Four 740 x 385 um tiles a side leave no room for the      serious  Tiles of about 700 x 330 um with a band at mid-height on      floorplan run, CI
   input, mean, compare and output units.                             each side.                                                    floorplan check
12 Utilization basis: the core was sized on post-repair      serious  Utilization is macros plus standard cells at floorplan over   first synthesis and
   area, so the drawn floorplan does not fit.                         the core. First cut 2,240 x 1,495 um.                         floorplan run
13 The far endpoints of the sequencer loop: C0 and C4        minor    Read address and enables are computed a cycle ahead and       placed timing at the slow
   control pins are about 1.4 mm away and ``A_MEN`` needs             registered in each channel. Hold figures corrected.           corner, hold after route
   positive setup.
== ========================================================= ======== ============================================================= ==========================

Second review
-------------

== ========================================================= ======== ============================================================= ==========================
#  failing case                                              severity fix                                                           covered by
== ========================================================= ======== ============================================================= ==========================
14 Idle ignored the input stage. With pixels arriving at     serious  Idle also requires the input stage stopped with no partial    disable
   line rate and a disable in mid-line, idle read 1 in the            half, no full half and an empty pipeline. A disable at a
   gap between groups, and a coefficient reload landed in             line boundary stops the input stage at once.
   the middle of the line.
15 Each reset changed crossing state asynchronously under    serious  Each domain is reset only by its own synchronized reset and   reset_core, reset_ahb,
   the other, running domain: HREADYOUT and HRESP could               learns of the other's through a synchronizer, clearing its    reset_both
   change inside the master's budget, or a coefficient                side of the crossing on its own clock. Minimum reset length
   write could land with a wrong word.                                is 8 hclk periods.
16 Norm slices' clock stopped with residuals still waiting   serious  The norm slices' gate enable is also held while a norm        backpressure
   when the output was blocked for more than two group                slice holds snapshots that have not moved.
   times at the end of an acquisition.
17 Pixels dropped on disable took the line's TLAST with      serious  A filler result (``0x00000001`` with TLAST, which no real     disable, framing
   them, so two result lines merged. A TLAST on a wrong               pixel gives) ends the line. A framing-error pixel keeps its
   band did the same.                                                 slot and its result is the filler.
== ========================================================= ======== ============================================================= ==========================

Review of the queued norm slice
-------------------------------

The norm slice was rebuilt with a queue, a multi-cycle squarer and one signed
residual sum, and the coefficient field select moved into the macro channels
(see ``spec.rst``). A review worked the queue at a back-to-back group
boundary (peak occupancy 4 of 4), the squarer against rows ending two to four
cycles apart, the sum at its extremes, RES_SHIFT of 0 to 63, backpressure over
two group times against the drain count, a coefficient read against the drain
count and ``rst_n``, and the filler, framing and disable rules. It found no
fault in the design.

== ========================================================= ======== ============================================================= ==========================
#  failing case                                              severity fix                                                           covered by
== ========================================================= ======== ============================================================= ==========================
18 A COEF read waits 11 to 12 hclk cycles, but the           minor    Wait states given for register, MEAN and COEF reads.          coef_halves
   interface still said "about eight".
19 The interface named snapshots in the idle rule after      minor    The idle rule names the residual copies.                      disable
   they were replaced by residual copies.
20 ECO: if the compare unit skips an empty lane without      note     The ECO's skip frees the empty lane's result register.        ECO bench runs
   freeing its result register, the next group never
   starts.
== ========================================================= ======== ============================================================= ==========================

Review of the ECO revision
--------------------------

The ECO of requirement 7 (``eco/rtl.patch``: TLAST closes the input stage's
half and returns its lane counter to 0, and the compare unit takes and drops
the results of the lanes after a line's last result) was reviewed from the
requirements and the change alone. The review ran the patched copy with lines
of 1 to 16 pixels back to back under random TREADY, lines of 1,020, 1,023 and
1 pixel, stale saturation, last and fill flags left in both halves, framing
errors on band 0 and band 126 of a partial line, disable right after a partial
line and inside one behind two full halves, and each reset alone in and right
after a partial group. Every result was right, TLAST came only at line ends,
the workload kept its frozen trace cycle for cycle, and nothing stalled. The
faults it found are outside the RTL.

== ========================================================= ======== ============================================================= ==========================
#  failing case                                              severity fix                                                           covered by
== ========================================================= ======== ============================================================= ==========================
21 Line of 9 pixels, then one of 7: the interface still      moderate ``eco/doc.patch`` gives the ECO revision's interface and spec ECO runs partial, disable
   predicts 2 groups and pixel 9 in lane 1, the ECO gives 3           text, applied with the other patches.                         and eco_lines
   groups and pixel 9 in lane 0. The ECO revision had no
   interface document.
22 The ECO bench had 14 runs and one run of 130 s, against   moderate Short lines and disable after a partial line are folded into  ECO bench within the sign-
   the bench limits of twelve runs.                                   the partial and disable runs; eco_lines runs only in ``make   off's limits
                                                                      eco-bench``.
23 In the ECO revision the lane counter is 0 at every line   minor    Kept: removing about 40 flip-flops from the routed chains     listed in README
   boundary, so the drop of a partial half, its filler word           costs more ECO cells and moves than the limits allow. DROPPED
   and the DROPPED count can no longer occur.                         reads 0 in the ECO revision.
24 A line of 8k+1 pixels takes k+1 group times, so a line of minor    The ECO spec text gives the line time, ceil(n/8) groups of    eco_lines
   9 pixels runs at 54,000 pixels/s. Every line of up to              9,792 cycles, and the 90 lines/s bound (93.75 at worst).
   1,024 pixels still meets 90 lines/s.
== ========================================================= ======== ============================================================= ==========================

The clock tree of release 1.1 (``buf_4`` leaves and repeaters, delay cells
behind the gates, free-running registers left early unless on a port path)
was reviewed from the requirements and the change alone, on the clock-step
database of trial R (``runs/r15_clock_tree.rst``) with placement parasitics,
one session a corner. It worked the port registers' spread, hold out of the
early free-running registers and setup into them, the macros' read paths, the
sequencer loop, scan shift, clock-pin slew and the idle power. The loop's
closest end had +0.484 ns, the coefficient reads +2.50 ns and the clock pins
132 ps at the typical corner, with no other miss than those below. That tree
did not reach sign-off and is not in the current flow, which builds release
1.0.1's tree. Its flow stands at commit 016b8df, with runs r15 to r18.

== ========================================================= ======== ============================================================= ==========================
#  failing case                                              severity fix                                                           covered by
== ========================================================= ======== ============================================================= ==========================
25 ``u_cdc/write_gray[1]`` heads the ``hclk`` scan chain, so major    The clock step takes its port list from the post-route step:  sign-off ``clocks`` on r15
   ``scan_in[7]`` makes it a port register. Left early as a           every port but the clocks, ``scan_en``, ``test_mode`` and the and r16
   free-running register, it arrived 0.511 ns before                  resets (commit 0a5e3b8). Trial S: 0.243 ns at worst.
   ``hclk``'s mean (limit 0.5 ns), and the post-route step
   delays ``clk`` port registers only.
26 Seven ``clk`` port registers stayed 1.26 to 1.41 ns early minor    The specification's text is corrected. Its idle figure is     ``idle_power`` on the
   after the clock step, one delay cell each. The post-route          taken on the routed database, after the post-route cells.     routed r15 database
   step chains cells for them, some ahead of free-running
   registers, which the 9.10% idle figure of the clock step
   leaves out.
27 The second delay pass stopped at the first pass's cells,  minor    Both passes walk through delay cells (commit 0a5e3b8). Trial  trial S of run r15
   so no gate or clock pin got a second cell: 925 gated               S: 11 ``clk`` port registers beyond 0.5 ns instead of 21, 808
   registers stayed more than 0.25 ns early.                          hold buffers instead of 837.
28 Read fresh on the clock-step database, the SDC gives hold minor    The post-route step reads the SDC again and repairs hold and  sign-off ``slack`` on r15
   misses at ``m_axis_tdata[16]`` (-78 ps) and setup misses           setup on the extracted layout, as it did for r13.             and r16
   from ``m_axis_tready`` (-136 ps): the output stage's
   registers sit 0.53 ns early.
29 The plan put the root buffer near the clock pin. The pins minor    The plan's table and text give the wire to the roots, and the ``clock_tree_levels`` on
   drive 976 um (``clk``) and 1,374 um (``hclk``) of wire to          clock pins' slew stays within its limit without a non-default r15
   roots at the centre of their sinks.                                rule.
== ========================================================= ======== ============================================================= ==========================

Core reset
----------

The mend of the core reset was reviewed from the requirements and the change
alone. In the change the crossing's FIFO, pointers and command register
follow ``hresetn`` alone and keep posted writes through ``rst_n``, the core's
registers enter reset at the clk edge after ``rst_n`` falls while the stream
ports and the crossing's ``core_ready`` drop at once, and the flip-flops that
drive the mean and coefficient macros' enables, writes and addresses lose
their asynchronous clear. The review ran its own bench in Icarus with the
kit's SRAM models and a monitor on those macro pins: ``rst_n`` swept in
0.4 ns steps over 140 ns at three hclk phases during MEAN and COEF bursts,
500 random mixed read and write runs with resets of 128 to 400 ns, each reset
alone, both together or within 250 ns of each other, one during the other's
drain, back-to-back pulses, power-on in four states, and the AHB port's
timing after each reset. With the two fixes below, about 4,000 runs showed no
lost, doubled or reordered write, no stale read answer and no macro pin
changing between clk edges, and the port accepted again 6 to 9 hclk cycles
after ``rst_n`` rose (10 at most by hand, with four FIFO entries and a held
command) and 6 after ``hresetn``.

== ========================================================= ======== ============================================================= ==========================
#  failing case                                              severity fix                                                           covered by
== ========================================================= ======== ============================================================= ==========================
30 MEAN writes back to back, ``rst_n`` falls: the write      serious  A write's data phase pushes it whatever the link state, since reset_core (table writes
   whose address phase was accepted at the edge where the             its room was checked at its address phase, and ``ahb_ready``  at random ``rst_n``
   AHB side saw the core in reset ends with OKAY at the               stays up for the cycle of that push, so the clk side still    phases)
   third hclk edge but was never pushed, because the AHB              sees the final pointer before ``ahb_ready`` falls.
   side pushed only while the link was up. 480 of 483 swept
   runs lost one write.
31 COEF low half, then high half, with ``rst_n`` falling so  serious  The staging register is cleared at the first clk edge of the  not covered: read-back
   that the high half is taken at the last clk edge before            reset, through its clock gate, instead of at the reset's      cannot tell it from a
   the core reset: the reset cleared the staging register at          assertion.                                                    high half held in the
   its assertion, and the word was written with a zero low                                                                          crossing (tb/README.rst)
   half, neither old nor new. 131 of 753 swept runs.
32 The interface said that every write ending with OKAY      minor    The interface names the exception.                            none (document change)
   takes effect, while ``hresetn`` drops the commands that
   the core has not taken. 61 of 150 ``hresetn`` runs
   dropped such a write.
== ========================================================= ======== ============================================================= ==========================
