# ==============================================================================
# peak_votes_model.patch  Model and cases: a peak needs two votes
# ==============================================================================

--- a/model/zvt_model.py
+++ b/model/zvt_model.py
@@ -25,6 +25,7 @@
 TIME_MAX          = 16383
 BIN_WIDTH         = 16
 COUNT_MAX         = 65535
+PEAK_VOTES        = 2
 FLAG_COUNT_MAX    = 63
 
 # Stimulus opcodes
@@ -385,7 +386,12 @@
     # Highest count, ties to the lower bin
     if not histogram:
         return None
-    return min(histogram, key=lambda bin_number: (-histogram[bin_number], bin_number))
+    strongest = min(histogram, key=lambda bin_number: (-histogram[bin_number], bin_number))
+
+    # A strongest bin of one vote is no peak
+    if histogram[strongest] < PEAK_VOTES:
+        return None
+    return strongest
 
 
 def decision_word(bin_a, bin_c, truncated, order_error, discarded, cluster_drops,
@@ -699,6 +705,26 @@
     # Peak ties go to the lower bin
     expect("peak tie", peak({700: 2, 300: 2, 900: 1}), 300)
 
+    # Peaks need two votes, with the strongest bin chosen as before
+    expect("peak none", peak({}), None)
+    expect("peak one vote", peak({300: 1}), None)
+    expect("peak two single votes", peak({700: 1, 300: 1}), None)
+    expect("peak single vote below", peak({300: 1, 700: 2}), 700)
+    expect("peak two pairs", peak({700: 2, 300: 2}), 300)
+    expect("peak pair below", peak({300: 2, 700: 1}), 300)
+    expect("peak saturated", peak({1023: COUNT_MAX, 0: 2}), 1023)
+
+    # The walk order frame has one segment, which votes bin 62 of side A
+    # and makes no peak. A copy of it 100 pads over gives the bin a second
+    # vote.
+    result = process_frame(frame_of(default, words), 0, False, 0)
+    expect("one vote decision", field_of(result.decision, 0, 24), 0b11 << 22)
+    shifted = [word + (100 << 14) for word in words]
+    doubled = [word for pair in zip(words, shifted) for word in pair]
+    result = process_frame(frame_of(default, doubled), 0, False, 0)
+    expect("two vote segments", [segment.fit.bin for segment in result.segments], [62, 62])
+    expect("two vote decision", field_of(result.decision, 0, 24), 0b10 << 22)
+
     print(f"selftest: {passed} passed, {failed} failed")
     return failed == 0
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -921,6 +921,32 @@
     return hits
 
 
+def vote_units(config, side, bins, pad=40):
+    # One three-row track a vote, the first listed lowest, so that it votes first
+    hits = []
+    for number, bin_number in enumerate(bins):
+        top = 4 + 4 * number
+        hits.extend(track(config, side, [top, top - 1, top - 2], pad, bin_number * 16 + 5, 1))
+    return hits
+
+
+# Votes of sides A and C in voting order, and the peaks that they give
+PEAK_FRAMES = (
+    ("peak a one",        [300],                [500, 500, 500],      None, 500),
+    ("peak c one",        [700, 700],           [200],                700,  None),
+    ("peak both one",     [300],                [700],                None, None),
+    ("peak singles",      [700, 300],           [100, 900],           None, None),
+    ("peak two pairs",    [700, 300, 700, 300], [200, 600, 600, 200], 300,  200),
+    ("peak pairs first",  [250, 250, 650, 650], [820, 120, 120, 820], 250,  120),
+    ("peak single below", [700, 700, 300],      [100, 800, 800],      700,  800),
+    ("peak single above", [300, 700, 300],      [900, 600, 600],      300,  600),
+    ("peak a one at 400", [400],                [500, 500],           None, 500),
+    ("peak one at 400",   [400],                [500],                None, None),
+    ("peak two at 400",   [400, 400],           [500, 500],           400,  500),
+    ("peak one after",    [400],                [],                   None, None),
+)
+
+
 def case_odd_even():
     case = Case("odd_even", 110)
     rng = case.rng
@@ -931,12 +957,13 @@
 
     # Same histogram word in consecutive frames. Five votes go to bin 250, then
     # one to bin 250 and two to bin 600, so the second frame's peak is 600.
+    # Side C's two votes in bin 100 make its peak, so side A's shows in time.
     hits = flat_units(DEFAULT, 0, 250 * 16 + 5, 5, 150)
-    hits += flat_units(DEFAULT, 1, 100 * 16 + 2, 1, 150)
+    hits += flat_units(DEFAULT, 1, 100 * 16 + 2, 2, 150)
     case.frame(arrange(hits), note="votes 250")
     hits = flat_units(DEFAULT, 0, 250 * 16 + 9, 1, 150)
     hits += flat_units(DEFAULT, 0, 600 * 16 + 3, 2, 100)
-    hits += flat_units(DEFAULT, 1, 100 * 16 + 7, 1, 150)
+    hits += flat_units(DEFAULT, 1, 100 * 16 + 7, 2, 150)
     case.frame(arrange(hits), note="votes 600")
 
     # One-sided and vote-less frames
@@ -948,11 +975,19 @@
     case.frame(arrange(hits), note="pairs only")
     case.frame([], note="empty")
     case.frame(arrange(flat_units(DEFAULT, 1, 250 * 16, 3, 150)), note="c 250")
+
+    # Peaks of one vote and of two, back to back. The first frame adds a
+    # segment that casts no vote.
+    for note, bins_a, bins_c, _, _ in PEAK_FRAMES:
+        hits = vote_units(DEFAULT, 0, bins_a) + vote_units(DEFAULT, 1, bins_c)
+        if note == "peak a one":
+            hits += track(DEFAULT, 0, [100, 99, 98], 120, -40, 2)
+        case.frame(arrange(hits), note=note)
     case.finish()
 
     require(decision_field(case.result("votes 250"), 0, 11) == 350, case, "peak 250")
     votes = [segment.fit.bin for segment in case.result("votes 600").segments]
-    require(sorted(votes) == [100, 250, 600, 600], case, f"votes {votes}")
+    require(sorted(votes) == [100, 100, 250, 600, 600], case, f"votes {votes}")
     require(decision_field(case.result("votes 600"), 0, 11) == 700, case, "peak 600")
     require(decision_field(case.result("a only"), 22, 2) == 0b10, case, "side A peak only")
     require(decision_field(case.result("c only"), 22, 2) == 0b01, case, "side C peak only")
@@ -960,6 +995,17 @@
     require(decision_field(case.result("empty"), 22, 2) == 0b11, case, "empty")
     for size in (1, 3, 511):
         require(case.result(f"size {size}").kept == size, case, f"size {size}")
+    for note, bins_a, bins_c, peak_a, peak_c in PEAK_FRAMES:
+        result = case.result(note)
+        votes = [[segment.fit.bin for segment in result.segments
+                  if segment.side == side and segment.fit.voted] for side in (0, 1)]
+        require(sorted(votes[0]) == sorted(bins_a) and sorted(votes[1]) == sorted(bins_c), case,
+                f"{note}: votes {votes}")
+        no_peaks = int(peak_a is None) | int(peak_c is None) << 1
+        time, z = (0, 0) if no_peaks else (peak_a + peak_c, (peak_a - peak_c) & 0x7FF)
+        found = (decision_field(result, 22, 2), decision_field(result, 0, 11), decision_field(result, 11, 11))
+        require(found == (no_peaks, time, z), case, f"{note}: no_peak, time and z {found}")
+    require(decision_field(case.result("peak a one"), 39, 6) == 1, case, "peak a one: a vote miss")
     return case
 
 
