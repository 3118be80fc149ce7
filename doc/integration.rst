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
(base r09, eco r10), and sign-off's ``rebuilt`` check holds them equal to the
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
flat timing by more than 0.1 ps. That holds for ``sg13g2_buf_4`` on the
inputs only. With ``sg13g2_buf_1`` instead, the longest clock to output came
out 48 ps short, and with ``sg13g2_buf_16`` hold was up to 12 ps optimistic
(r09, fast corner). A top with other drivers on these pins should therefore
time the block flat, from ``asd_top.v``, the SPEF and the SDC.

Outline, pins and supplies
--------------------------

The die is 2,347.20 x 1,576.26 um (3,699,797 um2) and the core 2,308.80 x
1,538.46 um. Pixels enter on the west edge, results leave on the east edge,
AHB is on the north edge, and clocks, resets and scan are on the south edge.
Signals use Metal2 to Metal5. VDD and VSS are TopMetal1 straps across the
whole block. The chip's grid joins them from TopMetal2, which the block leaves
free.

Clocks and port timing
----------------------

Port budgets in ``constraints/func.sdc`` count from the mean clock arrival at
the block's registers, as the top's constraints must. The input and output
delays (3.4 ns on pixels, 4.2 ns on results, 7.2 ns each way on AHB) are the
specification's. Mean arrivals and the spread of the port registers around
them are in the sign-off figures of ``runs/signoff.csv``.

Resets are asynchronous and released through synchronizers inside the block.
Their minimum lengths and the recovery times are in ``interface.rst``. Scan
has eight chains, seven on ``clk`` and one on ``hclk``, shifted at 25 MHz with
``scan_en`` high and ``test_mode`` high.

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
