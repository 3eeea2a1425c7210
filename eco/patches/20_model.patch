diff --git a/model/README.rst b/model/README.rst
index b979676..4c8d2ae 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -5,8 +5,8 @@ Reference model and test cases
 It takes composite samples, symbols and register accesses at the ``clk`` edges
 that accept them and returns every residual, the status bits and the
 accumulators. Tap visibility, the window check, framing, the rate check and the
-bank choice are modelled by cycle. It models revision 2 (release 1.1), whose
-``ID`` reads 0x5252_4702. ``scenario.py`` builds the tests on top of it, and
+bank choice are modelled by cycle. It models revision 3 (release 1.3.1), whose
+``ID`` reads 0x5252_4703. ``scenario.py`` builds the tests on top of it, and
 ``generate.py`` writes them to ``tests/cases/lanes<N>/`` for ``LANES`` 6, 8
 and 10:
 
@@ -18,9 +18,19 @@ and 10:
 The generator needs Python 3 and its standard library only. It refuses to
 write a test whose outcome would depend on timing that the specification
 leaves free, such as a symbol within 12 cycles of a check that it decides, a
-burst start inside the window of an APB write to its link, or a bank that is
-neither surely busy nor surely free. Change the scenario when it reports one.
-An accumulator read against its timeout is the exception, described below.
+burst start inside the window of an APB write to its link, a bank that is
+neither surely busy nor surely free, or a clipped residual inside the window of
+a ``STATUS`` write that clears ``clipped``. Change the scenario when it reports
+one. An accumulator read against its timeout and a clear of ``clipped`` placed
+at an exact edge are the exceptions, described below.
+
+A cancelled sample sets ``STATUS.clipped`` when its rounded difference lies
+outside -2048 to 2047 in I or Q, before saturation, so a residual of exactly
+2047 or -2048 does not set it. The model keeps the edge at which the bit is
+set, ``LATENCY`` + 1 after the sample's own edge. It forms the reference of a
+cancelled sample before it asks for the composite, so a scenario can build the
+composite from the window and ``Model.reference`` and aim the residual at a
+chosen value, such as one step past the range.
 
 
 Case files
@@ -62,7 +72,9 @@ Code   Name          Action
 10     align         Continue 12n - 1 ``clk`` cycles before the first ``clk``
                      edge after the n-th ``pclk`` rising edge from now, with n
                      in [7:0]. An access queued 12(n - 1) cycles later then
-                     reaches the core at a fixed cycle
+                     reaches the core at a fixed cycle. A nonzero lead in
+                     [15:8] continues that many cycles before that edge
+                     instead, at any core period
 11     tally         Check the recorded reads since the last tally: at least
                      [31:16] returned the value and then at least [15:0] timed
                      out, and none returned the value after one timed out
@@ -114,3 +126,31 @@ its value.
 With the sweep, ``accumulator_races`` holds about 29,000 samples, close to the
 32,768 that the testbench can load. The generator refuses a case that exceeds
 the testbench's memories (32,768 samples, 65,536 program words).
+
+
+Clear of clipped at its setting edge
+------------------------------------
+
+The RTL serves a register access three ``clk`` edges after the first edge
+that follows the ``pclk`` edge which samples its setup phase: two for the
+request synchronizer and one to latch the access. ``saturation`` uses this to
+place a write of 1 to ``STATUS.clipped`` against the residual that sets the
+bit. Each of five segments is aligned with a lead of 40 cycles, queues the
+write 12 cycles before the aligned ``clk`` edge and cancels one burst whose
+first residual clips. From segment to segment the set edge of that residual
+moves from two edges before the write's service edge to two after. The model
+applies the clear at its service edge (``write(..., service=...)``), so it
+expects the bit clear in the first two segments and set in the other three, the
+middle one being the clear at the setting edge. The queue point lies between
+half a ``pclk`` period and one and a half before the aligned edge at 833.3 ps
+and at 769.2 ps, so the same cases hold at both periods. A service edge one
+edge earlier or later fails one segment.
+
+The rest of ``saturation`` checks the bit after residuals that saturate in
+both parts, its mask bit and ``irq``, a write of 1 to the other bits, residuals
+exactly on the range's edges, which must not set it, one residual one step past
+the range in I and in Q on each side, and samples that pass through at full
+scale, which never set it. ``core_reset`` clips residuals before every reset,
+also in the burst that the reset cuts, so that a clipped residual is on the
+port in the cycle in which ``rst_n`` falls or in the one before, and reads
+``IRQ_MASK`` and ``STATUS.clipped`` as the first accesses after the reset.
diff --git a/model/generate.py b/model/generate.py
index d48d004..7b6f03e 100755
--- a/model/generate.py
+++ b/model/generate.py
@@ -2,10 +2,11 @@
 """Regnitz-RRG test case generator"""
 
 import argparse
+import itertools
 import os
 import sys
 
-from rrg_model import ACC_TIMEOUT, Undecided, pack_sample
+from rrg_model import ACC_TIMEOUT, STATUS_BITS, STATUS_CLIPPED, Undecided, pack_sample
 import scenario as sc
 from scenario import Scenario, Traffic, constellation_words, link_word
 
@@ -29,7 +30,7 @@ def program_links(test, settings):
         test.register_write(0x100 + 4 * link, word)
 
 
-def set_up(test, settings, selects=(0,), irq_mask=0x7F):
+def set_up(test, settings, selects=(0,), irq_mask=STATUS_BITS):
     program_constellations(test, selects)
     program_links(test, settings)
     test.register_write(0x008, irq_mask)
@@ -64,13 +65,13 @@ def burst(test, time, link, spacing=None, count=32, first=0, start=True):
     return time + count * spacing
 
 
-def final_checks(test, accumulators, status_mask=0x7F):
+def final_checks(test, accumulators, status_mask=STATUS_BITS):
     test.sync()
     test.register_check(0x004, status_mask)
     test.check_irq()
     for index in accumulators:
         test.acc_final(index)
-    test.register_write(0x004, 0x7F)
+    test.register_write(0x004, STATUS_BITS)
     test.check_irq()
 
 
@@ -145,12 +146,12 @@ def idle(test):
     final_checks(test, [0, 100, 511])
 
 
-def status_check(test, mask=0x7F, clear=True):
+def status_check(test, mask=STATUS_BITS, clear=True):
     test.sync()
     test.register_check(0x004, mask)
     test.check_irq()
     if clear:
-        test.register_write(0x004, 0x7F)
+        test.register_write(0x004, STATUS_BITS)
         test.check_irq()
 
 
@@ -299,11 +300,72 @@ def slow_first_burst(test, traffic, time, link):
     return time + 32 * spacing
 
 
-# saturation of residuals, taps and accumulators
+# saturation of residuals, taps and accumulators, and the clipped flag
+
+# Targets of an aimed residual: one past the 12-bit range, or on its edge, on the side that the
+# reference leaves in reach
+OVER = "over"
+EDGE = "edge"
+
+# A STATUS clear raced against a clipped residual. The aligned segment starts CLEAR_LEAD cycles
+# before the first clk edge after the pclk edge that samples the write's setup phase, and the
+# write is queued CLEAR_QUEUE cycles before that clk edge, which puts the setup phase on that
+# pclk edge at 833.3 ps and at 769.2 ps alike. The RTL serves the write SERVICE_EDGE edges after
+# that clk edge, two for the request synchronizer and one to latch the access.
+CLEAR_ALIGN = 4
+CLEAR_LEAD = 40
+CLEAR_QUEUE = 12
+SERVICE_EDGE = 3
+
+# set edges of the clipped residual against the service edge
+CLEAR_SWEEP = range(-2, 3)
+
+
+def aim(target, reference):
+    """Composite part whose residual rounds to the target against the reference sum."""
+    if target == OVER:
+        target = 2048 if reference < 0 else -2049
+    elif target == EDGE:
+        target = 2047 if reference < 0 else -2048
+    part = -((16 - 32 * target - reference) // 32)
+    if not -2048 <= part <= 2047:
+        raise Undecided(f"no composite gives a residual of {target} against a reference of {reference}")
+    return part
+
+
+def aimed(test, choose):
+    """Composites of a burst whose residuals round to the targets (I, Q) that choose(position,
+    reference) gives, from the reference that the model has just formed. A sample that passes
+    through gets a full-scale composite."""
+    def build(position):
+        def composite(window):
+            if window is None:
+                return pack_sample(2047, -2048)
+            reference = test.model.reference
+            targets = choose(position, reference)
+            return pack_sample(aim(targets[0], reference[0]), aim(targets[1], reference[1]))
+        return composite
+    return build
+
+
+def single_clip(part, side):
+    """Targets that clip one residual by one step in I (part 0) or Q (part 1), at the first
+    phase-0 sample whose reference allows that side, and put every other residual at zero."""
+    chosen = []
+
+    def choose(position, reference):
+        targets = [0, 0]
+        if not chosen and position % 2 == 0 and (reference[part] < 0) == (side > 0):
+            targets[part] = OVER
+            chosen.append(position)
+        return targets
+    return choose, chosen
+
 
 def saturation(test):
-    settings = {0: link_word(1, 0, 3, 20), 1: link_word(1, 0, 3, 20)}
-    set_up(test, settings, selects=(3,))
+    b = test.beats
+    settings = {0: link_word(1, 0, 3, 20), 1: link_word(1, 0, 3, 20), 2: link_word(1, 7, 3, 20)}
+    set_up(test, settings, selects=(3,), irq_mask=STATUS_CLIPPED)
     traffic = Traffic(test)
     traffic.indices = {0: lambda: test.rng.randrange(2), 1: lambda: test.rng.randrange(2)}
 
@@ -322,6 +384,68 @@ def saturation(test):
         time = traffic.burst(time, 0, composite=lambda position: follow(1))
         if round_number % 6 == 2:
             time = traffic.burst(time, 1, composite=lambda position: follow(-1))
+    test.sync()
+    if test.model.status != STATUS_CLIPPED:
+        raise Undecided(f"{test.name}: STATUS holds {test.model.status:#x} after clipping, not clipped alone")
+
+    # clipped reaches irq through mask bit 7 alone
+    test.register_check(0x004)
+    test.check_irq()
+    test.register_write(0x008, STATUS_BITS & ~STATUS_CLIPPED)
+    test.register_check(0x008)
+    test.check_irq()
+    test.register_write(0x008, STATUS_BITS)
+    test.register_check(0x008)
+    test.check_irq()
+
+    # clear clipped by writing 1 to bit 7 only
+    test.register_write(0x004, STATUS_BITS & ~STATUS_CLIPPED)
+    test.register_check(0x004)
+    test.check_irq()
+    test.register_write(0x004, STATUS_CLIPPED)
+    test.register_check(0x004)
+    test.check_irq()
+
+    # Put the residuals of link 2 on both edges of the range in I and Q, which is full scale at
+    # the port without clipping. Its symbols alternate between two opposite points, so that the
+    # reference of its phase-0 samples alternates in sign.
+    traffic.indices[2] = itertools.cycle([0, 1]).__next__
+    traffic.new_segment()
+    traffic.prime([2], 280)
+    edges = aimed(test, lambda position, reference: (EDGE, EDGE) if position % 2 == 0 else (0, 0))
+    traffic.burst(300, 2, composite=edges)
+    status_check(test)
+
+    # clip one residual one step past the range, in I and in Q, on each side
+    for part in (0, 1):
+        for side in (1, -1):
+            choose, chosen = single_clip(part, side)
+            traffic.new_segment()
+            traffic.burst(300, 2, composite=aimed(test, choose))
+            status_check(test)
+            if not chosen:
+                raise Undecided(f"{test.name}: no reference allows a clip on side {side} of part {part}")
+
+    # Race a clear of clipped against the residual that sets it, from two edges before the
+    # clear's service edge to two after. At the same edge the bit stays set.
+    service = CLEAR_LEAD + SERVICE_EDGE - 1
+    for offset in CLEAR_SWEEP:
+        traffic.new_segment()
+        for _ in range(16):
+            traffic.send(0, 2, 10**6)
+        test.sync(align=CLEAR_ALIGN, lead=CLEAR_LEAD)
+        test.write(CLEAR_LEAD - CLEAR_QUEUE, 0x004, STATUS_CLIPPED, service=service)
+        clip = service - test.model.latency - 1 + offset
+        first = aimed(test, lambda position, reference: (OVER, 0) if position == 0 else (0, 0))
+        traffic.burst(clip, 2, feed=False, composite=first)
+        status_check(test)
+
+    # samples that pass through at full scale never clip
+    traffic.new_segment()
+    full = aimed(test, lambda position, reference: (0, 0))
+    time = traffic.burst(300, 3, feed=False, composite=full)
+    test.sample(time - b + 1, 4, False, full(0))
+    test.sample(time + 2 * b, 4, False, full(0))
     final_checks(test, link_accumulators(0) + link_accumulators(1))
 
 
@@ -474,7 +598,7 @@ def apb_races(test):
         test.write(moment, address, 0x12345678, expect=sc.ERROR)
     test.write(moment, 0x008, 0x15)
     test.read(moment, 0x008)
-    test.write(moment, 0x00A, 0x6A)
+    test.write(moment, 0x00A, 0xEA)
     test.read(moment, 0x008)
     for word in range(32, 48, 3):
         test.write(moment, 0x400 + 4 * word, 0x0ABC0DEF ^ word)
@@ -555,7 +679,7 @@ def timeout_window(test, traffic):
         test.register_check(0x004, recorded_timeout=True)
         test.check_irq()
         test.acc_final(index)
-        test.register_write(0x004, 0x7F)
+        test.register_write(0x004, STATUS_BITS)
         test.check_irq()
 
     # Ask for three served and two timed-out reads in the sweep, so that it
@@ -617,6 +741,21 @@ def accumulator_races(test):
 
 # core reset alone in mid-traffic
 
+def clipping(test, link):
+    """Composites of a burst that clip the I residual of every phase-0 sample whose reference
+    allows it, and follow the link's channel otherwise."""
+    def build(position):
+        channel = test.channels[link].composite(position % 2)
+
+        def composite(window):
+            reference = test.model.reference
+            if window is None or position % 2 or abs(reference[0]) <= 16:
+                return channel(window)
+            return pack_sample(aim(OVER, reference[0]), channel(window) >> 12)
+        return composite
+    return build
+
+
 def core_reset(test):
     b = test.beats
     links = range(4)
@@ -624,7 +763,7 @@ def core_reset(test):
     set_up(test, settings)
     traffic = Traffic(test)
     accesses = [
-        lambda time: test.write(time, 0x008, 0x55, expect=sc.EITHER),
+        lambda time: test.write(time, 0x008, 0xD5, expect=sc.EITHER),
         lambda time: test.read(time, 0x004, expect=sc.EITHER, mask=0),
         lambda time: test.read(time, 0x800 + 4 * 40, expect=sc.EITHER, mask=0),
         lambda time: test.write(time, 0x400 + 4 * 3, constellation_words(0)[3][1], expect=sc.EITHER),
@@ -636,15 +775,21 @@ def core_reset(test):
             traffic.prime(links, 520)
             time = 540
             for link in links:
-                time = traffic.burst(time, link)
+                time = traffic.burst(time, link, composite=clipping(test, link) if link == 2 else None)
             access(time - 40 + 7 * kind)
-            last = traffic.burst(time, 0, count=14 + kind) - b
+            last = traffic.burst(time, 0, count=14 + kind, composite=clipping(test, 0)) - b
+            test.flush()
+            if not test.model.status & STATUS_CLIPPED:
+                raise Undecided(f"{test.name}: no residual clipped before the reset")
             test.core_reset(last + 1 + kind % 2, length, traffic=True, probe=3 if first else 4)
 
-            # first accepting cycles of each port
+            # first accepting cycles of each port, after reading that the reset cleared clipped
+            # and mask bit 7
             if first:
-                test.write(0, 0x008, 0x7F, expect=sc.ERROR, in_reset=True)
-            test.write(0, 0x008, 0x7F)
+                test.write(0, 0x008, STATUS_BITS, expect=sc.ERROR, in_reset=True)
+            test.read(0, 0x008)
+            test.read(0, 0x004, mask=STATUS_CLIPPED)
+            test.write(0, 0x008, STATUS_BITS)
             test.sample(2, 1, True)
             test.symbol(3, 2, 5, exact=True)
             test.read(4, 0x008)
@@ -768,7 +913,7 @@ def main():
                 continue
             words, residuals = write_case(directory, name, test)
             print(f"lanes {lanes} {name}: {words} program words, {residuals} samples, "
-                  f"accumulator peak {test.model.peak}")
+                  f"accumulator peak {test.model.peak}, {test.model.clipped} clipped")
     return 1 if failed else 0
 
 
diff --git a/model/rrg_model.py b/model/rrg_model.py
index 75cad3a..40175ac 100644
--- a/model/rrg_model.py
+++ b/model/rrg_model.py
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass, field
 
-ID_VALUE = 0x52524702
+ID_VALUE = 0x52524703
 RING_CHECK = 224
 BURST_LENGTH = 32
 
@@ -17,6 +17,8 @@ STATUS_NO_BANK = 1 << 3
 STATUS_UNDERRUN = 1 << 4
 STATUS_OVERRUN = 1 << 5
 STATUS_ACC_TIMEOUT = 1 << 6
+STATUS_CLIPPED = 1 << 7
+STATUS_BITS = 0xFF
 
 LINK_FIELDS = 0x00FF0371
 
@@ -107,8 +109,10 @@ class Model:
         self.lanes = lanes
         self.beats = beats_for(lanes)
         self.visible = self.beats + 9
+        self.latency = 24 + self.beats
         self.slip = slip
         self.constellation = [None] * 64
+        self.clipped = 0
         self.core_reset()
 
     # core reset
@@ -127,6 +131,8 @@ class Model:
         self.last_load_start = None
         self.banks = {(Bank(), Bank())}
         self.residuals = []
+        self.reference = (0, 0)
+        self.clip_edges = []
 
     # registers
 
@@ -134,10 +140,10 @@ class Model:
         """Return True when the write is accepted (no pslverr)."""
         address &= 0xFFC
         if address == 0x004:
-            self.status &= ~data & 0x7F
+            self.status &= ~data & STATUS_BITS
             return True
         if address == 0x008:
-            self.irq_mask = data & 0x7F
+            self.irq_mask = data & STATUS_BITS
             return True
         if 0x100 <= address < 0x140:
             number = (address - 0x100) >> 2
@@ -387,7 +393,8 @@ class Model:
 
         The composite is a sample word, or a function of the window that the
         sample is cancelled against (None for a pass-through sample), so that a
-        scenario can build the composite from the symbols the block holds.
+        scenario can build the composite from the symbols the block holds. The
+        function can also read the sample's reference sums in self.reference.
         """
         word = None if callable(composite) else composite
 
@@ -434,10 +441,6 @@ class Model:
 
         phase = position % 2
         window = [link.ring[(newest - j) & 0xFF] for j in range(16)]
-        if word is None:
-            word = composite(window)
-        self.last_composite = word
-        c_i, c_q = unpack_sample(word)
         taps = self.visible_taps(link, phase, time)
         sum_i = sum_q = 0
         for j in range(16):
@@ -445,8 +448,23 @@ class Model:
             s_i, s_q = window[j]
             sum_i += tap_i * s_i - tap_q * s_q
             sum_q += tap_i * s_q + tap_q * s_i
-        e_i = saturate((32 * c_i - sum_i + 16) >> 5, 12)
-        e_q = saturate((32 * c_q - sum_q + 16) >> 5, 12)
+
+        # A composite built from the window can also aim at a residual, through the reference.
+        self.reference = (sum_i, sum_q)
+        if word is None:
+            word = composite(window)
+        self.last_composite = word
+        c_i, c_q = unpack_sample(word)
+        rounded_i = (32 * c_i - sum_i + 16) >> 5
+        rounded_q = (32 * c_q - sum_q + 16) >> 5
+        e_i = saturate(rounded_i, 12)
+        e_q = saturate(rounded_q, 12)
+
+        # A residual that saturates in I or Q sets clipped at the edge after its residual register.
+        if (e_i, e_q) != (rounded_i, rounded_q):
+            self.status |= STATUS_CLIPPED
+            self.clip_edges.append(time + self.latency + 1)
+            self.clipped += 1
 
         shift = 8 + burst.step
         terms = []
diff --git a/model/scenario.py b/model/scenario.py
index 44990f9..83191d1 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -3,7 +3,7 @@
 import math
 import random
 
-from rrg_model import Model, Undecided, pack_sample, saturate, LINK_FIELDS
+from rrg_model import Model, Undecided, pack_sample, saturate, LINK_FIELDS, STATUS_CLIPPED
 
 # instruction codes of the testbench player
 SAMPLE = 1
@@ -140,6 +140,7 @@ class Scenario:
         self.counter = 0
         self.link_windows = []
         self.select_windows = []
+        self.clear_windows = []
         self.channels = [Channel(self.rng) for _ in range(16)]
 
     # events within the current segment, at times relative to its origin
@@ -158,8 +159,12 @@ class Scenario:
     def symbol(self, time, link, index, exact=False):
         self.add(time, "symbol", (link, index, exact))
 
-    def write(self, time, address, data, expect=OKAY, in_reset=False):
-        self.add(time, "apb", (WRITE, address, data, expect, in_reset))
+    def write(self, time, address, data, expect=OKAY, in_reset=False, service=None):
+        """Queue a write. A STATUS write may name its service edge, when the testbench places it
+        exactly, and then races the clipped residuals around that edge as the RTL does."""
+        if service is not None:
+            service += self.origin
+        self.add(time, "apb", (WRITE, address, data, expect, in_reset, service))
 
     def read(self, time, address, expect=OKAY, mask=0xFFFFFFFF, alternate=None, wait=0):
         self.add(time, "apb", (READ, address, mask, expect, alternate, wait))
@@ -198,13 +203,15 @@ class Scenario:
         self.program.append(words)
         self.cursor = time
 
-    def sync(self, align=0):
+    def sync(self, align=0, lead=0):
         """Wait until the block is quiet, then start a new segment.
 
         With align = n, the segment starts where the testbench has aligned it
         to a pclk edge n periods ahead. An access queued at aligned_access(n)
         has its setup phase sampled at that edge, so that its request reaches
-        the core at a fixed cycle of the segment.
+        the core at a fixed cycle of the segment. With a lead, the segment
+        starts that many cycles before the first clk edge after the pclk edge
+        instead, whatever the core period.
         """
         self.flush()
         self.emit(self.cursor, [SYNC << 60])
@@ -213,8 +220,9 @@ class Scenario:
         self.apb_free_at = 0
         self.link_windows = []
         self.select_windows = []
+        self.clear_windows = []
         if align:
-            self.emit(self.cursor, [(ALIGN << 60) | align])
+            self.emit(self.cursor, [(ALIGN << 60) | (lead << 8) | align])
 
     @staticmethod
     def aligned_access(periods):
@@ -235,6 +243,7 @@ class Scenario:
         self.discard_until = self.cursor + 2
         self.link_windows = []
         self.select_windows = []
+        self.clear_windows = []
 
     def apb_reset(self, time, length):
         """Pulse presetn for length pclk cycles; the next access starts at once after."""
@@ -280,8 +289,11 @@ class Scenario:
             word = composite(None) if callable(composite) else composite
             self.residuals.append(1 << 31)
         else:
+            clips = len(self.model.clip_edges)
             self.residuals.append(self.model.sample(time, link, start, composite))
             word = self.model.last_composite
+            for edge in self.model.clip_edges[clips:]:
+                self.refuse_clear_race(edge)
         self.emit(time, [(SAMPLE << 60) | (int(bool(start)) << 28) | (link << 24) | (word & 0xFFFFFF)])
 
     def run_apb(self, time, payload):
@@ -292,7 +304,11 @@ class Scenario:
         if kind == WRITE and address == 0x004 and begin > time:
             raise Undecided(f"{self.name}: STATUS write at {time} waits behind other accesses")
         if kind == WRITE:
-            _, _, data, expect, in_reset = payload
+            _, _, data, expect, in_reset, service = payload
+            if address == 0x004 and data & STATUS_CLIPPED and expect == OKAY and service is None:
+                self.clear_windows.append((time, begin + APB_WINDOW))
+                for edge in self.model.clip_edges:
+                    self.refuse_clear_race(edge)
             if expect == OKAY:
                 if 0x100 <= address < 0x140:
                     link = (address - 0x100) >> 2
@@ -303,6 +319,10 @@ class Scenario:
                         self.link_windows.append((link, time, begin + APB_WINDOW))
                 if not self.model.apb_write(address, data):
                     raise Undecided(f"{self.name}: write to {address:#x} is refused")
+
+                # A clipped residual whose set edge comes at or after the clear's service edge wins.
+                if service is not None and any(edge >= service for edge in self.model.clip_edges):
+                    self.model.status |= STATUS_CLIPPED
             elif expect == ERROR and not in_reset and self.model.apb_write(address, data):
                 raise Undecided(f"{self.name}: write to {address:#x} is accepted")
             words = [(APB << 60) | (WRITE << 40) | (expect << 38) | address, data, 0]
@@ -327,6 +347,11 @@ class Scenario:
                      (wait << 48) | (int(record) << 33)]
         self.emit(time, words)
 
+    def refuse_clear_race(self, edge):
+        for begin, end in self.clear_windows:
+            if begin <= edge <= end:
+                raise Undecided(f"{self.name}: clipped residual at edge {edge} near a STATUS clear")
+
     def run_mark(self, time, code):
         self.emit(time, [(MARK << 60) | code])
 
