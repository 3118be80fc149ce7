Release 1.0.2: runs r19 (base) and r20 (ECO)
============================================

Release 1.0.2 mends two faults of the core reset, found on an idle block with
both clocks at their rated frequencies:

1. AHB writes that completed with OKAY one to three hclk edges after
   ``rst_n`` fell never took effect. The AHB side learnt of the core reset
   through ``core_ready``'s synchronizer and, when it fell, cleared the
   crossing's write pointer, which discarded every posted write that the
   core had not taken. In six resets at random phases during zero-wait MEAN
   writes, 14 such writes were lost.
2. ``rst_n`` cleared ``mean_host_req``, ``coef_host_req``, ``mean_rd_en``
   and the coefficient channels' enables and writes asynchronously. These
   flip-flops drive the macros' ``A_MEN``, ``A_WEN``, ``A_REN`` and
   ``A_ADDR``, so a reset just before the edge of a table write changed them
   inside the macro's setup and hold window (at the slow corner the kit's
   Liberty gives ``A_WEN`` a window from about 0.3 to 0.45 ns before the
   edge to 0.2 to 0.37 ns after it), and could leave the written word, or
   the word at the other address, neither old nor new.

The RTL changes are in commit ff7cf96 and the bench's in ff7cf96 and
b78a561; ``doc/design_review.rst`` (Core reset) holds the review of the
change, whose two faults were fixed before the runs. Release 1.1's clock
tree (runs r15 to r18) had not reached sign-off, so the base is built with
release 1.0.1's flow (commit b03f4fd restores it; release 1.1's flow stands
at 016b8df). The ECO script is the same as release 1.0.1's, except that it
finds the TLAST input buffer from the port's net instead of by the name it
had in one netlist.

What the mend changes
---------------------

- ``reset_sync`` has a third output stage: ``rst_edge_n`` asserts at the
  first clk edge after the pin falls and releases with the two-stage
  output. The core's units reset on it. Only the stream ports' TREADY and
  TVALID copies and the crossing's ``core_ready`` flag keep the immediate
  reset.
- The crossing's FIFO, pointers and command register follow ``hresetn``
  alone (``u_link_reset``, released on clk), so posted writes outlast a
  core reset. After the reset the core takes them in order, drops a read
  that waited, and only then raises ``core_ready`` again.
- ``asd_ahb`` pushes a write in its data phase whatever the link state,
  since its room was checked at its address phase.
- ``mean_host_req`` and ``coef_host_req`` clear synchronously,
  ``mean_rd_en`` and the coefficient channels' enables and writes have no
  reset, and the COEF staging register clears at the reset's first clk edge
  through its clock gate.

Tests
-----

On the RTL before the mend (016b8df) and the mended RTL, with the bench of
b78a561 (``tb/README.rst`` gives the checks):

================================================ ============================== =================
check                                            RTL before the mend            mended RTL
================================================ ============================== =================
``reset_core`` with the macro models             fails at its first reset:      passes
                                                 ``A_MEN`` of the mean macro
                                                 changed between clk edges
``reset_both +seed=3`` with the macro models     fails at a coefficient macro's passes
                                                 ``A_MEN``
``reset_core`` with the kit's macro models       fails in the first burst:      passes
                                                 MEAN word 158 read 0477,
                                                 expected 081c (write OKAY 3
                                                 hclk edges before the fall)
mended RTL with the data phase gated by the link fails, seeds 1 to 4, a write   -
(review fault 30)                                OKAY at hclk edge 3 lost
mended RTL with ``core_ready`` dropping at the   fails, seeds 1 to 6, OKAY at   -
next clk edge (mutant 94)                        hclk edge 4 with ``rst_n`` low
mended RTL with the staging register cleared at  passes (listed in              -
the assertion (review fault 31)                  ``tb/README.rst``)
================================================ ============================== =================

The bench of the mended RTL: sign-off's ``bench`` 16 of 16 (the workload's
cycle-stamped trace matches), ``coverage`` 3 of 3, ``mutants`` 2 of 2 with
survivors 12, 18, 102 and 104, each listed with its reason in
``tb/README.rst``; the ECO bench (``make eco-bench``) 13 of 13 runs. In its
40 bursts, ``reset_core`` saw 153 writes end with OKAY before ``rst_n`` fell,
83 at hclk edges 1 to 3 after it, and 235 with ERROR, with the fall from
0.18 to 15.55 ns after an hclk edge and 0.49 to 8.50 ns after a clk edge.

The first record run of r19 and the hold closure
------------------------------------------------

The base's first record run (in a checkout of 48c53c3) stopped short of
sign-off on two checks:

- ``crossings`` failed at first on 2 crossings with no entry:
  ``u_cdc.g_write_pointer_sync[1]`` and ``[2]``, from ``.u_sync.data_in`` on
  hclk to ``.u_sync.stage1`` on clk. They are the command FIFO's Gray write
  pointer, which the configuration lists as ``u_cdc.write_gray``, but
  synthesis named two of its three flip-flops ``u_cdc/_801_`` and
  ``u_cdc/_802_`` and their output net after the sync_cell's input. The entry
  now names that net too (48c53c3), and ``crossings`` passed 7 of 7.
- ``slack`` failed hold at the fast corner in both modes: -0.023 ns from
  ``m_axis_tready`` to ``u_output.result_sent``, 1 of 11,478 endpoints. The
  post-route repair had met it with 0.03 ns to spare. It times both corners
  in one session, and the port budgets' reference register
  (``at_mean_arrival``) is then the one nearest the mean arrival at both
  corners; sign-off, with the fast corner alone, takes the one nearest the
  fast mean (``u_input/band[6]``, 1.564 ns). ``result_sent`` carries three
  port delay cells on its clock pin (1.774 ns), and the input path is two
  gates long.

- ``clocks`` failed the port-register spread at the slow corner: the first
  flip-flop of scan chain 2, ``g_lane[1].u_norm/count_down[4]``, is clocked
  at 4.45 ns against the mean of 3.928 ns (limit 0.5 ns). Sign-off times
  ``scan_in`` to a chain's first flip-flop, so it is a port register, and this
  one sits behind two clock gates (the norm slices' and its lane's
  ``copy_bt`` gate). The chains are stitched by location, so r13's chain 2
  began elsewhere.

The fixes are a stage of its own, so that neither revision's flow changes:
``flow/close.mk`` with ``flow/close_hold.tcl`` runs on each revision's
repaired database (``results/5_route.odb``). It extracts the database with
sign-off's via resistances, finds at the fast corner alone, mode by mode,
the endpoints under 0.03 ns of hold, checks at the slow corner alone that
each has at least 0.6 ns of setup, puts a ``sg13g2_dlygate4sd1_1`` ahead of
each, legalises only the new cells, routes the changed nets again, extracts
again and stops unless hold is met at the fast corner in both modes. At the
slow corner it also sets each scan chain's first flip-flop against the mean
clock arrival as sign-off does (both without the 5% derate), and a head more
than 0.48 ns from it gives its place to the first flip-flop down the chain
within 0.3 ns of the mean: three scan-data pins change nets, the chain keeps
its length, and the old head gets two delay cells ahead of its scan-data pin
for hold in shift. The
flow's finish and GDS then write ``close/results/6_final.odb``, which
sign-off, the views and the own checks read. The ECO revision is still
built on the base's database before the stage, as the release 1.0.1 flow
builds it, and gets the stage on its own database.

The stage found the endpoint that sign-off had named, at sign-off's figure:

======================================= ========================= =========================
                                        base, r19                 ECO, r20
======================================= ========================= =========================
hold at the fast corner before the      -0.0229 ns at             -0.0227 ns at
stage (func and shift alike)            ``u_output.result_sent``  ``u_output.result_sent``
                                        +0.0207 ns at
                                        ``u_input/framing_error``
setup at the slow corner at the same    +2.982 ns, +2.178 ns      +2.983 ns
flip-flops
delay cells added                       2                         1
======================================= ========================= =========================

Commands and wall times
-----------------------

All on this machine (15 cores), ``build`` linked to a folder under
``/var/cache`` that was empty at the start. The flow ran at eight threads,
the hold closure at eight threads on six and five cores, sign-off with
``-j 6``.

===== ========== ==================================================== ============= =========
step  commit     command                                              start, end    wall
===== ========== ==================================================== ============= =========
1     dd39daf    ``make views-all FLOW_CPUS=4-11``: r19, r20 and      12:46 - 15:34 168 min
                 their views, beside the bench work on cores 0-3
2     48c53c3    first record run of r19, stopped once its            14:58 - 15:57 stopped
                 ``slack`` and ``clocks`` had failed
3     16e2d54    ``make close`` and ``make close-eco``; the verify    16:14 - 16:44 30 min
                 step run again by hand after a fix of its own
4     16e2d54    ``make views`` of each revision, ``make              16:42 - 17:20 38 min
                 checks-both``, ``loop_slack.tcl``,
                 ``integration_figures.tcl``, ``model_check.tcl``
5     30b835d    ``signoff run signoff/asd_top.toml --record -j 6``   17:03 - 19:37   154 min
                 and the same with ``-D variant=eco``, side by side
===== ========== ==================================================== ============= =========

The verify step of the first ``make close`` stopped on an error of its own
(``get_property`` given the list of one path per path group). After the fix,
the two verify sessions and the flow's finish and GDS were run by hand on
the routed database that the stage had written, with the stage's own
commands, and the stage's stamp was written for the fixed script. The
steps before verify are unchanged by the fix, but the whole stage was not
run again from its start with it.

Verdicts
--------

===================================== ======================== ========================
run                                   base, r19                ECO, r20
===================================== ======================== ========================
step 5, ``signoff run ... --record``  SIGNOFF PASS (30         SIGNOFF PASS (31
                                      passed), 148 min         passed), 154 min
===================================== ======================== ========================

``runs/release_1.0.2_signoff.txt`` holds the check lines of both runs. The
DRC ran the kit's extra rules, whose longest deck took about two hours.

Figures
-------

Sign-off's figures are from the record runs of step 5, the rest from the own
scripts of step 4 (``runs/release_1.0.2_checks.txt``). Slow corner (1.08 V,
125 C) with 5% OCV unless a corner is named. Release 1.0.1's runs r13 and r14
are given for comparison.

========================================== ====================== ====================== ======================
figure                                     base, r19              ECO, r20               r13 / r14
========================================== ====================== ====================== ======================
setup slack, slow                          +0.412 ns              +0.412 ns              +0.302 / +0.302 ns
hold slack, all corners                    +0.030 ns (fast)       +0.030 ns (fast)       +0.024 / +0.028 ns
worst slew, slow                           0.443 ns at an SRAM    0.443 ns               0.442 ns
                                           input (limit 0.595)
clock-pin slew, typical                    109 ps                 109 ps                 105 ps
port-register spread from the mean         0.303 ns               0.313 ns               0.454 / 0.452 ns
synthesized cells                          37,118                 37,093 (patched RTL)   37,487 / 37,226
placed cells                               50,518                 50,560                 50,676 / 50,707
cell area                                  796,146 um2            796,719 um2            793,874 / 794,357 um2
wire length                                2.498 m                2.507 m                2.533 / 2.539 m
endpoints under exceptions                 364                    364                    360 / 360
DRC, LVS, antennas                         clean                  clean                  clean
workload power, slow                       37.24 mW               37.24 mW               37.37 / 37.37 mW
static IR drop, slow                       0.135% (1.46 mV)       0.136% (1.47 mV)       0.146% (1.58 mV)
ECO cells added, removed, resized, moved   -                      45, 12, 7, 2           - / 37, 6, 1, 1
worst setup through the ECO's cells        -                      +2.481 ns              - / +2.516 ns
idle power, slow / typical / fast          14.13 / 14.34 / 14.47% 14.13 / 14.34 / 14.46% 13.97 / 14.16 / 14.26%
gating                                     96.4%                  96.4%                  96.5%
scan chains shifted                        8 of 8                 8 of 8                 8 of 8
floorplan utilization on the plan's basis  54.0%                  same outline           54.0%
timing models against flat timing          46 of 46 figures at    the same               the same
                                           each corner, none
                                           optimistic over 5 ps
========================================== ====================== ====================== ======================

The ECO's counts are sign-off's, against the closed base: the ECO script's
28 cells and its repair rounds, and the hold closure's cells, whose names
differ between the two revisions. ``scripts/eco_paths.tcl`` on the ECO's
closed database (its own extraction) gives +2.481 ns at
``u_compare/eco_ready_and`` as the worst path through the change's 28 cells
(target +0.1 ns).

Not run for this release: a second clean build and ``make compare``, ``make
release``, and ``.ci/run`` itself. r19 was built once.
