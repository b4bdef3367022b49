diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -930,6 +930,84 @@
     return case
 
 
+# AGED RECORD BEHIND A HELD EV_OUT
+# ev_out holds a burst of events with the input idle while TICK_CYCLES is set. The burst is longer
+# than the output register holds, so the rest stays in the order queue and the segment time stays at
+# its time. The count must then stay stopped until the hold ends (review R39), and only the run after
+# the hold is declared free. A record that was young by about 130 ticks at the held event has aged
+# when a corner of its tile follows inside the window. Had T run through the hold, the record would
+# be more than 8,192 ticks old when the hold ends, read young, and take the corner in. That corner is
+# inside the window of such a T as well, as a late event, so that no break hides the merge.
+OUTPUT_STALL_CYCLES = 13000  # cycles of the hold with TICK_CYCLES set, 1,625 ticks had T run
+OUTPUT_BURST = 6             # events held, against two places in the output register
+OUTPUT_YOUNG_TILE = (9, 3)
+
+
+def aging_output_hold(seed):
+    case = Case("aging_output_hold", seed)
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
+    # RECORD
+    case.next_tick()
+    assert corner_in(OUTPUT_YOUNG_TILE, 0) == 1
+    young = copy.deepcopy(case.model.records[OUTPUT_YOUNG_TILE])
+    least = (WAIT_RUN_CYCLES - WAIT_HOLD_LEFT) // HOLD_TICK_CYCLES - 4
+    most = WAIT_RUN_CYCLES // HOLD_TICK_CYCLES + 4
+
+    # TIME TO JUST SHORT OF THE AGE, LESS THE RUN AFTER THE HOLD
+    target = ((young.updated + HOLD_SEG_AGE - most) >> case.slice()) - 1
+    while case.model.stored_time() < target:
+        if case.since_settle() >= 32:
+            case.settle()
+        case.jump(min(16, target - case.model.stored_time()), *QUIET_SPOT)
+    case.settle()
+    assert not case.model.releases
+
+    # HOLD OF EV_OUT WITH A BURST IN FLIGHT
+    hold = WAIT_QUEUE_CYCLES + OUTPUT_STALL_CYCLES + WAIT_HOLD_LEFT
+    case.ready(100, 100, hold=hold, hold_events=True)
+    case.jump(1, *QUIET_SPOT)
+    for _ in range(OUTPUT_BURST - 1):
+        case.event(*QUIET_SPOT, 0)
+    held = case.model.time_unwrapped
+    assert held + most - young.updated <= HOLD_SEG_AGE
+    assert held - young.updated + OUTPUT_STALL_CYCLES // HOLD_TICK_CYCLES > TIME_MOD
+    case.wait(WAIT_QUEUE_CYCLES)
+    case.write(TICK_CYCLES, HOLD_TICK_CYCLES)
+    case.wait(OUTPUT_STALL_CYCLES + WAIT_RUN_CYCLES)
+    case.write(TICK_CYCLES, 0)
+    case.free_run(most, least)
+    case.wait(600)
+
+    # CORNER OF THE YOUNG TILE
+    window = CORRECTION << case.slice()
+    assert most <= WAIT_LATE <= least + window
+    assert OUTPUT_STALL_CYCLES // HOLD_TICK_CYCLES + most - WAIT_LATE < window
+    releases = len(case.model.releases)
+    case.now = held + WAIT_LATE
+    assert corner_in(OUTPUT_YOUNG_TILE, 0) == 1
+    assert [(release.word, release.kind) for release in case.model.releases[releases:]] == [(young.word(), "aged")]
+    assert case.model.records[OUTPUT_YOUNG_TILE].start_t == case.model.time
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
@@ -1369,7 +1447,7 @@
 
 
 SCENARIOS = [traffic, fresh, review, timebase, segments, workload, bist, bist_fault, resets, sweep_race, aging_hold,
-             aging_wait]
+             aging_wait, aging_output_hold]
 
 
 def main():
diff -ruN a/tb/adige_tb.sv b/tb/adige_tb.sv
--- a/tb/adige_tb.sv
+++ b/tb/adige_tb.sv
@@ -1889,7 +1889,8 @@
             "tap": test_tap();
             "bist_abort": test_bist_abort();
             "config": test_config();
-            "traffic", "timebase", "segments", "workload", "bist", "sweep_race", "aging_hold", "aging_wait": begin
+            "traffic", "timebase", "segments", "workload", "bist", "sweep_race", "aging_hold", "aging_wait",
+            "aging_output_hold": begin
                 power_on();
                 run_case(name);
             end
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -15,7 +15,7 @@
     "+test=review,sweep_race +seed=5"
     "+test=timebase +seed=6"
     "+test=segments +seed=7"
-    "+test=segments,aging_hold,aging_wait +seed=21"
+    "+test=segments,aging_hold,aging_wait,aging_output_hold +seed=21"
     "+test=bist,bist_abort +seed=8"
     "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]"
     "+test=workload +seed=10"
diff -ruN a/tests/cases/aging_output_hold_ev.hex b/tests/cases/aging_output_hold_ev.hex
--- a/tests/cases/aging_output_hold_ev.hex
+++ b/tests/cases/aging_output_hold_ev.hex
@@ -0,0 +1,38 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+044027f3f
+0460088c1
+0460088c0
+0460086bf
+0460082bd
+0460080bd
+046007ebe
+046007cbf
+046007ac0
+046007ac1
+046007ac2
+2460082c1
+06600002a
+08600002a
+0a600002a
+0c600002a
+0e600002a
+00600002a
+01400002a
+01600002a
+01600002a
+01600002a
+01600002a
+01600002a
+01600002a
+033b094bc
+033b092bc
+033b090bd
+033b08ebe
+033b090c2
+033b092c3
+033b094c3
+033b096c3
+033b098c2
+033b09ac1
+033b09cc0
+233b094bf
diff -ruN a/tests/cases/aging_output_hold_ops.hex b/tests/cases/aging_output_hold_ops.hex
--- a/tests/cases/aging_output_hold_ops.hex
+++ b/tests/cases/aging_output_hold_ops.hex
@@ -0,0 +1,68 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+0200000300000006
+0100000044027f3f
+0700000000006464
+0200000500001ac0
+0200000600000001
+01000000460088c1
+01000000460088c0
+01000000460086bf
+01000000460082bd
+01000000460080bd
+0100000046007ebe
+0100000046007cbf
+0100000046007ac0
+0100000046007ac1
+0100000046007ac2
+01000000460082c1
+010000006600002a
+010000008600002a
+0500000000000000
+06000000000042cc
+01000000a600002a
+01000000c600002a
+0500000000000000
+06000000000042cc
+01000000e600002a
+010000000600002a
+0500000000000000
+06000000000042cc
+010000001400002a
+0500000000000000
+06000000000042cc
+0701000035e86464
+010000001600002a
+010000001600002a
+010000001600002a
+010000001600002a
+010000001600002a
+010000001600002a
+06000000000000c8
+0200000200000008
+06000000000036b0
+0200000200000000
+0600000000000258
+0100000033b094bc
+0100000033b092bc
+0100000033b090bd
+0100000033b08ebe
+0100000033b090c2
+0100000033b092c3
+0100000033b094c3
+0100000033b096c3
+0100000033b098c2
+0100000033b09ac1
+0100000033b09cc0
+0100000033b094bf
+06000000000000c8
+0200000100000001
+0400000c00000004
+0300000100000000
+0500000000000002
+0300000800000025
+0300000900000002
+0300000a00000002
+0300000b00000001
+0300000700000676
+0300000c00000000
+ff00000000200025
diff -ruN a/tests/cases/aging_output_hold_seg.hex b/tests/cases/aging_output_hold_seg.hex
--- a/tests/cases/aging_output_hold_seg.hex
+++ b/tests/cases/aging_output_hold_seg.hex
@@ -0,0 +1,3 @@
+// Generated by model/gen_cases.py from the reference model in model/adige_model.py; do not edit.
+0002b03908c046015a56800c8020805480280681
+00038039067633b396e58062004d003c80700581
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=review,sweep_race +seed=5",
       "+test=timebase +seed=6",
       "+test=segments +seed=7",
-      "+test=segments,aging_hold,aging_wait +seed=21",
+      "+test=segments,aging_hold,aging_wait,aging_output_hold +seed=21",
       "+test=bist,bist_abort +seed=8",
       "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]",
       "+test=workload +seed=10",
