Run 2: first clock tree and global route
========================================

The RTL of commit c888725 and the placement of run 1 were taken on through
the clock tree, timing repair at both corners and global routing, with seven
threads, to see what the back end of the flow makes of the floorplan before
the RTL is frozen.

Clock tree and repair
---------------------

With clocks propagated, 3,937 endpoints missed setup before repair, the worst
at the pixel buffers' read address pins (``B_ADDR``, -1.107 ns), since the
macros' clock pins now sit on the tree. Repair brought setup to -0.217 ns
(TNS -2.2 ns), left on the scan enable pins of the register bank, whose input
``scan_en`` the flow's copy of the constraints leaves free for shift repair.
Hold repair did not converge::

  [INFO RSZ-0046] Found 1502 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8 hold buffers.

Global route
------------

Global routing ran its 30 extra iterations seven times without removing the
overflow, and the run was stopped. A separate global route of the same
database with five iterations and congestion allowed gave this report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          265661        108310           40.77%             1 /  2 / 232
  Metal3          458763        181712           39.61%             5 /  1 / 925
  Metal4          651373         99922           15.34%             1 /  3 / 272
  Metal5          792671         95408           12.04%             5 /  0 / 290
  Total          2168468        485352           22.38%            12 /  6 / 1719

Total usage is low, so the overflow is local. Binned in 200 um squares, 1,057
of the 1,719 overflowed edges lie at x = 800 to 1,000 um, y = 400 to 800 um,
the west mouths of coefficient channels B and C, and most of the rest at their
east mouths. Of the nets in the overflowed edges, 5,907 entries belong to
``u_coef_mem``: captured 64-bit words, macro read data and host write data.

Diagnosis and fix
-----------------

The coefficient select took the five captured 64-bit words out of the
channels and picked the field after a 5-way OR, so 320 wires left three 90 um
channels through their ends. The select was rewritten so that each macro's
16-bit field is chosen next to its capture register and only 16 bits a channel
leave it. A host read now passes the word out one field a cycle through the
same path (four cycles more, which the AHB read absorbs in its wait states).
The testbench's twelve runs pass on the change, and the group interval stays
at 9,792 cycles.

Still open from this run: the channel height (90 um), the hold repair, and the
scan enable paths in the flow's repair constraints.

======================== ================ ====================
figure                   run 2            after the fix
======================== ================ ====================
setup after CTS repair   -0.217 ns        not run yet
hold endpoints left      1,502            not run yet
GRT overflow             1,719            not run yet
======================== ================ ====================
