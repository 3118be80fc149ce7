Release 1.0.3: runs r21 (base) and r22 (ECO)
============================================

Release 1.0.3 mends two faults that every check of release 1.0.2 passed.

1. The GDS of both revisions had one net over the antenna limit: the
   address pin ``A_ADDR[5]`` of the mean SRAM
   (``u_mean_mem.u_sram/u_macro``) at a cumulative ratio of 243 on Metal3,
   against 200. The router's antenna check reads an SRAM pin's gate and
   metal from the LEF only, and the kit's antenna deck passes a net once
   any diffusion is on it, even one that only a higher metal joins. Neither
   sees the SRAM's own wire, which takes up to 41% of the limit, so
   ``repair_antennas`` and sign-off's antenna check passed the net.
2. RTL whose DUMP_SHIFT resets to 0x1F (``rtl/asd_regs.sv``, the reset
   branch of the configuration registers) passed every bench run. Under
   Verilator's zero start the synchronized core reset starts low, so the
   power-on reset gave the registers on the configuration clock gate no
   falling edge, and the power-on check read their start value. No later
   check read SHIFT after a core reset before writing it.

The RTL is unchanged. The flow gains one step and the project two checks.

What changed
------------

- ``flow/diodes.tcl``, sourced at the end of the clock-tree hook, puts an
  ``sg13g2_antennanp`` beside each of the 2,950 connected SRAM inputs and
  each of the 464 cell inputs on SRAM outputs, connects their supplies and
  legalizes them, before global routing. A diode for an SRAM input is placed
  off the pin's macro edge and legalized to the first row beyond the 20 um
  halo, so its wire to the pin is short and low. In r21 the diodes moved
  26.4 um on average from their targets and 53.8 um at most.
- ``scripts/antenna_strict.sh`` runs a copy of the kit's antenna deck that
  counts a diffusion only at the layers where it is already joined, and
  lists every gate over the limit at its worst layer. It fails above a
  ratio of 220: this copy counts metal that the kit's own deck credits to a
  diode, so a ratio up to 220 against the limit of 200 may stand. ``make
  checks`` and ``make checks-eco`` run it on each revision's closed GDS.
  ``make antenna-fault``, a CI step, runs it on a generated layout
  (``scripts/antenna_fault_gds.py``) with one gate under an unprotected
  Metal3 plate, which must fail at a ratio of 3,082, and the same gate with
  a diffusion on Metal1, which must pass.
- The bench reads every register's reset value after core resets that find
  it set (``tb/README.rst``, Reset values): ``reset_both`` ends with
  ``rst_n`` alone and both resets while SHIFT, THRESHOLD, MEAN_BANK, ENABLE,
  both sticky STATUS bits, the counters and the COEF staging register hold
  other values, and reads every register after each of its 18 resets;
  ``reset_core`` reads SHIFT and MEAN_BANK after its first reset. The ECO's
  bench patch follows, since there a framing TLAST starts a partial group
  and case short drops no pixel.

Tests of the checks
-------------------

=========================================== ============================================ ==========================
check                                       bad input                                    result
=========================================== ============================================ ==========================
``antenna_strict.sh``                       generated gate under a 400 um2 Metal3 plate   fails, ratio 3,082 on
                                            (``make antenna-fault``)                     Metal3; the protected
                                                                                         gate passes
``reset_core``, bench                       DUMP_SHIFT reset value 0x1F                  ``BENCH FAIL reset_core:
                                                                                         SHIFT read 0000001f after
                                                                                         rst_n, reset value 0``
``reset_both +seed=3``, bench               the same                                     ``BENCH FAIL reset_both:
                                                                                         SHIFT read 0000001f after
                                                                                         a reset 0 clk cycles from
                                                                                         the group's last beat``
``reset_core``, ``reset_both``              RES_SHIFT and MEAN_BANK reset to all ones    both fail
``reset_both``                              FRAMING_ERROR or ACCESS_DROPPED kept         fails
                                            through ``rst_n``
=========================================== ============================================ ==========================

The antenna check was not run on the GDS of r19, which this machine no
longer holds, so its finding there (243 on Metal3) is not reproduced here.

A run from a random start state was tried in sign-off's list
(``reset_core +verilator+rand+reset+2``). It passed the bench at seed 1 but
failed sign-off's mutant check, whose netlist from Yosys gets other start
values, with ``m_axis_tvalid high while the core is in reset`` at the first
clk edge. It was taken out of the list and stands as ``make random-start``,
a listed miss: 8 of its 16 runs fail (``tb/README.rst``, Limits of these
checks).

Runs
----

All on this machine (15 cores), ``build`` linked to a folder under
``/var/cache`` that was empty at the start. The flow ran at eight threads on
cores 0-7, the ECO and both hold closures at eight threads on seven cores,
sign-off with ``-j 6``.

===== ========== ==================================================== ============= =========
step  commit     command                                              start, end    wall
===== ========== ==================================================== ============= =========
1     e086571    ``make place``, from an empty folder                 16:01 - 16:07 6 min
2     19b09cb    ``make cts`` (its third start), then ``make final``  16:14 - 17:20 66 min
                 (routing, repair, GDS)
3     19b09cb    ``make close`` (to 17:35) beside ``make eco`` (to    17:20 - 18:01 41 min
                 17:50) and ``make close-eco``
4     19b09cb    ``make checks``, ``make views VIEW=base``, the       17:37 - 18:16
                 base's ``loop_slack``, ``integration_figures`` and
                 ``model_check`` at three corners
5     5e5759b    ``signoff run signoff/asd_top.toml --record -j 6``   17:52 - 19:11 79 min
6     19b09cb    ``make views VIEW=eco``, ``make checks-eco``,        18:07 - 18:40
                 ``eco_paths``, the ECO's ``loop_slack``,
                 ``integration_figures`` and ``model_check``
7     78e8809    ``signoff run ... -D variant=eco --record -j 6``     18:18 - 19:32 74 min
8     52bf6d5    ``.ci/run`` in a new checkout with an empty build    18:38 - 19:00 22 min
                 folder and an empty HOME: 9 of 9 steps passed
9     dd8d395    ``make -f eco/eco.mk eco-bench``: 13 of 13 runs,     19:35 - 19:40 5 min
                 ``eco_lines`` included
===== ========== ==================================================== ============= =========

Steps 2, 3, 4 and 6 ran on a working tree whose flow, checks and ECO RTL patch
equal those committed by 5e5759b, with ``flow/diodes.tcl`` and
``flow/post_cts.tcl`` as in 19b09cb; the stage stamps of the build match
that content. A later commit rewords only the first comment of
``flow/diodes.tcl``, so a build from it reruns the stages from the clock
tree on.

Verdicts
--------

===================================== ======================== ========================
run                                   base, r21                ECO, r22
===================================== ======================== ========================
step 5 and 7, ``signoff run           SIGNOFF PASS (30         SIGNOFF PASS (31
... --record``                        passed), 79 min          passed), 74 min
===================================== ======================== ========================

``runs/release_1.0.3_signoff.txt`` holds the check lines of both runs. The
DRC ran the kit's 862 rules, the extra ones included, and took 73 minutes on
the base.

Figures
-------

Sign-off's figures are from the record runs, the rest from the own scripts
(``runs/release_1.0.3_checks.txt``). Slow corner (1.08 V, 125 C) with 5% OCV
unless a corner is named.

========================================== ====================== ====================== ======================
figure                                     base, r21              ECO, r22               r19 / r20
========================================== ====================== ====================== ======================
gates over the antenna limit in the GDS    0                      0                      not run here (243 on
(``antenna_strict.sh``, ratio above 220)                                                 Metal3 in both)
sg13g2_antennanp cells                     3,639 (3,414 beside    the base's             -
                                           SRAM pins, 225 from
                                           repair_antennas)
setup slack, slow                          +0.428 ns              +0.428 ns              +0.412 / +0.412 ns
hold slack, all corners                    +0.034 ns (fast)       +0.031 ns (fast)       +0.030 / +0.030 ns
worst slew, slow                           0.438 ns at an SRAM    0.435 ns               0.443 ns
                                           input (limit 0.595)
clock-pin slew, typical                    103 ps                 103 ps                 109 ps
port-register spread from the mean         0.343 ns               0.334 ns               0.303 / 0.313 ns
synthesized cells                          37,118                 37,093 (patched RTL)   37,118 / 37,093
placed cells                               53,835                 53,872                 50,518 / 50,560
cell area                                  814,098 um2            814,657 um2            796,146 / 796,719 um2
wire length                                2.537 m                2.547 m                2.498 / 2.507 m
endpoints under exceptions                 364                    364                    364
DRC, LVS, sign-off's antenna check         clean                  clean                  clean
workload power, slow                       37.30 mW               37.31 mW               37.24 / 37.24 mW
static IR drop, slow                       0.131% (1.42 mV)       0.132% (1.43 mV)       0.135 / 0.136%
ECO cells added, removed, resized, moved   -                      45, 11, 8, 3           - / 45, 12, 7, 2
worst setup through the ECO's cells        -                      +2.321 ns              - / +2.481 ns
idle power, slow / typical / fast          14.22 / 14.42 / 14.55% 14.21 / 14.41 / 14.54% 14.13 / 14.34 / 14.47%
gating                                     96.4%                  96.4%                  96.4%
scan chains shifted                        8 of 8                 8 of 8                 8 of 8
floorplan utilization on the plan's basis  54.0%                  same outline           54.0%
timing models against flat timing          46 of 46 figures at    the same               the same
                                           each corner, none
                                           optimistic over 5 ps
========================================== ====================== ====================== ======================

The 3,414 diodes beside the SRAM pins take 18,572 um2, and cell area is
17,952 um2 above r19's. Wire is 39,600 um longer than in r19. The cause of
the idle ratio's rise from 14.13% to 14.22% was not traced. Global routing
had no overflow. The ECO script added 28 cells and removed 8
on r21, as on r19; sign-off's counts are against the closed base and
include the repair rounds and the hold closure's cells.

Not run for this release: a second clean build and ``make compare``, and
``make release``. r21 was built once.
