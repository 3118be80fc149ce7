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
``build/views/asd_top-<revision>/``.

=================================== ================================================
file                                contents
=================================== ================================================
``asd_top.gds``                     layout, SRAM macros merged
``asd_top.lef``                     abstract with pins and obstructions
``asd_top_{slow,typ,fast}.lib``     timing models, one corner a session
``asd_top_{slow,typ,fast}.spef``    parasitics of the block
``asd_top.v``                       final netlist
``asd_top.sdc``                     functional constraints as the block reads them
=================================== ================================================

The timing models count the SDC's port driving cell (``sg13g2_buf_4``) into
every input arc, about 25 ps, so hold at the top reads that much better from
the models than from flat timing.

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
