diff --git a/model/cases.py b/model/cases.py
index 7a3b6bb..f28a3ea 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -47,6 +47,14 @@ SHORT_RESETS = 8
 P_CLEARS = 48
 CLEARS = 8
 P_DROP_PAUSE = 56
+# lane-0 slots of the drop trigger run's phases, and its reset windows
+P_DROP_PHASES = 40
+P_DROP_CAPTURE = 42
+P_DROP_READBACK = 43
+P_DROP_CTL_RESET = 44
+P_DROP_CORE_RESET = 46
+P_DROP_LANE_RESET = 48
+P_DROP_RECOVERED = 50
 # each minimum-width reset takes four words: port and slot, then a LANE_STATUS check once traffic has recovered
 P_MIN_RESETS = 40
 MIN_RESETS = 6
@@ -336,6 +344,54 @@ def case_drop_order():
     return link, model, params
 
 
+def case_drop_trigger():
+    # 2+2 with transitions at the capture and held frames. Drops lead the capture frame's markers by 50 slots, so
+    # that its windows start inside the trigger wait, and the held frame's windows must then leave them in place.
+    capture = 10
+    held = 12
+    frames = 21
+    up_origin = DOWN_ORIGIN + 20
+    down_skew = {0: 2, 1: 0}
+    up_skew = {2: 4, 3: 0}
+    slots = up_origin + framing.FRAME_WORDS * frames + 64
+    link = Link("drop_trigger", slots, 1414, PERIODS_FS)
+    link.set_clock(0, 0, NOMINAL, 4)
+    link.set_clock(1, 0, NOMINAL, 8)
+    link.set_clock(2, 0, SLOW, 15)
+    link.set_clock(3, 0, FAST, 16)
+    link.error_plan = random_plan([55, 30, 15, 0])
+    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [
+        Epoch(0, capture, (0, 1)), Epoch(capture, held, (0, 1)), Epoch(held, frames, (0, 1))])
+    link.add_direction(UP, up_origin, up_skew, [
+        Epoch(0, capture, (3, 2)), Epoch(capture, held, (3, 2)), Epoch(held, frames, (3, 2))])
+    link.finish()
+
+    def frame_start(frame):
+        return link.frame_slot(DOWN_ORIGIN, down_skew, frame, 0)
+
+    capture_slot = frame_start(capture) - 50
+    ctl_reset = frame_start(15) + 300
+    core_reset = frame_start(16) + 380
+    # the lane reset is counted on lane 1 itself
+    lane_reset = link.frame_slot(DOWN_ORIGIN, down_skew, 18, 1) + 410
+    model = lea_model.BlockModel(link, core_resets=[(core_reset, core_reset + 40)],
+                                 lane_resets=[(1, lane_reset, lane_reset + 30)], drop_triggers=[capture_slot])
+    params = base_params(link, model)
+    params[P_EVENT_LANE] = 1
+    params[P_DROP_PHASES] = frame_start(1) + 100
+    params[P_DROP_PHASES + 1] = frame_start(2) + 100
+    params[P_DROP_CAPTURE] = capture_slot
+    params[P_DROP_READBACK] = frame_start(held) + 400
+    params[P_DROP_CTL_RESET] = ctl_reset
+    params[P_DROP_CTL_RESET + 1] = ctl_reset + 30
+    params[P_DROP_CORE_RESET] = core_reset
+    params[P_DROP_CORE_RESET + 1] = core_reset + 40
+    params[P_DROP_LANE_RESET] = lane_reset
+    params[P_DROP_LANE_RESET + 1] = lane_reset + 30
+    params[P_DROP_RECOVERED] = frame_start(17) + 200
+    return link, model, params
+
+
 def three_one(name, seed, frames, core_resets=(), lane_resets=(), down_skew=None):
     slots = DOWN_ORIGIN + framing.FRAME_WORDS * frames + 64
     link = Link(name, slots, seed, PERIODS_FS)
@@ -676,6 +732,7 @@ CASES = {
     "trace_idle": case_trace_idle,
     "markers": case_markers,
     "drop_order": case_drop_order,
+    "drop_trigger": case_drop_trigger,
 }
 
 
@@ -747,7 +804,7 @@ def write_case(name, folder):
 
     trace = []
     for lane in range(4):
-        entries = model.trace(lane) if name.startswith("trace") else None
+        entries = model.trace(lane) if name.startswith("trace") or model.drop_triggers else None
         for entry in range(lea_model.TRACE_ENTRIES):
             item = entries[entry] if entries else None
             if item is None:
diff --git a/model/lea_model.py b/model/lea_model.py
index fb31fe8..3b02aba 100644
--- a/model/lea_model.py
+++ b/model/lea_model.py
@@ -11,6 +11,8 @@ ABANDONED = 3
 
 TRACE_ENTRIES = 256
 TRACE_PRE_WORDS = 16
+# an idle ring waits 128 core cycles for a window after a trigger, about 113 lane slots
+TRIGGER_WAIT_SLOTS = 113
 
 # slots of lane time that the block may take to act on an asynchronous event
 LANE_RESET_SYNC = 4
@@ -128,13 +130,16 @@ def front_end(stream, lane_resets, core_resets):
 
 
 class BlockModel:
-    def __init__(self, link, core_resets=(), lane_resets=(), window_length=1024, trigger_slot=None, map_clears=()):
+    def __init__(self, link, core_resets=(), lane_resets=(), window_length=1024, trigger_slot=None, map_clears=(),
+                 drop_triggers=()):
         self.link = link
         self.core_resets = list(core_resets)
         self.map_clears = list(map_clears)
         self.lane_resets = list(lane_resets)
         self.window_length = window_length
         self.trigger_slot = trigger_slot
+        # slots of stream drops while CONTROL[3] is set, each a trigger like the software one
+        self.drop_triggers = list(drop_triggers)
         self.fifo = []
         self.written = []
         for lane in range(4):
@@ -297,12 +302,17 @@ class BlockModel:
             result[bin_index] = min(result[bin_index] + 1, (1 << 24) - 1)
         return result
 
+    def first_trigger(self):
+        triggers = self.drop_triggers + ([] if self.trigger_slot is None else [self.trigger_slot])
+        return min(triggers) if triggers else None
+
     def trace(self, lane):
-        # the trigger freezes the latest window that started before it
+        # the first trigger freezes the latest window that started before the end of its wait
         words = self.fifo[lane]
+        trigger = self.first_trigger()
         starts = [index for index, word in enumerate(words)
                   if word.marker_slot and word.good and marker.decode(word.word)["transition"]
-                  and (self.trigger_slot is None or word.slot < self.trigger_slot)]
+                  and (trigger is None or word.slot < trigger + TRIGGER_WAIT_SLOTS)]
         if not starts:
             return None
         start = starts[-1]
diff --git a/model/test_model.py b/model/test_model.py
index 82e3fd6..be1d5e5 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -278,6 +278,23 @@ class BlockTest(unittest.TestCase):
         self.assertEqual(after, 20)
         self.assertGreater(before, 0)
 
+    def test_drop_trigger_captures_window_in_its_wait(self):
+        link, model, params = cases.case_drop_trigger()
+        capture = params[cases.P_DROP_CAPTURE]
+        for lane in range(4):
+            marker_entry = model.trace(lane)[lea_model.TRACE_PRE_WORDS]
+            self.assertTrue(marker_entry["marker"] and marker_entry["good"])
+            self.assertLess(capture, marker_entry["slot"])
+            self.assertLess(marker_entry["slot"], capture + lea_model.TRIGGER_WAIT_SLOTS)
+
+    def test_drop_trigger_keeps_the_window_ahead_of_a_late_transition(self):
+        link, model, _ = cases.case_trace()
+        early = lea_model.BlockModel(link, drop_triggers=[model.trigger_slot])
+        late = lea_model.BlockModel(link, trigger_slot=model.trigger_slot + 1000, drop_triggers=[model.trigger_slot])
+        for lane in range(4):
+            self.assertEqual(early.trace(lane), model.trace(lane))
+            self.assertEqual(late.trace(lane), model.trace(lane))
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/falsterbo_lea_tb.sv b/tb/falsterbo_lea_tb.sv
index ac5417a..913aa9b 100644
--- a/tb/falsterbo_lea_tb.sv
+++ b/tb/falsterbo_lea_tb.sv
@@ -39,6 +39,13 @@ module falsterbo_lea_tb;
   localparam int P_MIN_RESETS = 40;
   localparam int MIN_RESETS = 6;
   localparam int P_DROP_PAUSE = 56;
+  localparam int P_DROP_PHASES = 40;
+  localparam int P_DROP_CAPTURE = 42;
+  localparam int P_DROP_READBACK = 43;
+  localparam int P_DROP_CTL_RESET = 44;
+  localparam int P_DROP_CORE_RESET = 46;
+  localparam int P_DROP_LANE_RESET = 48;
+  localparam int P_DROP_RECOVERED = 50;
   localparam int PULSE_DELAY = 12;
   localparam int PULSE_DELAYS = 6;
   localparam int PORT_CTL = 4;
@@ -73,6 +80,8 @@ module falsterbo_lea_tb;
   localparam logic [31:0] COMMAND_CLEAR_HIST = 32'h4;
   localparam logic [31:0] COMMAND_CLEAR_COUNTERS = 32'h8;
   localparam logic [31:0] COMMAND_CLEAR_MAP = 32'h10;
+  localparam logic [31:0] CONTROL_DROP = 32'h8;
+  localparam logic [31:0] FROZEN_BITS = 32'h0000_2222;
 
   localparam logic [31:0] STATUS_LOCKS = 32'h000F_0000;
   localparam logic [31:0] STATUS_COUNTS = 32'h0770_0000;
@@ -2298,6 +2307,275 @@ module falsterbo_lea_tb;
     check_no_drops(2);
   endtask
 
+  // stream drops as a trace trigger
+  int          drop_beats [2];
+  int          drop_codewords [2];
+  int          drop_results [2];
+
+  task automatic stall_from_beat(input int direction, input int beat, input int cycles);
+    int guard;
+    guard = 0;
+    while (!(in_packet[direction] && packet_beats[direction] == beat) && guard < 4000) begin
+      @(posedge clk_core);
+      guard++;
+    end
+    if (guard >= 4000) begin
+      fail($sformatf("%s: no packet reached beat %0d for a stall", direction_name[direction], beat));
+    end
+    set_ready(direction, 1'b0);
+    repeat (cycles) @(negedge clk_core);
+    set_ready(direction, 1'b1);
+  endtask
+
+  // drop counters of one direction, cleared after the read
+  task automatic take_drops(input int direction);
+    logic [31:0] value;
+    axi_read(A_DROPPED_BEATS + 16'(4 * direction), value);
+    drop_beats[direction] = int'(value);
+    axi_read(A_DROPPED_CODEWORDS + 16'(4 * direction), value);
+    drop_codewords[direction] = int'(value);
+    axi_read(A_DROPPED_RESULTS + 16'(4 * direction), value);
+    drop_results[direction] = int'(value);
+    axi_write(A_COMMAND, COMMAND_CLEAR_COUNTERS);
+  endtask
+
+  // every ring was idle, so a request freezes all four when its wait ends
+  task automatic expect_frozen(input bit frozen, input string what);
+    logic [31:0] value;
+    axi_read(A_TRACE_STATUS, value);
+    if ((value & FROZEN_BITS) !== (frozen ? FROZEN_BITS : 32'h0)) begin
+      fail($sformatf("%s: TRACE_STATUS 0x%08h, expected every ring %s", what, value, frozen ? "frozen" : "running"));
+    end
+  endtask
+
+  task automatic rearm_rings(input string what);
+    axi_write(A_COMMAND, COMMAND_REARM);
+    expect_frozen(1'b0, {what, ", after the re-arm"});
+  endtask
+
+  // 0 a cut codeword alone, 1 a codeword dropped whole alone, 2 a long stall that also drops results
+  function automatic bit drop_kind_seen(input int direction, input int kind);
+    case (kind)
+      0: return drop_beats[direction] > 0 && drop_codewords[direction] == 0 && drop_results[direction] == 0;
+      1: return drop_codewords[direction] > 0 && drop_beats[direction] == BEATS * drop_codewords[direction]
+                && drop_results[direction] == 0;
+      default: return drop_results[direction] > 0 && drop_codewords[direction] > 0
+                      && drop_beats[direction] > BEATS * drop_codewords[direction];
+    endcase
+  endfunction
+
+  // One stall, then a wait that covers the trigger wait after the last drop. A ring freezes exactly when the bit
+  // was set and a beat or result was dropped.
+  task automatic drop_attempt(input int direction, input int kind, input int step, input bit enabled,
+                              output bit seen);
+    string what;
+    bit dropped;
+    what = $sformatf("%s %s, CONTROL[3] %b", direction_name[direction],
+                     kind == 0 ? "cut codeword" : kind == 1 ? "codeword dropped whole" : "long stall", enabled);
+    case (kind)
+      0: stall_from_beat(direction, 3, 6 + 2 * step);
+      1: stall_from_beat(direction, 12 + step, 10);
+      default: begin
+        fork
+          stall_from_beat(direction, 2, 80);
+          begin
+            // the first drop comes a few cycles after tready falls, so this read falls inside the wait
+            wait (direction == 0 ? !down_tready : !up_tready);
+            repeat (40) @(negedge clk_core);
+            expect_frozen(1'b0, {what, ", during the trigger wait"});
+          end
+        join
+      end
+    endcase
+    repeat (300) @(negedge clk_core);
+    take_drops(direction);
+    seen = drop_kind_seen(direction, kind);
+    dropped = drop_beats[direction] > 0 || drop_results[direction] > 0;
+    $display("%s: %0d beats, %0d codewords and %0d results dropped", what, drop_beats[direction],
+             drop_codewords[direction], drop_results[direction]);
+    expect_frozen(enabled && dropped, what);
+    if (enabled && dropped) begin
+      rearm_rings(what);
+    end
+  endtask
+
+  // each kind on its own, moving the stall until the counters show it alone
+  task automatic drop_kinds(input bit enabled);
+    bit seen;
+    for (int direction = 0; direction < 2; direction++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        seen = 1'b0;
+        for (int step = 0; step < 3 && !seen; step++) begin
+          drop_attempt(direction, kind, step, enabled, seen);
+        end
+        if (!seen) begin
+          fail($sformatf("%s: no stall gave drop kind %0d alone", direction_name[direction], kind));
+        end
+      end
+    end
+  endtask
+
+  // stalls near a reset would meet codewords that the model leaves undecided
+  task automatic phase_on_time(input int slot, input string what);
+    if (lane_slot[0] > slot) begin
+      fail($sformatf("the %s phase starts at lane 0 slot %0d, after slot %0d", what, lane_slot[0], slot));
+    end
+  endtask
+
+  task automatic long_stall(input int direction);
+    stall_from_beat(direction, 2, 80);
+    repeat (300) @(negedge clk_core);
+  endtask
+
+  task automatic run_drop_trigger();
+    logic [31:0] value;
+    drops_allowed = 1'b1;
+    extra_events_allowed = 1'b1;
+
+    // reset value and read-back
+    expect_read(A_CONTROL, 32'h0, 32'hF, "CONTROL after reset");
+    axi_write(A_CONTROL, 32'hF);
+    expect_read(A_CONTROL, 32'hF, 32'hF, "CONTROL with every bit written");
+    axi_write(A_CONTROL, CONTROL_DROP);
+    expect_read(A_CONTROL, CONTROL_DROP, 32'hF, "CONTROL with bit 3 alone");
+    axi_write(A_CONTROL, 32'h0);
+    expect_read(A_CONTROL, 32'h0, 32'hF, "CONTROL cleared");
+
+    // drops with the bit clear, then each kind with it set
+    wait_slot(0, int'(params[P_DROP_PHASES]));
+    drop_kinds(1'b0);
+    axi_write(A_CONTROL, CONTROL_DROP);
+    wait_slot(0, int'(params[P_DROP_PHASES + 1]));
+    drop_kinds(1'b1);
+
+    // a software trigger among drops
+    fork
+      long_stall(0);
+      begin
+        repeat (60) @(negedge clk_core);
+        axi_write(A_COMMAND, COMMAND_TRIGGER);
+      end
+    join
+    expect_frozen(1'b1, "software trigger among down drops");
+
+    // A re-arm among drops is taken first, so the drops in and after its cycle start a new wait. With the bit
+    // clear the re-arm leaves the rings running.
+    for (int enabled = 1; enabled >= 0; enabled--) begin
+      axi_write(A_CONTROL, enabled ? CONTROL_DROP : 32'h0);
+      axi_write(A_COMMAND, COMMAND_TRIGGER);
+      repeat (200) @(negedge clk_core);
+      expect_frozen(1'b1, "software trigger ahead of a re-arm");
+      fork
+        long_stall(1);
+        begin
+          repeat (60) @(negedge clk_core);
+          axi_write(A_COMMAND, COMMAND_REARM);
+        end
+      join
+      expect_frozen(enabled, $sformatf("re-arm among up drops with CONTROL[3] %0d", enabled));
+    end
+    rearm_rings("re-arm among drops");
+    take_drops(0);
+    take_drops(1);
+
+    // drops just ahead of the capture frame's markers: its windows start inside the wait and are captured
+    axi_write(A_CONTROL, CONTROL_DROP);
+    phase_on_time(int'(params[P_DROP_CAPTURE]) - 20, "capture");
+    wait_slot(0, int'(params[P_DROP_CAPTURE]));
+    fork
+      stall_from_beat(0, 2, 40);
+      stall_from_beat(1, 2, 40);
+    join
+    wait_trace_ready(4'hF, 1'b1);
+    check_trace_status("drops ahead of a transition");
+
+    // the next transition leaves the frozen windows in place
+    wait_slot(0, int'(params[P_DROP_READBACK]));
+    check_trace_status("a transition after the freeze");
+    for (int lane = 0; lane < 4; lane++) begin
+      check_trace_lane(lane, 14, 18);
+      check_trace_lane(lane, 254, 255);
+    end
+    rearm_rings("captured windows");
+    take_drops(0);
+    take_drops(1);
+
+    // control reset with the bit set: CONTROL reads 0 in the first access after it, and drops no longer trigger
+    phase_on_time(int'(params[P_DROP_CTL_RESET]), "control reset");
+    wait_slot(0, int'(params[P_DROP_CTL_RESET]));
+    @(negedge clk_core);
+    rst_ctl_n = 1'b0;
+    ctl_in_reset = 1'b1;
+    wait_slot(0, int'(params[P_DROP_CTL_RESET + 1]));
+    @(negedge clk_core);
+    rst_ctl_n = 1'b1;
+    ctl_in_reset = 1'b0;
+    axi_present(1'b0, 16'h0, 32'h0, 1'b1, A_CONTROL);
+    axi_complete("read in the first cycle after the control reset");
+    if (read_data[3:0] !== 4'h0) begin
+      fail($sformatf("CONTROL in the first cycle after the control reset reads 0x%08h", read_data));
+    end
+    long_stall(0);
+    expect_frozen(1'b0, "down drops after the control reset");
+    take_drops(0);
+
+    // core reset with the bit set: CONTROL and the rings start again, and drops trigger once the bit is written
+    axi_write(A_CONTROL, CONTROL_DROP);
+    phase_on_time(int'(params[P_DROP_CORE_RESET]) - 200, "core reset");
+    wait_slot(0, int'(params[P_DROP_CORE_RESET]));
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    wait_slot(0, int'(params[P_DROP_CORE_RESET + 1]));
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    axi_present(1'b0, 16'h0, 32'h0, 1'b1, A_CONTROL);
+    axi_complete("read in the first cycle after the core reset");
+    if (read_data[3:0] !== 4'h0) begin
+      fail($sformatf("CONTROL in the first cycle after the core reset reads 0x%08h", read_data));
+    end
+    expect_frozen(1'b0, "after the core reset");
+    axi_write(A_CONTROL, CONTROL_DROP);
+    expect_read(A_CONTROL, CONTROL_DROP, 32'hF, "CONTROL written after the core reset");
+    wait_slot(0, int'(params[P_DROP_RECOVERED]));
+    long_stall(0);
+    expect_frozen(1'b1, "down drops after the core reset");
+    rearm_rings("down drops after the core reset");
+    take_drops(0);
+    take_drops(1);
+
+    // A lane reset with the bit set closes the down codeword without a drop, so nothing triggers. The up
+    // direction runs on and its drops still trigger.
+    fork
+      expect_abandon(1, int'(params[P_DROP_LANE_RESET]), 1'b1);
+    join_none
+    wait_slot(1, int'(params[P_DROP_LANE_RESET]));
+    rclk_edge(1, 1'b0);
+    rst_lane_n[1] = 1'b0;
+    wait_slot(1, int'(params[P_DROP_LANE_RESET + 1]));
+    rclk_edge(1, 1'b0);
+    rst_lane_n[1] = 1'b1;
+    @(negedge clk_core);
+    to_drive_point();
+    axi_present(1'b0, 16'h0, 32'h0, 1'b1, A_CONTROL);
+    axi_complete("read after the lane reset");
+    if (read_data[3:0] !== CONTROL_DROP[3:0]) begin
+      fail($sformatf("CONTROL after the lane reset reads 0x%08h", read_data));
+    end
+    repeat (300) @(negedge clk_core);
+    expect_frozen(1'b0, "lane 1 reset");
+    take_drops(0);
+    if (drop_beats[0] != 0 || drop_codewords[0] != 0 || drop_results[0] != 0) begin
+      fail($sformatf("down drops counted across the lane reset: %0d beats, %0d codewords, %0d results", drop_beats[0],
+                     drop_codewords[0], drop_results[0]));
+    end
+    long_stall(1);
+    expect_frozen(1'b1, "up drops after the lane reset");
+    rearm_rings("up drops after the lane reset");
+
+    wait_lanes_done();
+    check_streams_done();
+  endtask
+
   // resets of exactly the minimum width, one port at a time
   task automatic drop_transfer();
     awvalid = 1'b0;
@@ -2590,6 +2868,7 @@ module falsterbo_lea_tb;
       "trace": run_trace();
       "trace_idle": run_trace_idle();
       "markers": run_markers();
+      "drop_trigger": run_drop_trigger();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tests/cases/mutant_drop_trigger_up.patch b/tests/cases/mutant_drop_trigger_up.patch
new file mode 100644
index 0000000..41ff24a
--- /dev/null
+++ b/tests/cases/mutant_drop_trigger_up.patch
@@ -0,0 +1,8 @@
+deliberate test bug: trace trigger: drops of the up stream left out of the drop trigger
+--- a/rtl/trace_trigger.sv
++++ b/rtl/trace_trigger.sv
+@@ -325,3 +325,3 @@
+                         || (trigger_on_transition && |transition_seen)
+-                        || (trigger_on_drop && |drop_event);
++                        || (trigger_on_drop && drop_event[0]);
+       rearm <= software_rearm;
