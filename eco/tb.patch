--- a/tb/README.rst
+++ b/tb/README.rst
@@ -55,9 +55,10 @@
                                              GROUPS 0 at the first access and again later, every reset value
                                              after each; then case short, and ``rst_n`` alone and both
                                              resets with every register set
-``+test=disable``                            case short (filler with TLAST, DROPPED = 3), disable in
-                                             mid-line while IDLE is polled, then case clip with its own
-                                             settings
+``+test=disable``                            case short, disabled right after its partial line (11 results,
+                                             TLAST on the last, DROPPED = 0); disable inside the partial
+                                             group of an 11-pixel line while IDLE is polled; then case clip
+                                             with its own settings after a line of one pixel
 ``+test=config_busy``                        every configuration register, MEAN and both COEF halves written
                                              while running and after disable while still busy: dropped,
                                              ACCESS_DROPPED and its W1C; MEAN and COEF read 0 while busy
@@ -66,12 +67,23 @@
 ``+test=coef_halves``                        COEF staging in both orders, MEAN read-back, reserved bits,
                                              read-only registers, ERROR on hsize 0, 1, 3 and unmapped
                                              addresses, transfers to another slave
-``+test=framing``                            case framing twice, the broken slot once in each buffer half;
-                                             FRAMING_ERROR sticky and its W1C
-``+test=partial``                            case partial with random TREADY; after the first line only its
-                                             complete group may run
+``+test=framing``                            case framing twice, the broken slot once in each buffer half,
+                                             the lanes after it empty; FRAMING_ERROR sticky and its W1C
+``+test=partial``                            case partial with random TREADY; the first line's last group is
+                                             partial and runs without waiting for the next line; then lines
+                                             of 1, 7, 8 and 9 pixels back to back while m_axis_tready stays
+                                             low for 11,016 cycles from the first waiting result, the last
+                                             group of one pixel delivered before the disable
 ============================================ ===============================================================
 
+One more run, ``+test=eco_lines``, sends lines of 1,020, 1,023 and 1 pixel cut
+from the workload's pixels and checks each line's results (TLAST on the last,
+none for the empty lanes) and GROUPS before the next line is sent. It runs 2.5
+million clk cycles, longer than the sign-off command allows for all runs
+together, so it is left out of the list in ``design.json`` and only
+``make -f eco/eco.mk eco-bench`` runs it. Its watchdog is 30 ms instead of
+1.2 ms.
+
 Reset values
 ------------
 
@@ -95,7 +107,7 @@
 SHIFT           0x3F1F                                           0
 THRESHOLD       0xFFFFFFFF                                       0
 MEAN_BANK       1                                                0
-DROPPED         3                                                0
+DROPPED         0, since case short drops no pixel               0
 GROUPS          1                                                0
 RESULTS         9                                                0
 COEF staging    random nonzero low half                          low half 0 after a
--- a/tb/asd_tb.sv
+++ b/tb/asd_tb.sv
@@ -57,8 +57,8 @@
   localparam int COEF_WORDS = 2560;
   localparam int COEF_USED = 2448;
   localparam int MEAN_WORDS = 256;
-  localparam int BEATS_MAX = 32768;
-  localparam int RESULTS_MAX = 1024;
+  localparam int BEATS_MAX = 262144;
+  localparam int RESULTS_MAX = 4096;
   localparam int AHB_LOG = 16384;
   localparam int AHB_WAIT_LIMIT = 64;
   localparam real HCLK_PERIOD_NS = 16.0;
@@ -895,9 +895,31 @@
     expect_result({last, case_result[pixel][31:0]});
   endtask
 
+  // A line of the case's pixels from the given one on, wrapping round, each checked against its case result
+  task automatic queue_case_line(int first, int length);
+    for (int index = 0; index < length; index++) begin
+      queue_case_pixel((first + index) % case_results, index == length - 1);
+      expect_case_pixel((first + index) % case_results, index == length - 1);
+    end
+    groups_expected += (length + lanes - 1) / lanes;
+  endtask
+
+  // A line's last pixel closes its group, so a group starts at every LANES-th pixel of a line
+  function automatic int case_groups(int first, int count);
+    int position;
+    int groups;
+    position = 0;
+    groups = 0;
+    for (int index = 0; index < first + count; index++) begin
+      if (index >= first && position % lanes == 0) groups++;
+      position = case_result[index][32] ? 0 : position + 1;
+    end
+    return groups;
+  endfunction
+
   task automatic expect_case_results(int first, int count);
     for (int index = first; index < first + count; index++) expect_result(case_result[index]);
-    groups_expected += count / lanes;
+    groups_expected += case_groups(first, count);
   endtask
 
   function automatic int case_line_end(int lines);
@@ -1473,8 +1495,9 @@
     logic [31:0] high;
     logic [31:0] value;
     string       when;
-    if (dropped_expected == 0 || groups_expected == 0 || result_count == result_base)
-      fail("bench: counters must be above 0 before the reset");
+    // Case short ends its line with a partial group here, so DROPPED stays 0
+    if (groups_expected == 0 || result_count == result_base)
+      fail("bench: GROUPS and RESULTS must be above 0 before the reset");
     check_counters();
 
     // Configuration and staging register while idle
@@ -1495,6 +1518,9 @@
     band = random_range(0, BANDS - 2);
     for (int beat = 0; beat <= band; beat++) queue_beat(beat == band, 16'(random_word()));
     wait_beats(beat_total, 4 * BANDS);
+
+    // The TLAST starts a partial group at once
+    groups_expected++;
     for (int beat = 0; beat < (lanes - 2) * BANDS; beat++) queue_beat(1'b0, 16'(random_word()));
     check_status(STATUS_ACCESS_DROPPED | STATUS_FRAMING_ERROR, '1);
     check_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
@@ -1624,8 +1650,9 @@
 
   task automatic test_disable();
     longint      deadline;
-    int          line;
     logic [31:0] status;
+
+    // Disable right after a partial line: all its results leave and nothing is dropped
     setup_case("short");
     prime_and_enable();
     expect_case_results(0, case_results);
@@ -1637,14 +1664,12 @@
     wait_idle(2 * GROUP_CYCLES);
     check_counters();
 
-    // Disable in mid-line while the rest of the line comes in slowly
+    // Disable inside the partial group of an 11-pixel line while the rest of the line comes in slowly
     setup_case("workload");
     set_enable(1'b1);
-    line = case_line_end(1);
-    expect_case_results(0, case_results_through_line(1));
     beat_gap = 3;
-    queue_case_beats(0, line);
-    wait_beats(beat_total - line + 3 * BANDS + 40, 8 * line);
+    queue_case_line(0, 11);
+    wait_beats(beat_total - 2 * BANDS + 40, 8 * 11 * BANDS);
     set_enable(1'b0);
     write_reg(ADDR_SHIFT, ~case_config[0]);
     check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED | STATUS_IDLE);
@@ -1660,10 +1685,11 @@
     beat_gap = 0;
     check_counters();
 
-    // Reload other settings and enable: the next acquisition uses them
+    // Reload other settings and enable: the next acquisition uses them and starts with a line of one pixel
     setup_case("clip");
     prime_and_enable();
-    run_case(4 * GROUP_CYCLES);
+    queue_case_line(0, 1);
+    run_case(5 * GROUP_CYCLES);
   endtask
 
   task automatic test_config_busy();
@@ -1764,7 +1790,7 @@
       check_status(32'h0, STATUS_FRAMING_ERROR);
 
       // One group of other pixels moves the broken slot into the other buffer half
-      if (pass == 0) begin
+      if (pass == 0 && case_groups(0, case_results) % 2 == 0) begin
         read_case("workload");
         if (case_config[0] != shadow_config[0] || case_config[1] != shadow_config[1] ||
             case_config[2] != shadow_config[2])
@@ -1825,26 +1851,49 @@
   endtask
 
   task automatic test_partial();
-    int line;
-    int waiting;
+    int     line;
+    int     results;
+    int     lengths [4];
+    int     first;
+    longint deadline;
     setup_case("partial");
     prime_and_enable();
     ready_mode = READY_RANDOM;
     ready_percent = 50;
 
-    // After line 1 the group of its last pixels must wait for the next line
+    // Line 1 ends in a partial group, which runs without waiting for the next line
     line = case_line_end(1);
-    waiting = ((line / BANDS) / lanes) * lanes;
+    results = case_results_through_line(1);
     queue_case_beats(0, line);
-    expect_case_results(0, waiting);
+    expect_case_results(0, results);
     wait_results(expect_total, 3 * GROUP_CYCLES);
     repeat (GROUP_CYCLES / 3) @(posedge clk);
-    check_reg(ADDR_GROUPS, 32'(waiting / lanes));
+    check_reg(ADDR_GROUPS, 32'(groups_expected));
     queue_case_beats(line, case_beats - line);
-    expect_case_results(waiting, case_results - waiting);
+    expect_case_results(results, case_results - results);
     wait_beats(beat_total, 4 * GROUP_CYCLES);
+
+    // Short lines right behind, with the first waiting result held off for longer than a group
+    lengths = '{1, 7, 8, 9};
+    first = 0;
+    ready_mode = READY_LOW;
+    foreach (lengths[index]) begin
+      queue_case_line(first, lengths[index]);
+      first += lengths[index];
+    end
+    deadline = clk_cycle + 2 * GROUP_CYCLES;
+    while (m_axis_tvalid !== 1'b1) begin
+      @(negedge clk);
+      if (clk_cycle > deadline) fail("bench: no result came to be held off");
+    end
+    repeat (GROUP_CYCLES + GROUP_CYCLES / 8) @(posedge clk);
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+
+    // The last line ends in a group of one pixel, which must run before the disable
+    wait_beats(beat_total, 8 * GROUP_CYCLES);
+    wait_results(expect_total, 8 * GROUP_CYCLES);
     set_enable(1'b0);
-    wait_results(expect_total, 6 * GROUP_CYCLES);
     wait_idle(1000);
     check_counters();
   endtask
@@ -1996,6 +2045,32 @@
     ahb_sync();
   endtask
 
+  // Every line's results, its TLAST last, must leave before the next line's first beat is sent
+  task automatic test_eco_lines();
+    int lengths [3];
+    int first;
+    lengths = '{1020, 1023, 1};
+    first = 0;
+    quiet = 1'b1;
+    setup_case("workload");
+    prime_and_enable();
+    ready_mode = READY_RANDOM;
+    ready_percent = 90;
+    foreach (lengths[line]) begin
+      queue_case_line(first, lengths[line]);
+      first += lengths[line];
+      wait_beats(beat_total, (lengths[line] / lanes + 2) * GROUP_CYCLES);
+      wait_results(expect_total, 2 * GROUP_CYCLES);
+      check_reg(ADDR_GROUPS, 32'(groups_expected));
+      $display("line of %0d pixels: %0d results, last one at clk cycle %0d", lengths[line], lengths[line],
+               result_cycle[expect_total - 1]);
+    end
+    set_enable(1'b0);
+    wait_idle(1000);
+    check_counters();
+    check_status(STATUS_IDLE, '1);
+  endtask
+
   // Main
 
   initial begin : main
@@ -2015,7 +2090,7 @@
 
     fork
       begin
-        #(1_200_000.0);
+        #(test_name == "eco_lines" ? 30_000_000.0 : 1_200_000.0);
         fail("watchdog: run did not finish");
       end
     join_none
@@ -2033,6 +2108,7 @@
     else if (test_name == "coef_halves") test_coef_halves();
     else if (test_name == "framing") test_framing();
     else if (test_name == "partial") test_partial();
+    else if (test_name == "eco_lines") test_eco_lines();
     else fail($sformatf("unknown test %s", test_name));
 
     // Nothing more may arrive
