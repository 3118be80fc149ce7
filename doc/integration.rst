Integration notes
=================

``asd_top`` is delivered as one flat hard block in two revisions. The base
revision is the frozen design. The ECO revision adds partial groups on TLAST
(``eco/README.rst``), so that every line's results leave before the next line
starts. Both come from the same routed database, so they have the same
outline, pins, supply straps and clock tree, and only the cells and wires of
the change differ.

Views
-----

``make views VIEW=base`` (or ``eco``) writes the hand-off views into
``build/views/asd_top-<revision>/``. The abstract, the timing models and the
constraints of both revisions are also kept in ``views/base/`` and
``views/eco/``. Each of these files begins with a comment that names its run
(base r11, eco r12, the runs of release 1.0), and sign-off's ``rebuilt`` check holds them equal to the
ones just built. ``runs/views_manifest.rst`` lists every file of both view
sets with its size and SHA-256, and ``scripts/view_manifest.sh`` writes it.

======================================= ================================================
file                                    contents
======================================= ================================================
``asd_top.gds``                         layout, SRAM macros merged
``asd_top.lef``                         abstract with pins and obstructions
``asd_top_{slow,typ,fast}.lib``         late timing models, for max analysis
``asd_top_{slow,typ,fast}_early.lib``   early timing models, for min analysis
``asd_top_{slow,typ,fast}.spef``        parasitics at sign-off's RC for the corner
``asd_top.v``                           final netlist
``asd_top_func.sdc``                    functional constraints as the block reads them
``asd_top_shift.sdc``                   scan shift constraints as the block reads them
======================================= ================================================

The SPEF files are extracted as sign-off extracts, with the kit's via
resistances, and their capacitances are scaled by 1.12 at the slow corner and
by 0.88 at the fast one. The SDC files are the mode's constraints read on the
typical parasitics and written back, so the port budgets name their reference
registers and need none of the sign-off's Tcl.

Each corner has a late and an early model of the cell ``asd_top``. The top
loads both, the late one for max and the early one for min analysis, for
example at the slow corner in OpenSTA::

    read_liberty -max views/base/asd_top_slow.lib
    read_liberty -min views/base/asd_top_slow_early.lib

The two differ only in their clock-to-output tables, which hold the longest
and the shortest path to each output, timed on the extracted net for loads
from the pin's own capacitance up to 0.5 pF more. Setup and hold values are
the same in both. They carry the 5% OCV of the block's own paths, because the
top's derates reach only a model's delay arcs, and the top must time with the
same 5% derates on cells and nets.

The models are characterized with the specification's port driver
(``sg13g2_buf_4``) on every input, clocks included, and without the SDC's
port loads. The delay that the top itself computes for that driver on the
model's pin is then taken out of every arc, so the top adds its own driver
and load once. The standard cells are those of the flow's platform, which the
flow and sign-off read. The PDK's own copy under ``libs.ref`` is a later
revision with other pin capacitances, and with it the block's own paths move
(by 44 ps for setup at ``s_axis_tlast`` in r09 at the fast corner).

``scripts/model_check.tcl`` compares both models of a corner with flat timing
of the block under the same top (``runs/views_models.rst``). In r09 and r10,
at the slow, typical and fast corners, none of its 46 figures differs from
flat timing by more than 0.1 ps, in r11 and r12 (release 1.0) all 46
equal flat timing to the picosecond it prints at every corner
(``runs/release_1.0_checks.txt``), in r13 and r14 (release 1.0.1) none is
optimistic by more than 5 ps at any corner (``runs/release_1.0.1_checks.txt``),
in r19 and r20 (release 1.0.2) none is optimistic by more than 5 ps at any corner
(``runs/release_1.0.2_checks.txt``), and the same holds in r21 and r22
(release 1.0.3, ``runs/release_1.0.3_checks.txt``). That holds for ``sg13g2_buf_4`` on the
inputs only. With ``sg13g2_buf_1`` instead, the longest clock to output came
out 48 ps short, and with ``sg13g2_buf_16`` hold was up to 12 ps optimistic
(r09, fast corner). A top with other drivers on these pins should therefore
time the block flat, from ``asd_top.v``, the SPEF and the SDC.

Outline, pins and supplies
--------------------------

The die is 2,347.20 x 1,576.26 um (3,699,797 um2) and the core 2,308.80 x
1,538.46 um, the same in both revisions. Pins sit on the die edge
(``scripts/integration_figures.tcl`` on runs r11 and r12, and the same on r13,
r14, r19, r20, r21 and r22):

====== ======= ===== ===========================================================
edge   layer   pins  ports
====== ======= ===== ===========================================================
west   Metal3  19    ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
east   Metal3  35    ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
north  Metal2  90    AHB-Lite slave
south  Metal2  22    ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
====== ======= ===== ===========================================================

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, across the whole
height of the die, alternating at a pitch of 75.6 um: 31 VSS straps from
x = 31.7 um and 30 VDD straps from x = 69.5 um. Each strap is a pin. The
chip's TopMetal2 grid must run horizontally across the block and drop
TopVia2 onto every strap it crosses. The block uses nothing above TopMetal1.
Sign-off fed the block over these pins and read a static drop of 0.131%
(1.42 mV) at the slow corner in r21 and 0.132% (1.43 mV) in r22 (release
1.0.3), 0.135% (1.46 mV) in r19 and 0.136% (1.47 mV) in r20 (release
1.0.2), 0.146%
(1.58 mV) in runs r13 and r14 (release 1.0.1), 0.142%
(1.70 mV) at typical in the same runs, and 0.139% (1.50 mV) at slow and
0.135% (1.62 mV) at typical in run r11, against a limit of 3% per rail.

The abstract LEF obstructs Metal1 to TopMetal1 over the whole die, so the
top routes nothing across the block below TopMetal2 and reaches the pins
only from outside the die edge.

The abstract LEF carries no antenna figures for the pins, so the top's
router cannot judge a net into the block. Put a diode beside each of the
block's input pins and beside each gate that its outputs drive, as the block
does at its own SRAMs. Inside the block every SRAM input and every cell input
on an SRAM output has an ``sg13g2_antennanp`` beside it, and
``scripts/antenna_strict.sh`` checks each revision's GDS with a copy of the
kit's antenna deck that counts a diffusion only at the layers where it is
joined.

Clocks and port timing
----------------------

Port budgets in ``constraints/func.sdc`` count from the mean clock arrival at
the block's registers, as the top's constraints must. The input and output
delays (3.4 ns on pixels, 4.2 ns on results, 7.2 ns each way on AHB) are the
specification's. The timing models carry the insertion delay in their arcs,
so the top times its side of each budget from the clock at the block's
``clk`` and ``hclk`` pins. Insertion delay at the flip-flops' clock pins, in
ns, without OCV (``scripts/clock_skew.tcl``, runs r21 and r22):

======== ======= ======================= =======================
corner   clock   r21 min / mean / max    r22 min / mean / max
======== ======= ======================= =======================
slow     clk     1.755 / 3.971 / 4.756   1.753 / 3.972 / 4.772
slow     hclk    1.076 / 1.279 / 1.339   1.076 / 1.279 / 1.339
typical  clk     1.085 / 2.504 / 3.008   1.084 / 2.505 / 3.018
typical  hclk    0.661 / 0.796 / 0.832   0.661 / 0.796 / 0.832
fast     clk     0.716 / 1.689 / 2.036   0.715 / 1.690 / 2.043
fast     hclk    0.430 / 0.525 / 0.552   0.430 / 0.524 / 0.552
======== ======= ======================= =======================

The earliest clk register is the sequencer's ``u_seq/column[3]``, and the
latest ones sit in the norm slices behind two clock gates. The port registers lie near the mean,
within sign-off's limit in both revisions.

Resets and scan
---------------

Both resets are asynchronous at the pins, at least 8 hclk periods (128 ns)
long, with both clocks running, and are released through two-stage
synchronizers, so a domain leaves reset on the second rising edge of its clock
after the pin rises. When ``rst_n`` falls, the stream ports' TREADY and TVALID
drop at once and the rest of the core enters reset at the next rising clk
edge. ``interface.rst`` gives what each reset clears and the recovery of the
AHB port (transfers accepted again within twelve hclk cycles of ``rst_n``
rising, eight of ``hresetn``). With ``test_mode`` high the synchronizers are
bypassed.

Scan has eight chains, shifted at 25 MHz with ``scan_en`` and ``test_mode``
high. Chains 0 to 6 run on ``clk`` and chain 7 on ``hclk``. The flow stitches
each chain by location and writes its order, from ``scan_in`` to
``scan_out``, into ``build/asd_top-<revision>/reports/scan_chains.txt``.

======== ===== ========== ==========
chain    clock r21 length r22 length
======== ===== ========== ==========
0        clk   728        728
1        clk   728        729
2        clk   728        728
3        clk   728        728
4        clk   728        728
5        clk   728        728
6        clk   728        728
7        hclk  259        259
======== ===== ========== ==========

The ECO's new flip-flop (``u_compare/skipping``) joins chain 1. The hold
closure (``flow/close.mk``) moved ``u_input/pix_last[0]`` to the head of
chain 2 in both revisions, ahead of ``g_lane[1].u_norm/count_down[4]``, which
the flow had put first; ``scan_chains.txt`` still gives the flow's order. The shift
constraints are ``views/<revision>/asd_top_shift.sdc``.

Figures of each revision
------------------------

========================================= ======================= =======================
figure                                    base, run r21           ECO, run r22
========================================= ======================= =======================
verdict of the record run                 SIGNOFF PASS            SIGNOFF PASS
setup slack, slow corner with OCV         +0.428 ns               +0.428 ns
hold slack, slow and fast corners         +0.034 ns               +0.031 ns
clock-pin slew at typical                 103 ps                  103 ps
port-register spread from the mean        0.343 ns                0.334 ns
workload power, slow                      37.30 mW                37.31 mW
static IR drop, slow                      0.131%                  0.132%
idle standard-cell power, slow corner     14.22% of busy          14.21% of busy
gates over the antenna limit in the GDS   0                       0
========================================= ======================= =======================

The sign-off figures are those of the record runs
(``runs/release_1.0.3_signoff.txt``), the idle and antenna figures those of
``make checks`` and ``make checks-eco`` on the closed databases
(``runs/release_1.0.3_checks.txt``).

The sequencer loop
------------------

The sequencer's next-state loop (row, column and word counters and the run
decision) reaches the coefficient macros, the lanes' controls and the root
clock gates within one cycle. It closed in the RTL, not in the flow. The
address and enables of each coefficient channel's next word are computed one
cycle ahead and registered beside that channel's macros, so the loop itself
only reaches registers near the sequencer and the channel registers, and the
1.4 mm to the outer macros is a register-to-register path of its own. The
lane controls leave through a broadcast stage at equal depth for every lane,
and the root clock-gate enables come straight from sequencer flip-flops. The
clock tree hangs the root gates early, beside the sequencer, so their enables
have nearly a full cycle. The workload's cycle-stamped result trace
(``tests/cases/workload/trace.txt``) fixes this schedule, and the ECO revision
keeps it cycle for cycle.

In runs r21 and r22 (release 1.0.3) the loop's ends have these worst setup
slacks at the slow corner with OCV (``scripts/loop_slack.tcl`` on the closed
databases, extraction scaled as sign-off scales it, with the Liberty files
that the flow and sign-off read; ``runs/release_1.0.3_checks.txt``):

=========================================== ================ ================
endpoints                                   r21              r22
=========================================== ================ ================
C0 and C1 enables and address (12 flops)    +0.477 ns        +0.507 ns
C2 and C3 enables and address (12 flops)    +1.055 ns        +1.041 ns
C4 enable and address (11 flops)            +1.441 ns        +1.438 ns
first broadcast stage (33 flops)            +2.554 ns        +2.553 ns
root gate enable, lanes                     +6.201 ns        +6.197 ns
root gate enable, norm slices               +5.951 ns        +5.947 ns
root gate enable, coefficient capture       +6.079 ns        +6.059 ns
=========================================== ================ ================

In runs r19 and r20 (release 1.0.2) the closest end had +0.430 ns and
+0.588 ns.

In runs r13 and r14 (release 1.0.1) the closest end had +0.376 ns and
+0.360 ns, and sign-off's own analysis gave the script's figures to the
picosecond. Release 1.0's table
(+0.185 ns there in r11, against sign-off's +0.307 ns) came from the kit's
later standard-cell revision, which the script read then; on r11's database
with the flow's files the script gives +0.307 ns.

The root gates are clocked at 2.40 ns (lanes, norm) and 2.00 ns (coef),
1.8 to 2.2 ns ahead of the flip-flops' mean of 4.17 ns (derated), which is
why their enables have most of a cycle (r21 and r22 alike). The closest end is channel A's address
beside C0 and C1, the macros farthest from the sequencer. The bench's
``workload`` run compares every result with the cycle-stamped trace in both
revisions (sign-off's bench check on r11 and r12).
