--- a/model/asd_model.py
+++ b/model/asd_model.py
@@ -317,7 +317,9 @@
 def run_stream(beats, means, words, settings, lanes=LANES, end="idle"):
     """Expected results of a stream that starts at a line boundary with the block enabled.
 
-    With end="disable" ENABLE is cleared right after the last beat, which must carry TLAST.
+    A group closes when its last lane is filled or when a slot carries TLAST, so every line starts at
+    lane 0 and the lanes after a line's last slot stay empty. With end="disable" ENABLE is cleared
+    right after the last beat, which must carry TLAST, so nothing is left to drop.
     """
     assert end in ("idle", "disable")
     assert len(means) == 2 * BANDS
@@ -325,21 +327,22 @@
     slots = split_slots(beats, means, settings.mean_bank)
     outcome = Outcome([])
     outcome.framing_errors = sum(slot.filler for slot in slots)
-    complete = len(slots) - len(slots) % lanes
-    for slot in slots[:complete]:
-        if slot.filler:
-            outcome.results.append(filler_result())
-        else:
-            outcome.results.append(pixel_result(slot.differences, slot.input_clipped, stream, settings, slot.last))
-    outcome.groups = complete // lanes
-    waiting = len(slots) - complete
+    group = []
+    for slot in slots:
+        group.append(slot)
+        if len(group) < lanes and not slot.last:
+            continue
+        for member in group:
+            if member.filler:
+                outcome.results.append(filler_result())
+            else:
+                outcome.results.append(pixel_result(member.differences, member.input_clipped, stream, settings,
+                                                    member.last))
+        outcome.groups += 1
+        group = []
     if end == "disable":
         assert not beats or beats[-1][1], "a disabled stream stops at a line boundary"
-        outcome.dropped = waiting
-        if waiting:
-            outcome.results.append(filler_result())
-    else:
-        outcome.waiting = waiting
+    outcome.waiting = len(group)
     return outcome
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -453,7 +453,8 @@
     assert clip.settings.res_shift % 2 != cases["workload"].settings.res_shift % 2, "clip: RES_SHIFT parity"
 
     if lanes == model.LANES:
-        assert len(cases["short"].outcome.results) == 9 and cases["short"].outcome.dropped == 3
+        assert len(cases["short"].outcome.results) == 11 and cases["short"].outcome.groups == 2
+        assert cases["short"].outcome.results[-1].last and cases["short"].outcome.dropped == 0
         assert [result.filler for result in cases["framing"].outcome.results].count(True) == 1
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -174,7 +174,7 @@
     assert outcome.words() == [(0, False)] * 3 + [(0xA0CBBDC6, False)] + [(0, False)] * 3 + [(0, True)]
 
 
-def test_framing_and_disable_fillers():
+def test_framing_and_partial_groups():
     words = [0] * model.WORDS
     means = [0] * (2 * BANDS)
     beats = []
@@ -183,8 +183,18 @@
         beats += [(pixel, int(last and band == bands - 1)) for band in range(bands)]
     outcome = model.run_stream(beats, means, words, model.Settings(0, 0, 0, 0), lanes=4, end="disable")
     filler = (model.FILLER_WORD, True)
-    assert outcome.words() == [(0, False), (0, False), (0, True), filler] + [(0, False)] * 4 + [filler]
-    assert (outcome.dropped, outcome.framing_errors, outcome.groups) == (1, 1, 2)
+    assert outcome.words() == [(0, False), (0, False), (0, True), filler] + [(0, False)] * 4 + [(0, True)]
+    assert (outcome.dropped, outcome.framing_errors, outcome.groups, outcome.waiting) == (0, 1, 4, 0)
 
+    # Without its TLAST the last pixel waits for the next line
+    beats[-1] = (8, 0)
     outcome = model.run_stream(beats, means, words, model.Settings(0, 0, 0, 0), lanes=4)
-    assert len(outcome.results) == 8 and outcome.waiting == 1 and outcome.dropped == 0
+    assert len(outcome.results) == 8 and outcome.groups == 3 and outcome.waiting == 1
+
+
+def test_line_of_one_pixel():
+    words = [0] * model.WORDS
+    means = [0] * (2 * BANDS)
+    beats = [(1, int(band == BANDS - 1)) for band in range(BANDS)] * 3
+    outcome = model.run_stream(beats, means, words, model.Settings(0, 0, 0, 0))
+    assert outcome.words() == [(0, True)] * 3 and outcome.groups == 3
