diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -107,8 +107,8 @@
 -----------------
 
 Every frame case also has ``counters.hex``, which the testbench compares with
-the PASSES and SEARCH_CYCLES registers after the frame. Its 32-bit words are
-listed in the following table.
+the PASSES, SEARCH_CYCLES and FRAME_SAD registers after the frame. Its 32-bit
+words are listed in the following table.
 
 =======  ====================================================================
 Word     Content
@@ -118,6 +118,7 @@
 2        number of latencies n
 3        search floor: the cycles from each search start to its last lane minimum at the first latency, summed over the frame
 4 ..     the frame's pass count at latency L, L + 1, ..., L + n - 1
+4 + n    FRAME_SAD after the frame, the sum of the SAD fields of its results
 =======  ====================================================================
 
 The specification fixes which candidates survive, given the best at each
@@ -187,7 +188,29 @@
 mixed) at most 633 per macroblock, the real-time limit, which the bound stage
 alone must meet.
 
-5 Unit case
+5 Frame SAD register
+--------------------
+
+``FrameSadRegister`` in ``me_model.py`` steps the running sum, FRAME_SAD
+and SAD_READY one core_clk edge at a time. An accepted frame start clears
+the running sum. Each transferred result word adds its SAD field (bits
+15:0), and the transfer of the frame's last result loads the sum into
+FRAME_SAD and sets SAD_READY. A read returns FRAME_SAD as it was before its
+edge and clears SAD_READY, unless a load falls on the same edge. A core
+reset clears all three, and a register reset changes none of them.
+``frame_sad()`` gives the value after a whole frame, and the generator
+writes it as the last word of ``counters.hex``.
+
+The sum cannot wrap. A macroblock's SAD is at most 16 x 16 x 255 = 65,280
+and a frame holds at most 255 x 255 = 65,025 macroblocks, so the largest
+sum is 4,244,832,000, below 2^32 = 4,294,967,296. Even the largest 16-bit
+field, 65,535, gives at most 4,261,413,375. The model refuses a sum that
+reaches 2^32, and its tests run a whole 255 x 255 frame of the worst
+macroblock through the register. The testbench cannot reach that sum in
+simulation time, and its largest frame sum is 6,052,117 (tight run), so
+the top nine bits of the sum stay at 0 in every run.
+
+6 Unit case
 -----------
 
 ``tests/cases/unit_search/`` drives pruning_array and sad_array directly for
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -213,9 +213,10 @@
 
     latencies = list(model.CHECK_LATENCIES)
     passes, finish = counter_figures(blocks, latencies)
+    frame_sad = model.frame_sad(results)
     write_hex(folder / "counters.hex",
               [FIGURE_LANES, latencies[0], len(latencies), finish[latencies[0]]]
-              + [passes[latency] for latency in latencies], 8)
+              + [passes[latency] for latency in latencies] + [frame_sad], 8)
 
     rate, mean_passes, times = figure(blocks)
     lines = [
@@ -249,6 +250,7 @@
     ]
     for latency in latencies:
         lines.append(f"{latency:8d} {passes[latency]:7d} {finish[latency]:13d}")
+    lines += ["", f"FRAME_SAD after the frame (last word of counters.hex): {frame_sad}"]
     if full:
         lines += workload_details(blocks, width)
     (folder / "summary.txt").write_text("\n".join(lines) + "\n")
diff -ruN a/model/me_model.py b/model/me_model.py
--- a/model/me_model.py
+++ b/model/me_model.py
@@ -428,3 +428,63 @@
     bound_table = bounds(window, current)
     sad_table = sads(window, current)
     return bound_table, sad_table
+
+
+# ----------------------------------------------------------------------------
+# Frame SAD register
+# ----------------------------------------------------------------------------
+ID_CODE = 0x4D45
+REVISION = 1
+SAD_FIELD_MASK = 0xFFFF
+FRAME_SAD_BITS = 32
+MAX_MACROBLOCK_SAD = MB_SIZE * MB_SIZE * 255
+MAX_FRAME_MACROBLOCKS = 255 * 255
+MAX_FRAME_SAD = MAX_MACROBLOCK_SAD * MAX_FRAME_MACROBLOCKS
+
+
+def id_word(lanes):
+    return (ID_CODE << 16) | (REVISION << 8) | lanes
+
+
+class FrameSadRegister:
+    """Running sum, FRAME_SAD and SAD_READY, one core_clk edge at a time.
+
+    A read returns FRAME_SAD as it was before the edge. The specification
+    leaves no room for a wrap, so a sum that reaches 2^32 is refused rather
+    than cut to 32 bits.
+    """
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.running = 0
+        self.frame_sad = 0
+        self.sad_ready = False
+
+    def register_reset(self):
+        """A register reset leaves the running sum, FRAME_SAD and SAD_READY."""
+
+    def edge(self, start=False, word=None, last=False, read=False):
+        value = self.frame_sad
+        if start:
+            self.running = 0
+        if word is not None:
+            self.running += word & SAD_FIELD_MASK
+            if self.running >= 1 << FRAME_SAD_BITS:
+                raise OverflowError(f"frame sum {self.running} needs more than {FRAME_SAD_BITS} bits")
+        if word is not None and last:
+            self.frame_sad = self.running
+            self.sad_ready = True
+        elif read:
+            self.sad_ready = False
+        return value if read else None
+
+
+def frame_sad(words):
+    """FRAME_SAD after a frame whose result words are transferred in order."""
+    register = FrameSadRegister()
+    register.edge(start=True)
+    for index, word in enumerate(words):
+        register.edge(word=word, last=index == len(words) - 1)
+    return register.frame_sad
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -188,3 +188,98 @@
     for latency in model.CHECK_LATENCIES:
         result, last = model.prune_timed(bound_table, sad_table, 12, latency)
         assert passes[latency] == result.passes and finish[latency] == last
+
+
+# ----------------------------------------------------------------------------
+# Frame SAD register
+# ----------------------------------------------------------------------------
+def result_words(sads, frame=0):
+    return [sad | (0x3FF << 16) | (index << 40) | (frame << 56) for index, sad in enumerate(sads)]
+
+
+def run_frame_register(register, words, reads=()):
+    """One transfer per edge, with a read of FRAME_SAD on the edges listed."""
+    seen = {}
+    register.edge(start=True)
+    for index, word in enumerate(words):
+        value = register.edge(word=word, last=index == len(words) - 1, read=index in reads)
+        if index in reads:
+            seen[index] = value
+    return seen
+
+
+def test_frame_sad_adds_the_sad_field_alone():
+    words = result_words([65280, 0, 1, 300])
+    assert model.frame_sad(words) == 65581
+    assert model.frame_sad(result_words([7], frame=255)) == 7
+
+
+def test_frame_sad_loads_at_the_last_transfer():
+    register = model.FrameSadRegister()
+    register.edge(start=True)
+    register.edge(word=100)
+    assert (register.frame_sad, register.sad_ready) == (0, False)
+    register.edge(word=23, last=True)
+    assert (register.running, register.frame_sad, register.sad_ready) == (123, 123, True)
+
+
+def test_frame_sad_is_kept_through_the_next_frame():
+    register = model.FrameSadRegister()
+    run_frame_register(register, result_words([40, 2]))
+    register.edge(start=True)
+    assert (register.running, register.frame_sad, register.sad_ready) == (0, 42, True)
+    register.edge(word=500)
+    assert register.edge(read=True) == 42
+    assert not register.sad_ready
+    register.edge(word=6, last=True)
+    assert (register.frame_sad, register.sad_ready) == (506, True)
+
+
+def test_read_clears_sad_ready_except_in_the_load_cycle():
+    register = model.FrameSadRegister()
+    run_frame_register(register, result_words([10, 20]))
+    seen = run_frame_register(register, result_words([1, 2, 3]), reads=(1, 2))
+    assert seen == {1: 30, 2: 30}
+    assert (register.frame_sad, register.sad_ready) == (6, True)
+    assert register.edge(read=True) == 6
+    assert not register.sad_ready
+    assert register.edge(read=True) == 6
+
+
+def test_core_reset_clears_and_register_reset_keeps():
+    register = model.FrameSadRegister()
+    run_frame_register(register, result_words([9, 9]))
+    register.edge(start=True)
+    register.edge(word=5)
+    register.register_reset()
+    assert (register.running, register.frame_sad, register.sad_ready) == (5, 18, True)
+    register.core_reset()
+    assert (register.running, register.frame_sad, register.sad_ready) == (0, 0, False)
+    assert register.edge(read=True) == 0
+
+
+def test_largest_frame_sum_fits_in_32_bits():
+    assert model.MAX_MACROBLOCK_SAD == 65280
+    assert model.MAX_FRAME_SAD == 4_244_832_000 < 2 ** model.FRAME_SAD_BITS
+    # every 16-bit field value would fit too
+    assert model.SAD_FIELD_MASK * model.MAX_FRAME_MACROBLOCKS < 2 ** model.FRAME_SAD_BITS
+
+    window = np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), 255)
+    current = np.zeros((16, 16), dtype=np.int64)
+    worst = model.exhaustive(model.sads(window, current))[0]
+    words = [worst | (x << 40) | (y << 48) for y in range(255) for x in range(255)]
+    assert model.frame_sad(words) == model.MAX_FRAME_SAD
+
+
+def test_sum_past_32_bits_is_refused():
+    register = model.FrameSadRegister()
+    register.edge(start=True)
+    for _ in range(65537):
+        register.edge(word=0xFFFF)
+    assert register.running == 2 ** 32 - 1
+    with pytest.raises(OverflowError):
+        register.edge(word=1)
+
+
+def test_id_carries_revision_1():
+    assert model.id_word(10) == 0x4D45_010A
