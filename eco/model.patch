diff -ruN a/model/dpa_model.py b/model/dpa_model.py
--- a/model/dpa_model.py
+++ b/model/dpa_model.py
@@ -41,7 +41,11 @@
 CB_PRBS = 0x20
 CB_HDR_ERRORS = 0x28
 CB_STATUS = 0x29
-CB_RESERVED_THRESHOLD = 0x40
+CB_THRESHOLD = 0x40
+CB_RESERVED_THRESHOLD = CB_THRESHOLD
+
+THRESHOLD_RESET = 15
+MASK8 = 0xFF
 
 RESP_OKAY = 0
 RESP_SLVERR = 2
@@ -270,6 +274,10 @@
         self.sets = [[0] * STREAMS, [0] * STREAMS]
         self.masks = [[0] * STREAMS, [0] * STREAMS]
         self.sums = {}
+        self.counts = {}
+        self.threshold = THRESHOLD_RESET
+        self.active_threshold = [THRESHOLD_RESET] * STREAMS
+        self.group_run = None
         self.misses = [0] * STREAMS
         self.prbs = [0] * STREAMS
         self.hdr_errors = 0
@@ -316,6 +324,7 @@
         if slot_open:
             self.sets[parity][stream] = self.pending[stream]
             self.masks[parity][stream] = 0
+            self.active_threshold[stream] = self.threshold
         coef = self.sets[parity][stream]
         hit, ref_mant = fetch(hdr['slot'], hdr['symbol'], prb)
         mants = unpack_mantissas(mant)
@@ -336,15 +345,7 @@
             sum_re += ti * ri + tq * rq
             sum_im += tq * ri - ti * rq
         if hit:
-            group = prb // 6
-            key = (parity, stream, group)
-            bit = 1 << group
-            if self.masks[parity][stream] & bit:
-                old_re, old_im = self.sums[key]
-                self.sums[key] = ((old_re + sum_re) & MASK28, (old_im + sum_im) & MASK28)
-            else:
-                self.sums[key] = (sum_re & MASK28, sum_im & MASK28)
-                self.masks[parity][stream] |= bit
+            self.accumulate(parity, stream, prb, exponent, sum_re, sum_im)
             self.prbs[stream] = (self.prbs[stream] + 1) & MASK16
         else:
             self.misses[stream] = min(MASK16, self.misses[stream] + 1)
@@ -352,11 +353,52 @@
         return {'tag': tag, 'samples': samples, 'hit': hit, 'stream': stream,
                 'slot': hdr['slot'], 'symbol': hdr['symbol'], 'prb': prb}
 
+    def accumulate(self, parity, stream, prb, exponent, sum_re, sum_im):
+        """Read-add-write of one accumulated PRB, with the late change's group skip.
+
+        The accumulated PRBs of one group that arrive back to back in rising PRB order are one
+        group of one symbol, and the group's first write since its bank opened (the slot-open
+        PRB among them) always starts a new one. A PRB above the stream's threshold skips that
+        group: the word goes back to where it stood before the group's first PRB, zero for an
+        unwritten group, and the count grows by every PRB of it taken so far and by each later one.
+        """
+        group = prb // 6
+        key = (parity, stream, group)
+        bit = 1 << group
+        written = bool(self.masks[parity][stream] & bit)
+        base = self.sums[key] if written else (0, 0)
+        count = self.counts[key] if written else 0
+        over = exponent > self.active_threshold[stream]
+        run = self.group_run
+        same = run is not None and written and run['key'] == key and run['prb'] < prb
+        if same and run['skip']:
+            skipped = 1
+        elif same and over:
+            base = run['base']
+            skipped = run['taken'] + 1
+        elif over:
+            skipped = 1
+        else:
+            skipped = 0
+        if skipped:
+            new = base
+        else:
+            new = ((base[0] + sum_re) & MASK28, (base[1] + sum_im) & MASK28)
+        if same:
+            run['taken'] += 1
+            run['skip'] = run['skip'] or over
+            run['prb'] = prb
+        else:
+            self.group_run = {'key': key, 'prb': prb, 'taken': 1, 'skip': over, 'base': base}
+        self.sums[key] = new
+        self.counts[key] = min(MASK8, count + skipped)
+        self.masks[parity][stream] |= bit
+
     def acc_word(self, bank, stream, group):
         if not (self.masks[bank][stream] >> group) & 1:
             return 0
         re_sum, im_sum = self.sums[(bank, stream, group)]
-        return (im_sum << 28) | re_sum
+        return (self.counts[(bank, stream, group)] << 56) | (im_sum << 28) | re_sum
 
     def cb_read(self, word):
         if CB_COEF <= word < CB_COEF + 8:
@@ -373,11 +415,15 @@
             return self.hdr_errors
         if word == CB_STATUS:
             return 1 if self.aligned else 0
+        if word == CB_THRESHOLD:
+            return self.threshold
         return 0
 
     def cb_write(self, word, value):
         if CB_COEF <= word < CB_COEF + 8:
             self.pending[word - CB_COEF] = value & 0xFFFFFFFF
+        elif word == CB_THRESHOLD:
+            self.threshold = value & 0xF
 
 
 # reference capture and store
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,7 +1,8 @@
 #!/usr/bin/env python3
-"""Write the top-level testbench vectors of every run into tests/cases/<run>/."""
+"""Write the top-level testbench vectors of every run into tests/cases/<run>/ (or --out DIR)."""
 
 import cmath
+import copy
 import math
 import os
 import random
@@ -11,7 +12,7 @@
 
 import dpa_model as dm  # noqa: E402
 
-HEADER_LINE = '// generated by model/gen_cases.py, do not edit\n'
+HEADER_LINE = '// generated by model/gen_cases.py of the ECO build (make eco-cases), do not edit\n'
 
 # bench commands
 OP_END = 0x00
@@ -35,6 +36,8 @@
 OP_AXI_RD_NB = 0x12
 OP_AXI_WR_NB = 0x13
 OP_AXI_JOIN = 0x14
+OP_AXI_RD_ALT = 0x15
+OP_ALT_END = 0x16
 OP_MAGIC = 0xA5
 
 # beat file entries
@@ -121,6 +124,9 @@
         self.remainder = [None] * dm.PANELS
         self.notes = []
         self.sent_prbs = [[0] * dm.STREAMS for _ in range(dm.PANELS)]
+        # the other outcome of a case whose order the interface leaves free, see fork()
+        self.alt = None
+        self.alt_reads = 0
 
     def expect_count(self, panel):
         """PRBs expected on a panel in the current epoch so far."""
@@ -136,6 +142,7 @@
 
     # rough cycle cost of each command, for the watchdog
     COST = {OP_WAIT: 0, OP_AXI_WR: 60, OP_AXI_RD: 60, OP_AXI_WR_NB: 60, OP_AXI_RD_NB: 60,
+            OP_AXI_RD_ALT: 60,
             OP_BARRIER: 400, OP_CORE_RESET: 400, OP_RT: 400, OP_AW_ONLY: 200, OP_AXI_RESET: 100,
             OP_WAIT_OUT: 200, OP_SPRAY_STOP: 200}
 
@@ -150,6 +157,8 @@
         if self.model.queue and (0x1000 <= addr < 0x2000 or addr in (dm.ADDR_CTRL, dm.ADDR_TRK_GAIN)):
             self.sync()
         resp = self.model.write(addr, data, strb)
+        if self.alt is not None:
+            assert self.alt.write(addr, data, strb) == resp
         self.command(OP_AXI_WR if blocking else OP_AXI_WR_NB, addr, data, strb | resp << 8)
         return resp
 
@@ -159,9 +168,49 @@
         resp, data = self.model.read(addr)
         if expected is not None:
             data = expected
+        if self.alt is not None and expected is None:
+            alt_resp, alt_data = self.alt.read(addr)
+            if (alt_resp, alt_data & mask) != (resp, data & mask):
+                # either outcome is accepted, but every read of one case must take the same one
+                assert blocking
+                self.command(OP_AXI_RD_ALT, addr | resp << 16 | alt_resp << 18, data, alt_data, mask)
+                self.alt_reads += 1
+                return resp, data
         self.command(OP_AXI_RD if blocking else OP_AXI_RD_NB, addr, data, mask, resp)
         return resp, data
 
+    # two accepted outcomes
+
+    def fork(self):
+        """Follow a second model from here: self.model is outcome 0 and self.alt outcome 1.
+
+        Both get the same beats and accesses unless a run gives one of them its own. A read whose
+        answer differs between them becomes an OP_AXI_RD_ALT, at which the bench accepts either
+        answer, and the first read that tells them apart fixes the outcome for the later ones.
+        """
+        assert self.alt is None and not self.model.queue
+        self.alt = copy.deepcopy(self.model, {id(self.model.tracker): self.model.tracker})
+        self.alt_reads = 0
+
+    def alt_end(self, case, converged=True):
+        """Close a case of two outcomes. The bench checks that a read decided one of them.
+
+        With converged, both models must look the same from here on (every register and
+        accumulator word), so that the run goes on with one.
+        """
+        assert self.alt is not None and self.alt_reads, 'no read tells the two outcomes apart'
+        self.sync()
+        if converged:
+            for addr in list(range(0, dm.ADDR_TRK_SKIPS + 4, 4)) + \
+                    [dm.panel_addr(p, w) for p in range(dm.PANELS) for w in range(0x48)] + \
+                    [dm.acc_addr(p, b, s, g, h) for p in range(dm.PANELS) for b in (0, 1)
+                     for s in range(dm.STREAMS) for g in range(dm.GROUPS) for h in (0, 1)]:
+                assert self.model.read(addr) == self.alt.read(addr), hex(addr)
+            for one, other in zip(self.model.partitions, self.alt.partitions):
+                assert one.active_threshold == other.active_threshold
+        self.command(OP_ALT_END, case)
+        self.alt = None
+
     def join(self):
         self.command(OP_AXI_JOIN)
 
@@ -175,6 +224,8 @@
             self.command(OP_TRK_WAIT, timeout)
             self.budget += 1500 * len(self.model.queue)
         self.model.run_tracker()
+        if self.alt is not None:
+            self.alt.run_tracker()
 
     def bf_mode(self, mode, panels=(0, 1, 2, 3)):
         self.command(OP_BF_MODE, sum(1 << j for j in panels), mode)
@@ -259,7 +310,11 @@
         self.model.capture.listener = on_capture
         for time, _, panel, position, data, last in timed:
             current['where'] = (time, position, panel)
-            for output in self.model.feed(panel, data, last, on_fetch):
+            outputs = self.model.feed(panel, data, last, on_fetch)
+            if self.alt is not None:
+                assert [(o['tag'], o['samples'], o['hit']) for o in outputs] == \
+                    [(o['tag'], o['samples'], o['hit']) for o in self.alt.feed(panel, data, last)]
+            for output in outputs:
                 self.expect[panel].append((EXP_PRB, output['tag'], output['samples']))
                 self.sent_prbs[panel][output['stream']] += 1
         self.model.capture.listener = None
@@ -311,6 +366,7 @@
         the partition and the capture discard it. Panels in align_with_traffic get no dummy
         section afterwards, so their next real section is the one that is discarded.
         """
+        assert self.alt is None
         self.resets += 1
         for panel in range(dm.PANELS):
             self.beats[panel].append((MARK_RESET, self.resets))
@@ -396,6 +452,8 @@
 
     def end(self):
         self.sync()
+        if self.alt is not None:
+            self.alt_end(0xFF, converged=False)
         for panel in range(dm.PANELS):
             self.beats[panel].append((MARK_END, 0))
             self.expect[panel].append((EXP_END, 0, None))
@@ -621,8 +679,8 @@
     return sc
 
 
-def run_reset_round_trip():
-    sc = Scenario('reset_round_trip', seed=41)
+def run_reset_round_trip(name='reset_round_trip'):
+    sc = Scenario(name, seed=41)
     top_reg = dm.ADDR_TRK_GAIN
     window = dm.panel_addr(1, dm.CB_COEF + 3)
     accesses = [(0, top_reg, 0xA5C3_5252), (1, top_reg, 0x3C5A_0101), (0, window, 0x8765_4321),
@@ -674,7 +732,7 @@
         sc.step(plan)
     sc.check_counters(streams=(0, 3, 6))
     same_address(sc, (dm.panel_addr(2, dm.CB_COEF + 5), dm.ADDR_REF_SEL, dm.ADDR_TRK_GAIN,
-                      dm.panel_addr(1, dm.CB_PRBS + 3)))
+                      dm.panel_addr(1, dm.CB_PRBS + 3), dm.panel_addr(1, dm.CB_THRESHOLD)))
     sc.end()
     return sc
 
@@ -1399,6 +1457,503 @@
     sc.end()
     return sc
 
+# late change (ECO build)
+
+def exponent_section(sc, panel, stream, slot, symbol, first, count, exponents=None, base=5):
+    """A section whose PRBs carry the exponent base, or the one given per PRB in exponents."""
+    exponents = exponents or {}
+    prbs = [sc.signal.prb(panel, stream, slot, symbol, prb, exponent=exponents.get(prb, base))
+            for prb in range(first, first + count)]
+    return dm.section_beats(dm.header_word(stream, slot, symbol, first, count), prbs)
+
+
+def skip_counts(sc, panel, stream, bank):
+    partition = sc.model.partitions[panel]
+    return {g: partition.counts[(bank, stream, g)] for g in range(dm.GROUPS)
+            if (partition.masks[bank][stream] >> g) & 1}
+
+
+def run_eco_skip():
+    """Group skip by exponent, step by step, on every partition.
+
+    Panel 0 sends the reference (stream 0) and, after it in every step, the streams under test,
+    which panels 1 to 3 send as well, 60 cycles behind. All four partitions get the same
+    streams, exponents and THRESHOLD values, so that the skip of each one is seen at the top's
+    ports. Slot 10 runs at the reset threshold with exponents up to 15 and skips nothing. Slot 11 runs at 6: one PRB above it first, in the
+    middle and last in a group, every PRB of a group above it, group 45, a PRB at exactly 6, a
+    missed PRB above it, a group skipped in one symbol and added in the next (so that a late
+    skip restores a nonzero word), and stream 4 above it in every group for the whole slot. The
+    threshold is set to 9 in mid-slot 11, which slot 11 must ignore and slot 12 use. Stream 6
+    then repeats one group until its count stops at 255. A core reset and an AXI reset follow,
+    each in mid-traffic with skips active and with an access in the first cycle after it.
+    Stream 7 follows with group 2 across PRB 16, a group continued from two slots
+    earlier in a reopened bank after a slot of misses, a late skip over a stale SRAM word and a
+    section going back within a group. With the tracker off, the run closes with the review
+    cases L8 (slots 40 to 49), L5 (slot 50) and L10 (slots 60 to 64), and with a mid-slot skip
+    on all eight streams of every partition (slot 70).
+    """
+    sc = Scenario('eco_skip', seed=111)
+    rng = random.Random(111)
+    panels = range(dm.PANELS)
+    threshold = {panel: dm.panel_addr(panel, dm.CB_THRESHOLD) for panel in panels}
+    sc.write(dm.ADDR_CTRL, 1)
+    initial_coefficients(sc, rng)
+    offsets = {panel: 60 for panel in panels if panel}
+    low = (0, 18)
+
+    def write_thresholds(value):
+        for panel in panels:
+            sc.write(threshold[panel], value)
+
+    def read_thresholds():
+        for panel in panels:
+            sc.read(threshold[panel])
+
+    def reference(slot, symbol, ranges, skip=()):
+        """The reference PRBs in the order of their first use, in ascending runs."""
+        order = []
+        for first, count in ranges:
+            order += [prb for prb in range(first, first + count) if prb not in skip and prb not in order]
+        runs = []
+        for prb in order:
+            if runs and runs[-1][1] == prb:
+                runs[-1][1] += 1
+            else:
+                runs.append([prb, prb + 1])
+        return [exponent_section(sc, 0, 0, slot, symbol, a, b - a) for a, b in runs]
+
+    def slot_step(slot, symbol, streams, skip=(), cut=None):
+        """streams maps stream -> list of (first, count, exponents), sent on every panel."""
+        ranges = [(first, count) for sections in streams.values() for first, count, _ in sections]
+        plan = {panel: [exponent_section(sc, panel, stream, slot, symbol, first, count, exponents)
+                        for stream, sections in streams.items()
+                        for first, count, exponents in sections]
+                for panel in panels}
+        plan[0] = reference(slot, symbol, ranges, skip) + plan[0]
+        return sc.step(plan, offsets=offsets, cut=cut)
+
+    every = lambda first, count, value: {prb: value for prb in range(first, first + count)}
+
+    # slot 10 at the reset threshold: exponents up to 15 skip nothing
+    for symbol in range(2):
+        slot_step(10, symbol, {
+            1: [(0, 18, {3: 15, 7: 12, 16: 14})],
+            2: [(0, 18, every(0, 18, 15))],
+            3: [(264, 9, every(270, 3, 15))],
+            4: [(0, 60, every(0, 60, 13))],
+            5: [(0, 60, {})],
+        })
+    read_thresholds()
+    sc.check_sums(panels=panels, streams=range(1, 6), banks=(0,), extra_groups=0)
+    assert all(not any(skip_counts(sc, p, s, 0).values()) for p in panels for s in range(1, 6))
+
+    # slot 11 at threshold 6, written while slot 10 is still open
+    write_thresholds(0xFFFF_FFF6)
+    read_thresholds()
+    slot_step(11, 0, {
+        1: [(0, 18, {0: 9, 4: 6, 9: 7, 17: 15})],
+        2: [(0, 18, every(0, 18, 7))],
+        3: [(264, 9, {272: 10})],
+        4: [(0, 60, every(0, 60, 7))],
+        5: [(0, 60, {})],
+    })
+    # PRB 14 misses on every stream, as its reference is not sent, and its exponent is not judged
+    slot_step(11, 1, {
+        1: [(0, 18, {14: 12})],
+        2: [(0, 18, {})],
+        3: [(264, 9, {270: 8})],
+        4: [(0, 60, {prb: 7 + prb % 9 for prb in range(60)})],
+        5: [(0, 60, {})],
+    }, skip=(14,))
+    assert all(sc.model.partitions[p].misses == [0, 1, 1, 0, 1, 1, 0, 0] for p in panels)
+    sc.check_sums(panels=panels, streams=range(1, 6), banks=(1,), extra_groups=1)
+
+    # threshold 9 written in mid-slot: slot 11 keeps judging with 6
+    write_thresholds(9)
+    slot_step(11, 2, {
+        1: [(0, 18, {5: 7, 6: 8, 12: 10})],
+        2: [(0, 18, {7: 6})],
+        3: [(264, 9, {271: 7})],
+        4: [(0, 60, every(0, 60, 8))],
+        5: [(0, 60, {})],
+    })
+    for panel in panels:
+        counts = skip_counts(sc, panel, 1, 1)
+        assert counts[0] == 12 and counts[1] == 12 and counts[2] == 12, counts
+        assert set(skip_counts(sc, panel, 3, 1).items()) >= {(44, 0), (45, 9)}
+        # stream 4's PRB 14 of symbol 1 is above the threshold too, but missed and not counted
+        assert skip_counts(sc, panel, 4, 1) == {g: 17 if g == 2 else 18 for g in range(10)}
+    sc.check_sums(panels=panels, streams=range(1, 6), banks=(1,), extra_groups=1)
+
+    # slot 12 at threshold 9; slot 11 closes, and stream 4, skipped in every group, gives no
+    # estimate while stream 5 with the same band updates
+    slot_step(12, 0, {
+        1: [(0, 18, {2: 7, 11: 10})],
+        2: [(0, 18, {})],
+        3: [(264, 9, {})],
+        4: [(0, 60, {})],
+        5: [(0, 60, {})],
+    })
+    sc.sync()
+    skipped = {}
+    for panel in panels:
+        entries = {e['stream']: e for e in sc.model.tracker_log
+                   if (e['panel'], e['slot']) == (panel, 11)}
+        assert entries[4]['result'] == 'skipped' and entries[5]['result'] == 'updated', entries
+        # the tracker tests bits [55:0] only: ten groups in the event, every one a zero sum with
+        # a nonzero count, so no written pair, one TRK_SKIPS and no change of COEF or loop state
+        entry = skipped[panel] = entries[4]
+        assert entry['groups'] == 10
+        assert all(w & ((1 << 56) - 1) == 0 and w >> 56 for w in entry['groups_words'][:10])
+        assert entry['coef_after'] == entry['coef_before'] == sc.model.partitions[panel].pending[4]
+        assert entry['loop_after'] == entry['loop_before'] and entry['loop_valid']
+        counts = skip_counts(sc, panel, 1, 0)
+        assert counts[0] == 0 and counts[1] == 6, counts
+    sc.check_tracker_counters()
+    sc.check_coefficients(panels=panels, streams=(4, 5), words=(dm.CB_COEF,))
+    sc.check_sums(panels=panels, streams=range(1, 6), banks=(0, 1), extra_groups=1)
+
+    # slot 12 closes: stream 4's update starts from the loop state that slot 10 left
+    slot_step(13, 0, {4: [(0, 60, {})], 5: [(0, 60, {})]})
+    sc.sync()
+    for panel in panels:
+        entry = [e for e in sc.model.tracker_log
+                 if (e['panel'], e['stream'], e['slot']) == (panel, 4, 12)][0]
+        assert entry['result'] == 'updated', entry
+        assert entry['loop_before'] == skipped[panel]['loop_before'], entry
+    sc.check_coefficients(panels=panels, streams=(4, 5), words=(dm.CB_COEF,))
+
+    # count limit: group 10 of stream 6 repeated within one symbol, 42 times above the
+    # threshold (252), then once more (258, held at 255), then once below it and once above
+    def repeats(hot, times):
+        plan = {panel: [exponent_section(sc, panel, 6, 13, 0, 60, 6, every(60, 6, 12 if hot else 5))
+                        for _ in range(times)] for panel in panels}
+        if not sc.model.partitions[0].seen[6]:
+            plan[0] = reference(13, 0, [(60, 6)]) + plan[0]
+        sc.step(plan, offsets=offsets)
+
+    repeats(True, 42)
+    sc.check_groups(1, 0, streams=(6,), groups=(9, 10, 11), halves=(0, 1))
+    repeats(True, 1)
+    for panel in panels:
+        sc.check_groups(panel, 0, streams=(6,), groups=(10,), halves=(0, 1))
+    repeats(False, 1)
+    repeats(True, 1)
+    for panel in panels:
+        assert skip_counts(sc, panel, 6, 0) == {10: 255}
+        sc.check_groups(panel, 0, streams=(6,), groups=(9, 10, 11), halves=(0, 1))
+
+    # core reset in mid-traffic with skips active, then THRESHOLD read in the first cycle
+    write_thresholds(3)
+    slot_step(14, 0, {s: [low + (every(0, 18, 12),)] for s in (1, 2)}, cut=(1, 40))
+    sc.core_reset()
+    sc.read(threshold[1], blocking=False)
+    sc.write(dm.ADDR_CTRL, 1, blocking=False)
+    sc.join()
+    read_thresholds()
+    for symbol in range(2):
+        slot_step(20, symbol, {1: [low + (every(0, 18, 15),)], 2: [low + ({3: 12},)]})
+    assert not any(any(skip_counts(sc, p, s, b).values())
+                   for p in panels for s in (1, 2) for b in (0, 1))
+    sc.check_sums(panels=panels, streams=(1, 2), banks=(0, 1), extra_groups=1)
+
+    # AXI reset in mid-traffic with skips active: THRESHOLD and the skipping stay
+    write_thresholds(5)
+    slot_step(21, 0, {1: [(0, 18, {})], 2: [(0, 18, {})]})
+    slot_step(22, 0, {1: [(0, 18, {1: 6})], 2: [(0, 18, every(0, 18, 7))]})
+    sc.wait(60)
+    sc.command(OP_AXI_RESET, 6, 1, threshold[3], 2)
+    resp, data = sc.model.read(threshold[2])
+    sc.command(OP_AXI_RD, threshold[2], data, 0xFFFFFFFF, resp)
+    sc.barrier()
+    slot_step(22, 1, {1: [(0, 18, {13: 8})], 2: [(0, 18, {})]})
+    for panel in panels:
+        counts = skip_counts(sc, panel, 1, 0)
+        assert counts == {0: 6, 1: 0, 2: 6}, counts
+    read_thresholds()
+    sc.check_sums(panels=panels, streams=(1, 2), banks=(0,), extra_groups=1)
+
+    # stream 7 at threshold 6: group 2 (PRBs 12 to 17) runs across PRB 16, and PRB 17 above
+    # the threshold skips all six
+    write_thresholds(6)
+    slot_step(30, 0, {7: [(0, 18, {})]})
+    before = {panel: sc.model.partitions[panel].sums[(0, 7, 2)] for panel in panels}
+    slot_step(30, 1, {7: [(12, 6, {17: 7})]})
+    for panel in panels:
+        partition = sc.model.partitions[panel]
+        assert partition.sums[(0, 7, 2)] == before[panel] and partition.counts[(0, 7, 2)] == 6
+
+    # PRBs 0 to 2 end slot 30, every fetch of slot 31 misses, and slot 32 reopens bank 0 with
+    # PRBs 3 to 5 (PRB 4 above). Group 0 must start anew at the slot-open PRB 3, so it reads a
+    # zero sum and a count of 3. Group 1 then skips late at PRB 9 over slot 30's word, which the
+    # SRAM still holds, so its first write's zero is restored and the count takes PRBs 6 to 11.
+    slot_step(30, 13, {7: [(0, 3, {})]})
+    slot_step(31, 0, {7: [(0, 6, {})]}, skip=range(6))
+    slot_step(32, 0, {7: [(3, 3, {4: 7}), (6, 6, {9: 7})]})
+    for panel in panels:
+        partition = sc.model.partitions[panel]
+        assert partition.masks[1][7] == 0
+        assert partition.sums[(0, 7, 0)] == (0, 0) and partition.sums[(0, 7, 1)] == (0, 0)
+        assert skip_counts(sc, panel, 7, 0) == {0: 3, 1: 6}
+        sc.check_groups(panel, 0, streams=(7,), groups=(0, 1, 2), halves=(0, 1))
+
+    # PRBs 3 to 5, then 0 to 2 (PRB 0 above) in one symbol: judged as two parts, so 3 to 5 add
+    slot_step(32, 1, {7: [(3, 3, {}), (0, 3, {0: 7}), (6, 6, {})]})
+    for panel in panels:
+        partition = sc.model.partitions[panel]
+        assert skip_counts(sc, panel, 7, 0) == {0: 6, 1: 6}
+        assert partition.sums[(0, 7, 0)] != (0, 0) and partition.sums[(0, 7, 1)] != (0, 0)
+    sc.check_sums(panels=panels, streams=(7,), banks=(0, 1), extra_groups=1)
+    sc.check_counters(panels=panels)
+    read_thresholds()
+
+    # review cases L8, L5 and L10, with the tracker off
+    sc.sync()
+    sc.write(dm.ADDR_CTRL, 0)
+    section_thr_window(sc)
+    section_split_group(sc)
+    section_thr_axi_reset(sc)
+    section_stream_thresholds(sc)
+    sc.end()
+    return sc
+
+
+def run_eco_round_trip():
+    return run_reset_round_trip('eco_round_trip')
+
+
+def eco_reference(sc, slot, symbol, runs):
+    """The reference (stream 0 of panel 0) for the given (first, count) runs of PRBs."""
+    return [exponent_section(sc, 0, 0, slot, symbol, first, count) for first, count in runs]
+
+
+def section_split_group(sc):
+    """Review item L5: a group of one symbol split by another stream's PRB.
+
+    On every partition, at THRESHOLD 6, stream 4 sends PRBs 0 to 2 of a group, stream 5 one PRB,
+    then stream 4 PRBs 3 to 5. Each side is a part of its own: with PRB 4 above the threshold
+    (second part only) PRBs 0 to 2 stay added and the count grows by 3, and with PRB 7 above it
+    (first part only) the group keeps its earlier sum for PRBs 6 to 8 and adds PRBs 9 to 11, again
+    with 3. Judged as one part, either group would lose all six PRBs with a count of 6. The next
+    symbol splits group 0 by another group of the same stream (PRBs 0 to 2, 12 to 17, 3 to 5).
+    """
+    panels = range(dm.PANELS)
+    offsets = {panel: 60 for panel in panels if panel}
+    a, b = 4, 5
+    for panel in panels:
+        sc.write(dm.panel_addr(panel, dm.CB_THRESHOLD), 6)
+
+    def split_step(symbol, sections, reference):
+        plan = {panel: [exponent_section(sc, panel, stream, 50, symbol, first, count, exponents)
+                        for stream, first, count, exponents in sections] for panel in panels}
+        plan[0] = eco_reference(sc, 50, symbol, reference) + plan[0]
+        sc.step(plan, offsets=offsets)
+
+    # symbol 0: both groups of stream 4 and group 0 of stream 5 get an earlier sum
+    split_step(0, [(a, 0, 12, {}), (b, 0, 6, {})], [(0, 12)])
+    before = {panel: {g: sc.model.partitions[panel].sums[(0, a, g)] for g in (0, 1)} for panel in panels}
+    # symbol 1: each group of stream 4 split by one PRB of stream 5
+    split_step(1, [(a, 0, 3, {}), (b, 1, 1, {}), (a, 3, 3, {4: 7}),
+                   (a, 6, 3, {7: 7}), (b, 7, 1, {}), (a, 9, 3, {})], [(0, 12)])
+    for panel in panels:
+        partition = sc.model.partitions[panel]
+        assert skip_counts(sc, panel, a, 0) == {0: 3, 1: 3}, skip_counts(sc, panel, a, 0)
+        assert skip_counts(sc, panel, b, 0) == {0: 0, 1: 0}
+        for g in (0, 1):
+            assert partition.sums[(0, a, g)] not in ((0, 0), before[panel][g])
+    sc.check_sums(panels=panels, streams=(a, b), banks=(0,), extra_groups=1)
+    # symbol 2: group 0 split by group 2 of the same stream, PRB 5 above the threshold
+    split_step(2, [(a, 0, 3, {}), (a, 12, 6, {}), (a, 3, 3, {5: 7})], [(0, 6), (12, 6)])
+    for panel in panels:
+        assert skip_counts(sc, panel, a, 0) == {0: 6, 1: 3, 2: 0}, skip_counts(sc, panel, a, 0)
+    sc.check_sums(panels=panels, streams=(a,), banks=(0,), extra_groups=1)
+    sc.check_counters(panels=panels, streams=(a, b))
+
+
+def section_thr_window(sc):
+    """Review item L8: a THRESHOLD write close to a stream's slot boundary.
+
+    Stream 3 of panel 1, 60 cycles behind the reference on panel 0, with PRBs above the
+    threshold in one group of each slot, and THRESHOLD of partition 1 written:
+    (a) answered just before the slot's first header is presented: used for that slot;
+    (b) issued once the last sample of the slot's first PRB has left bf1: used from the next slot;
+    (c) between the two, once while bf1_ready is held low and the slot's first PRB waits at the
+        port, and once without a hold: the bench accepts the slot judged with the old or with the
+        new value (outcome 0 is the new value for that slot, outcome 1 the old), and checks that
+        the slot's words show one of them and the next slot the new value.
+    """
+    panel, stream = 1, 3
+    threshold = dm.panel_addr(panel, dm.CB_THRESHOLD)
+    offsets = {panel: 60}
+
+    def slot_step(slot, exponents, period=None, level=False):
+        plan = {0: eco_reference(sc, slot, 0, [(0, 12)]),
+                panel: [exponent_section(sc, panel, stream, slot, 0, 0, 12, exponents)]}
+        return sc.step(plan, period=period, offsets=None if level else offsets)
+
+    def words(banks=(0, 1)):
+        sc.check_groups(panel, banks[0], streams=(stream,), groups=(0, 1, 2), halves=(0, 1))
+        for bank in banks[1:]:
+            sc.check_groups(panel, bank, streams=(stream,), groups=(0, 1, 2), halves=(0, 1))
+
+    # slot 40 at 15, the reset value: nothing skipped
+    sc.write(threshold, 15)
+    slot_step(40, {2: 7, 8: 7})
+    assert skip_counts(sc, panel, stream, 0) == {0: 0, 1: 0}
+
+    # (a) 6 answered just before slot 41's first header: slot 41 skips group 0. Panel 1 is level
+    # with the reference panel here, so that its header follows the write's response at once.
+    sc.write(threshold, 6)
+    slot_step(41, {2: 7}, level=True)
+    assert skip_counts(sc, panel, stream, 1) == {0: 6, 1: 0}
+    words(banks=(1,))
+
+    # (b) 15 issued after the last sample of slot 42's first PRB left bf1: slot 42 still skips
+    # group 1 with 6, slot 43 adds it with 15
+    first = sc.expect_count(panel)
+    slot_step(42, {8: 7}, period=0)
+    assert sc.expect[panel][-12][1] == (42 << 16) | (stream << 9), 'first PRB of slot 42'
+    sc.command(OP_WAIT_OUT, panel, first + 1)
+    sc.write(threshold, 15)
+    sc.barrier()
+    slot_step(43, {8: 7})
+    assert skip_counts(sc, panel, stream, 0) == {0: 0, 1: 6}
+    assert skip_counts(sc, panel, stream, 1) == {0: 0, 1: 0}
+    words()
+
+    def between(case, slot, value, before_write, hold):
+        """value written between the bounds of slot; outcome 0 uses it for slot, outcome 1 not."""
+        sc.fork()
+        assert sc.model.write(threshold, value) == dm.RESP_OKAY
+        if hold:
+            sc.bf_mode(BF_HELD, panels=(panel,))
+        slot_step(slot, {4: 7}, period=before_write)
+        if hold:
+            sc.wait(hold)
+        assert sc.alt.write(threshold, value) == dm.RESP_OKAY
+        sc.command(OP_AXI_WR, threshold, value, 0xF | dm.RESP_OKAY << 8)
+        if hold:
+            sc.bf_mode(BF_ALWAYS, panels=(panel,))
+        sc.barrier()
+        bank = sc.model.partitions[panel].parity[stream]
+        counts = {0: 6 if value < 7 else 0, 1: 0}
+        assert skip_counts(sc, panel, stream, bank) == counts
+        assert sc.alt.partitions[panel].counts[(bank, stream, 0)] == 6 - counts[0]
+        # the next slot takes the new value in both outcomes
+        slot_step(slot + 1, {4: 7})
+        assert skip_counts(sc, panel, stream, 1 - bank) == counts
+        words(banks=(bank, 1 - bank))
+        sc.read(threshold)
+        # the slot's bank opened again: both outcomes agree from here on
+        slot_step(slot + 2, {})
+        sc.alt_end(case)
+
+    # (c) 6 written while bf1_ready is held low for 400 cycles and slot 44's first PRB waits
+    between(1, 44, 6, 0, 400)
+    # (c) 15 written 20 cycles after slot 47's first header was presented, with no hold
+    between(2, 47, 15, 80, 0)
+    sc.check_counters(panels=(panel,), streams=(stream,))
+
+
+def section_thr_axi_reset(sc):
+    """Review item L10: a THRESHOLD write accepted in the cycle before an AXI reset.
+
+    Stream 3 of panel 1 with PRBs above the old value. The write is accepted, and the AXI reset
+    comes in the next AXI cycle. The first read of THRESHOLD, in the first cycle after the reset,
+    must return the old or the new value (outcome 0 the new, outcome 1 the old), and the next
+    slot's skips, its words and a later read must follow the same one. Twice: 6 to 15 with a
+    6-cycle reset, and 6 to 2 with a 10-cycle reset.
+    """
+    panel, stream = 1, 3
+    threshold = dm.panel_addr(panel, dm.CB_THRESHOLD)
+    offsets = {panel: 60}
+
+    def slot_step(slot, exponents):
+        plan = {0: eco_reference(sc, slot, 0, [(0, 12)]),
+                panel: [exponent_section(sc, panel, stream, slot, 0, 0, 12, exponents)]}
+        return sc.step(plan, offsets=offsets)
+
+    def words(bank):
+        sc.check_groups(panel, bank, streams=(stream,), groups=(0, 1, 2), halves=(0, 1))
+
+    sc.write(threshold, 6)
+    slot_step(60, {3: 7})
+    assert skip_counts(sc, panel, stream, 0) == {0: 6, 1: 0}
+
+    def write_at_reset(case, slot, value, length, exponents, counts):
+        sc.fork()
+        assert sc.model.write(threshold, value) == dm.RESP_OKAY
+        sc.wait(60)
+        sc.command(OP_AXI_RESET, length, 2, threshold, value)
+        sc.read(threshold)
+        slot_step(slot, exponents)
+        bank = sc.model.partitions[panel].parity[stream]
+        assert skip_counts(sc, panel, stream, bank) == counts[0]
+        assert {g: sc.alt.partitions[panel].counts[(bank, stream, g)] for g in counts[1]} == counts[1]
+        words(bank)
+        sc.read(threshold)
+        return bank
+
+    # 6 to 15: outcome 1 keeps skipping groups 0 and 1
+    bank = write_at_reset(1, 61, 15, 6, {3: 7, 9: 8}, ({0: 0, 1: 0}, {0: 6, 1: 6}))
+    # both outcomes agree again once THRESHOLD is written and the bank has opened again
+    sc.write(threshold, 6)
+    slot_step(62, {})
+    slot_step(63, {})
+    sc.alt_end(1)
+    # 6 to 2: outcome 0 skips groups 0 and 1 as well
+    write_at_reset(2, 64, 2, 10, {3: 4, 10: 5}, ({0: 6, 1: 6}, {0: 0, 1: 0}))
+    sc.alt_end(2, converged=False)
+    sc.check_counters(panels=(panel,), streams=(stream,))
+
+
+
+OP_STREAM_THRESHOLDS = 0x32
+OP_STREAM_THRESHOLDS_END = 0x33
+
+
+def section_stream_thresholds(sc):
+    """Every stream of every partition keeps the threshold of its slot's opening.
+
+    Slot 70 opens at THRESHOLD 6 with an exponent of exactly 6 in PRB 0 and 7 in PRB 1 + stream,
+    so group 0 skips late for streams 0 to 4 and group 1 for streams 5 to 7. THRESHOLD 9 is
+    written after the slot opened, and PRB 9 at 8 in the next symbol must still skip group 1.
+    On panel 0 stream 0 is the reference and carries the same exponents.
+    """
+    panels = range(dm.PANELS)
+    streams = range(dm.STREAMS)
+    offsets = {panel: 60 for panel in panels if panel}
+    sc.sync()
+    sc.command(OP_STREAM_THRESHOLDS)
+    start = len(sc.commands)
+
+    def slot_step(symbol, first, count, exponents):
+        plan = {panel: [exponent_section(sc, panel, stream, 70, symbol, first, count, exponents(stream))
+                        for stream in streams] for panel in panels}
+        sc.step(plan, offsets=offsets)
+
+    for panel in panels:
+        sc.write(dm.panel_addr(panel, dm.CB_THRESHOLD), 6)
+    slot_step(0, 0, 12, lambda stream: {0: 6, 1 + stream: 7})
+    sc.barrier()
+    for panel in panels:
+        sc.write(dm.panel_addr(panel, dm.CB_THRESHOLD), 9)
+    slot_step(1, 6, 6, lambda stream: {9: 8})
+
+    sc.sync()
+    for panel in panels:
+        partition = sc.model.partitions[panel]
+        for stream in streams:
+            bank = partition.parity[stream]
+            expected = {0: 6, 1: 6} if stream < 5 else {0: 0, 1: 12}
+            assert skip_counts(sc, panel, stream, bank) == expected, (panel, stream)
+            for group in (0, 1):
+                for half in (0, 1):
+                    sc.read(dm.acc_addr(panel, bank, stream, group, half))
+
+    reads = sum(1 for command in sc.commands[start:] if command[0] == OP_AXI_RD)
+    sc.command(OP_STREAM_THRESHOLDS_END, reads)
+
 
 # write and read of one address in progress together
 
@@ -1497,12 +2052,18 @@
     'coef_write': run_coef_write,
     'backpressure': run_backpressure,
     'silent_slot': run_silent_slot,
+    'eco_skip': run_eco_skip,
+    'eco_round_trip': run_eco_round_trip,
 }
 
 
 def main(argv):
     root = os.path.join(dm.ROOT, 'tests', 'cases')
-    names = argv[1:] or list(RUNS)
+    names = argv[1:]
+    if names[:1] == ['--out']:
+        root = names[1]
+        names = names[2:]
+    names = names or list(RUNS)
     for name in names:
         sc = RUNS[name]()
         folder = sc.write_files(root)
