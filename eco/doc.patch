--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -2,8 +2,9 @@
 ====================
 
 This page gives what is seen at the ports and registers of ``asd_top``, enough
-to verify the block from. Timing budgets are in ``constraints/`` and the
-design behind the ports in ``spec.rst``.
+to verify the block from. It describes the revision with partial groups, in
+which a line's last pixels start their group at TLAST. Timing budgets are in
+``constraints/`` and the design behind the ports in ``spec.rst``.
 
 Ports
 -----
@@ -46,14 +47,23 @@
 ------------
 
 A pixel is 128 beats, band 0 first. ``s_axis_tlast`` is set on band 127 of a
-line's last pixel. Lines may hold any number of pixels. Pixel ``n`` of the
-stream (counted from the first pixel after enable or realignment) goes to lane
-``n mod LANES``, and results leave in pixel order.
-
-A group starts only when all LANES pixels of a buffer half are present. So in
-this revision a line whose pixel count is not a multiple of LANES leaves its
-last pixels waiting for the next line's first ones. The result of a pixel that
-arrived with TLAST carries TLAST.
+line's last pixel. Lines may hold any number of pixels. Pixel ``m`` of a line,
+counted from 0, goes to lane ``m mod LANES``, and results leave in pixel order.
+
+A buffer half is closed by the pixel in lane LANES-1 or by a beat with TLAST,
+whichever comes first, and its group then starts exactly as that of a full
+half would. The next pixel goes to lane 0 of the other half. So a line whose
+pixel count is not a multiple of LANES ends in a partial group, which runs at
+once and does not wait for the next line's pixels. The lanes after the line's
+last pixel are empty and give no result word. The result of a pixel that
+arrived with TLAST carries TLAST, so the last result of every line carries
+TLAST and the next result belongs to the next line.
+
+For example, with eight lanes, lines of 1, 7, 8 and 9 pixels sent back to back
+run as five groups: one pixel in lane 0, seven in lanes 0 to 6, a full group,
+then eight pixels and a group of one. The stream gives 25 result words, with
+TLAST on words 1, 8, 16 and 25, and GROUPS counts 5. A partial group takes as
+long as a full one, and the effect on throughput is derived in ``spec.rst``.
 
 Result word
 -----------
@@ -86,8 +96,8 @@
 0x0008     SHIFT       RW*    [4:0] DUMP_SHIFT, [13:8] RES_SHIFT
 0x000C     THRESHOLD   RW*    [15:0] THR_NUM, [31:16] THR_DEN
 0x0010     MEAN_BANK   RW*    [0] mean set used by the input stage
-0x0014     DROPPED     RO     pixels dropped from a partly filled half on disable
-0x0018     GROUPS      RO     groups started
+0x0014     DROPPED     RO     pixels dropped on disable, always 0 (see Enable and disable)
+0x0018     GROUPS      RO     groups started, partial groups included
 0x001C     RESULTS     RO     result words sent, fillers included
 0x0020     CONFIG      RO     [3:0] LANES
 0x1000     MEAN        RW*    256 words: [15:0] mean of band ``b`` of set ``s`` at 0x1000 + 4(128s + b)
@@ -119,7 +129,7 @@
 ~~~~
 
 STATUS.IDLE is 1 when all of these hold: CTRL.ENABLE is 0, the input stage has
-stopped with no partly filled half, no buffer half is full, no group is
+stopped at a line boundary, no buffer half is full, no group is
 running, no residual copy or result is waiting, no filler is pending and the output
 stage is empty. Every pixel accepted before a disable finishes with the
 coefficients and settings it started with.
@@ -134,14 +144,11 @@
 
 When CTRL.ENABLE is cleared, the input stage stops at once if it stands at a
 line boundary. Otherwise it keeps taking the line's pixels normally up to and
-including its TLAST and stops there. Pixels of a partly filled half are then
-dropped and counted in DROPPED, and because the line's TLAST went with them,
-one filler result is sent after the results of every earlier pixel, so that
-every result line that was started ends with TLAST. The filler is sent
-whenever pixels are dropped, even when all of them belong to one line, which
-then consists of the filler alone. A framing-error slot among the dropped
-pixels counts as a dropped pixel and gets no filler of its own. Full halves
-still run.
+including its TLAST and stops there. Every pixel taken gets its result, the
+line's last one with TLAST. No pixel is ever dropped on disable, because the
+TLAST that ends a line has already closed its half, so the lane counter is 0
+at every line boundary. DROPPED therefore always reads 0, and no filler result
+is sent on disable.
 
 While stopped, the input stage accepts and drops beats (``s_axis_tready`` is
 1), keeping track of line boundaries.
@@ -153,7 +160,9 @@
 STATUS.FRAMING_ERROR. Lines that are dropped (while stopped, or while
 realigning after ``rst_n``) never set it. The incomplete pixel
 keeps its lane slot, its result is a filler word with TLAST, and the next beat
-is band 0 of a new line.
+is band 0 of a new line. Its TLAST closes the half like any other, so the
+lanes after the slot are empty and the next line starts in lane 0. A filler
+word is sent only for such a slot.
 
 Requests that meet
 ------------------
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -95,6 +95,25 @@
 94,000 (1,024 pixels a line at 90 lines/s needs 92,160). The workload measures
 this interval as ``group_cycles``.
 
+A partial group takes the same 9,792 cycles as a full one, so a line of ``n``
+pixels takes ``ceil(n/8)`` group times when lines follow back to back. Short
+lines of ``8k + 1`` pixels lose most, since their last group holds one pixel.
+A line of 9 pixels takes two groups (19,584 cycles), about 54,000 pixels/s
+when every line is that long. The line rate
+still holds for every line of up to 1,024 pixels, which takes at most 128
+groups (1,253,376 cycles, 10.67 ms), so the worst case is 93.75 lines/s
+against the required 90.
+
+=========== ====== ========== ======= =========
+line length groups cycles     lines/s pixels/s
+=========== ====== ========== ======= =========
+1           1      9,792      12,000  12,000
+8           1      9,792      12,000  96,000
+9           2      19,584     6,000   54,000
+1,017       128    1,253,376  93.75   95,300
+1,024       128    1,253,376  93.75   96,000
+=========== ====== ========== ======= =========
+
 Lane count
 ~~~~~~~~~~
 
@@ -134,9 +153,12 @@
 
 The input stage takes one beat a cycle. Beat ``b`` of a pixel is band ``b``.
 It reads the band's mean, subtracts it, saturates the difference and writes it
-to the current lane's pixel buffer at ``{half, band}``. Pixel ``n`` of the
-stream goes to lane ``n mod LANES``. When the last lane's pixel is complete the
-half is full and the input stage moves to the other half.
+to the current lane's pixel buffer at ``{half, band}``. Pixel ``m`` of a line
+goes to lane ``m mod LANES``. When the last lane's pixel is complete, or a beat
+carries TLAST, the half is closed. It counts as full once its last write has
+left the pipeline, and the input stage moves on to lane 0 of the other half.
+So a line's last pixels form a partial group that runs without waiting for
+the next line.
 
 The sequencer starts a group when the half it runs next is full and every
 lane's result register is free. The group then runs its 9,792 cycles without a
@@ -159,7 +181,8 @@
 register is free, the two 15-bit fields move into it with the pixel's TLAST,
 saturation and filler bits. So a group may start while the previous group's
 residuals are still in the pipeline, and under long backpressure at most two
-groups' results wait: one in the result registers and one in the copies. None
+groups' results wait, one in the result registers and one in the copies,
+besides up to two results of a partial group in the output stage. None
 is overwritten, because a group starts only when every result register is
 free. An assertion in ``asd_norm`` checks that the queue never overflows and
 that no copy is taken while the previous one is still waiting.
@@ -168,6 +191,15 @@
 forms the result word and passes it to the output stage. It has a whole group
 time, about 9,800 cycles, to deliver LANES results.
 
+The empty lanes of a partial group run the whole group on whatever their
+buffers hold, because lanes and coefficient stream run in lockstep. A group's
+lanes are filled from lane 0 up, so the lane whose result carries TLAST is the
+last valid one. After handing over such a result from any lane but LANES-1,
+the compare unit takes the result of each following lane in one cycle, sends
+nothing for it and frees its register, and it stops skipping after lane
+LANES-1. A framing-error slot carries TLAST too, so the lanes after its filler
+word are skipped the same way.
+
 Lockstep schedule and the sequencer loop
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
