Release 1.0.1: runs r13 (base) and r14 (ECO)
============================================

Release 1.0 (474b411, runs r11 and r12) did not rebuild to what it hands
over: a fresh clone of its docs commit, built into an empty folder, failed
``rebuilt`` and ``record`` on both revisions, and its ECO failed ``slack``
at -0.126 ns. Release 1.0.1 fixes each cause in the flow, the constraints
and the ECO's script. The RTL stays frozen at 213a91b, the targets and the
design's size are unchanged.

Changes
-------

All in commit 7d38b97, the commit that runs r13 and r14 were built from.

1. **The clock-tree hook walked object handles in address order.**
   ``flow/post_cts.tcl`` collected the clock nets with ``lsort -unique`` on
   the STA handles that ``get_nets`` returns. A handle's text is a memory
   address, so the order of the far-load buffers, their names (the
   resizer's counter is appended to each) and every stage after them
   changed from run to run. The nets are now keyed and walked by name, and
   each tile's far loads are sorted by location, then by pin name. Two
   tree runs of one placed database (release 1.0's) then gave
   byte-identical ``4_1_cts.odb`` files, where before the DEF differed in
   6,146 lines (``runs/compare_r09_r11.txt``).
   No other loop over handles was found in ``flow/`` and ``scripts/``:
   the other ``lsort`` calls sort names, numbers or keys, OpenSTA's
   ``get_cells`` and ``get_pins -of_objects`` return the database's order,
   and the scan stitcher's ``getId`` names follow from an identical
   database. Names such as ``clkdly_36421413`` come out the same in both
   builds once the order is fixed.
2. **Stages that run on threads.** At eight threads the global router
   writes a database whose bytes differ between builds (the pin-access
   data is stored in thread order), while its DEF, netlist and routing
   guides are identical. Every later stage's database is byte-identical
   between the two builds (table below), so no stage's result depends on
   scheduling at the pinned thread count. The comparison therefore judges
   the DEF and netlist dumps, not the database files.
3. **Exceptions whose reach moved.** The reset ports' two exceptions
   (``set_max_delay 8.51 -from {rst_n hresetn}`` and ``set_false_path
   -hold -from`` the same, lines 80 and 81 of release 1.0's
   ``constraints/func.sdc``) had no ``-to``, so they reached every pin in
   the ports' fanout that ends a path. Detailed routing puts antenna diodes
   (``sg13g2_antennanp``) on these long port nets, as many as each route
   needs, and a diode's input is such a pin. Run r09's layout has two
   diodes on ``hresetn`` (``ANTENNA_18/A``, ``ANTENNA_19/A``) and two on
   ``rst_n``; run r11's has one on ``hresetn`` (``ANTENNA_13/A``) and two
   on ``rst_n`` (``ANTENNA_92/A``, ``ANTENNA_93/A``). Sign-off's audit
   counts 10 endpoints under each of the two exceptions in r09 and 9 in
   r11: one diode input, counted under both, is the difference of 2
   between 372 and 370. A diode has no timing check, so it should not be in
   reach; the exceptions are meant for the synchronizers' four reset pins
   (the test-mode bypass multiplexers ``_364_/A1`` and ``_365_/A1`` are
   held off in ``func`` by case analysis). Both now end at
   ``[all_registers -async_pins]``. Two OpenSTA sessions on r11's final
   database at the slow corner, one with each file (sign-off's SPEF read
   without its path divider, so only partly annotated: a check of the
   exceptions' reach, not of their slack), gave 9 path ends from the two
   ports with the old file (4 reset pins, the two multiplexer inputs, 3
   diodes) and the 4 reset pins alone with the new one, at equal slack,
   and no unconstrained path from either port. The count no longer
   depends on routing.
4. **The ECO closes by its structure.** Runs r07 to r12 formed
   ``start_result`` as the OR of the eight ``result_take`` outputs, which
   synthesis drives beside the lanes. The path ran from the lane counter in
   the compare unit to the upper half's lanes, about 900 um away, and back
   to the counter's next state in one cycle, and its slack was whatever
   the base's layout left: +0.025 ns in r12, -0.126 ns in the rebuild.
   ``flow/eco_edit.tcl`` now forms ``start_result`` as the RTL defines it,
   ``!computing && !ready && result_valid[lane]``, from a NOR2, two MUX4s,
   a MUX2 and an AND2 beside the unit's registers. Its terms from afar are
   the eight ``result_valid`` registers, whose nets cross the die once,
   from a register at the start of the cycle; the lane counter's select
   stays beside the counter. The script adds 28 cells (26 before).
5. **One Liberty set.** ``flow/config.mk`` names the Liberty files of the
   three corners once (``SLOW_LIB_FILES``, ``TYP_LIB_FILES``,
   ``FAST_LIB_FILES``: the platform's standard cells, revision 0.1.3, and
   the three SRAM views). ``scripts/libs.sh`` prints a corner's list from
   the flow's makefile, and ``flow/views.tcl``, ``scripts/loop_slack.tcl``,
   ``clock_skew.tcl``, ``idle_power.tcl``, ``idle_power.sh`` (cell models),
   ``model_check.tcl``, ``eco_paths.tcl`` and the ECO's cell count read it.
   Sign-off reads the same standard-cell files and SRAM tables; its copy of
   the 512x64 view differs from the kit's only in writing one
   ``max_capacitance`` as 0.064 pF instead of 6.4e-14 F.

New own scripts: ``scripts/compare_builds.sh`` (``make compare
OTHER=<build folder>``) and ``scripts/eco_paths.tcl``. Each was seen to fail
on a bad input: the comparison on the build folders of runs r09 and r11
(first difference at the tree, ``runs/compare_r09_r11.txt``), the ECO path
check on release 1.0's ECO database (``eco_paths FAIL: worst setup slack
through the change +0.025 ns at u_compare/eco_lane_mux_1/X``), and
``libs.sh`` on an unknown corner and without ``FLOW_HOME`` (exit 1 each).

Commands and wall times
-----------------------

All on this machine (15 cores). Each build is a fresh clone with ``build``
linked to an empty folder under ``/var/cache``, its flow at eight threads.
Sign-off ran with ``-j 4``.

===== ========== ================================================== ============= ========
step  commit     command                                            start, end    wall
===== ========== ================================================== ============= ========
1     7d38b97    build A: ``make views-all FLOW_CPUS=0-6``           15:02 - 16:48 105 min
1     7d38b97    build B: ``make views-all FLOW_CPUS=7-13``, beside  15:02 - 16:50 107 min
                 build A
2     f5eaaba    base views of A committed; in A, ``signoff run      16:38 - 18:02 83 min
                 signoff/asd_top.toml --record``
2     dbf4e57    ECO views of A committed; in B, the same with       17:06 - 18:49 103 min
                 ``-D variant=eco``
3     f5eaaba    in A, ``make checks-both``, then                    17:06 - 17:35
                 ``scripts/idle_power.sh`` on the base again at
                 7a377f4 (see finding 4)
4     -          ``scripts/compare_builds.sh`` on A and B            17:07 - 17:14 7 min
===== ========== ================================================== ============= ========

Steps 2 and 3 ran side by side, and the flow of step 1 was still running
the ECO's views when step 2 started, so the cores were oversubscribed for
about an hour; the thread counts were pinned all the same. The commits after
7d38b97 add views, records and documents, and change
``scripts/idle_power.sh`` and ``scripts/eco_paths.tcl``: no flow input.

Stage-by-stage comparison
-------------------------

``scripts/compare_builds.sh`` on builds A and B (``runs/compare_r13a_r13b.txt``):
78 items, 77 identical. For the base, the DEF and netlist written from the
databases of synthesis, floorplan, placement, clock tree, global route,
detailed route, repair and final; the SDC of each stage; the routing
guides; the GDS with its dates zeroed. For the ECO, the repaired and final
databases, the SDC and the GDS. For both, every view file that ``make
views`` writes (GDS, LEF, netlist, SPEF without its date line, six Liberty
files a revision, the SDC files, the measured-slew files). The one
difference is ``run.txt`` of the ECO's views, which names the checkout's
commit: build A had been advanced to f5eaaba (the base's views committed)
before its ECO views were written. The database files themselves are
byte-identical between A and B at every stage but global route
(``5_1_grt.odb``, whose pin-access data is stored in thread order).

Each build's views also pass the other's commit: in build B, sign-off's
``rebuilt`` compared B's views with the ones committed from build A, 9 of 9
files in each revision.

Verdicts
--------

===================================== ======================== ========================
run                                   base, r13                ECO, r14
===================================== ======================== ========================
step 2, ``signoff run ... --record``  SIGNOFF PASS (30 passed; SIGNOFF PASS (31 passed;
                                      ``record`` writes)       ``record`` writes)
===================================== ======================== ========================

``runs/release_1.0.1_signoff.txt`` holds the check lines of both runs.

Figures
-------

Sign-off's figures are from the record runs of step 2, the rest from the own
scripts of step 3 (``runs/release_1.0.1_checks.txt``). Slow corner (1.08 V,
125 C) with 5% OCV unless a corner is named.

========================================== ====================== ======================
figure                                     base, r13              ECO, r14
========================================== ====================== ======================
setup slack, slow                          +0.302 ns              +0.302 ns
hold slack, all corners                    +0.024 ns (fast)       +0.028 ns (fast)
worst slew, slow                           0.442 ns at an SRAM    0.442 ns at an SRAM
                                           input (limit 0.595)    input (limit 0.595)
clock-pin slew, typical                    105 ps                 105 ps
port-register spread from the mean         0.454 ns               0.452 ns
synthesized cells                          37,487                 37,226 (patched RTL)
placed cells                               50,676                 50,707
cell area                                  793,874 um2            794,357 um2
wire length                                2.533 m                2.539 m
endpoints under exceptions                 360                    360
DRC, LVS, antennas                         clean                  clean
workload power, slow                       37.37 mW               37.37 mW
static IR drop, slow                       0.146% (1.58 mV)       0.146% (1.58 mV)
ECO cells added, removed, resized, moved   -                      37, 6, 1, 1
worst setup through the ECO's cells        -                      +2.516 ns
idle power, slow / typical / fast          13.97 / 14.16 / 14.26% 13.97 / 14.16 / 14.26%
gating                                     96.5%                  96.5%
scan chains shifted                        8 of 8                 8 of 8
floorplan utilization on the plan's basis  54.0%                  same outline
timing models against flat timing          46 of 46 figures at    the same
                                           each corner, none
                                           optimistic over 5 ps
========================================== ====================== ======================

The worst setup path of both revisions is the same base path,
``u_seq/column[4]`` to ``u_seq/row[5]``, at +0.302 ns. Through the ECO's
cells, sign-off's own analysis (its ``sta.tsv`` of the ECO's record run)
gives +2.516 ns at ``u_compare/computing`` and +2.684 ns at
``u_compare/word_valid``, both from ``u_compare/lane[1]`` through the base's
next-state logic and the ECO's AND2 at the register, and +5.069 ns at the
lane counter (``u_compare/lane[1]``, from ``g_lane[6].u_norm/result_valid``
across the die, through ``eco_valid_high_mux``, ``eco_valid_lane_mux``,
``eco_start_result_and``, ``eco_next_lane_a21o`` and ``eco_lane_mux_1``).
``scripts/eco_paths.tcl`` reads sign-off's database and SPEF and gives the
same figures to the picosecond, with every cell and wire delay of the worst
path (``runs/release_1.0.1_checks.txt``); the largest wire delays on it are
71 ps and 93 ps, into ``_1109_`` and ``_1119_``, both in the base's logic.

One Liberty set: at ``u_coef_mem/channel_a_address[8]``, the sequencer
loop's closest end, ``scripts/loop_slack.tcl`` gives +0.376 ns (r13) and
+0.360 ns (r14), and sign-off's ``sta.tsv`` +0.3755 and +0.3597 ns. In
release 1.0 the script read +0.185 ns there against sign-off's +0.307 ns;
run again on r11's database with the flow's files it gives +0.307 ns. The
idle-power ratio moves from 13.83% (release 1.0, the kit's cells) to 13.97%
at slow, and the clock insertion figures by up to 0.06 ns, with the layout.

Findings of this release
------------------------

1. The changes above close the three failures of the rebuild: the two
   builds agree stage by stage, ``rebuilt`` passed in build B against views
   committed from build A, and the exception count no longer depends on
   routing (360 in both revisions, 4 endpoints under each reset exception).
2. The ECO's margin now comes from its structure: the lane counter's path
   through the change has +5.07 ns, and no path through the change has less
   than +2.5 ns.
3. ``make checks-both`` first failed the base's idle power:
   ``scripts/idle_power.sh`` took the first Liberty file with ``head -1``
   under ``pipefail``, and ``libs.sh`` could end on the closed pipe. It now
   reads the whole list (7a377f4); the base's run at 7a377f4 passed, and
   the ECO's, which had not met the race, passed before it.

Build C: ``make signoff`` and ``make release``
---------------------------------------------

A third fresh clone (build C), of dbf4e57, with ``build`` linked to an empty
folder, ran ``make views-all FLOW_CPUS=0-7`` (17:14 - 19:03, 109 min, beside
the record runs). Its checkout was then fast-forwarded to 2b595a8, the
commit that holds this record and the recorded figures; the commits between
change no flow input, and no stage of the flow reran. In C, at 2b595a8:

======================= ============= ======== ============================ ============================
command                 start, end    wall     base                         ECO
======================= ============= ======== ============================ ============================
``make signoff``        19:05 - 20:41 95 min   SIGNOFF PASS (31 passed),    SIGNOFF PASS (32 passed),
                                               ``rebuilt`` 9 of 9,          ``rebuilt`` 9 of 9,
                                               ``record`` 20 of 20          ``record`` 20 of 20
``make release``        20:43 - 21:09 26 min   SIGNOFF PASS (31 passed)     SIGNOFF PASS (32 passed)
======================= ============= ======== ============================ ============================

``make signoff`` rebuilt both revisions' views (the views step always
runs), ran both whole sign-offs side by side and the own checks of both
revisions, which all passed (idle power 13.97% at slow in both). Nothing was
committed in C between the two commands. Build C's stages and views equal
build A's (``runs/compare_r13a_r13c.txt``: 76 items identical, ``run.txt``
naming each checkout's commit the only difference).

The release's scope asked for a fresh clone of the release commit. Build C
was cloned one commit earlier and fast-forwarded after its flow, so that
the sign-off could run within this working day; its flow inputs are those
of the release commit.

Not run, open
-------------

- The typical corner's power and IR drop of r13 and r14 (sign-off's
  ``-D power_corner=typ_1p20V_25C``).
- Sign-off checked no metal density (its own note), and its DRC left the
  kit's extra rules out for over 10,000 cells, as in release 1.0.
