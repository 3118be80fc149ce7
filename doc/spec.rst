Adaptive subspace detector
==========================

``asd_top`` takes calibrated hyperspectral pixels, whitens each one against the
background statistics, projects it onto a background subspace and onto a
combined background and target subspace, and flags the pixel when the ratio of
the two residual energies exceeds a threshold. It is one flat block in IHP
SG13G2, clocked at 117.5 MHz, with 14 SRAM macros and about 32,000 standard
cells. The ports, registers and the rules for colliding requests are in
``interface.rst``. This page is the design: arithmetic, schedule, units,
memories, clocks and floorplan.

Arithmetic
----------

For a pixel ``x`` of 128 bands (mean already subtracted) the host supplies a
lower-triangular whitening factor ``W``, so that ``z = W x`` is white, and
twelve whitened basis vectors ``q_k``, orthonormal and ordered background first
(``k`` = 0 to 7) and target last (``k`` = 8 to 11). The host folds the basis
with the whitening factor, ``b_k = W^T q_k``, so every projection
``p_k = q_k^T z = b_k^T x`` runs against the raw pixel with the same
multiply-accumulate as the whitening rows.

==================== ================================================
quantity             definition
==================== ================================================
whitened energy      ``E_z = sum_i z_i^2``, ``z_i = sum_{j<=i} W[i][j] x[j]``
background energy    ``E_b = sum_{k<8} p_k^2``
combined energy      ``E_bt = sum_{k<12} p_k^2``
residuals            ``r_b = E_z - E_b``, ``r_bt = E_z - E_bt``, each clamped at zero
flag                 ``R_b * THR_DEN > R_bt * THR_NUM``
==================== ================================================

Because the basis is orthonormal and ordered, ``E_bt >= E_b`` and so
``r_bt <= r_b`` for every real pixel. The ratio test uses cross-multiplication,
so there is no divider.

Number formats
~~~~~~~~~~~~~~

Every step below is exact in the reference model (``model/asd_model.py``) and
in the RTL. Rounding is always half up: ``round(v, s) = (v + 2^(s-1)) >> s``
with an arithmetic shift, and ``round(v, 0) = v``.

================== =========================================== ============
step               operation                                   saturation
================== =========================================== ============
pixel, mean        unsigned 16 bit                             
difference         ``d = pixel - mean``, to signed 16 bit      input
coefficient        signed 16 bit                               
product            ``c * d``, signed 32 bit                    
accumulator        sum of a row's products, signed 40 bit      never
dump               ``round(acc, DUMP_SHIFT)`` to signed 20 bit dump
square             dump squared, unsigned 39 bit               
residual sum       whitening squares less projection squares,  never
                   signed 47 bit
residual           ``E_z - E_b`` or ``E_z - E_bt``, clamped at 0
result field       ``round(r, RES_SHIFT)`` to unsigned 15 bit  residual
threshold product  ``R * THR``, 15 x 16 bit, unsigned 31 bit   never
================== =========================================== ============

The accumulator cannot overflow, since 128 products of at most ``2^30`` in
magnitude need 38 bits. The energies need at most 46 bits. A pixel whose
difference clipped in any band, whose dumps clipped, or whose result fields
clipped sets bit 30 of its result word. The compare unit works on the rounded
15-bit fields ``R_b`` and ``R_bt`` that the result word carries, so the flag can
be recomputed from the word and the two threshold values.

Coefficient stream
~~~~~~~~~~~~~~~~~~

A group of LANES pixels consumes one coefficient a cycle, in this order:

#. whitening rows ``i`` = 0 to 127, each with columns ``j`` = 0 to ``i``,
   coefficient ``W[i][j]`` against band ``j`` (8,256 coefficients);
#. projection rows ``k`` = 0 to 11, each with columns ``j`` = 0 to 127,
   coefficient ``b_k[j]`` against band ``j`` (1,536 coefficients).

Coefficient ``s`` (0 to 9,791) of the stream is field ``s mod 4`` (bits
``16f+15:16f``) of word ``s div 4``. Word ``w`` lives in macro ``w div 512``
at address ``w mod 512``. The stream fills 2,448 of the 2,560 words; the rest
are never read.

A row ends with a dump: the accumulator's value leaves the lane and the next
product starts a new sum. ``z_127`` closes ``E_z``, ``p_7`` closes ``E_b`` and
``p_11`` closes ``E_bt``.

Throughput
~~~~~~~~~~

A group takes 8,256 + 1,536 = 9,792 coefficient cycles. Groups run back to
back with no gap when the next buffer half is full, so the sustained interval
between group starts is 9,792 cycles, against the budget of 10,000 cycles for
eight pixels. At 117.5 MHz that is 96,000 pixels/s against the required
94,000 (1,024 pixels a line at 90 lines/s needs 92,160). The workload measures
this interval as ``group_cycles``.

Lane count
~~~~~~~~~~

LANES sets both size and throughput. Synthesis at LANES = 8 gives 37,127
cells (run r03), about 3,100 a lane with its norm slice. Six or seven lanes
would come nearer 32,000 cells, but they deliver 72,000 and 84,000 pixels/s,
below the required 94,000, so LANES stays at 8, the smallest count that meets
the throughput.

Units and pipeline
------------------

================= ============== ======== ====================================================
unit              module         clock    function
================= ============== ======== ====================================================
AHB slave         asd_ahb        hclk     decode, posted writes, reads with wait states, ERROR
crossing          asd_cdc        both     command FIFO, read return, reset crossing
registers         asd_regs       clk      control, configuration, status, counters, memory access
input stage       asd_input      clk      stream slave, subtract and saturate, buffer writes
mean memory       asd_mean_mem   clk      one 256x16 macro, two sets of 128 bands
pixel buffers     asd_pixel_buf  clk      one 256x16 two-port macro a lane, two halves
coefficients      asd_coef_mem   clk      five 512x64 macros, capture registers, field select
sequencer         asd_seq        clk      row, column and word counters, run decision, gates
broadcast         asd_bcast      clk      register stages to the lanes, all at equal depth
lane              asd_lane       clk      pixel capture, 16x16 multiply, 40-bit accumulate
norm slice        asd_norm       clk      round, queue, square, residual sums, result register
compare           asd_compare    clk      threshold test in pixel order, result word
output stage      asd_output     clk      stream master with a two-entry skid buffer
================= ============== ======== ====================================================

Kit cells and macros appear only in the wrappers ``sram_1p_512x64``,
``sram_1p_256x16``, ``sram_2p_256x16``, ``clock_gate``, ``sync_cell`` and
``reset_sync``.

Normal operation
~~~~~~~~~~~~~~~~

The input stage takes one beat a cycle. Beat ``b`` of a pixel is band ``b``.
It reads the band's mean, subtracts it, saturates the difference and writes it
to the current lane's pixel buffer at ``{half, band}``. Pixel ``n`` of the
stream goes to lane ``n mod LANES``. When the last lane's pixel is complete the
half is full and the input stage moves to the other half.

The sequencer starts a group when the half it runs next is full and every
lane's result register is free. The group then runs its 9,792 cycles without a
stall. Each cycle the coefficient memory supplies one coefficient, broadcast to
every lane with the column ``j`` and the row controls, and every lane multiplies
it with band ``j`` of its own pixel, read from its buffer. When the group has
read its half for the last time the half is released to the input stage.

Each lane dumps a row total to its norm slice, which rounds and saturates it
and puts it in a four-entry queue. Dumps arrive at most one a cycle, and only
at a group boundary (``p_11`` of one group, then ``z_0`` of the next); inside
a group they are at least two cycles apart. So one multi-cycle squarer a lane
keeps up: it takes a queued value every six cycles, two Booth digits a cycle,
and adds the square into one signed residual sum when the value is a whitening
row and subtracts it when it is a projection. After ``p_7`` the sum is
``E_z - E_b``, which is copied as ``r_b``, and after ``p_11`` it is
``E_z - E_bt``, copied as ``r_bt``. The queue is in order, so the next group's
``z_0`` never enters a sum before ``p_11`` has left it. Each copy is clamped
at zero and rounded in place. When both copies are ready and the lane's result
register is free, the two 15-bit fields move into it with the pixel's TLAST,
saturation and filler bits. So a group may start while the previous group's
residuals are still in the pipeline, and under long backpressure at most two
groups' results wait: one in the result registers and one in the copies. None
is overwritten, because a group starts only when every result register is
free. An assertion in ``asd_norm`` checks that the queue never overflows and
that no copy is taken while the previous one is still waiting.

The compare unit drains the result registers in pixel order (lane 0 first),
forms the result word and passes it to the output stage. It has a whole group
time, about 9,800 cycles, to deliver LANES results.

Lockstep schedule and the sequencer loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes and coefficient stream run in lockstep with no flow control, so every
lane control is a fixed number of cycles behind the sequencer's state. The
sequencer's next-state loop (row, column and word counters and the run
decision from the half-full flags and the result registers) is the known
critical loop: within one cycle it must reach the coefficient macros' enables
and address, the first broadcast stage of the lane controls and the root clock
gates, whose clock arrives about one insertion delay early.

Because the word sequence of a group is fixed, the read address and enables
for the next word are computed one cycle ahead and registered in each
coefficient channel, next to the macros' pins. The root clock-gate enables come
straight from flip-flops in the sequencer. These choices are part of the
frozen RTL. Any later restructuring of the loop must leave the workload's
cycle-stamped result trace unchanged.

Clock gating
~~~~~~~~~~~~

Every clock gate is ``sg13g2_slgcp_1`` behind ``clock_gate``, a latch-based gate
whose test enable is ``scan_en``. The sequencer drives three root gates: lanes,
norm slices and coefficient capture registers. Each enable is "running, or the
unit's drain count not yet zero"; the norm slices' enable is also held while a
norm slice holds residuals that have not moved. Result registers, the input
stage, the registers and the crossing use local gates on their own enables. At
least 90% of the flip-flops sit behind a clock gate, so an idle block spends
its clock power only on the tree up to the gates and the few free-running
flops.

Clock tree
~~~~~~~~~~

The tree is built of ``sg13g2_buf_8`` with at most eight sinks a leaf, the
kit's fanout limit, and a buffer every 100 um. It is built without
insertion-delay balancing, so the root gates and local gates are clocked early
and their subtrees, which span the die for the lanes and norm slices, set the
mean register arrival (about 3.9 ns at the slow corner after placement). A
stock balanced tree needed about 150 always-running delay buffers to bring the
free-running registers to that arrival, which kept the idle block above its
power limit. Instead the flow puts delay cells (``sg13g2_dlygate4sd3_1``,
about 0.6 ns at the slow corner, or ``sg13g2_dlygate4sd1_1`` for a deficit
under 0.5 ns) ahead of every leaf or sink that would arrive more than 0.25 ns
early, one cell in each of two passes, and a buffer for every clock load
farther than 200 um from its tree driver. In run r09 the tree has 591 delay
cells, 443 of them behind the clock gates. The other 148 sit ahead of local
gates and free-running registers and run while the block idles, which costs
0.65 mW of the 3.36 mW idle standard-cell power at the slow corner.

Memories
--------

======================================= ====== ================= ==============================
macro                                   count  size (um)         use
======================================= ====== ================= ==============================
RM_IHPSG13_1P_512x64_c2_bm_bist         5      784.48 x 191.34   coefficients
RM_IHPSG13_2P_256x16_c2_bm_bist         LANES  419.95 x 136.97   pixel buffers
RM_IHPSG13_1P_256x16_c2_bm_bist         1      236.80 x 118.78   background means
======================================= ====== ================= ==============================

Slow-corner clock-to-output is 6.42 ns (512x64), 5.07 ns (two-port) and
5.0 ns (256x16), so every read data pin goes straight into a register at the
pin. Input hold is large (0.85 ns address and 1.05 ns data at the slow corner,
0.34 and 0.41 ns at the fast one), so every driven macro input gets hold
delay in the flow. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST pins are
tied inactive and the bit masks to all ones. All pins sit on each macro's
bottom edge in Metal2, and the macros block Metal1 to Metal4.

A pixel buffer's port A is written by the input stage and port B read by the
lane. The halves alternate, so the two ports never meet on one address. Port B
is enabled only while a group runs, in the same cycles in every lane. Its
enables are low during ``rst_n`` and whenever no group runs (while STATUS.IDLE
reads 1, for example), because an idle block must spend no read power in the
buffers. The mean macro holds set 0 at addresses 0 to 127 and set 1 at 128 to
255. A host write to the low half of a coefficient word is staged, and the
write to the high half writes the whole 64-bit word.

Clocks, resets and modes
------------------------

======= ======= ============================ =========================================
clock   port    period                       domain
======= ======= ============================ =========================================
clk     clk     8.51 ns (117.5 MHz)          everything but the AHB side
hclk    hclk    16.0 ns (62.5 MHz), async    AHB slave, write side of the crossing
======= ======= ============================ =========================================

``rst_n`` resets the core domain and ``hresetn`` the AHB domain, and each is
released through a two-stage synchronizer (``reset_sync``). The AHB side is
cleared as soon as ``hresetn`` falls. In the core, only the stream ports'
TREADY and TVALID and the crossing's ``core_ready`` flag drop as soon as
``rst_n`` falls, and every other core flip-flop enters reset at the next rising
clk edge. The flip-flops that drive the enables, writes and addresses of the
mean and coefficient macros have a synchronous clear or no reset, so a table
write that the registers took before that edge reaches its macro at the next
one, and no pin of a macro whose contents are kept changes between clk edges.

The crossing's FIFO, its pointers and its command register follow the AHB
reset alone, released on clk by a third synchronizer, so the posted writes
that they hold outlast a core reset. Once the core leaves reset, the crossing
hands those writes to the registers in order, drops a read that was waiting
(the AHB side has already ended it with ERROR), and only then raises
``core_ready`` again. Neither reset touches the other domain's flip-flops
directly: each domain learns of the other's reset through a two-stage
synchronizer and clears its side of the crossing at its own clock edges. The
lengths and the behaviour at the ports are in ``interface.rst``.

======== ======================= ======================== ======================
mode     SDC                     clocks                   case analysis
======== ======================= ======================== ======================
func     constraints/func.sdc    clk 8.51 ns, hclk 16 ns  scan_en 0, test_mode 0
shift    constraints/shift.sdc   both 40 ns (25 MHz)      scan_en 1, test_mode 1
======== ======================= ======================== ======================

Every flip-flop is a scan flip-flop, on eight chains: seven on ``clk`` and one
on ``hclk``, so no chain crosses a clock. Chains are balanced within each clock
and stitched by placement. In ``test_mode`` the reset synchronizers are
bypassed so that the tester controls both resets.

Floorplan
---------

The five coefficient macros form a column at the centre of the die, paired so
that their pin edges face three horizontal channels: C0 (pins down) and C1
(pins up) share channel A, C2 and C3 share channel B, and C4 faces channel C
below it. Each channel holds that pair's capture registers and hold buffers.
The sequencer and the broadcast root sit in channel B. The AHB slave, crossing
and registers sit above the column under the north pins, and the clock entry
below it.

The lanes sit in tiles on either side of the column, lanes 0 to 3 west and 4
to 7 east, each tile holding its pixel buffer with the buffer's pins facing the
lane logic. A band at mid-height on each side holds the input stage and the
mean macro (west, next to the pixel pins) and the compare unit and output stage
(east, next to the result pins). Residuals travel from the lanes to the compare
unit at a low rate. Macros keep orientation R0 or MX, never rotated, since
their Metal4 supply pins must cross Metal5 straps, and every macro has a halo
of at least 20 um.

Signals route on Metal1 to Metal5. The block grid uses Metal1 rails,
TopMetal1 straps with the supply pins, and Metal5 straps across every macro's
Metal4 supply pins. Metal5 runs parallel to the Metal1 rails, so over the rows
the rails are joined to TopMetal1 directly and Metal5 straps sit only over the
macros. TopMetal2 belongs to the chip. The static drop
limit is 3% per rail, the block's share of the chip's budget.

Utilization is the macros' area plus the standard-cell area of the netlist at
floorplan (scan flip-flops in, before the tree and repair) over the core area,
and the target is 53% in a rectangle near 3:2. The outline was derived in run
r03, before the RTL freeze. The macros take 1,238,800 um2 and r03's netlist at
floorplan took 676,200 um2, so a core of 2,308.8 x 1,538.5 um (3,552,000 um2)
gave 53.9%, inside a 19 um margin, for a die of 2,347.2 x 1,576.3 um. The
plan's first cut of 2,240 x 1,495 um was sized for 540,000 um2 of cells. The
outline was then fixed at freeze. The frozen RTL gives 680,250 um2 of cells at
floorplan (run r09), so the same core is at 54.0% on this basis, 1.0 point
above the 53% target and within the floorplan check's 3-point tolerance.
The three coefficient channels are 110 um tall, since
90 um channels overflowed global routing at their mouths (run r02).
