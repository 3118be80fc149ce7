Runs 9 and 10: both revisions at the specification's slow corner
=================================================================

Run 9 rebuilds the base from an empty build folder and run 10 builds the ECO
revision on it. The RTL is the frozen 213a91b. Four things changed since runs 7
and 8: the sign-off configurations take power and IR drop at the slow corner
(1.08 V, 125 C), where the requirements set every target; the own idle-power
and clock scripts time all three corners, with the extraction scaled as
sign-off scales it; the post-route repair extracts with the kit's via
resistances and runs a third round; and the sign-off command is now version
1.6d, which sets the kit's via resistances before it extracts.

Findings
--------

1. **One net over the slew limit after the second repair round.** The first
   build of run 9, with the flow of runs 7 and 8, failed sign-off's
   electrical check on one net: ``u_coef_mem/_0648_``, a ``nand2_2`` driving
   246 fF to a slew buffer that the second round had placed, read 1.205 ns
   at the slow corner against the limit of 1 ns. The second round's routing
   made the net, and no round extracted it afterwards. The ECO of that build,
   which repairs the base's routed database twice more, passed the same check.
   A third extract-and-repair round now follows the second.
2. **Via resistance in the repair's extraction.** The platform's ``setRC.tcl``
   leaves the database with 2 ohm on Via1 to Via4 (the kit's LEF gives 20),
   and sign-off 1.6d sets the kit's values before it extracts. The repair's
   extraction now sets them too. This changes nothing: OpenRCX does not read
   the database's via resistance, and the SPEF of run 10's database came out
   byte for byte the same with 2 and with 20 ohm. The repair's first two
   rounds in run 9 gave the same figures as in the first build.
3. **Idle power at the slow corner.** The idle-power script read the typical
   Liberty only. At the slow corner the ratio is 13.89%, slightly below the
   typical corner's 14.06%, because idle and busy power scale alike with the
   supply. Leakage is small at 125 C: 0.048 mW of all standard cells, 1.4% of
   idle power. Idle power is the clock tree ahead of the gates (57%), the 148
   delay cells ahead of the gates (19%), and the free-running flip-flops (20%).
   The gated tree and the gated flip-flops draw almost nothing.
4. **Bench of the ECO in flux.** The first sign-off run of the ECO revision
   was started while ``make eco-rtl`` wrote ``build/eco/src`` again for the
   new bench, and its coverage and gate-level runs failed on results of the
   ``disable`` and ``reset_both`` runs. With the copy settled, the ECO's
   bench and coverage passed (``--only design,bench,coverage``), and the
   ECO's sign-off below was run on a settled copy.

Idle power
----------

``scripts/idle_power.sh`` now runs the workload once on the routed netlist, with
the bench's pixel-buffer read probes bound, and times both windows at each
corner in a session of its own, with the extraction scaled as sign-off scales
it (capacitance times 1.12 at slow and 0.88 at fast). The slow corner binds.
Figures are standard-cell power in mW over the idle window of the workload
run (``runs/r09_r10_checks.txt``).

=========================================== ======== ======== ========
idle, run r09 (base)                        slow     typical  fast
=========================================== ======== ======== ========
clock tree ahead of the gates (197 buffers) 1.927    2.369    2.900
clock gates (118)                           0.050    0.067    0.077
delay cells ahead of the gates (148)        0.649    0.831    1.062
free-running flip-flops (185)               0.680    0.851    1.025
gated tree, gated flip-flops, other logic   0.014    0.018    0.021
leakage of all standard cells               0.048    0.011    0.024
idle total                                  3.368    4.147    5.110
busy total                                  24.254   29.503   36.173
ratio (target at most 15%)                  13.89%   14.06%   14.13%
=========================================== ======== ======== ========

Run r10 (ECO) reads 13.88% at slow (3.370 of 24.270 mW), 14.05% typical and
14.13% fast, with the same split to within 2 uW a class. None of the 443 delay
cells behind the gates switches while idle. All 148 ahead of the gates do.

Clock tree
----------

``scripts/clock_skew.tcl``, nominal arrivals at the flip-flops' clock pins
(derates off), in ns. The tree has 197 buffers ahead of the gates, 118 clock
gates, 1,945 buffers behind them and 591 delay cells (148 ahead of the gates,
443 behind), the same in both revisions.

======== ======= ======================= =======================
corner   clock   r09 min / mean / max    r10 min / mean / max
======== ======= ======================= =======================
slow     clk     2.199 / 4.109 / 4.693   2.207 / 4.113 / 4.696
slow     hclk    1.286 / 1.441 / 1.493   1.286 / 1.441 / 1.493
typical  clk     1.369 / 2.569 / 2.965   1.374 / 2.571 / 2.966
typical  hclk    0.825 / 0.923 / 0.957   0.826 / 0.923 / 0.957
fast     clk     0.909 / 1.716 / 2.007   0.910 / 1.718 / 2.008
fast     hclk    0.562 / 0.627 / 0.654   0.562 / 0.627 / 0.654
======== ======= ======================= =======================

The earliest clk flip-flops are the crossing's synchronizers and the channel
address registers beside the coefficient macros, which are not port
registers. Sign-off's own port-register spread passes in both revisions.

Sign-off
--------

Run r09 (``signoff run signoff/asd_top.toml -j 4 --record`` at commit 318a215,
verdict lines in ``runs/r09_r10_signoff.txt``) ends SIGNOFF FAIL with 28
checks passed and two failed. Electrical fails on the net of finding 1, which
the third round did not mend: it again placed a slew buffer halfway along, and
the ``nand2_2`` now reads 1.232 ns (``u_coef_mem/slewbuf_123142/A`` 1.252 ns)
against 1 ns. That item is now listed in ``signoff/pending``. Rebuilt failed
because the committed views were those of the first build (65, 31 and 49
Liberty entries differing by about 1 ps, and both SDCs); the views were then
rebuilt from r09's database and committed (8582d05). The rest passes: setup
+0.296 ns and hold +0.027 ns over both modes and three corners, clock slew
106 ps, port skew 0.451 ns, DRC and LVS clean, lock and the three goals
(die area 3,699,797 um2), workload power 37.3 mW and IR drop 0.14% (1.51 mV)
at the slow corner. The typical corner, from a separate ``--only power,ir``
run with ``-D power_corner=typ_1p20V_25C``, gives 44.9 mW and 0.136%
(1.63 mV).

At commit 8582d05, with the views rebuilt and the slew item listed, the
base's lock, goals, design, bench, placement, electrical and rebuilt checks
were run again (``--only``): six pass, rebuilt among them (9 of 9 views), and
electrical is open on the listed item. The whole base run was not repeated at
that commit.

Run r10 (``signoff run signoff/asd_top.toml -D variant=eco -j 6 --record`` at
commit 8582d05) ends SIGNOFF PASS: 31 checks passed, levels, faults and
record not applicable (record wrote its figures to ``runs/signoff.csv``).
Setup +0.138 ns, hold +0.031 ns, 38 cells added and 4 moved (limits 150 and
400), frozen ports, clock tree, pins, pin order and outline unchanged, DRC and
LVS clean, rebuilt passes on the committed views, power 37.4 mW and IR drop
0.14% (1.51 mV) at slow; 45.0 mW and 0.136% at typical from the separate run.
The ECO's two repair rounds also mended the base's slew item.

Not done
--------

The slew miss of run r09 is not fixed in this run: the repair places each slew
buffer halfway between a driver and its load, and for this net that left the
``nand2_2`` with 458 um of wire in every round. A buffer beside the driver
needs a change to the repair, which rebuilds both revisions. The typical-corner
power and IR figures come from separate ``--only power,ir`` runs, as the
sign-off configurations now take the slow corner.
