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

=================================== ================================================
file                                contents
=================================== ================================================
``asd_top.gds``                     layout, SRAM macros merged
``asd_top.lef``                     abstract with pins and obstructions
``asd_top_{slow,typ,fast}.lib``     timing models, one corner a session
``asd_top_{slow,typ,fast}.spef``    parasitics at sign-off's RC for the corner
``asd_top.v``                       final netlist
``asd_top_func.sdc``                functional constraints as the block reads them
``asd_top_shift.sdc``               scan shift constraints as the block reads them
=================================== ================================================

The SPEF files are extracted as sign-off extracts, with the kit's via
resistances, and their capacitances are scaled by 1.12 at the slow corner and
by 0.88 at the fast one. The SDC files are the mode's constraints read on the
typical parasitics and written back, so the port budgets name their reference
registers and need none of the sign-off's Tcl.

The timing models are written without the SDC's port driving cells and loads,
so that the top's own drivers and loads apply. Each input is characterized at
the slew that the specification's port driver (``sg13g2_buf_4``) gives it.
The setup and hold values carry the 5% OCV of the block's own paths, because
the top's derates reach only a model's delay arcs. At the fast corner,
``scripts/model_check.tcl`` compares the model with flat timing of the block
under the same top (``runs/views_models.rst``). In runs r09 and r10 hold
into the inputs is not optimistic, but setup into the inputs reads up to
63 ps better than flat timing, and the shortest clock to output is up to
36 ps too long, since the model has one clock-to-output arc for both setup
and hold. The check therefore fails. Until that is resolved, setup into the inputs and hold
at the receivers of the outputs should be timed flat at the top, from
``asd_top.v``, the SPEF and the SDC.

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
