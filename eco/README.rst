ECO: partial groups on TLAST
============================

In the frozen revision a group starts only when every lane's buffer in a half
holds a pixel, so the last pixels of a line whose length is not a multiple of
LANES wait for the next line. The next revision of the downlink formatter
needs each line's results before the next line starts. In this revision TLAST
closes the half, so a line's last group starts at once with its lanes after
the TLAST pixel empty, pixel ``m`` of a line goes to lane ``m mod LANES``, and
the compare unit drops the results of the empty lanes instead of sending them.

The frozen RTL, bench, model and cases stay as they are, so that make still
rebuilds the base database. The change is kept here as patches:

============== ============================================================
file           contents
============== ============================================================
rtl.patch      ``asd_input`` and ``asd_compare``
model.patch    grouping of the reference model, its tests, the case checks
tb.patch       bench runs and their table in ``tb/README.rst``
doc.patch      ``doc/interface.rst`` and ``doc/spec.rst`` for this revision
eco.mk         ``eco-rtl``, ``eco-bench`` and ``eco-count``
============== ============================================================

``make -f eco/eco.mk eco-rtl`` copies ``rtl/``, ``tb/``, ``model/``,
``tests/``, ``doc/`` and ``design.json`` to ``build/eco/src`` and applies the
four patches there, and fails when a hunk does not apply.
``make -f eco/eco.mk eco-bench`` runs the model tests in the copy, writes the
cases again with the patched generator (only ``short`` changes), builds the
bench with Verilator, and runs every run listed in the copy's ``design.json``
followed by ``eco_lines``. It prints the CPU time of each run.

How it works
------------

The input stage closes a half on its last lane as before, or on any beat with
TLAST, and the lane counter returns to 0 with it. The rest of the input stage
and the sequencer are unchanged, so a closed half starts its group exactly
like a full one.

A group's lanes are always filled from lane 0 up, so the lane that holds the
line's last pixel is the last valid one, and its TLAST already travels with
the pixel into the result register. It serves as the lane-valid mask, which
costs one flip-flop instead of a mask bit per lane through the flags, the
norm slices and the result registers. After handing over a result with TLAST
from a lane other than LANES-1, the compare unit sets ``skipping``. While it is
set, the unit takes the result of each following lane in one cycle, neither
tests nor sends it, and frees that result register, so the next group can
start. It clears after lane LANES-1. A framing-error slot carries TLAST too,
so the lanes after its filler word are skipped the same way.

The empty lanes run the whole group on whatever their buffers hold, because
lanes and coefficient stream run in lockstep. Their results are never sent.
A partial group therefore takes a full group time, so a line of ``n`` pixels
takes ``ceil(n/8)`` groups of 9,792 cycles. A line of 9 pixels takes 19,584
cycles, and a line of 1,024 pixels at most 128 groups, which still gives 93.75
lines/s. The patched ``doc/spec.rst`` derives this under Throughput, and the
patched ``doc/interface.rst`` gives the behaviour at the ports.

Behaviour at the ports
----------------------

=================================== =============================== ===============================
case                                frozen revision                 this revision
=================================== =============================== ===============================
line of ``n`` pixels, ``n`` not a   last ``n mod 8`` pixels wait    group starts at TLAST, all
multiple of 8                       for the next line               results leave before the next
                                                                    line's first one
lane of a pixel                     stream count mod LANES          pixel number in its line mod
                                                                    LANES
GROUPS                              full groups                     full and partial groups
disable in mid-line                 partial half dropped, counted   nothing is partial at TLAST:
                                    in DROPPED, one filler word     DROPPED stays 0, no filler
framing error                       filler word with TLAST in the   the same, and the lanes after
                                    broken slot                     it are empty
line of 8 ``k`` pixels              results and cycles as frozen    identical, cycle for cycle
line of 8 ``k`` + ``r`` pixels,     ``k`` groups, ``r`` pixels go   ``k`` + 1 groups, the last one
``r`` from 1 to 7                   into the next line's group      partial
=================================== =============================== ===============================

No port, register address or field, and no width changes.

Registers
---------

=============== =========================== ================================ ===============
unit            flip-flop                   clock                            reset
=============== =========================== ================================ ===============
``u_compare``   ``skipping`` (new, 1 bit)   ``unit_clk``, the gated clock of ``rst_n``, to 0
                                            ``u_compare.u_unit_gate``
=============== =========================== ================================ ===============

The lane counter of ``u_compare`` now also advances on a skipped lane, with its
clock and width unchanged. The input stage gains no flip-flop: only the term
that closes a half changes.

Cost
----

``make -f eco/eco.mk eco-count`` maps each changed unit alone at the slow
corner (1.08 V, 125 C), frozen and patched:

=============== ============== =============== ============ =============
unit            frozen cells   patched cells   frozen flops patched flops
=============== ============== =============== ============ =============
``asd_input``   526            526             204          204
``asd_compare`` 822            833             78           79
=============== ============== =============== ============ =============

ABC maps each version afresh, so these totals move by a few cells either way.
Counted by hand, the netlist change is one OR term on the close signal of
``u_input``, and in ``u_compare`` the ``skipping`` flip-flop with about nine
gates for its next state, the skip decision, the lane counter's enable and
the ``computing`` and ``ready`` gating: about 12 cells added, well inside the
ECO's limit of 150. No clock gate is added. The layout's script maps it to
28 cells (the lane counter's next value is formed apart from its select, and
``start_result`` is formed beside the unit's registers from its RTL
definition; see Layout), removes 6 that lose their loads, and the repairs add
buffers: the sign-off counts 37 cells added and 6 moved in run r08.

The drop of a partly filled half on disable, its filler word and the DROPPED
counter can no longer be reached, since the lane counter is 0 at every line
boundary. They are left in place, because taking them out of the routed
database would remove about 40 scan flip-flops from the chains without any
change at the ports.

Verification
------------

``make -f eco/eco.mk eco-bench`` runs the twelve runs of the copy's
``design.json`` and ``eco_lines``. The list keeps the frozen run names, so
``tb.patch`` needs no hunk for ``design.json``. The workload run compares
every result with the frozen trace ``tests/cases/workload/trace.txt``, cycle
included, and matches it. Four runs of the frozen bench change with the
specified behaviour:

=================== =====================================================================
run                 change
=================== =====================================================================
``partial``         the first line's partial group runs at once and GROUPS counts it,
                    then lines of 1, 7, 8 and 9 pixels follow back to back while
                    m_axis_tready stays low for 11,016 cycles from the first waiting
                    result, and the last line's group of one pixel must deliver its
                    result before the disable
``disable``         case short is one line of 11 pixels, so it is disabled right after
                    a partial line (11 results, the last with TLAST, DROPPED = 0), the
                    mid-line disable falls inside the partial group of an 11-pixel
                    line, and the next acquisition starts with a line of one pixel
``reset_both``      case short as above
``framing``         three groups a pass, so the pass alone moves the broken slot to the
                    other half and the extra group between passes is sent only when needed
=================== =====================================================================

The bench counts a group at every LANES-th pixel of a line, so every run
checks GROUPS under the new rule. The run ``eco_lines`` sends lines of 1,020,
1,023 and 1 pixel, checks every result against the case, TLAST only on each
line's last, nothing from the empty lanes, and each line finished before the
next is sent. It runs 2,532,692 clk cycles, which is far beyond the sign-off
command's limit for all runs together, so it stays out of ``design.json`` and
only ``eco-bench`` runs it.

On the frozen RTL both runs fail in their first part, ``partial`` on the
results of its first line and ``disable`` at result 8 of case short, where the
filler word comes instead of pixel 8. The checks added to them also fail on a
copy whose compare unit does not start skipping after a result with TLAST
from lane 0. That copy sends the word of an empty lane, which ``partial`` sees
at result 25 (after the line of one pixel) and ``disable`` at result 23.

The CPU time of each run is below, from ``make -f eco/eco.mk eco-bench`` (four
runs at a time on four cores) and from the sign-off command's bench check
(``--only design,bench``) on a copy of the project with the four patches
applied. The sign-off check builds the bench at ``-O1`` and gave 29.9 s for
the twelve runs, against the 40 s that ``design.json`` gives the bench.
``eco-bench`` builds with Verilator's default options and runs four at a time,
so its figures are higher. The machine was shared, and repeated readings of
one run differed by up to about 20%, so each figure is a single reading.

======================= ============ =============
run                     eco-bench    sign-off
======================= ============ =============
``workload``            4.3 s        2.5 s
``line_rate``           3.5 s        2.5 s
``backpressure``        3.4 s        2.7 s
``reset_core``          2.2 s        1.9 s
``reset_ahb``           1.6 s        1.2 s
``reset_both,seed=3``   2.7 s        2.0 s
``disable``             4.5 s        3.0 s
``config_busy``         1.6 s        1.2 s
``clip``                6.5 s        5.9 s
``coef_halves``         0.2 s        0.1 s
``framing``             5.1 s        2.6 s
``partial``             5.3 s        4.4 s
twelve runs             41.0 s       29.9 s
``eco_lines``           138.2 s      not run
======================= ============ =============

Layout
------

``make eco`` builds the revision on the base's routed database
(``build/asd_top-base/results/6_final.odb``) in ``build/asd_top-eco/``. The
patched RTL is synthesised only for the sign-off's equivalence check. The
layout is changed by script:

1. ``flow/eco_edit.tcl``, sourced by ``flow/post_route_repair.tcl`` after
   ``global_route -start_incremental``, adds the gates of the change beside
   the registers they serve and the ``skipping`` flip-flop beside
   ``computing``, on the same gated clock leaf, and stitches it into the scan
   chain just ahead of ``computing``. ``start_result`` is formed as the RTL
   defines it, ``!computing && !ready && result_valid[lane]``, by a NOR2, two
   MUX4s, a MUX2 and an AND2 beside the unit's registers. Its only terms from
   afar are the eight ``result_valid`` registers, whose nets cross the die
   once, from a register at the start of the cycle; the lane counter's select
   stays beside the counter. Runs r07 to r12 formed it instead as the OR of
   the eight ``result_take`` outputs, which are driven beside their lanes:
   the path ran from the lane counter to the upper half's lanes, about 900 um
   away, and back to the counter's next state in one cycle, so its slack
   depended on how the base's layout came out (+0.025 ns in run r12, -0.126 ns
   in a rebuild of the same commit). The lane counter's next value is formed
   from the count alone and selected by ``next_lane``. Gates left without
   loads are removed. Nets that gained pins lose their base
   extraction, so the repair times them by placement.
2. The same script then repairs slew, capacitance, setup (to a margin of
   0.1 ns) and hold, legalises only new and resized cells, strips the wiring
   of the nets whose pins changed or moved, and routes them again.
3. ``flow/route_extract.tcl`` extracts the result, and a second round of the
   repair works from that extraction.
4. The flow's ``do-finish`` and ``do-gds`` write the final database and GDS.
5. The hold closure of ``flow/close.mk`` runs on the result as on the base:
   it times each corner alone, as sign-off does, puts a delay cell ahead of
   each flip-flop input under 0.03 ns of hold at the fast corner, and writes
   ``build/asd_top-eco/close/results/6_final.odb`` and its GDS, which sign-off
   and the views read.

The clock tree, macros, ports, pins and outline stay as in the base; the
sign-off's ``frozen`` check compares them, with the new flip-flop listed as
the one added sink. Figures of run r12, the ECO of release 1.0 (record
``runs/release_1.0.rst``), and of run r14, the ECO of release 1.0.1 (record
``runs/release_1.0.1.rst``):

=========================== ========================== ==========================
figure                      run r12                    run r14
=========================== ========================== ==========================
cells added, moved          34 and 4 (6 removed,       37 and 1 (6 removed,
                            7 resized; limits 150      1 resized)
                            and 400)
setup, hold                 +0.025 ns (slow), +0.032   +0.302 ns (slow), +0.028
worst setup through the     +0.025 ns, lane counter    +2.516 ns at ``computing``;
change                      through the upper takes    lane counter +5.069 ns
frozen                      ports, clock tree, pins,   the same
                            pin order, outline
                            unchanged
DRC, LVS, antennas          0 violations, clean, none  the same
sign-off                    SIGNOFF PASS (release)     SIGNOFF PASS (record run)
=========================== ========================== ==========================
