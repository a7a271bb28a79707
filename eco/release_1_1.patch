diff --git a/design.json b/design.json
index ff792ef..3b424ee 100644
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=test_mode",
-      "+test=random +seed=7"
+      "+test=random +seed=7",
+      "+test=counters"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/dot_id_model.py b/model/dot_id_model.py
index c9ae88d..66f5957 100644
--- a/model/dot_id_model.py
+++ b/model/dot_id_model.py
@@ -8,7 +8,7 @@ WINDOW_SLOTS = 16
 TABLE_ENTRIES = 1024
 SLOTS = 32
 
-VERSION = 0x0D1D0100
+VERSION = 0x0D1D0101
 
 # register map
 ADDR_VERSION = 0x000
@@ -47,6 +47,7 @@ SHADOWS = {
     ADDR_CONF_MIN: (4, 0),
 }
 
+COUNTER_MAX = 0xFFFF
 COUNTERS = (
     ADDR_COUNT_RANGE,
     ADDR_COUNT_LATE,
@@ -143,8 +144,22 @@ class RegisterFile:
         self.active = dict(self.shadow)
         self.commit_pending = False
 
+    # A counter holds at all ones until a write clears it.
     def count(self, address, amount):
-        self.counters[address] = (self.counters[address] + amount) & 0xFFFF
+        self.counters[address] = min(self.counters[address] + amount, COUNTER_MAX)
+
+    # One core_clk cycle with event pulses on some counters and at most one register write.
+    # A write of a counter clears it, and an event of that counter in the same cycle is lost.
+    def cycle(self, events=(), write=None):
+        cleared = ()
+        if write is not None:
+            address, data = write
+            self.write(address, data)
+            if address in COUNTERS:
+                cleared = (address,)
+        for address in events:
+            if address not in cleared:
+                self.count(address, 1)
 
 
 class Settings:
@@ -453,6 +468,16 @@ def dot_egress(store, labels, frame_number):
 
 # decoder
 
+# the counters that a beat moves as it leaves dot_out
+def beat_counters(beat):
+    counters = []
+    if not beat.data >> 47:
+        counters.append(ADDR_COUNT_DOTS_OUT)
+    if beat.last:
+        counters.append(ADDR_COUNT_FRAMES)
+    return counters
+
+
 class FrameResult:
     def __init__(self, beats, outcomes, labels, events):
         self.beats = beats
@@ -487,7 +512,9 @@ class Decoder:
             return self.table.read(address - ADDR_PATTERN)
         return self.registers.read(address, idle)
 
-    def process_frame(self, dots):
+    # count_out=False leaves COUNT_DOTS_OUT and COUNT_FRAMES to the caller, which counts each
+    # beat (beat_counters) as it leaves
+    def process_frame(self, dots, count_out=True):
         if not dots or not dots[-1].last or any(dot.last for dot in dots[:-1]):
             raise ValueError("a frame ends with exactly one last dot")
         events = Counter()
@@ -562,8 +589,10 @@ class Decoder:
             events["rank 31"] += 1
         if self.frame_number == 15:
             events["frame number wrap"] += 1
-        registers.count(ADDR_COUNT_DOTS_OUT, sum(1 for beat in beats if not beat.data >> 47))
-        registers.count(ADDR_COUNT_FRAMES, 1)
+        if count_out:
+            for beat in beats:
+                for address in beat_counters(beat):
+                    registers.count(address, 1)
         self.frame_number += 1
         self.events.update(events)
         return FrameResult(beats, outcomes, labels, events)
diff --git a/model/make_cases.py b/model/make_cases.py
index f447da8..1a822ae 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -9,9 +9,9 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from dot_id_model import (  # noqa: E402
     ADDR_CONF_MIN, ADDR_CONTROL, ADDR_COEF_A, ADDR_COEF_B, ADDR_COEF_C, ADDR_COEF_D,
-    ADDR_COEF_E, ADDR_COEF_F, ADDR_COUNT_FRAMES, ADDR_DISP_MAX, ADDR_DISP_MIN, ADDR_PATTERN,
+    ADDR_COEF_E, ADDR_COEF_F, ADDR_COUNT_DOTS_OUT, ADDR_COUNT_FRAMES, ADDR_DISP_MAX, ADDR_DISP_MIN, ADDR_PATTERN,
     ADDR_SCORE_LATENCY, ADDR_STATUS, ADDR_SUPPORT_TOL, ADDR_VERSION, COUNTERS, ROWS, SHADOWS,
-    SLOTS, CameraDot, Decoder, neighbour_offsets, pack_camera_dot, pack_table_high,
+    SLOTS, CameraDot, Decoder, beat_counters, neighbour_offsets, pack_camera_dot, pack_table_high,
     pack_table_low, rectifier, row_binner,
 )
 
@@ -41,6 +41,18 @@ OP_IDLE_WAIT = 0x10
 OP_COMMENT = 0x11
 OP_READ_CORE_RESET = 0x12
 OP_SOURCE = 0x13
+OP_READY_HOLD = 0x14
+OP_WRITE_RACE = 0x15
+
+# WRITE_RACE lets one waiting dot_out beat be taken at the rising core_clk edge after the
+# delay-th falling edge of core_clk from the rise of cfg_req. cfg_req rises at a falling reg_clk
+# edge. cfg_port samples it at the next rising reg_clk edge and raises its request level at the
+# one after; two core_clk flip-flops synchronize the level, access_valid rises at the third
+# rising core_clk edge after that, and the write acts at the fourth. At 12.5 ns and 50 ns, with
+# reg_clk 17.3 ns late, the beat taken after the eighth falling edge is taken at the third edge,
+# so COUNT_DOTS_OUT's event pulse, one cycle after the beat, is high in the write's cycle.
+# The value rests on the RTL's crossing latency, which the interface leaves open.
+RACE_CLEAR_DELAY = 8
 
 PIXEL = 16
 ROW_HEIGHT = 128 * PIXEL
@@ -254,6 +266,8 @@ class Script:
         self.slow_traffic = False
         self.statistics = Counter()
         self.cycles = 0
+        # beats held at dot_out by READY_HOLD, in order, while the hold lasts; None otherwise
+        self.held_beats = None
 
     def op(self, code, fields=0):
         self.words.append(code << 56 | fields)
@@ -290,7 +304,9 @@ class Script:
         self.cycles += REGISTER_ACCESS_CYCLES
 
     def read(self, address):
-        if address in COUNTERS or address == ADDR_SCORE_LATENCY:
+        # under READY_HOLD no beat leaves, so the output counters stand still
+        held = self.held_beats is not None and address in (ADDR_COUNT_DOTS_OUT, ADDR_COUNT_FRAMES)
+        if (address in COUNTERS or address == ADDR_SCORE_LATENCY) and not held:
             assert not self.in_flight and not self.open_frame, "counters move while dots flow"
         idle = True
         if address in (ADDR_STATUS, ADDR_CONTROL):
@@ -345,7 +361,9 @@ class Script:
         if self.commit_state == "boundary":
             self.commit_state = None
             self.statistics["commit at boundary"] += 1
-        result = self.decoder.process_frame(dots)
+        result = self.decoder.process_frame(dots, count_out=self.held_beats is None)
+        if self.held_beats is not None:
+            self.held_beats.extend(result.beats)
         self.tally(samples, result)
 
         if measure:
@@ -393,7 +411,43 @@ class Script:
                 if result.labels.get(outcome, (0, 0))[0] == sample.truth:
                     self.statistics["true labels"] += 1
 
+    # dot_out_ready held low, or back to the traffic setting; held beats leave on the release
+    def hold_ready(self, level):
+        assert self.open_frame is None
+        if level:
+            assert self.held_beats is None and not self.in_flight, "a hold starts with no beat in flight"
+            self.held_beats = []
+        else:
+            assert self.held_beats is not None
+            for beat in self.held_beats:
+                self.registers.cycle(events=beat_counters(beat))
+            self.held_beats = None
+        self.op(OP_READY_HOLD, int(level))
+
+    # a counter write with the next held beat taken delay falling core_clk edges after cfg_req
+    # rises; RACE_CLEAR_DELAY puts the beat's event in the write's cycle
+    def write_race(self, delay, address, data):
+        assert self.held_beats and self.open_frame is None, "a race needs a beat waiting at dot_out"
+        assert address in COUNTERS
+        events = beat_counters(self.held_beats.pop(0))
+        registers = self.registers
+        if delay < RACE_CLEAR_DELAY:
+            registers.cycle(events=events)
+            registers.cycle(write=(address, data))
+            self.statistics["event before clear"] += 1
+        elif delay == RACE_CLEAR_DELAY:
+            registers.cycle(events=events, write=(address, data))
+            if address in events:
+                self.statistics["event in clear cycle"] += 1
+        else:
+            registers.cycle(write=(address, data))
+            registers.cycle(events=events)
+            self.statistics["event after clear"] += 1
+        self.op(OP_WRITE_RACE, delay << 48 | (address & 0xFFF) << 32 | (data & 0xFFFFFFFF))
+        self.cycles += REGISTER_ACCESS_CYCLES + 20
+
     def sync(self):
+        assert self.held_beats is None, "a sync under READY_HOLD never ends"
         if self.open_frame is not None:
             assert self.mid_sync, "a sync inside a frame defers its expects"
             rows = [outcome[0] for outcome in self.open_frame[:self.open_sent] if isinstance(outcome, tuple)]
@@ -500,7 +554,7 @@ class Script:
         self.cycles += 10
 
     def end(self):
-        assert self.open_frame is None
+        assert self.open_frame is None and self.held_beats is None
         self.op(OP_END)
         self.statistics.update(self.decoder.events)
         assert len(self.words) < SCRIPT_WORDS
@@ -1136,6 +1190,41 @@ def registers():
     return script
 
 
+# VERSION, then clears of COUNT_DOTS_OUT that meet a dot_out beat: in the write's own core_clk
+# cycle (not counted), one cycle before it (counted, then cleared) and one cycle after it
+# (counted), and a fresh count read back
+def counters():
+    script = Script("counters")
+    rng = random.Random(1111)
+    projector = Projector(91, (8,))
+    script.comment("counter")
+    script.read(ADDR_VERSION)
+    for address in COUNTERS:
+        script.read(address)
+    script.load_rows(projector.load())
+    script.commit(SCENE.registers())
+    script.write(ADDR_CONTROL, 1)
+    samples = scan_order(camera_view(projector, (8,), rng, smooth_disparity(70, 25, 700)))[:8]
+
+    script.frame(samples)
+    script.sync()
+    script.read(ADDR_COUNT_DOTS_OUT)
+    script.read(ADDR_COUNT_FRAMES)
+
+    script.hold_ready(1)
+    result = script.frame(samples)
+    assert len(result.beats) == len(samples) and not any(beat.data >> 47 for beat in result.beats)
+    for delay in (RACE_CLEAR_DELAY, RACE_CLEAR_DELAY - 1, RACE_CLEAR_DELAY + 1):
+        script.write_race(delay, ADDR_COUNT_DOTS_OUT, 0)
+        script.read(ADDR_COUNT_DOTS_OUT)
+    script.read(ADDR_COUNT_FRAMES)
+    script.hold_ready(0)
+    script.sync()
+    script.read_counters()
+    script.end()
+    return script
+
+
 LATE_RESET_DELAYS = [20, 21, 22, 23]
 ENABLE_RESET_DELAYS = [12, 17, 18, 19]
 
@@ -1357,6 +1446,7 @@ RUNS = {
     "reg_reset": reg_reset,
     "test_mode": test_mode,
     "random": random_run,
+    "counters": counters,
 }
 
 # rules that the set of runs must reach
@@ -1371,7 +1461,7 @@ REQUIRED = [
     "score floor", "confidence low clamp", "confidence high clamp", "support from row above",
     "claim best invalid", "claim below confidence", "claim best", "claim second",
     "claim second low clamp", "claim owned second invalid", "claim owned second unsupported",
-    "claim owned second owned",
+    "claim owned second owned", "event in clear cycle", "event before clear", "event after clear",
 ]
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 4bbeac0..cf922f1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,7 +6,8 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from dot_id_model import (  # noqa: E402
-    ADDR_COEF_A, ADDR_COEF_B, ADDR_COEF_C, ADDR_DISP_MAX, ADDR_DISP_MIN, ADDR_PATTERN,
+    ADDR_COEF_A, ADDR_COEF_B, ADDR_COEF_C, ADDR_COUNT_DOTS_OUT, ADDR_COUNT_FRAMES, ADDR_COUNT_RANGE,
+    ADDR_DISP_MAX, ADDR_DISP_MIN, ADDR_PATTERN, ADDR_VERSION, COUNTERS,
     CameraDot, Candidate, Decoder, DotStore, PatternTable, RegisterFile, Settings,
     pack_table_high, pack_table_low, rectifier, relaxation_pass_two, row_binner,
     constellation_builder, score_issue, window_start, Constellation,
@@ -198,5 +199,53 @@ class ClaimTest(unittest.TestCase):
         self.assertEqual(registers.active[ADDR_COEF_A], 0x10000)
 
 
+
+class CounterTest(unittest.TestCase):
+    def test_version(self):
+        self.assertEqual(RegisterFile().read(ADDR_VERSION, idle=True), 0x0D1D0101)
+
+    def test_counters_hold_at_all_ones(self):
+        for address in COUNTERS:
+            registers = RegisterFile()
+            for _ in range(0xFFFF):
+                registers.cycle(events=[address])
+            self.assertEqual(registers.read(address, idle=True), 0xFFFF)
+            registers.cycle(events=[address])
+            self.assertEqual(registers.read(address, idle=True), 0xFFFF)
+            registers.count(address, 5)
+            self.assertEqual(registers.read(address, idle=True), 0xFFFF)
+
+            # a write clears, and an event in the write's cycle is not counted
+            registers.cycle(events=[address], write=(address, 0x1234))
+            self.assertEqual(registers.read(address, idle=True), 0)
+            registers.cycle(events=[address])
+            registers.cycle(events=[address])
+            self.assertEqual(registers.read(address, idle=True), 2)
+
+    def test_clear_takes_only_its_own_counter(self):
+        registers = RegisterFile()
+        registers.count(ADDR_COUNT_RANGE, 3)
+        registers.cycle(events=[ADDR_COUNT_RANGE, ADDR_COUNT_FRAMES], write=(ADDR_COUNT_DOTS_OUT, 0))
+        self.assertEqual(registers.read(ADDR_COUNT_RANGE, idle=True), 4)
+        self.assertEqual(registers.read(ADDR_COUNT_FRAMES, idle=True), 1)
+        self.assertEqual(registers.read(ADDR_COUNT_DOTS_OUT, idle=True), 0)
+
+    def test_frame_counts_beats_as_they_leave(self):
+        # C = -1 puts x 0 out of range, so the frame leaves as one marker beat
+        outside = [CameraDot(0, 0, 0, True)]
+        decoder = Decoder()
+        decoder.write(ADDR_COEF_C, 0xFFFFF)
+        decoder.write(0x001, 2)
+        result = decoder.process_frame(outside, count_out=False)
+        self.assertEqual(decoder.read(ADDR_COUNT_FRAMES), 0)
+        self.assertEqual(decoder.read(ADDR_COUNT_RANGE), 1)
+        decoder = Decoder()
+        decoder.write(ADDR_COEF_C, 0xFFFFF)
+        decoder.write(0x001, 2)
+        self.assertEqual(decoder.process_frame(outside).beats, result.beats)
+        self.assertEqual(decoder.read(ADDR_COUNT_FRAMES), 1)
+        self.assertEqual(decoder.read(ADDR_COUNT_DOTS_OUT), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index ddafa3d..3c773d9 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -350,8 +350,10 @@ module cfg_regs
 
   // event counters
   // A write clears a counter. An event in the same cycle as the clear is not counted.
+  // A counter at all ones takes no more events, so its clock stops until the next clear.
   logic [COUNTERS-1:0]       count_pulse;
   logic [COUNTERS-1:0][15:0] counter;
+  logic [COUNTERS-1:0]       counter_held;
   logic [COUNTERS-1:0]       counter_clk;
 
   assign count_pulse = {count_frame_pulse,
@@ -362,9 +364,11 @@ module cfg_regs
                         count_range_pulse};
 
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
+    assign counter_held[index] = &counter[index];
+
     clock_gate u_gate (
       .clk(clk),
-      .enable(count_pulse[index] | write_counter[index]),
+      .enable((count_pulse[index] & ~counter_held[index]) | write_counter[index]),
       .test_enable(test_enable),
       .gated_clk(counter_clk[index])
     );
diff --git a/rtl/dot_id_pkg.sv b/rtl/dot_id_pkg.sv
index 797feef..c1fd296 100644
--- a/rtl/dot_id_pkg.sv
+++ b/rtl/dot_id_pkg.sv
@@ -32,7 +32,7 @@ package dot_id_pkg;
   localparam logic [11:0] ADDR_COUNT_DOTS_OUT = 12'h014;
   localparam logic [11:0] ADDR_COUNT_FRAMES = 12'h015;
   localparam logic [11:0] ADDR_SCORE_LATENCY = 12'h016;
-  localparam logic [31:0] VERSION = 32'h0D1D_0100;
+  localparam logic [31:0] VERSION = 32'h0D1D_0101;
 
   // ingress to rectifier
   typedef struct packed {
diff --git a/tb/dot_id_decoder_tb.sv b/tb/dot_id_decoder_tb.sv
index 5c23f8b..c2cf08d 100644
--- a/tb/dot_id_decoder_tb.sv
+++ b/tb/dot_id_decoder_tb.sv
@@ -27,6 +27,8 @@ module dot_id_decoder_tb;
   localparam logic [7:0] OP_COMMENT = 8'h11;
   localparam logic [7:0] OP_READ_CORE_RESET = 8'h12;
   localparam logic [7:0] OP_SOURCE = 8'h13;
+  localparam logic [7:0] OP_READY_HOLD = 8'h14;
+  localparam logic [7:0] OP_WRITE_RACE = 8'h15;
 
   // waits and time-outs, in reg_clk cycles for the register port and core_clk cycles otherwise
   localparam int CFG_PHASE_TIMEOUT = 2000;
@@ -94,6 +96,7 @@ module dot_id_decoder_tb;
   // run settings
   real core_period = 12.5;
   string test_name;
+  string cases_dir = "tests/cases/";
   int unsigned seed = 1;
   longint unsigned watchdog_cycles = 64'd4000000;
 
@@ -112,6 +115,9 @@ module dot_id_decoder_tb;
   int unsigned host_state;
   int unsigned valid_percent;
   int unsigned ready_percent;
+  // while ready_hold is set, dot_out_ready is high only in the cycle after falling edge race_cycle
+  bit ready_hold;
+  longint unsigned race_cycle;
 
   // dot driver
   // each dot keeps its number in the script, which an expected beat may name as its source
@@ -409,7 +415,14 @@ module dot_id_decoder_tb;
     end else if (valid_percent < 100) begin
       {dot_in_last, dot_in_data} = 41'({traffic_random(), traffic_random()});
     end
-    out_ready_driven = chance(ready_percent);
+    if (ready_hold) begin
+      out_ready_driven = core_cycle == race_cycle;
+      if (out_ready_driven && dot_out_valid !== 1'b1) begin
+        fail("no beat waits at dot_out in the cycle of WRITE_RACE");
+      end
+    end else begin
+      out_ready_driven = chance(ready_percent);
+    end
     dot_out_ready = out_ready_driven;
   endtask
 
@@ -582,6 +595,42 @@ module dot_id_decoder_tb;
     cfg_access(1'b0, address, '0, data);
   endtask
 
+  // A register write that meets one dot_out beat in a chosen core_clk cycle. With dot_out_ready
+  // held low, a beat waits at dot_out; dot_out_ready then rises at the delay-th falling edge of
+  // core_clk after cfg_req rises, so that the beat is taken at the next rising edge. cfg_req
+  // rises at a falling edge of reg_clk, and at the period of design.json both clocks keep one
+  // phase, so the beat falls in the same core_clk cycle of the access in every run.
+  task automatic write_race(input int unsigned delay, input logic [11:0] address, input logic [31:0] data);
+    longint unsigned taken_before;
+    int cycles;
+    if (!ready_hold) begin
+      fail("WRITE_RACE without READY_HOLD");
+      return;
+    end
+    cycles = 0;
+    while (dot_out_valid !== 1'b1) begin
+      @(negedge core_clk);
+      cycles++;
+      if (cycles > BOUNDARY_TIMEOUT) begin
+        time_out("no beat waits at dot_out for WRITE_RACE");
+      end
+    end
+    taken_before = beats_taken;
+    fork
+      cfg_write(address, data);
+      begin
+        wait (cfg_req === 1'b1);
+        race_cycle = core_cycle + longint'(delay);
+      end
+    join
+    while (core_cycle <= race_cycle) begin
+      @(negedge core_clk);
+    end
+    if (beats_taken != taken_before + 1) begin
+      fail($sformatf("WRITE_RACE took %0d beats instead of one", beats_taken - taken_before));
+    end
+  endtask
+
   // core reset helpers
   task automatic stop_driver();
     int cycles;
@@ -933,6 +982,13 @@ module dot_id_decoder_tb;
         @(negedge core_clk);
         test_mode = op[0];
       end
+      OP_READY_HOLD: begin
+        @(negedge core_clk);
+        ready_hold = op[0];
+      end
+      OP_WRITE_RACE: begin
+        write_race(int'(op[55:48]), address, op[31:0]);
+      end
       OP_RESET_BYPASS: begin
         reset_bypass();
       end
@@ -964,7 +1020,7 @@ module dot_id_decoder_tb;
   task automatic load_script();
     string path;
     int file;
-    path = {"tests/cases/", test_name, ".mem"};
+    path = {cases_dir, test_name, ".mem"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -1034,6 +1090,8 @@ module dot_id_decoder_tb;
     ack_low_time = -1.0;
     valid_percent = 100;
     ready_percent = 100;
+    ready_hold = 1'b0;
+    race_cycle = 0;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
@@ -1041,6 +1099,8 @@ module dot_id_decoder_tb;
       finish_run();
     end
     void'($value$plusargs("seed=%d", seed));
+    // the folder of the scripts, ending in '/'
+    void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
     traffic_state = seed * 32'h9E37_79B9 + 32'h1234_5679;
     host_state = seed * 32'h85EB_CA6B + 32'h2545_F491;
