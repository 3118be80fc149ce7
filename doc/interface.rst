Interface of asd_top
====================

This page gives what is seen at the ports and registers of ``asd_top``, enough
to verify the block from. Timing budgets are in ``constraints/`` and the
design behind the ports in ``spec.rst``.

Ports
-----

================== ===== ====== ======= =============================================
port               dir   width  clock   use
================== ===== ====== ======= =============================================
clk                in    1              core clock, 117.5 MHz
hclk               in    1              AHB clock, 62.5 MHz, asynchronous to clk
rst_n              in    1              core reset, active low
hresetn            in    1              AHB reset, active low
s_axis_tdata       in    16     clk     pixel band, unsigned
s_axis_tvalid      in    1      clk
s_axis_tlast       in    1      clk     with band 127 of a line's last pixel
s_axis_tready      out   1      clk
m_axis_tdata       out   32     clk     result word
m_axis_tvalid      out   1      clk
m_axis_tlast       out   1      clk     with a line's last result
m_axis_tready      in    1      clk
hsel               in    1      hclk
haddr              in    16     hclk    byte address
htrans             in    2      hclk
hwrite             in    1      hclk
hsize              in    3      hclk    only 2 (word) is accepted
hwdata             in    32     hclk
hready             in    1      hclk
hrdata             out   32     hclk
hreadyout          out   1      hclk
hresp              out   1      hclk    1 is ERROR
scan_en            in    1              scan shift enable, also the clock gates' test enable
test_mode          in    1              bypasses the reset synchronizers
scan_in            in    8              chain inputs, 0 to 6 on clk, 7 on hclk
scan_out           out   8              chain outputs
================== ===== ====== ======= =============================================

Pixels enter on the west edge, results leave on the east edge, AHB is on the
north edge, and clocks, resets and scan are on the south edge.

Pixel stream
------------

A pixel is 128 beats, band 0 first. ``s_axis_tlast`` is set on band 127 of a
line's last pixel. Lines may hold any number of pixels. Pixel ``n`` of the
stream (counted from the first pixel after enable or realignment) goes to lane
``n mod LANES``, and results leave in pixel order.

A group starts only when all LANES pixels of a buffer half are present. So in
this revision a line whose pixel count is not a multiple of LANES leaves its
last pixels waiting for the next line's first ones. The result of a pixel that
arrived with TLAST carries TLAST.

Result word
-----------

======= ====================================================================
bits    field
======= ====================================================================
31      flag: ``R_b * THR_DEN > R_bt * THR_NUM``
30      saturation anywhere in the pixel's path: input difference, a dump, or a field of this word
29:15   ``R_b``, background residual, rounded by RES_SHIFT and saturated to 15 bits
14:0    ``R_bt``, combined residual, rounded and saturated alike
======= ====================================================================

``m_axis_tlast`` is the pixel's TLAST. A filler result (see below) is the word
``0x00000001`` with TLAST set. No real pixel gives ``R_b = 0`` with
``R_bt = 1``, since ``R_bt <= R_b``.

Registers
---------

Only word accesses (``hsize`` = 2) are supported. Any other size, and any
address outside the table, ends with a two-cycle ERROR response and has no
effect. Reserved bits read 0 and ignore writes.

========== =========== ====== ==========================================================
address    name        access fields
========== =========== ====== ==========================================================
0x0000     CTRL        RW     [0] ENABLE
0x0004     STATUS      R/W1C  [0] IDLE (read only), [4] ACCESS_DROPPED, [5] FRAMING_ERROR
0x0008     SHIFT       RW*    [4:0] DUMP_SHIFT, [13:8] RES_SHIFT
0x000C     THRESHOLD   RW*    [15:0] THR_NUM, [31:16] THR_DEN
0x0010     MEAN_BANK   RW*    [0] mean set used by the input stage
0x0014     DROPPED     RO     pixels dropped from a partly filled half on disable
0x0018     GROUPS      RO     groups started
0x001C     RESULTS     RO     result words sent, fillers included
0x0020     CONFIG      RO     [3:0] LANES
0x1000     MEAN        RW*    256 words: [15:0] mean of band ``b`` of set ``s`` at 0x1000 + 4(128s + b)
0x8000     COEF        RW*    2,560 words of 64 bits: low half at 0x8000 + 8w, high half at + 4
========== =========== ====== ==========================================================

All registers reset to 0 with ``rst_n``. A RES_SHIFT above 47 gives fields
of 0, since a residual has at most 46 bits. The counters wrap at ``2^32`` and are
cleared only by ``rst_n``.

Writes to read-only registers and fields complete with OKAY and have no
effect. RW* marks configuration: a write is accepted only while the block is idle.
At any other time the write is dropped and sets STATUS.ACCESS_DROPPED. A read
of MEAN or COEF while the block is not idle returns 0 and sets ACCESS_DROPPED
too. Configuration registers read back at any time. After clearing ENABLE,
software waits until STATUS.IDLE reads 1. A configuration write sent earlier
may be dropped.

A write to a COEF low half only stages its data. A write to a high half writes
the whole 64-bit word ``w``: the high half from this write and the low half
from the staging register, which holds the last low half accepted, whatever
its address. A dropped low-half write leaves the staging register unchanged,
and ``rst_n`` clears it. So writing the low half first and then the high half stores both;
writing the high half first stores it with the older staged low half, and the
new low half waits for the next high-half write. A read of either half reads
the memory, not the staging register.

Idle
~~~~

STATUS.IDLE is 1 when all of these hold: CTRL.ENABLE is 0, the input stage has
stopped with no partly filled half, no buffer half is full, no group is
running, no residual copy or result is waiting, no filler is pending and the output
stage is empty. Every pixel accepted before a disable finishes with the
coefficients and settings it started with.

Enable and disable
~~~~~~~~~~~~~~~~~~

When CTRL.ENABLE is set, the input stage starts at the next line boundary: at
once if the last beat it saw carried TLAST, otherwise after dropping beats up
to and including the next TLAST. After ``rst_n`` it has seen no TLAST, so the
stream's first line after a core reset is always dropped.

When CTRL.ENABLE is cleared, the input stage stops at once if it stands at a
line boundary. Otherwise it keeps taking the line's pixels normally up to and
including its TLAST and stops there. Pixels of a partly filled half are then
dropped and counted in DROPPED, and because the line's TLAST went with them,
one filler result is sent after the results of every earlier pixel, so that
every result line that was started ends with TLAST. The filler is sent
whenever pixels are dropped, even when all of them belong to one line, which
then consists of the filler alone. A framing-error slot among the dropped
pixels counts as a dropped pixel and gets no filler of its own. Full halves
still run.

While stopped, the input stage accepts and drops beats (``s_axis_tready`` is
1), keeping track of line boundaries.

Framing errors
~~~~~~~~~~~~~~

A TLAST on any band but 127 of a line that the input stage takes sets
STATUS.FRAMING_ERROR. Lines that are dropped (while stopped, or while
realigning after ``rst_n``) never set it. The incomplete pixel
keeps its lane slot, its result is a filler word with TLAST, and the next beat
is band 0 of a new line.

Requests that meet
------------------

================================= ===============================================================
requests                          outcome
================================= ===============================================================
AHB write and datapath on a       write dropped with ACCESS_DROPPED unless idle; the datapath
configuration register or memory  always keeps its settings for the whole group
AHB read of a memory while busy   returns 0, ACCESS_DROPPED set
read after posted writes          the read returns after every earlier write has taken effect,
                                  in issue order
two ports of a pixel buffer       never on one address: the halves alternate, a half is written
                                  only after the group that reads it has released it
CTRL write while running          taken at once; disable acts at the next line boundary, and an
                                  enable before that boundary cancels it
W1C of a sticky bit and its       the bit stays set (the new event wins)
setting event in one cycle
TREADY low on results             results wait in the result registers and the norm slices' residual copies; a
                                  group starts only when every result register is free
================================= ===============================================================

AHB transfers
-------------

Writes are posted: a write to a valid address completes with zero wait states
while the command FIFO (four entries) has room, otherwise with wait states
until it has. A read waits for every earlier write and then for its data. On an idle
block a register read takes at most 8 wait states, a MEAN read 9 and a COEF
read 12.

Resets
------

Both clocks must run during either reset.

======== ========================== ============================================================
reset    minimum length             effect
======== ========================== ============================================================
rst_n    8 hclk periods (128 ns)    core domain cleared: registers, counters, input stage,
                                    groups, results. Stream ports hold TREADY and TVALID low.
                                    The AHB side sees the core in reset within three hclk
                                    cycles: from then on a waiting read and every new transfer
                                    end with ERROR. Writes that ended with OKAY and are still
                                    in the crossing take effect after the reset. Memory
                                    contents are kept.
hresetn  8 hclk periods (128 ns)    AHB domain cleared, HREADYOUT high and HRESP OKAY during
                                    reset. At the next clk edge the crossing drops the
                                    commands that the registers have not taken. A read already
                                    taken finishes, and its return is dropped. The datapath,
                                    the registers and the streams keep running.
both     8 hclk periods (128 ns)    both of the above
======== ========================== ============================================================

Each reset is released through a two-stage synchronizer, so its domain leaves
reset on the second rising edge of its clock after the pin rises. When
``rst_n`` falls, TREADY, TVALID and the AHB side's view of the core drop at
once, and the rest of the core enters reset at the next rising clk edge. So a
MEAN or COEF write that the registers took before that edge still completes,
and the memories' enable, write and address pins change only at clk edges.

The AHB master must keep HTRANS at IDLE until its domain leaves reset, as the
system reset controller does for every AHB slave. The first AHB transfer after
``hresetn`` is accepted once the crossing is ready again, at most eight hclk
cycles after the pin rises. Until then, and whenever the core is in reset,
transfers end with ERROR. After ``rst_n`` falls, OKAY can still be given up to
the third hclk edge, and a read waiting for its data ends with ERROR by the
fifth.

Every write that ends with OKAY takes effect, unless ``hresetn`` falls before
the core has taken it. One that the core took before
``rst_n`` fell behaves as any write followed by the reset: a table word keeps
it, while a register or the COEF staging register is then cleared. One that
the core had not taken waits in the crossing, and the core takes it, in issue
order, as soon as it leaves reset and before the AHB port accepts new
transfers. After ``rst_n`` rises, the AHB port accepts transfers again within
twelve hclk cycles, and ``s_axis_tready`` rises within eight clk cycles.

After ``rst_n`` the input stage cannot know where the stream stands, so it
accepts and drops beats up to and including the next TLAST, and can start from
the next line on, once CTRL.ENABLE is set. The output stage holds TVALID low
until the first result.

With ``test_mode`` high the synchronizers are bypassed, and each domain enters
and leaves reset with its pin, at the same minimum lengths. Before
``test_mode`` falls, each clock must have had two rising edges since its reset
pin last rose. Otherwise the domain goes back into reset for up to two cycles.
