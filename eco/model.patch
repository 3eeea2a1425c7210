--- a/model/README.rst
+++ b/model/README.rst
@@ -5,9 +5,10 @@
 It takes composite samples, symbols and register accesses at the ``clk`` edges
 that accept them and returns every residual, the status bits and the
 accumulators. Tap visibility, the window check, framing, the rate check and the
-bank choice are modelled by cycle. ``scenario.py`` builds the tests on top of
-it, and ``generate.py`` writes them to ``tests/cases/lanes<N>/`` for ``LANES``
-6, 8 and 10:
+bank choice are modelled by cycle. It models revision 2 (release 1.1), whose
+``ID`` reads 0x5252_4702. ``scenario.py`` builds the tests on top of it, and
+``generate.py`` writes them to ``tests/cases/lanes<N>/`` for ``LANES`` 6, 8
+and 10:
 
 .. code-block:: sh
 
@@ -19,6 +20,7 @@
 leaves free, such as a symbol within 12 cycles of a check that it decides, a
 burst start inside the window of an APB write to its link, or a bank that is
 neither surely busy nor surely free. Change the scenario when it reports one.
+An accumulator read against its timeout is the exception, described below.
 
 
 Case files
@@ -42,8 +44,9 @@
                      read, accumulator sum, accumulator final), [39:38] expected
                      response (okay, error, either), [11:0] address. Word 1:
                      [63:32] read mask, [31:0] data. Word 2: [63:48] wait limit
-                     in ``pclk`` cycles, [32] alternative valid, [31:0]
-                     alternative read data
+                     in ``pclk`` cycles, [34] take bit 6 of the data from the
+                     timeout record, [33] record the outcome, [32] alternative
+                     valid, [31:0] alternative read data
 4      sync          Wait until the APB queue, the symbol queue and the pipeline
                      are empty
 5      core reset    Pulse ``rst_n`` for [15:0] edges, with dummy samples if
@@ -56,10 +59,58 @@
                      compare ``irq`` with [0]
 8      mark          Start (1) or end (2) the throughput and power window
 9      wait          Wait only
+10     align         Continue 12n - 1 ``clk`` cycles before the first ``clk``
+                     edge after the n-th ``pclk`` rising edge from now, with n
+                     in [7:0]. An access queued 12(n - 1) cycles later then
+                     reaches the core at a fixed cycle
+11     tally         Check the recorded reads since the last tally: at least
+                     [31:16] returned the value and then at least [15:0] timed
+                     out, and none returned the value after one timed out
 15     end           Drain everything and report
 =====  ============  ===========================================================
 
 An accumulator sum read adds the value to a running total in the testbench, and
 the final read adds its own value and compares the total with the model. This
 makes a read-and-clear race order free, and the generator checks that no
-partial sum comes near saturation in such a test.
+partial sum comes near saturation in such a test. A nonzero mask in word 1 also
+compares the sum read's value with word 1.
+
+
+Accumulator read timeout
+------------------------
+
+An ``ACC`` read that the correlator has not taken when its 4,096-cycle count
+expires completes with ``pslverr``, sets ``STATUS.acc_timeout`` and changes no
+accumulator, which ``apb_read(address, taken=False)`` models. A read that the
+correlator has taken by then returns the value and clears the accumulator.
+``read_taken`` decides the outcome from the ranges of cycles in which the read
+can reach the core and in which a stream can start and stop keeping the SRAMs
+busy, and returns None when the ranges leave it open. A term written alone
+holds all four SRAMs for two cycles, so only a stream with a sample every
+second cycle (``BEATS`` = 2) keeps them busy in every cycle.
+
+Such a read is an accumulator sum read that records its outcome (word 2 bit 33)
+and must return the model's value when it completes without ``pslverr``. The
+testbench counts a ``pslverr`` as a timeout, and the next ``STATUS`` check
+(word 2 bit 34) expects ``acc_timeout`` to match that record. A write of 1 to
+bit 6 of ``STATUS`` or a core reset clears the record. The final read of the
+accumulator must then bring the total to the model's value, so a read that
+clears the accumulator without returning its value fails there.
+
+The last part of ``accumulator_races`` sweeps such reads over the timeout. It
+fills the accumulators of links 5 and 6 with two more bursts each and then runs
+one segment per read. Each segment is aligned to ``pclk`` and queues a read of
+one of those accumulators, while links 1 and 2 send two-sample bursts back to
+back for about 4,200 cycles. Every burst is cut short by the next, so every
+term is written alone. The stream's last sample moves by one cycle from segment
+to segment, so that in the RTL the correlator frees up from four cycles before
+the count expires to three cycles after it. The tally asks for at least three
+of these reads served and two timed out, which holds only if the sweep still
+covers both racing cycles. One more stream ends 200 cycles early and one
+outlasts the expiry by 250 cycles, and the model decides those two. At
+``LANES`` 6 the stream leaves every third cycle free, and every read returns
+its value.
+
+With the sweep, ``accumulator_races`` holds about 29,000 samples, close to the
+32,768 that the testbench can load. The generator refuses a case that exceeds
+the testbench's memories (32,768 samples, 65,536 program words).
--- a/model/generate.py
+++ b/model/generate.py
@@ -5,12 +5,16 @@
 import os
 import sys
 
-from rrg_model import Undecided, pack_sample
+from rrg_model import ACC_TIMEOUT, Undecided, pack_sample
 import scenario as sc
 from scenario import Scenario, Traffic, constellation_words, link_word
 
 HEADER = "// Generated by model/generate.py from the reference model, do not edit"
 
+# memories of the testbench player
+PROGRAM_WORDS = 1 << 16
+RESIDUAL_WORDS = 1 << 15
+
 
 # common set-up
 
@@ -486,7 +490,83 @@
     final_checks(test, centre_accumulators(range(4)))
 
 
-# read-and-clear around bursts, and reads under eight links at double rate
+# accumulator reads against their timeout
+
+# pclk periods from the aligned start of a segment to the read's setup phase
+TIMEOUT_ALIGN = 10
+
+# The stream's last sample is placed at the read's queue cycle plus the timeout
+# plus these offsets. The RTL takes 14 cycles from that cycle to the core and
+# frees the SRAMs 34 cycles after the last sample, so offset -20 frees them in
+# the expiring cycle. The sweep runs from four cycles before it to three after,
+# and the tally fails if the sweep no longer spans both outcomes.
+TIMEOUT_SWEEP = range(-24, -16)
+
+# a stream that surely ends before the expiry, and one that surely outlasts it
+TIMEOUT_CLEAR = -200
+TIMEOUT_SURE = 250
+
+
+def timeout_window(test, traffic):
+    """Accumulator reads whose timeout expires in turn in each cycle around the
+    end of a stream that keeps the SRAMs busy. Links 1, 2, 5 and 6 must be
+    enabled and primed."""
+    b = test.beats
+    latency = 24 + b
+
+    # fill the accumulators of links 5 and 6, then give links 1 and 2 a bank each
+    traffic.new_segment()
+    time = 600
+    for link in (5, 6, 5, 6, 1, 2):
+        time = traffic.burst(time, link)
+    test.sync()
+    for link in (1, 2):
+        if any(all(bank.tag != link for bank in option) for option in test.model.banks):
+            raise Undecided(f"{test.name}: link {link} may own no bank")
+    known = [index for index in link_accumulators(5) + link_accumulators(6)
+             if all(part != 0 for part in test.model.accumulators[index])]
+
+    ends = [TIMEOUT_CLEAR] + list(TIMEOUT_SWEEP) + [TIMEOUT_SURE]
+    if len(known) < len(ends):
+        raise Undecided(f"{test.name}: only {len(known)} accumulators hold a value in I and Q")
+    outcomes = []
+    read = test.aligned_access(TIMEOUT_ALIGN)
+    for index, offset in zip(known, ends):
+        test.sync(align=TIMEOUT_ALIGN)
+
+        # Two-sample bursts of links 1 and 2 back to back, each cut short by the
+        # next, so that every term is written alone.
+        last = read + ACC_TIMEOUT + offset
+        count = (last - 1) // b + 1
+        first = last - (count - 1) * b
+        for position in range(count):
+            test.sample(first + position * b, (1, 2)[position // 2 % 2], position % 2 == 0, phase=position % 2)
+
+        # Bound the busy stretch by the rule that every term is written within
+        # 40 cycles of its residual leaving the block.
+        taken = True
+        if test.model.stream_saturates(b):
+            taken = test.model.read_taken((read, read + sc.APB_WINDOW),
+                                          (first, first + latency + 41), (last + 1, last + latency + 42))
+        expect = {True: sc.OKAY, False: sc.ERROR, None: sc.EITHER}[taken]
+        outcomes.append(taken)
+        test.acc_try(read, index, expect)
+        test.sync()
+        test.register_check(0x004, recorded_timeout=True)
+        test.check_irq()
+        test.acc_final(index)
+        test.register_write(0x004, 0x7F)
+        test.check_irq()
+
+    # Ask for three served and two timed-out reads in the sweep, so that it
+    # covers the two racing cycles and at least one cycle on each side.
+    undecided = outcomes.count(None)
+    test.tally(outcomes.count(True) + (3 if undecided else 0), outcomes.count(False) + (2 if undecided else 0))
+    final_checks(test, [])
+
+
+# read-and-clear around bursts, reads under eight links at double rate, and
+# reads against their timeout
 
 def accumulator_races(test):
     b = test.beats
@@ -532,6 +612,7 @@
         time = burst(test, time, 1, count=2)
         time = burst(test, time, 2, count=2)
     final_checks(test, sorted(read))
+    timeout_window(test, traffic)
 
 
 # core reset alone in mid-traffic
@@ -677,6 +758,14 @@
                 print(f"lanes {lanes} {name}: {problem}", file=sys.stderr)
                 failed = True
                 continue
+
+            # Refuse a case that the testbench cannot hold, because $readmemh drops the rest.
+            words = sum(len(words) for words in test.program)
+            if words > PROGRAM_WORDS or len(test.residuals) > RESIDUAL_WORDS:
+                print(f"lanes {lanes} {name}: {words} program words and {len(test.residuals)} samples "
+                      f"exceed the testbench's {PROGRAM_WORDS} and {RESIDUAL_WORDS}", file=sys.stderr)
+                failed = True
+                continue
             words, residuals = write_case(directory, name, test)
             print(f"lanes {lanes} {name}: {words} program words, {residuals} samples, "
                   f"accumulator peak {test.model.peak}")
--- a/model/rrg_model.py
+++ b/model/rrg_model.py
@@ -2,10 +2,14 @@
 
 from dataclasses import dataclass, field
 
-ID_VALUE = 0x52524701
+ID_VALUE = 0x52524702
 RING_CHECK = 224
 BURST_LENGTH = 32
 
+# accumulator read timeout, and the cycles that a term written alone holds all four SRAMs
+ACC_TIMEOUT = 4096
+LONE_WRITE = 2
+
 STATUS_DISABLED = 1 << 0
 STATUS_FRAMING = 1 << 1
 STATUS_RATE = 1 << 2
@@ -150,8 +154,12 @@
             return True
         return False
 
-    def apb_read(self, address):
-        """Return the read data, or None for pslverr."""
+    def apb_read(self, address, taken=True):
+        """Return the read data, or None for pslverr.
+
+        An accumulator read that the correlator has not taken when its count
+        expires (taken False) sets STATUS.acc_timeout and changes nothing.
+        """
         address &= 0xFFC
         if address == 0x000:
             return ID_VALUE
@@ -169,15 +177,45 @@
                 raise Undecided("read of an unwritten constellation word")
             return word
         if 0x800 <= address < 0x1000:
+            if not taken:
+                self.status |= STATUS_ACC_TIMEOUT
+                return None
             index = (address - 0x800) >> 2
-            value = self.accumulators[index]
+            value = self.accumulator_word(index)
             self.accumulators[index] = [0, 0]
-            return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)
+            return value
         return None
 
+    def accumulator_word(self, index):
+        value = self.accumulators[index]
+        return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)
+
     def irq(self):
         return int(bool(self.status & self.irq_mask))
 
+    def read_taken(self, reach, busy, free):
+        """Whether an accumulator read is taken before its count expires.
+
+        Each argument is the (earliest, latest) cycle of an event whose timing
+        the specification leaves free: the read reaching the core, the first
+        cycle of a stretch in which the SRAMs are busy in every cycle, and the
+        first free cycle after it. Returns None when the outcome depends on
+        where in these ranges the events fall. The correlator takes the read
+        in the first free cycle, and a read taken up to the expiring cycle
+        completes with its value.
+        """
+        if busy[0] > reach[1] or free[1] <= reach[0]:
+            return True
+        if free[1] <= reach[0] + ACC_TIMEOUT:
+            return True
+        if busy[1] <= reach[0] and free[0] > reach[1] + ACC_TIMEOUT:
+            return False
+        return None
+
+    def stream_saturates(self, spacing):
+        """Whether samples that each leave a lone term keep the SRAMs busy in every cycle."""
+        return spacing <= LONE_WRITE
+
     # symbols
 
     def point(self, select, index):
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -15,6 +15,8 @@
 IRQ = 7
 MARK = 8
 WAIT = 9
+ALIGN = 10
+TALLY = 11
 END = 15
 
 # APB kinds and expected responses
@@ -37,6 +39,9 @@
 # upper estimate of the core cycles that one access holds the APB port
 APB_ACCESS = 150
 
+# clk cycles in a pclk period of the testbench
+PCLK_CYCLES = 12
+
 # model cycles that stand for the unknown length of a synchronization
 SYNC_GAP = 5000
 
@@ -160,7 +165,15 @@
         self.add(time, "apb", (READ, address, mask, expect, alternate, wait))
 
     def acc_sum(self, time, index, expect=OKAY, wait=0):
-        self.add(time, "apb", (ACC_SUM, 0x800 + 4 * index, wait, expect))
+        self.add(time, "apb", (ACC_SUM, 0x800 + 4 * index, wait, expect, False))
+
+    def acc_try(self, time, index, expect):
+        """Accumulator read that may time out, whose outcome the testbench records.
+
+        A read that completes without error must return the accumulator's value
+        and counts toward the sum of the final read, as an accumulator sum read.
+        """
+        self.add(time, "apb", (ACC_SUM, 0x800 + 4 * index, 0, expect, True))
 
     def mark(self, time, code):
         self.add(time, "mark", code)
@@ -185,8 +198,14 @@
         self.program.append(words)
         self.cursor = time
 
-    def sync(self):
-        """Wait until the block is quiet, then start a new segment."""
+    def sync(self, align=0):
+        """Wait until the block is quiet, then start a new segment.
+
+        With align = n, the segment starts where the testbench has aligned it
+        to a pclk edge n periods ahead. An access queued at aligned_access(n)
+        has its setup phase sampled at that edge, so that its request reaches
+        the core at a fixed cycle of the segment.
+        """
         self.flush()
         self.emit(self.cursor, [SYNC << 60])
         self.cursor += SYNC_GAP
@@ -194,6 +213,12 @@
         self.apb_free_at = 0
         self.link_windows = []
         self.select_windows = []
+        if align:
+            self.emit(self.cursor, [(ALIGN << 60) | align])
+
+    @staticmethod
+    def aligned_access(periods):
+        return PCLK_CYCLES * (periods - 1)
 
     def core_reset(self, time, length, traffic=False, probe=0):
         """Pulse rst_n for length edges, with dummy samples meanwhile if asked.
@@ -292,8 +317,14 @@
             other = (wait << 48) | (0 if alternate is None else (1 << 32) | alternate)
             words = [(APB << 60) | (READ << 40) | (expect << 38) | address, (mask << 32) | (value & mask), other]
         else:
-            _, _, wait, expect = payload
-            words = [(APB << 60) | (ACC_SUM << 40) | (expect << 38) | address, 0, wait << 48]
+            _, _, wait, expect, record = payload
+            check = 0
+            if record:
+                check = (0xFFFFFFFF << 32) | self.model.accumulator_word((address - 0x800) >> 2)
+            if expect == ERROR and self.model.apb_read(address, taken=False) is not None:
+                raise Undecided(f"{self.name}: read of {address:#x} is accepted")
+            words = [(APB << 60) | (ACC_SUM << 40) | (expect << 38) | address, check,
+                     (wait << 48) | (int(record) << 33)]
         self.emit(time, words)
 
     def run_mark(self, time, code):
@@ -306,10 +337,18 @@
         value = self.model.apb_read(0x800 + 4 * index)
         self.emit(self.cursor, [(APB << 60) | (ACC_FINAL << 40) | (0x800 + 4 * index), value, 0])
 
-    def register_check(self, address, mask=0xFFFFFFFF):
+    def register_check(self, address, mask=0xFFFFFFFF, recorded_timeout=False):
+        """Read a register after a synchronization. With recorded_timeout, the
+        testbench expects STATUS.acc_timeout as its record of timed-out reads."""
         self.flush()
         value = self.model.apb_read(address)
-        self.emit(self.cursor, [(APB << 60) | (READ << 40) | address, (mask << 32) | (value & mask), 0])
+        self.emit(self.cursor, [(APB << 60) | (READ << 40) | address, (mask << 32) | (value & mask),
+                                int(recorded_timeout) << 34])
+
+    def tally(self, served, timed_out):
+        """Ask for at least so many recorded reads of each outcome since the last tally."""
+        self.flush()
+        self.emit(self.cursor, [(TALLY << 60) | (served << 16) | timed_out])
 
     def register_write(self, address, data):
         self.flush()
