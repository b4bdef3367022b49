diff --git a/design.json b/design.json
index c4417c0..8314725 100644
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=review,sweep_race +seed=5",
       "+test=timebase +seed=6",
       "+test=segments +seed=7",
-      "+test=segments +seed=21",
+      "+test=segments,aging_hold,aging_wait +seed=21",
       "+test=bist,bist_abort +seed=8",
       "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]",
       "+test=workload +seed=10",
diff --git a/model/adige_model.py b/model/adige_model.py
index 90d3192..de45278 100644
--- a/model/adige_model.py
+++ b/model/adige_model.py
@@ -92,8 +92,9 @@ class Record:
     last: tuple = (0, 0)
     start_t: int = 0
     update_t: int = 0
+    updated: int = 0       # update time without wrap, for aging
 
-    def add(self, u, v, t):
+    def add(self, u, v, t, unwrapped):
         if self.count == 0:
             self.first = self.last = (u, v)
             self.start_t = t
@@ -106,6 +107,7 @@ class Record:
         self.sum_uv += u * v
         self.sum_vv += v * v
         self.update_t = t
+        self.updated = unwrapped
 
     def word(self):
         return (self.count
@@ -258,10 +260,13 @@ class Adige:
 
     def advance_time(self, t):
         window = CORRECTION << self.registers[SLICE]
-        d = signed(t - self.time, TIME_BITS)
         ahead = 0 if self.time_known or self.drift is None else self.drift
         least = 0 if self.time_known or self.drift is None else self.least_drift
         offsets = [signed(t - self.time - step, TIME_BITS) for step in range(least, ahead + 1)]
+
+        # Taken from the least drift, so that a free run of more than half the 13-bit range still
+        # counts in full towards the ages of the records.
+        d = least + offsets[0]
         breaks = {self.break_pending or not -window <= offset <= window for offset in offsets}
         if len(breaks) > 1:
             raise ModelError("the time decision depends on how far T ran free")
@@ -359,7 +364,7 @@ class Adige:
 
     # SEGMENT RECORDS
     def aged(self, record):
-        return (self.time - record.update_t) % TIME_MOD > self.registers[SEG_AGE]
+        return self.time_unwrapped - record.updated > self.registers[SEG_AGE]
 
     def release(self, record, kind):
         self.segments += 1
@@ -390,7 +395,7 @@ class Adige:
             return
         key = (x // TILE, y // TILE)
         record = self.records.setdefault(key, Record(*key))
-        record.add(x % TILE, y % TILE, self.time)
+        record.add(x % TILE, y % TILE, self.time, self.time_unwrapped)
         if record.count == COUNT_MAX:
             del self.records[key]
             self.release(record, "count")
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1f4c0ee..9a965a6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,8 +5,8 @@ import pathlib
 import random
 
 from adige_model import (ARC, BREAKS, CORNERS, CORRECTION, CTRL, EVENTS, GUARD_AGE, HALO, HORIZON, INNER, OUTER, SEG_AGE,
-                         SEG_MIN, SEGMENTS, SENSOR, SLICE, STATUS, STRIPE, TICK_CYCLES, TILE, TIME, Adige, event_word,
-                         owner)
+                         SEG_MIN, SEGMENTS, SENSOR, SLICE, STATUS, STRIPE, TICK_CYCLES, TILE, TIME, TIME_MOD, Adige,
+                         event_word, owner)
 
 # OPERATION CODES
 EVENT = 0x01
@@ -755,6 +755,181 @@ def sweep_race(seed):
     return case
 
 
+# AGED RECORD HELD PAST ITS WRAP
+# Records of four tiles age while seg_out is held, which fills the release path and stops the aging
+# sweep on one of them. T then runs free past the wrap of a fifth record that was still young when
+# the sweep stopped, and a corner of that tile follows the hold. The fifth record has aged and must
+# leave on its own (review R18). Its 13-bit age has wrapped to young by then, so a sweep or a corner
+# that reads it modulo 8,192 merges the corner into it. SLICE 6 keeps the number of jumps and settles
+# small. The flush comes without a drain before it, so that a merged record shows as an unexpected
+# word before any drain times out on the record that it replaced.
+HOLD_TICK_CYCLES = 8
+HOLD_SEG_AGE = 6848          # below 8,192 less one aging pass (256 ticks) and one correction (1,024 ticks)
+HOLD_SWEEP_WAIT = 3000       # cycles with T still for the sweep to find the aged records and stop
+HOLD_RUN_CYCLES = 13312      # cycles that T runs free, 1,664 ticks
+HOLD_AGED_TILES = [(1, 2), (6, 5), (10, 9), (14, 13)]
+HOLD_WRAPPED_TILE = (5, 11)
+
+
+def tile_of(word):
+    return word >> 128 & 0xF, word >> 132 & 0xF
+
+
+def aging_hold(seed):
+    case = Case("aging_hold", seed)
+    rng = case.random
+    case.write(SLICE, 6)
+    case.begin(rng.randrange(128) << 6)
+    case.ready(100, 100)
+    case.write(SEG_AGE, HOLD_SEG_AGE)
+    case.write(SEG_MIN, 1)
+
+    # RECORDS
+    case.next_tick()
+    for tx, ty in HOLD_AGED_TILES:
+        assert case.designed_corner(TILE * tx + rng.randint(4, 15), TILE * ty + rng.randint(4, 15), 1, tick=False) == 1
+    case.next_tick(2)
+    tx, ty = HOLD_WRAPPED_TILE
+    assert case.designed_corner(TILE * tx + rng.randint(4, 15), TILE * ty + rng.randint(4, 15), 0, tick=False) == 1
+    assert set(case.model.records) == set(HOLD_AGED_TILES) | {HOLD_WRAPPED_TILE}
+    aged_at = case.model.records[HOLD_AGED_TILES[0]].updated
+    wrapped = copy.deepcopy(case.model.records[HOLD_WRAPPED_TILE])
+
+    # TIME TO ONE STORED TICK SHORT OF THE AGE
+    target = ((aged_at + HOLD_SEG_AGE) >> case.slice()) - 1
+    while case.model.stored_time() < target:
+        if case.since_settle() >= 32:
+            case.settle()
+        case.jump(min(16, target - case.model.stored_time()), *QUIET_SPOT)
+    case.settle()
+    assert not case.model.releases
+
+    # HOLD OF SEG_OUT
+    # The hold ends after the second TICK_CYCLES write and before the corner that follows it.
+    case.ready(100, 100, hold=HOLD_SWEEP_WAIT + HOLD_RUN_CYCLES + 400, hold_segments=True)
+    case.jump(2, *QUIET_SPOT)
+    assert sorted(tile_of(release.word) for release in case.model.releases) == sorted(HOLD_AGED_TILES)
+    assert case.model.time_unwrapped - wrapped.updated <= HOLD_SEG_AGE
+    case.wait(HOLD_SWEEP_WAIT)
+    case.write(TICK_CYCLES, HOLD_TICK_CYCLES)
+    case.wait(HOLD_RUN_CYCLES)
+    case.write(TICK_CYCLES, 0)
+    least = HOLD_RUN_CYCLES // HOLD_TICK_CYCLES - 4
+    most = (HOLD_RUN_CYCLES + 400) // HOLD_TICK_CYCLES + 4
+    assert least > TIME_MOD - HOLD_SEG_AGE
+    assert case.model.time_unwrapped + least - wrapped.updated >= TIME_MOD
+    case.free_run(most, least)
+    case.wait(600)
+
+    # CORNER OF THE WRAPPED TILE
+    releases = len(case.model.releases)
+    case.now = ((case.model.time_unwrapped + most) >> case.slice()) + 1 << case.slice()
+    assert case.designed_corner(TILE * tx + rng.randint(4, 15), TILE * ty + rng.randint(4, 15), 0, tick=False) == 1
+    assert [(release.word, release.kind) for release in case.model.releases[releases:]] == [(wrapped.word(), "aged")]
+    assert (case.model.time - wrapped.update_t) % TIME_MOD <= HOLD_SEG_AGE
+    assert case.model.records[HOLD_WRAPPED_TILE].start_t == case.model.time
+
+    # FLUSH
+    case.wait(200)
+    case.write(CTRL, 1)
+    case.poll(STATUS, 4)
+    case.read(CTRL)
+    case.drain()
+    case.end()
+    return case
+
+
+# CORNER WAITING FOR A RELEASE PLACE
+# Two records age while seg_out is held and take both places of the release path. A corner of a
+# third tile then waits in the corner queue, and TICK_CYCLES is set with the input idle. The count
+# must stay stopped until the hold ends and that corner has been applied, so only the run after the
+# hold is declared free. A fourth record, young by one stored tick when the corner arrived, has aged
+# when a corner of its tile follows inside the window. Had T run through the wait, that
+# record would be more than 8,192 ticks old behind the waiting corner, read young after the hold,
+# and take the later corner in. The corner stays inside the window of such a T as well, so that no
+# break hides the merge, and the flush again comes without a drain before it.
+WAIT_QUEUE_CYCLES = 200      # cycles for the corner to reach the queue before TICK_CYCLES is set
+WAIT_STALL_CYCLES = 13000    # cycles of the hold with TICK_CYCLES set, 1,625 ticks had T run
+WAIT_HOLD_LEFT = 600         # cycles of the hold past the stall, less the time of the operations
+WAIT_RUN_CYCLES = 1000       # cycles from the stall to the second TICK_CYCLES write
+WAIT_LATE = 950              # ticks from the waiting corner to the corner of the young tile
+WAIT_AGED_TILES = [(3, 4), (12, 6)]
+WAIT_YOUNG_TILE = (7, 13)
+WAIT_QUEUED_TILE = (14, 1)
+
+
+def aging_wait(seed):
+    case = Case("aging_wait", seed)
+    rng = case.random
+    case.write(SLICE, 6)
+    case.begin(rng.randrange(128) << 6)
+    case.ready(100, 100)
+    case.write(SEG_AGE, HOLD_SEG_AGE)
+    case.write(SEG_MIN, 1)
+
+    def corner_in(tile, polarity):
+        tx, ty = tile
+        return case.designed_corner(TILE * tx + rng.randint(4, 15), TILE * ty + rng.randint(4, 15), polarity, tick=False)
+
+    # RECORDS
+    case.next_tick()
+    for tile in WAIT_AGED_TILES:
+        assert corner_in(tile, 1) == 1
+    case.next_tick(2)
+    assert corner_in(WAIT_YOUNG_TILE, 0) == 1
+    assert set(case.model.records) == set(WAIT_AGED_TILES) | {WAIT_YOUNG_TILE}
+    aged_at = case.model.records[WAIT_AGED_TILES[0]].updated
+    young = copy.deepcopy(case.model.records[WAIT_YOUNG_TILE])
+
+    # TIME TO ONE STORED TICK SHORT OF THE AGE
+    target = ((aged_at + HOLD_SEG_AGE) >> case.slice()) - 1
+    while case.model.stored_time() < target:
+        if case.since_settle() >= 32:
+            case.settle()
+        case.jump(min(16, target - case.model.stored_time()), *QUIET_SPOT)
+    case.settle()
+    assert not case.model.releases
+
+    # HOLD OF SEG_OUT WITH A CORNER WAITING
+    hold = HOLD_SWEEP_WAIT + WAIT_QUEUE_CYCLES + WAIT_STALL_CYCLES + WAIT_HOLD_LEFT
+    case.ready(100, 100, hold=hold, hold_segments=True)
+    case.jump(2, *QUIET_SPOT)
+    assert sorted(tile_of(release.word) for release in case.model.releases) == sorted(WAIT_AGED_TILES)
+    case.wait(HOLD_SWEEP_WAIT)
+    corners = case.model.corners
+    assert corner_in(WAIT_QUEUED_TILE, 1) == 1 and case.model.corners == corners + 1
+    waited = case.model.time_unwrapped
+    assert waited - young.updated <= HOLD_SEG_AGE
+    assert waited - young.updated + WAIT_STALL_CYCLES // HOLD_TICK_CYCLES > TIME_MOD
+    case.wait(WAIT_QUEUE_CYCLES)
+    case.write(TICK_CYCLES, HOLD_TICK_CYCLES)
+    case.wait(WAIT_STALL_CYCLES + WAIT_RUN_CYCLES)
+    case.write(TICK_CYCLES, 0)
+    least = (WAIT_RUN_CYCLES - WAIT_HOLD_LEFT) // HOLD_TICK_CYCLES - 4
+    most = WAIT_RUN_CYCLES // HOLD_TICK_CYCLES + 4
+    case.free_run(most, least)
+    case.wait(600)
+
+    # CORNER OF THE YOUNG TILE
+    window = CORRECTION << case.slice()
+    assert most <= WAIT_LATE <= least + window
+    assert WAIT_STALL_CYCLES // HOLD_TICK_CYCLES + most - WAIT_LATE < window
+    releases = len(case.model.releases)
+    case.now = waited + WAIT_LATE
+    assert corner_in(WAIT_YOUNG_TILE, 0) == 1
+    assert [(release.word, release.kind) for release in case.model.releases[releases:]] == [(young.word(), "aged")]
+    assert case.model.records[WAIT_YOUNG_TILE].start_t == case.model.time
+
+    # FLUSH
+    case.wait(200)
+    case.write(CTRL, 1)
+    case.poll(STATUS, 4)
+    case.read(CTRL)
+    case.drain()
+    case.end()
+    return case
+
+
 def traffic(seed):
     case = Case("traffic", seed)
     case.begin(7700)
@@ -1193,7 +1368,8 @@ def resets(seed):
     return case
 
 
-SCENARIOS = [traffic, fresh, review, timebase, segments, workload, bist, bist_fault, resets, sweep_race]
+SCENARIOS = [traffic, fresh, review, timebase, segments, workload, bist, bist_fault, resets, sweep_race, aging_hold,
+             aging_wait]
 
 
 def main():
diff --git a/tb/adige_tb.sv b/tb/adige_tb.sv
index 6e70e69..861f0ce 100644
--- a/tb/adige_tb.sv
+++ b/tb/adige_tb.sv
@@ -1887,7 +1887,7 @@ module adige_tb;
             "tap": test_tap();
             "bist_abort": test_bist_abort();
             "config": test_config();
-            "traffic", "timebase", "segments", "workload", "bist", "sweep_race": begin
+            "traffic", "timebase", "segments", "workload", "bist", "sweep_race", "aging_hold", "aging_wait": begin
                 power_on();
                 run_case(name);
             end
diff --git a/tb/run.sh b/tb/run.sh
index 35b2c03..6e83dc0 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -15,7 +15,7 @@ runs=(
     "+test=review,sweep_race +seed=5"
     "+test=timebase +seed=6"
     "+test=segments +seed=7"
-    "+test=segments +seed=21"
+    "+test=segments,aging_hold,aging_wait +seed=21"
     "+test=bist,bist_abort +seed=8"
     "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]"
     "+test=workload +seed=10"
diff --git a/tests/cases/aging_hold_ev.hex b/tests/cases/aging_hold_ev.hex
new file mode 100644
index 0000000..ebd3f09
--- /dev/null
+++ b/tests/cases/aging_hold_ev.hex
@@ -0,0 +1,82 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+044027f3f
+046046021
+046046020
+046045e1f
+046045a1d
+04604581d
+04604561e
+04604541f
+046045220
+046045221
+046045222
+246045a21
+04604e480
+04604e280
+04604e081
+04604de82
+04604e086
+04604e287
+04604e487
+04604e687
+04604e886
+04604ea85
+04604ec84
+24604e483
+046057ac9
+0460578ca
+0460576cb
+046057ec8
+046057cc8
+046057ac8
+0460578c9
+0460576ca
+0460574cb
+246057ccc
+04606152a
+04606172a
+04606192a
+046061b29
+046061d28
+046060f27
+046060f28
+046061129
+04606132a
+246061727
+04a01ce68
+04a01ce69
+04a01d06a
+04a01d26b
+04a01d46b
+04a01d66b
+04a01d66c
+04a01d86b
+04a01da6a
+04a01dc69
+04a01dc68
+04a01dc67
+04a01da66
+24a01d468
+06a00002a
+08a00002a
+0aa00002a
+0ca00002a
+0ea00002a
+00a00002a
+01a00002a
+01e00002a
+05401c674
+05401c673
+05401c672
+05401c471
+05401c270
+05401c070
+05401c06f
+05401be6f
+05401bc70
+05401ba71
+05401b872
+05401b873
+05401b874
+05401ba75
+25401c073
diff --git a/tests/cases/aging_hold_ops.hex b/tests/cases/aging_hold_ops.hex
new file mode 100644
index 0000000..6586ffd
--- /dev/null
+++ b/tests/cases/aging_hold_ops.hex
@@ -0,0 +1,112 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+0200000300000006
+0100000044027f3f
+0700000000006464
+0200000500001ac0
+0200000600000001
+0100000046046021
+0100000046046020
+0100000046045e1f
+0100000046045a1d
+010000004604581d
+010000004604561e
+010000004604541f
+0100000046045220
+0100000046045221
+0100000046045222
+0100000046045a21
+010000004604e480
+010000004604e280
+010000004604e081
+010000004604de82
+010000004604e086
+010000004604e287
+010000004604e487
+010000004604e687
+010000004604e886
+010000004604ea85
+010000004604ec84
+010000004604e483
+0100000046057ac9
+01000000460578ca
+01000000460576cb
+0100000046057ec8
+0100000046057cc8
+0100000046057ac8
+01000000460578c9
+01000000460576ca
+01000000460574cb
+0100000046057ccc
+010000004606152a
+010000004606172a
+010000004606192a
+0100000046061b29
+0100000046061d28
+0100000046060f27
+0100000046060f28
+0100000046061129
+010000004606132a
+0100000046061727
+010000004a01ce68
+010000004a01ce69
+010000004a01d06a
+010000004a01d26b
+010000004a01d46b
+010000004a01d66b
+010000004a01d66c
+010000004a01d86b
+010000004a01da6a
+010000004a01dc69
+010000004a01dc68
+010000004a01dc67
+010000004a01da66
+010000004a01d468
+010000006a00002a
+010000008a00002a
+0500000000000000
+06000000000042cc
+01000000aa00002a
+01000000ca00002a
+0500000000000000
+06000000000042cc
+01000000ea00002a
+010000000a00002a
+0500000000000000
+06000000000042cc
+010000001a00002a
+0500000000000000
+06000000000042cc
+0702000041486464
+010000001e00002a
+0600000000000bb8
+0200000200000008
+0600000000003400
+0200000200000000
+0600000000000258
+010000005401c674
+010000005401c673
+010000005401c672
+010000005401c471
+010000005401c270
+010000005401c070
+010000005401c06f
+010000005401be6f
+010000005401bc70
+010000005401ba71
+010000005401b872
+010000005401b873
+010000005401b874
+010000005401ba75
+010000005401c073
+06000000000000c8
+0200000100000001
+0400000c00000004
+0300000100000000
+0500000000000006
+0300000800000051
+0300000900000006
+0300000a00000006
+0300000b00000001
+0300000700000a80
+0300000c00000000
+ff00000000600051
diff --git a/tests/cases/aging_hold_seg.hex b/tests/cases/aging_hold_seg.hex
new file mode 100644
index 0000000..6184f22
--- /dev/null
+++ b/tests/cases/aging_hold_seg.hex
@@ -0,0 +1,7 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+0004e02108c046015a56800c8020805480280681
+0004e05608c0460396e58062004d003c80700581
+0004e09a08c0460288a200320014000800500201
+0004e0de08c04601de7780188034807080380781
+000540b509404a0388e20062001c000800700201
+000640b50a8054011e478008001e007080200781
diff --git a/tests/cases/aging_wait_ev.hex b/tests/cases/aging_wait_ev.hex
new file mode 100644
index 0000000..d16cbec
--- /dev/null
+++ b/tests/cases/aging_wait_ev.hex
@@ -0,0 +1,67 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+044027f3f
+04604b049
+04604b048
+04604ae47
+04604aa45
+04604a845
+04604a646
+04604a447
+04604a248
+04604a249
+04604a24a
+24604aa49
+046050cf8
+046050af8
+0460508f9
+0460506fa
+0460508fe
+046050aff
+046050cff
+046050eff
+0460510fe
+0460512fd
+0460514fc
+246050cfb
+04a021a8d
+04a02188e
+04a02168f
+04a021e8c
+04a021c8c
+04a021a8c
+04a02188d
+04a02168e
+04a02148f
+24a021c90
+06a00002a
+08a00002a
+0aa00002a
+0ca00002a
+0ea00002a
+00a00002a
+01a00002a
+01e00002a
+01e04352a
+01e04372a
+01e04392a
+01e043b29
+01e043d28
+01e042f27
+01e042f28
+01e043129
+01e04332a
+21e043727
+03bb21e90
+03bb21e91
+03bb22092
+03bb22293
+03bb22493
+03bb22693
+03bb22694
+03bb22893
+03bb22a92
+03bb22c91
+03bb22c90
+03bb22c8f
+03bb22a8e
+23bb22490
diff --git a/tests/cases/aging_wait_ops.hex b/tests/cases/aging_wait_ops.hex
new file mode 100644
index 0000000..83ae97a
--- /dev/null
+++ b/tests/cases/aging_wait_ops.hex
@@ -0,0 +1,98 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+0200000300000006
+0100000044027f3f
+0700000000006464
+0200000500001ac0
+0200000600000001
+010000004604b049
+010000004604b048
+010000004604ae47
+010000004604aa45
+010000004604a845
+010000004604a646
+010000004604a447
+010000004604a248
+010000004604a249
+010000004604a24a
+010000004604aa49
+0100000046050cf8
+0100000046050af8
+01000000460508f9
+01000000460506fa
+01000000460508fe
+0100000046050aff
+0100000046050cff
+0100000046050eff
+01000000460510fe
+01000000460512fd
+01000000460514fc
+0100000046050cfb
+010000004a021a8d
+010000004a02188e
+010000004a02168f
+010000004a021e8c
+010000004a021c8c
+010000004a021a8c
+010000004a02188d
+010000004a02168e
+010000004a02148f
+010000004a021c90
+010000006a00002a
+010000008a00002a
+0500000000000000
+06000000000042cc
+01000000aa00002a
+01000000ca00002a
+0500000000000000
+06000000000042cc
+01000000ea00002a
+010000000a00002a
+0500000000000000
+06000000000042cc
+010000001a00002a
+0500000000000000
+06000000000042cc
+0702000041a06464
+010000001e00002a
+0600000000000bb8
+010000001e04352a
+010000001e04372a
+010000001e04392a
+010000001e043b29
+010000001e043d28
+010000001e042f27
+010000001e042f28
+010000001e043129
+010000001e04332a
+010000001e043727
+06000000000000c8
+0200000200000008
+06000000000036b0
+0200000200000000
+0600000000000258
+010000003bb21e90
+010000003bb21e91
+010000003bb22092
+010000003bb22293
+010000003bb22493
+010000003bb22693
+010000003bb22694
+010000003bb22893
+010000003bb22a92
+010000003bb22c91
+010000003bb22c90
+010000003bb22c8f
+010000003bb22a8e
+010000003bb22490
+06000000000000c8
+0200000100000001
+0400000c00000004
+0300000100000000
+0500000000000005
+0300000800000042
+0300000900000005
+0300000a00000005
+0300000b00000001
+0300000700000776
+0300000c00000000
+ff00000000500042
diff --git a/tests/cases/aging_wait_seg.hex b/tests/cases/aging_wait_seg.hex
new file mode 100644
index 0000000..2c5c5a4
--- /dev/null
+++ b/tests/cases/aging_wait_seg.hex
@@ -0,0 +1,6 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+0003604308c046015a56800c8020805480280681
+0003606c08c0460396e58062004d003c80700581
+000470d709404a0288a200320014000800500201
+0005601e03c01e01de7780188034807080380781
+000560d707763bb388e20062001c000800700201
