Run 8: the ECO revision closed on run 7's base
==============================================

Run 8 rebuilds only the ECO revision (``make eco``) on run 7's routed base,
which is unchanged. Run 7's ECO had missed setup by 0.208 ns on two endpoints,
``u_compare/lane[1]`` to ``lane[2]``. Two builds were made: build A with
findings 1 and 2 and a setup margin, timed with ``signoff run --only slack``,
and the final build with finding 3 as well. Finding 4 concerns the project's
own scripts and was found while tracing a figure listed as a weakness.

Findings
--------

1. **Nets that gained pins kept their old extraction.** The ECO edit is made
   before the repair reads the base's extraction. A net that gained a pin kept
   the old wires of its other pins, so the new pin was timed as if it sat on
   the driver. In run 7 the first round read the four take nets of the upper
   half as met (worst slack +0.185 ns before repair); routed, they carried
   5.35 ns of slew, and the second round started at -4.267 ns. The ECO edit
   now takes every net that gained a pin out of both corners' parasitics
   files (26 of the 28 such nets were in them), and the repair times those
   nets by their placement, as it does the new nets.
2. **Four nets across the die.** Each half's NOR4 of ``result_take`` sat
   beside ``u_compare/computing``, and the upper half's takes are driven
   about 900 um away, beside its lanes' result registers. Each NOR4 now sits
   at the centre of its four drivers, so one net crosses the die instead of
   four. The repair buffers it with five ``buf_2`` (1.33 to 1.45 ns at
   sign-off's slow corner).
3. **The late take passed seven gates.** In build A the path ran from the
   lane counter through the base's lane decode to ``result_take[4]`` (9.2 ns),
   across the die (10.8 ns), and then through ``start_result``, ``skip_nand``,
   ``skip_inv``, ``next_lane_or`` and the counter's two carry ANDs and XOR to
   ``lane[2]/D`` (12.085 ns against 11.992 ns). The counter's next value is now
   formed from the count alone (an inverter, two XOR2 and an AND2) and a MUX2
   for each bit selects it with ``next_lane``, which is one A21O. The late
   take passes a NAND2, the A21O and a mux select (0.84 ns at sign-off). The
   logic is the same: the sign-off's equivalence check compares it with the
   patched RTL.
4. **The own clock-skew and idle-power scripts timed pin capacitances
   only.** Both ran ``extract_parasitics``, which fills the database, but the
   timer reads parasitics only from a SPEF. The clock-skew script read a mean
   clk insertion of 2.74 ns on run 7's base where sign-off reads 4.06 ns over
   the port registers, with 8.7 fF on a clock net that sign-off reads at
   143 fF. Both scripts now write the extraction to a SPEF and read it back,
   and fail when more than 5% of drivers have no parasitics (579 of 51,088 on
   run 7's base: ties and unloaded outputs). The fault case
   ``tests/faults/strip_wires.tcl`` removes nine wires in ten and the clock
   skew script then fails. On run 7's base the script now reads a mean clk
   insertion of 3.959 ns at the slow corner, and idle power is 14.0% as
   before (4.133 of 29.464 mW, against 3.418 of 24.427 mW without wires).

Builds
------

Both builds use a setup margin of 0.1 ns in both ECO rounds (none in run 7).
Slack figures are the worst setup slack at the slow corner: the round's own
reading before ``repair_timing``, after it, and sign-off's.

=================================== =============== =============== ===============
figure                              run 7's ECO     build A         final build
=================================== =============== =============== ===============
findings applied                    none            1, 2            1, 2, 3
first round, before repair_timing   met (+0.185)    -0.517 ns       -0.364 ns
first round, after                  met             +0.177 ns       +0.187 ns
second round, before (extracted)    -4.267 ns       -0.636 ns       -0.538 ns
second round, after                 +0.140 ns       +0.181 ns       +0.162 ns
sign-off setup                      -0.208 ns       -0.093 ns       +0.129 ns
sign-off hold                       +0.030 ns       +0.031 ns       +0.031 ns
=================================== =============== =============== ===============

Each round's reading after repair came out 0.2 to 0.8 ns better than the
extraction that followed it. The nets that the repair adds or changes are
timed by placement estimates until the next round extracts them, and on this
path those estimates were short: 0.8 ns in the first round, where the whole
cross-die net was new, and 0.27 ns in the second, where four gates on the
path were resized. The margin of 0.1 ns does not cover that; the final build
meets setup because finding 3 took 0.6 ns out of the path. This remains a
weakness of the ECO flow: a change with a longer path would need a third
round or a margin of about 0.3 ns, which here would also have reached base
paths.

Final build
-----------

The first round added 26 cells and removed 6 that were left without loads,
and dropped the extraction of 26 nets. Its repairs added 7 buffers in
``repair_design``, 1 on a macro output, 2 on loads over their slew limits,
1 hold buffer and 2 antenna diodes, and resized 4 cells. The second round
resized 6 cells and added none. Both rounds routed to 0 violations and 0
antenna violations.

Sign-off (``signoff run signoff/asd_top.toml -D variant=eco -j 8 --record``,
flow of commit 1b9bdaf): SIGNOFF PASS, 30 checks passed, the other four not
applicable (rebuilt, levels, faults, record, which wrote its figures to
``runs/signoff.csv``). Setup +0.129 ns (``u_compare/lane[0]`` to
``lane[1]``, slow corner), hold +0.031 ns, 37 cells added and 6 moved
(limits 150 and 400), frozen ports, clock tree, pins, pin order and outline
unchanged, DRC 0 (862 rules), LVS clean, IR drop 0.14%, clock slew 106 ps,
port skew 0.480 ns at the slow corner, workload power 44.9 mW, coverage and
mutants as on the base. The worst paths of build A and the final build are in
``runs/r08_eco_paths.txt``.

``make checks-eco`` on this build: scan shift passes on all 8 chains, gating
96.5% (5,161 of 5,346 flip-flops), mean clk insertion 3.960 ns at the slow
corner and 1.765 ns at the fast one, idle power 14.0% (4.134 of 29.468 mW).

Base at this commit
-------------------

The base's database is run 7's, since no input of its stages changed. The
whole sign-off run on it was repeated at commit 66adb23 (``signoff run
signoff/asd_top.toml -j 8``, without ``--record``): SIGNOFF PASS, 30 checks
passed, ``record`` among them (figures within 2% of ``runs/signoff.csv``);
setup +0.142 ns, hold +0.028 ns.
