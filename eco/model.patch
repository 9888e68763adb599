diff --git a/model/dirc_model.py b/model/dirc_model.py
index 22f5bea..2b79a3d 100644
--- a/model/dirc_model.py
+++ b/model/dirc_model.py
@@ -32,6 +32,8 @@ PORT_STATUS = 0xFFFF
 TIME_WINDOW_RESET = 0x7FFF8000
 BIN_WINDOW_RESET = 0x3F00
 COUNTER_MAX = 0xFFFF
+COUNTERS = {OPEN_REFUSED: "open_refused", HIT_REFUSED: "hit_refused",
+            CLOSE_REFUSED: "close_refused"}
 BIN_MAX = 0xFFFF
 WINDOW_MAX = 4095
 HITS_MAX = 127
@@ -219,6 +221,7 @@ class Engine:
         self.hit_refused = 0
         self.close_refused = 0
         self.dropped = [0] * HYPOTHESES
+        self.events = dict.fromkeys(list(COUNTERS) + [DROPPED + h for h in range(HYPOTHESES)], 0)
         self.state = ["free"] * SLOT_NUMBERS
         self.context = [None] * SLOT_NUMBERS
         self.hits = [0] * SLOT_NUMBERS
@@ -284,10 +287,35 @@ class Engine:
         return word
 
     def count(self, name):
+        for addr, counter in COUNTERS.items():
+            if counter == name:
+                self.events[addr] += 1
         value = getattr(self, name)
         if value is not None:
             setattr(self, name, min(COUNTER_MAX, value + 1))
 
+    # Counter registers by address, None where the model does not know the count
+    def counter(self, addr):
+        if addr in COUNTERS:
+            return getattr(self, COUNTERS[addr])
+        return self.dropped[addr - DROPPED]
+
+    def set_counter(self, addr, value):
+        if addr in COUNTERS:
+            setattr(self, COUNTERS[addr], value)
+        else:
+            self.dropped[addr - DROPPED] = value
+
+    def subtract(self, addr, data):
+        """Release 1.3 counter write: subtract data[15:0], floored at zero."""
+        amount = data & 0xFFFF
+        value = self.counter(addr)
+        if value is None:
+            # only a full subtraction empties a count that the model does not know
+            self.set_counter(addr, 0 if amount == COUNTER_MAX else None)
+        else:
+            self.set_counter(addr, max(0, value - amount))
+
     def step(self, hit=None, track=None, command=None):
         """Advance one core cycle. Returns the PID words of the cycle as (word, slot, forced)."""
         t = self.cycle
@@ -307,6 +335,7 @@ class Engine:
             if retired is not None:
                 self.retire(h, retired)
             for slot in dropped:
+                self.events[DROPPED + h] += 1
                 if self.dropped[h] is not None:
                     self.dropped[h] = min(COUNTER_MAX, self.dropped[h] + 1)
                 self.flags[slot]["dropped"] = 1
@@ -388,14 +417,8 @@ class Engine:
             if self.refused is None:
                 return None
             return int(idle) | int(self.refused) << 1 | int(self.command is not None) << 2
-        if addr == OPEN_REFUSED:
-            return self.open_refused
-        if addr == HIT_REFUSED:
-            return self.hit_refused
-        if addr == CLOSE_REFUSED:
-            return self.close_refused
-        if DROPPED <= addr < DROPPED + HYPOTHESES:
-            return self.dropped[addr - DROPPED]
+        if addr in COUNTERS or DROPPED <= addr < DROPPED + HYPOTHESES:
+            return self.counter(addr)
         if TIME_WINDOW <= addr < TIME_WINDOW + HYPOTHESES:
             return self.time_window[addr - TIME_WINDOW]
         if BIN_WINDOW <= addr < BIN_WINDOW + HYPOTHESES:
@@ -439,14 +462,8 @@ class Engine:
             return True
         if addr == COMMAND:
             raise ModelError("commands are issued inside a segment")
-        if addr == OPEN_REFUSED:
-            self.open_refused = 0
-        elif addr == HIT_REFUSED:
-            self.hit_refused = 0
-        elif addr == CLOSE_REFUSED:
-            self.close_refused = 0
-        elif DROPPED <= addr < DROPPED + HYPOTHESES:
-            self.dropped[addr - DROPPED] = 0
+        if addr in COUNTERS or DROPPED <= addr < DROPPED + HYPOTHESES:
+            self.subtract(addr, data)
         elif addr == TABLE_STAGE:
             self.stage = data & 0xFFFFFFFF
         elif (TIME_WINDOW <= addr < TIME_WINDOW + HYPOTHESES
diff --git a/model/make_cases.py b/model/make_cases.py
index 4811eae..793b9d1 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -18,6 +18,7 @@ OPS = {
     "WAIT_STREAM": 7, "CHECK_BEFORE": 8, "RESET": 9, "RESET_BG": 10, "XFER_RESET": 11,
     "READ_EITHER": 12, "READ_TABLE_EITHER": 13, "FIGURES": 14, "WAIT_NS": 15,
     "RANDOM_START": 16, "PRINT": 17, "WAIT_CYCLES": 18, "TEST_MODE": 19,
+    "LOOP": 20, "HOLD": 21, "WRITE_BACK": 22, "TALLY": 23, "WRITE_RANGE": 24,
 }
 
 EXACT = 1
@@ -117,6 +118,39 @@ class Case:
     def command(self, slot):
         self.op("WRITE", m.COMMAND, slot, 0)
 
+    # Counter write-back in traffic, which the bench tallies on its own
+    def loop(self, addrs, rounds=0):
+        self.op("LOOP", sum(1 << addr for addr in addrs), rounds)
+
+    def hold(self, addr):
+        self.op("HOLD", addr)
+
+    def write_back(self, addr, aligned=False):
+        self.op("WRITE_BACK", addr, int(aligned))
+
+    def baseline(self, addrs):
+        """Counts and event tallies before the traffic of a write-back loop."""
+        marks = {}
+        for addr in addrs:
+            value = self.model.counter(addr)
+            if value is None:
+                raise m.ModelError("counter 0x%04x is unknown before its loop" % addr)
+            marks[addr] = (value, self.model.events[addr])
+        return marks
+
+    def tally(self, marks):
+        """Check the loop's write-backs against the events, then empty the counter."""
+        for addr, (value, events) in sorted(marks.items()):
+            expected = value + self.model.events[addr] - events
+            if expected > m.COUNTER_MAX:
+                raise m.ModelError("counter 0x%04x would saturate in its loop" % addr)
+            self.op("TALLY", addr, expected)
+            print("  %s: counter 0x%04x expects %d events" % (self.name, addr, expected))
+            self.write(addr, m.COUNTER_MAX)
+
+    def write_range(self, addr, data, low, base, rate):
+        self.op("WRITE_RANGE", addr, data, low, base, rate)
+
     def load(self, words):
         """Load table words, staging each low half once."""
         order = sorted(words.items(), key=lambda item: (item[1] & 0xFFFFFFFF, item[0]))
@@ -810,7 +844,7 @@ def make_slots():
     case.write(m.STATUS, 0x2)
     case.read(m.STATUS)
     case.read(m.CLOSE_REFUSED, mask=0)
-    case.write(m.CLOSE_REFUSED, 0)
+    case.write(m.CLOSE_REFUSED, 0xFFFF)
     case.counters()
 
     # A reopened slot reads as zero, also in the word that each bank wrote last
@@ -961,7 +995,7 @@ def make_regs():
     case.hist([(h, slot, word) for h, (slot, word) in sorted(picks.items())])
     case.read(m.STATUS)
 
-    # Counters count, clear on a write, and clear while busy
+    # Counters count, and a write subtracts its low half, also while busy
     case.say("counters")
     seg = Segment()
     seg.track(0, axis_open(1, 1000))
@@ -972,6 +1006,8 @@ def make_regs():
     case.play(seg)
     case.counters()
     case.write(m.OPEN_REFUSED, 0)
+    case.read(m.OPEN_REFUSED)
+    case.write(m.OPEN_REFUSED, 0xFFFF0003)
     case.write(m.HIT_REFUSED, 0xFFFFFFFF)
     case.read(m.OPEN_REFUSED)
     case.read(m.HIT_REFUSED)
@@ -1200,7 +1236,7 @@ def make_resets():
         case.op("WRITE", m.COMMAND, 15, 1)
         case.model.count("close_refused")
         case.read(m.CLOSE_REFUSED)
-        case.write(m.CLOSE_REFUSED, 0)
+        case.write(m.CLOSE_REFUSED, 0xFFFF)
 
     # Resets with the synchronizers bypassed end at once, so the first edge samples the buses
     case.say("resets in test mode")
@@ -1219,7 +1255,7 @@ def make_resets():
     case.model.count("close_refused")
     case.read(m.TIME_WINDOW + 2)
     case.read(m.CLOSE_REFUSED)
-    case.write(m.CLOSE_REFUSED, 0)
+    case.write(m.CLOSE_REFUSED, 0xFFFF)
 
     # R6: every reset in every cfg_clk cycle of a write and of a read
     case.say("resets inside transfers")
@@ -1253,7 +1289,7 @@ def make_resets():
                             if kind & CORE:
                                 case.model.reset()
                             case.op("READ_EITHER", m.CLOSE_REFUSED, 0, 1, int(kind == CFG))
-                            case.write(m.CLOSE_REFUSED, 0)
+                            case.write(m.CLOSE_REFUSED, 0xFFFF)
                     else:
                         if case.model.stage != new & 0xFFFFFFFF:
                             case.write(m.TABLE_STAGE, new & 0xFFFFFFFF)
@@ -1290,6 +1326,288 @@ def make_resets():
     case.counters()
     finish(case)
 
+# Counter write-back (release 1.3): a write subtracts, and the events of its cycle count
+REFUSED = [m.OPEN_REFUSED, m.HIT_REFUSED, m.CLOSE_REFUSED]
+DROPS = [m.DROPPED + h for h in range(m.HYPOTHESES)]
+SPARE = 15
+
+
+def drop_tables(case):
+    """Lane a of pixel 40 + i adds to bin 17 + 2 * (4 * i + a) of every bank at scale 7."""
+    case.config(scale=7)
+    words = {}
+    for i in range(4):
+        for lane in range(4):
+            words[(lane, 40 + i)] = axis_word(-1920 + 256 * (4 * i + lane))
+    case.load(words)
+
+
+def drop_hit(case, seg, t, number):
+    # slot and pixel cycle every 32 hits, so every queue stays full and drops 3 a cycle
+    pixel = 40 + (number // m.SLOTS) % 4
+    seg.hit(t, m.hit_word(case.rng.getrandbits(16), pixel, number % m.SLOTS))
+
+
+def open_slots(seg, first=0):
+    for slot in range(m.SLOTS):
+        seg.track(first + slot, axis_open(slot, 0))
+
+
+def close_slots(seg, first):
+    for slot in range(m.SLOTS):
+        seg.close(first + slot, slot)
+
+
+def open_drop_traffic(case, length):
+    """Refused opens and drops in every bank in every cycle from cycle 20 to length."""
+    seg = Segment()
+    open_slots(seg)
+    for t in range(m.SLOTS, length):
+        drop_hit(case, seg, t, t)
+        if t >= 20:
+            seg.track(t, axis_open(SPARE, 0))
+    close_slots(seg, length)
+    return seg
+
+
+def close_hit_traffic(length):
+    """Refused closes and refused hits in every cycle."""
+    seg = Segment()
+    for t in range(length):
+        seg.close(t, SPARE)
+        seg.hit(t, m.hit_word(0, 40, SPARE))
+    return seg
+
+
+def every_counter_traffic(case):
+    seg = Segment()
+    open_slots(seg)
+    for t in range(m.SLOTS, 120):
+        drop_hit(case, seg, t, t)
+    for t in range(20, 70):
+        seg.track(t, axis_open(SPARE, 0))
+    for t in range(70, 110):
+        seg.close(t, SPARE)
+    for t in range(120, 150):
+        seg.hit(t, m.hit_word(0, 41, SPARE))
+    close_slots(seg, 150)
+    return seg
+
+
+def make_counters():
+    case = Case("counters", 43)
+    start(case, "counter write-back")
+    drop_tables(case)
+    every = REFUSED + DROPS
+
+    # A write in the first request after a cfg reset, counts known
+    case.say("write after cfg reset")
+    case.play(every_counter_traffic(case))
+    case.counters()
+    for number, addr in enumerate(every):
+        case.reset(CFG, align="cfg")
+        case.write(addr, [3, 0x7FFF, 0xFFFF, 0x10001, 0, 7, 0xFFFF0002][number], aligned=True)
+        case.read(addr)
+
+    # A write in the first request after a core reset floors at zero
+    case.say("write after core reset")
+    for number, addr in enumerate(every):
+        case.reset(CORE, align="cfg")
+        case.write(addr, 1 + number, aligned=True)
+        case.read(addr)
+
+    # A request raised in a core reset is served first after it, while refused
+    # hits and opens arrive in every cycle. Writing 0 must leave every event counted.
+    case.say("write 0 after core reset")
+    case.reset_background(CORE, hold_ns=402)
+    seg = Segment()
+
+    def first_writes():
+        case.op("WAIT_NS", 100)
+        case.write(m.HIT_REFUSED, 0)
+        case.write(m.OPEN_REFUSED, 0)
+    seg.during(0, first_writes)
+    # the bus is sampled from stream cycle 50, so events start at 52
+    for t in range(52, 700):
+        seg.hit(t, m.hit_word(0, 40, SPARE))
+        seg.track(t, axis_open(SPARE, 0))
+    case.play(seg)
+    case.read(m.HIT_REFUSED)
+    case.read(m.OPEN_REFUSED)
+    case.write(m.HIT_REFUSED, 0xFFFF)
+    case.write(m.OPEN_REFUSED, 0xFFFF)
+
+    # Restore the bin scale, which the core resets cleared
+    case.config(scale=7)
+
+    # Read and write back while the counters move in every cycle, with a cfg
+    # reset between a read and its write-back
+    case.say("write-back of opens and drops")
+    group = [m.OPEN_REFUSED] + DROPS
+    marks = case.baseline(group)
+    seg = open_drop_traffic(case, 3000)
+
+    def open_drop_loop():
+        case.loop(group, rounds=2)
+        case.hold(m.DROPPED + 2)
+        case.reset(CFG, align="cfg")
+        case.write_back(m.DROPPED + 2, aligned=True)
+        case.loop(group)
+    seg.during(40, open_drop_loop)
+    case.play(seg)
+    case.tally(marks)
+
+    case.say("write-back of closes and hits")
+    group = [m.HIT_REFUSED, m.CLOSE_REFUSED]
+    marks = case.baseline(group)
+    seg = close_hit_traffic(1500)
+
+    def close_hit_loop():
+        case.loop(group, rounds=2)
+        case.hold(m.HIT_REFUSED)
+        case.reset(CFG, align="cfg")
+        case.write_back(m.HIT_REFUSED, aligned=True)
+        case.hold(m.CLOSE_REFUSED)
+        case.reset(CFG, align="cfg")
+        case.write_back(m.CLOSE_REFUSED, aligned=True)
+        case.loop(group)
+    seg.during(10, close_hit_loop)
+    case.play(seg)
+    case.tally(marks)
+
+    # Writes above the count and of 0xFFFF in traffic leave only the events since
+    case.say("floor in traffic")
+    seg = open_drop_traffic(case, 1600)
+
+    def open_drop_floor():
+        for addr in [m.OPEN_REFUSED] + DROPS:
+            rate = 1 if addr == m.OPEN_REFUSED else 3
+            case.write_range(addr, 0xFFFF, 1, 0, rate)
+            case.write_range(addr, 0xA5A57FFF, 1, 0, rate)
+    seg.during(40, open_drop_floor, deadline=1550)
+    case.play(seg)
+    for addr in [m.OPEN_REFUSED] + DROPS:
+        case.model.set_counter(addr, None)
+        case.write(addr, 0xFFFF)
+    seg = close_hit_traffic(800)
+
+    def close_hit_floor():
+        for addr in [m.HIT_REFUSED, m.CLOSE_REFUSED]:
+            case.write_range(addr, 0xFFFF, 1, 0, 1)
+            case.write_range(addr, 0x00017FFF, 1, 0, 1)
+    seg.during(10, close_hit_floor, deadline=750)
+    case.play(seg)
+    for addr in [m.HIT_REFUSED, m.CLOSE_REFUSED]:
+        case.model.set_counter(addr, None)
+        case.write(addr, 0xFFFF)
+
+    # Writes above the count and of 0xFFFF while idle, then only later events count
+    case.say("floor while idle")
+    case.play(every_counter_traffic(case))
+    case.counters()
+    for number, addr in enumerate(every):
+        value = case.model.counter(addr)
+        case.write(addr, [value + 1, 0xFFFF, 0x8000, 0xFFFFFFFF, value + 100, 0x1234FFFF,
+                          0xFFFE][number])
+        case.read(addr)
+    case.play(every_counter_traffic(case))
+    case.counters()
+    for number, addr in enumerate(every):
+        value = case.model.counter(addr)
+        case.write(addr, value - 1 - number)
+        case.read(addr)
+        case.write(addr, 0xFFFF)
+        case.read(addr)
+
+    # Saturate every counter, write to each while its events go on, and let it saturate again
+    case.say("saturation")
+    seg = Segment()
+    open_slots(seg)
+    drops_end = 24000
+    for t in range(m.SLOTS, drops_end):
+        drop_hit(case, seg, t, t)
+    opens_end = 66600
+    for t in range(m.SLOTS, opens_end):
+        seg.track(t, axis_open(SPARE, 0))
+    hits_end = drops_end + m.COUNTER_MAX + 1000
+    for t in range(drops_end, hits_end):
+        seg.hit(t, m.hit_word(0, 40, SPARE))
+    closes_end = opens_end + m.COUNTER_MAX + 800
+    for t in range(opens_end, closes_end):
+        seg.close(t, SPARE)
+    close_slots(seg, closes_end)
+
+    def saturated(addrs, amounts, rate):
+        def action():
+            for addr, amount in zip(addrs, amounts):
+                # the event of the write cycle is added to 65,535 less the amount
+                low = min(m.COUNTER_MAX, m.COUNTER_MAX - (amount & 0xFFFF) + 1)
+                case.write_range(addr, amount, low, m.COUNTER_MAX - (amount & 0xFFFF), rate)
+        return action
+    seg.during(22600, saturated(DROPS, [1, 0xFFFF0100, 300, 600], 3), deadline=23400)
+    seg.during(65800, saturated([m.OPEN_REFUSED], [300], 1), deadline=66100)
+    seg.during(hits_end - 700, saturated([m.HIT_REFUSED], [0x00010200], 1),
+               deadline=hits_end - 400)
+    seg.during(closes_end - 600, saturated([m.CLOSE_REFUSED], [250], 1),
+               deadline=closes_end - 300)
+    case.play(seg)
+    if [case.model.counter(addr) for addr in every] != [m.COUNTER_MAX] * 7:
+        raise m.ModelError("counters not saturated")
+    case.counters()
+
+    # Writes to saturated counters while idle
+    for number, addr in enumerate(every):
+        case.write(addr, [1, 0x8000, 0xFFFE, 0x0001FFFF, 65534, 0x10, 0xFFFF0000][number])
+        case.read(addr)
+        case.write(addr, 0xFFFF)
+        case.read(addr)
+    finish(case)
+
+
+def make_drop_loop():
+    case = Case("drop_loop", 47)
+    rng = case.rng
+    start(case, "drop write-back in overload")
+    case.config(scale=3)
+
+    # Lanes spread over about 60 bins, so increments both merge and drop
+    pixels = list(range(100, 116))
+    words = {}
+    for pixel in pixels:
+        for lane in range(4):
+            words[(lane, pixel)] = axis_word(1000 + rng.randint(-240, 240),
+                                             valid=rng.random() < 0.85)
+    case.load(words)
+    seg = Segment()
+    length = 9000
+    live = set()
+    for t in range(length):
+        if t < m.SLOTS:
+            slot = t
+        elif rng.random() < 0.04:
+            slot = rng.randrange(m.SLOTS)
+        else:
+            slot = None
+        if slot is not None:
+            if slot in live and t >= m.SLOTS:
+                seg.close(t, slot)
+                live.discard(slot)
+            else:
+                seg.track(t, axis_open(slot, 0, cos=[1000 + rng.randint(-24, 24)
+                                                     for _ in range(4)]))
+                live.add(slot)
+        if live and rng.random() < 0.95:
+            seg.hit(t, m.hit_word(rng.getrandbits(16), rng.choice(pixels),
+                                  rng.choice(sorted(live))))
+    for index, slot in enumerate(range(m.SLOTS)):
+        seg.close(length + index, slot)
+    marks = case.baseline(DROPS)
+    seg.during(20, lambda: case.loop(DROPS))
+    case.play(seg)
+    case.tally(marks)
+    case.counters()
+    finish(case)
+
 
 def main():
     print("make_cases: writing %s" % os.path.relpath(CASES, ROOT))
@@ -1303,6 +1621,8 @@ def main():
     make_resets()
     make_random("random", 101, segments=3, overload=False)
     make_random("overload", 202, segments=2, overload=True)
+    make_counters()
+    make_drop_loop()
     print("make_cases: done")
 
 
