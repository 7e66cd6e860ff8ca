diff -ruN a/tb/campbellite_chn_tb.sv b/tb/campbellite_chn_tb.sv
--- a/tb/campbellite_chn_tb.sv	2026-12-24 00:07:20.162504668 +0000
+++ b/tb/campbellite_chn_tb.sv	2026-12-24 00:18:14.462281327 +0000
@@ -5,9 +5,15 @@
 
   localparam int MAX_INPUTS = 2048;
   localparam int MAX_OUTPUTS = 4096;
+  localparam int MAX_TRIALS = 128;
   localparam int ACK_TIMEOUT = 400;
   localparam real CFG_PERIOD_NS = 20.0;
 
+  // A lone clip is placed against an access raised this many cfg_clk cycles
+  // after an aligned edge, at delays of up to TRIAL_DELAYS clk cycles.
+  localparam int TRIAL_LEAD = 64;
+  localparam int TRIAL_DELAYS = 256;
+
   // STOP sweeps, in clk cycles after reg_req rises for STOP or for START
   localparam int SAMPLE_OFFSETS = 12;
   localparam int CLEAR_OFFSET_FIRST = 252;
@@ -36,6 +42,7 @@
   localparam logic [31:0] STATUS_ERROR = 32'h04;
   localparam logic [31:0] STATUS_PENDING = 32'h08;
   localparam logic [31:0] STATUS_DRAINING = 32'h10;
+  localparam logic [31:0] STATUS_SATURATED = 32'h20;
   localparam logic [31:0] TREE_RESET = 32'h0009_2492;
   localparam logic [31:0] ID_UPPER = 32'h0043_4801;
 
@@ -164,6 +171,14 @@
   int switch_plan [8];
   int pause_frame = 0;
   int pause_arm_frame = 0;
+  int clip_count = 0;
+  int clip_frame = 0;
+  int clip_node = 0;
+  int clip_output = 0;
+  int trial_count = 0;
+  int burst_frame = 0;
+  int burst_frames = 0;
+  logic [31:0] trial_words [MAX_TRIALS];
 
   task automatic read_words(input string file, input int count);
     foreach (raw_words[i])
@@ -182,7 +197,8 @@
   task automatic load_case(input string name);
     string directory;
     bit usable;
-    directory = {"tests/cases/", name, "/"};
+    // Release 1.1's cases lie in the patched copy that make builds.
+    directory = {"build/eco/saturation_flag/source/tests/cases/", name, "/"};
 
     read_words({directory, "params.hex"}, 32);
     foreach (params[i])
@@ -198,17 +214,30 @@
     end
     pause_frame = params[21];
     pause_arm_frame = params[22];
+    clip_count = params[23];
+    clip_frame = params[24];
+    clip_node = params[25];
+    clip_output = params[27];
+    trial_count = params[28];
+    burst_frame = params[29];
+    burst_frames = params[30];
     usable = input_count > 0 && input_count % 4 == 0 && input_count <= MAX_INPUTS
              && output_count == 2 * input_count && switch_count >= 0 && switch_count <= 8
              && case_plan >= 0 && case_plan <= 3;
     for (int i = 0; i < switch_count && usable; i++)
       usable = switch_plan[i] >= 0 && switch_plan[i] <= 3;
+    if (clip_count > 0)
+      usable = usable && clip_frame >= 0 && clip_frame <= input_count / 4 + 1
+               && clip_output >= 0 && clip_output < output_count;
+    usable = usable && trial_count >= 0 && trial_count <= MAX_TRIALS;
     if (!usable) begin
       check_fail($sformatf("case %s has unusable parameters N=%0d M=%0d S=%0d", name,
                            input_count, output_count, switch_count));
       input_count = 0;
       output_count = 0;
       switch_count = 0;
+      clip_count = 0;
+      trial_count = 0;
     end
 
     read_words({directory, "coef_model.hex"}, 256);
@@ -220,6 +249,11 @@
     read_words({directory, "input.hex"}, input_count);
     for (int i = 0; i < input_count; i++)
       input_samples[i] = raw_words[i][31:0];
+    if (trial_count > 0) begin
+      read_words({directory, "trials.hex"}, trial_count);
+      for (int i = 0; i < trial_count; i++)
+        trial_words[i] = raw_words[i][31:0];
+    end
 
     foreach (raw_expect[i])
       raw_expect[i] = {1'b1, 36'h0};
@@ -235,6 +269,9 @@
       check_fail($sformatf("expect.hex of %s holds more than %0d words", name, output_count));
     $display("case %s: %0d input samples, %0d channel samples, %0d switches, TREE %08x, plan %0d",
              name, input_count, output_count, switch_count, case_tree, case_plan);
+    if (clip_count > 0)
+      $display("case %s: %0d clipped results, the first in frame %0d (node %04x), SATURATED due by channel sample %0d",
+               name, clip_count, clip_frame, clip_node, clip_output);
   endtask
 
   // register port host and handshake monitor
@@ -384,8 +421,64 @@
       check_fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, want));
   endtask
 
+  // SATURATED as the model predicts it: clear, set, or either while a clip may
+  // have been written but its channel sample has not yet left.
+  localparam int SAT_CLEAR = 0;
+  localparam int SAT_SET = 1;
+  localparam int SAT_EITHER = 2;
+
+  int sat_state = SAT_CLEAR;
+  int sat_clip_inputs = MAX_INPUTS + 1;
+  int sat_clip_output = MAX_OUTPUTS;
+
+  function automatic int saturated_expected();
+    if (sat_state == SAT_SET || out_index > sat_clip_output)
+      return SAT_SET;
+    if (in_index >= sat_clip_inputs)
+      return SAT_EITHER;
+    return sat_state;
+  endfunction
+
+  // The bench knows the state now, and the model says nothing of later clips.
+  task automatic settle_saturated(input int state);
+    sat_state = state;
+    sat_clip_inputs = MAX_INPUTS + 1;
+    sat_clip_output = MAX_OUTPUTS;
+  endtask
+
+  // A read is performed between the two looks, so set must hold before it and clear after it.
+  function automatic int saturated_during(input int at_raise, input int at_ack);
+    if (at_raise == SAT_SET)
+      return SAT_SET;
+    if (at_raise == SAT_CLEAR && at_ack == SAT_CLEAR)
+      return SAT_CLEAR;
+    return SAT_EITHER;
+  endfunction
+
+  task automatic check_status(input logic [31:0] value, input logic [31:0] want, input logic [31:0] ignore,
+                              input int saturated, input string where);
+    logic [31:0] mask;
+    mask = ~ignore;
+    if (saturated == SAT_SET)
+      want = want | STATUS_SATURATED;
+    else if (saturated == SAT_EITHER)
+      mask = mask & ~STATUS_SATURATED;
+    if ((value & mask) !== (want & mask))
+      check_fail($sformatf("STATUS %s reads 0x%08x, expected 0x%08x%s", where, value, want,
+                           saturated == SAT_EITHER ? " with SATURATED either" : ""));
+  endtask
+
   task automatic expect_status(input logic [31:0] want, input string where);
-    expect_reg(REG_STATUS, want, {"STATUS ", where});
+    logic [31:0] value;
+    int at_raise;
+    at_raise = saturated_expected();
+    reg_read(REG_STATUS, value);
+    check_status(value, want, 0, saturated_during(at_raise, saturated_expected()), where);
+  endtask
+
+  task automatic clear_saturated();
+    reg_write(REG_STATUS, STATUS_SATURATED);
+    settle_saturated(SAT_CLEAR);
   endtask
 
   task automatic clear_error();
@@ -525,6 +618,10 @@
     #0.5;
     carry_index = out_index;
     carry_count = out_limit - out_index;
+    sat_state = saturated_expected();
+    sat_clip_inputs = clip_count > 0 ? 4 * (clip_frame + 1 < input_count / 4 ? clip_frame + 1 : input_count / 4)
+                                     : MAX_INPUTS + 1;
+    sat_clip_output = clip_count > 0 ? clip_output : MAX_OUTPUTS;
     in_index = 0;
     in_limit = inputs;
     out_index = 0;
@@ -679,11 +776,13 @@
   task automatic wait_switch(input int frame, input int plan);
     logic [31:0] status;
     longint deadline;
+    int at_raise;
     deadline = clk_cycle + longint'(frame + 4) * frame_cycles * 4 + 20000;
     forever begin
+      at_raise = saturated_expected();
       reg_read(REG_STATUS, status);
-      if ((status & ~STATUS_PENDING) !== STATUS_RUNNING)
-        check_fail($sformatf("STATUS 0x%02x while waiting for the switch at frame %0d", status, frame));
+      check_status(status, STATUS_RUNNING, STATUS_PENDING, saturated_during(at_raise, saturated_expected()),
+                   $sformatf("while waiting for the switch at frame %0d", frame));
       if (!(status & STATUS_PENDING))
         break;
       if (clk_cycle > deadline) begin
@@ -722,6 +821,7 @@
     in_enable = 1'b0;
     out_limit = out_index;
     carry_count = 0;
+    settle_saturated(SAT_CLEAR);
   endtask
 
   // low for at least low_cycles full cycles
@@ -1178,6 +1278,7 @@
     logic [31:0] ignored;
     logic [31:0] last_value;
     bit acked;
+    int at_raise;
 
     load_case("smoke");
     set_watchdog(80, 1);
@@ -1295,9 +1396,10 @@
     if (!acked)
       check_fail("no reg_ack for a START held through cfg_rst_n");
     host_lower();
+    at_raise = saturated_expected();
     reg_read(REG_STATUS, value);
-    if ((value & ~STATUS_CLEARING) !== (STATUS_RUNNING | STATUS_ERROR))
-      check_fail($sformatf("STATUS reads 0x%02x after a START held through cfg_rst_n", value));
+    check_status(value, STATUS_RUNNING | STATUS_ERROR, STATUS_CLEARING, saturated_during(at_raise, saturated_expected()),
+                 "after a START held through cfg_rst_n");
     clear_error();
     set_input_limit(input_count);
     finish_stream(0);
@@ -1771,6 +1873,415 @@
     finish_stream(0);
   endtask
 
+  // SATURATED
+
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // Return at a falling edge of cfg_clk 1.0 to 1.5 ns after a rising edge of
+  // clk. The two clocks drift by about 0.14 ns every three cfg_clk cycles, so
+  // a request raised a fixed number of cycles later always reaches the clk
+  // side in the same cycle, counted from this edge.
+  task automatic align_cfg();
+    forever begin
+      @(negedge cfg_clk);
+      if ($realtime - clk_rise_time >= 1.0 && $realtime - clk_rise_time < 1.5)
+        break;
+    end
+  endtask
+
+  task automatic pause_at_sample(input int count);
+    set_input_limit(count);
+    wait_inputs(count);
+    wait_clk(2 * frame_cycles);
+  endtask
+
+  // Where the last access of a trial met clk, in clk cycles counted from the
+  // edge that took the clip frame's last sample: the cycle in which reg_req
+  // rose, then the cycles of the next four rising edges of cfg_clk, which
+  // carry the request into the block and across to clk.
+  localparam int LAUNCH_EDGES = 5;
+
+  longint trial_launch [LAUNCH_EDGES];
+  real    trial_phase = 0.0;
+
+  // The last sample of a frame with one lone clip goes in delay clk cycles
+  // after an aligned edge, and a STATUS read, or a write of 1 to SATURATED,
+  // is raised TRIAL_LEAD cfg_clk cycles after it. Returns bit 5 as the read
+  // saw it, or as it reads after the write.
+  task automatic lone_clip_trial(input int frame, input bit write, input int delay, output bit saturated);
+    bit acked;
+    logic [31:0] data;
+    longint start;
+    longint taken;
+
+    pause_at_sample(4 * frame + 3);
+    clear_saturated();
+    expect_status(STATUS_RUNNING, $sformatf("before the lone clip of frame %0d", frame));
+
+    align_cfg();
+    start = clk_cycle;
+    fork
+      begin
+        wait_cfg(TRIAL_LEAD - 1);
+        host_raise(write, REG_STATUS, STATUS_SATURATED);
+        host_wait_ack(acked, data, ACK_TIMEOUT);
+        if (!acked)
+          check_fail("no reg_ack for an access against a lone clip");
+        host_lower();
+      end
+      begin
+        do
+          @(negedge clk);
+        while (clk_cycle < start + delay);
+        #0.5;
+        in_limit = 4 * frame + 4;
+      end
+      begin
+        wait (reg_req === 1'b1);
+        trial_phase = $realtime - clk_rise_time;
+        trial_launch[0] = clk_cycle;
+        for (int i = 1; i < LAUNCH_EDGES; i++) begin
+          @(posedge cfg_clk);
+          trial_launch[i] = clk_cycle;
+        end
+      end
+    join
+    wait_inputs(4 * frame + 4);
+    wait_clk(2 * frame_cycles);
+
+    // in_cycle holds the count at the falling edge before the taking edge
+    taken = in_cycle[4 * frame + 3] + 1;
+    for (int i = 0; i < LAUNCH_EDGES; i++)
+      trial_launch[i] -= taken;
+
+    if (write) begin
+      reg_read(REG_STATUS, data);
+    end else if ((data & ~STATUS_SATURATED) !== STATUS_RUNNING) begin
+      check_fail($sformatf("STATUS reads 0x%08x against the lone clip of frame %0d", data, frame));
+    end
+    saturated = data[5];
+    if (write) begin
+      settle_saturated(saturated ? SAT_SET : SAT_CLEAR);
+    end else begin
+      settle_saturated(SAT_SET);
+      expect_status(STATUS_RUNNING, $sformatf("after the lone clip of frame %0d", frame));
+    end
+  endtask
+
+  // trial word: splitter, engine frame, kind (lone clip, clip by rounding
+  // up, rounding onto -32768, lone clip with the output held), part, level
+  // less one, quantity
+  function automatic int trial_frame(input logic [31:0] word);
+    return int'(word[23:8]);
+  endfunction
+
+  function automatic string source_name(input logic [31:0] word);
+    string quantities [4] = '{"ya", "yc", "lo", "hi"};
+    string kinds [4] = '{"", " rounding up", " rounding onto -32768", " with the output held"};
+    string through;
+    through = word[3:2] == 2'd0 ? "" : $sformatf(" through splitter %0d", word[26:24]);
+    return $sformatf("%s of %s at level %0d%s%s", quantities[word[1:0]], word[4] ? "Q" : "I", word[3:2] + 1,
+                     through, kinds[word[7:6]]);
+  endfunction
+
+  // A sum that rounds up from -32768.5 onto -32768 is no clip.
+  task automatic minimum_trial(input int frame, input string name);
+    pause_at_sample(4 * frame + 3);
+    clear_saturated();
+    pause_at_sample(4 * frame + 4);
+    expect_status(STATUS_RUNNING, {"after ", name});
+  endtask
+
+  // A read sees SATURATED only from the second cycle after the clipped result
+  // is written, and a write of 1 in a cycle clears it unless the clip sets it
+  // in that same cycle. So for each delay the write must leave exactly the
+  // opposite of what the read saw, including the delay where the write meets
+  // the set. We search for the last delay at which the read still sees the clip.
+  task automatic collision_trials(input int first, input int count);
+    string name;
+    int used;
+    int early;
+    int late;
+    int middle;
+    bit seen;
+    bit left;
+    int checked;
+    int cycle;
+    longint read_launch [LAUNCH_EDGES];
+    longint last_raise;
+    longint setting_raise;
+    real read_phase;
+
+    name = source_name(trial_words[first]);
+    used = 0;
+    lone_clip_trial(trial_frame(trial_words[first]), 1'b0, 0, seen);
+    used++;
+    if (!seen)
+      check_fail({"a read at delay 0 missed the lone clip of ", name});
+    lone_clip_trial(trial_frame(trial_words[first + used]), 1'b0, TRIAL_DELAYS - 1, seen);
+    used++;
+    if (seen)
+      check_fail($sformatf("a read at delay %0d saw the lone clip of %s", TRIAL_DELAYS - 1, name));
+
+    early = 0;
+    late = TRIAL_DELAYS - 1;
+    while (late - early > 1 && used < count) begin
+      middle = (early + late) / 2;
+      lone_clip_trial(trial_frame(trial_words[first + used]), 1'b0, middle, seen);
+      used++;
+      if (seen)
+        early = middle;
+      else
+        late = middle;
+    end
+    $display("lone clip of %s: the last read to see it is at delay %0d", name, early);
+
+    // The read and the write at one delay must meet clk alike, so every edge
+    // that carries them falls in the same clk cycle, counted from the edge
+    // that takes the clip frame's last sample. One more delay moves that
+    // sample, and the clip, one cycle later. With the last read that sees the
+    // clip in cycle t+2, the write there is in t+2 as well and the next delay
+    // puts both in t+1, where the clip sets SATURATED.
+    checked = 0;
+    last_raise = 0;
+    setting_raise = 0;
+    for (int offset = -1; offset <= 2 && used + 1 < count; offset++) begin
+      lone_clip_trial(trial_frame(trial_words[first + used]), 1'b0, early + offset, seen);
+      read_launch = trial_launch;
+      read_phase = trial_phase;
+      lone_clip_trial(trial_frame(trial_words[first + used + 1]), 1'b1, early + offset, left);
+      used += 2;
+      checked++;
+      cycle = 2 - offset;
+      if (cycle == 1)
+        setting_raise = trial_launch[0];
+      $display("%s, delay %0d: reg_req rises %0.2f ns into clk cycle %0d after the edge that takes the frame's last sample, cfg_clk rises in cycles %0d %0d %0d %0d, so the access is performed in cycle t+%0d: read %0d, after the write %0d",
+               name, early + offset, trial_phase, trial_launch[0], trial_launch[1], trial_launch[2],
+               trial_launch[3], trial_launch[4], cycle, seen, left);
+      for (int i = 0; i < LAUNCH_EDGES; i++) begin
+        if (read_launch[i] != trial_launch[i])
+          check_fail($sformatf("the read and the write at delay %0d meet clk in different cycles (edge %0d: %0d and %0d)",
+                               early + offset, i, read_launch[i], trial_launch[i]));
+      end
+      if (read_phase - trial_phase > 0.5 || trial_phase - read_phase > 0.5)
+        check_fail($sformatf("the read and the write at delay %0d are raised %0.2f and %0.2f ns into their clk cycles",
+                             early + offset, read_phase, trial_phase));
+      if (offset > -1 && trial_launch[0] != last_raise - 1)
+        check_fail($sformatf("delay %0d puts reg_req in cycle %0d after the frame's last sample, %0d after delay %0d",
+                             early + offset, trial_launch[0], last_raise, early + offset - 1));
+      last_raise = trial_launch[0];
+      if (seen !== (offset <= 0))
+        check_fail($sformatf("a read at delay %0d gives %0d, not as at the search", early + offset, seen));
+      if (left === seen)
+        check_fail($sformatf("SATURATED reads %0d after a write of 1 at delay %0d, where a read gives %0d (%s)",
+                             left, early + offset, seen, name));
+    end
+    if (late - early > 1 || checked < 4)
+      check_fail($sformatf("%0d lone clips of %s are too few for the search", count, name));
+    else
+      $display("%s: a STATUS access whose reg_req rises in clk cycle %0d after the frame's last sample is performed in cycle t+1, where the clip sets SATURATED. A read there gives 0, and a write of 1 leaves the flag set.",
+               name, setting_raise);
+  endtask
+
+  // The clip of frame F is pushed among the last channel samples that fill
+  // the output FIFO while m_axis_tready is low, and frame F + 1, which clips
+  // in the other part, waits for room. SATURATED must read 1 while the
+  // samples wait, 0 after a write of 1 until frame F + 1 has run, and then 1.
+  task automatic held_trial(input int first);
+    string name;
+    int frame;
+    logic [31:0] value;
+
+    name = source_name(trial_words[first]);
+    frame = trial_frame(trial_words[first]);
+    if (first + 1 >= trial_count || trial_frame(trial_words[first + 1]) != frame + 1
+        || trial_words[first][3:2] != 2'd2 || trial_words[first][1] != 1'b1) begin
+      check_fail({"the held trial of ", name, " is not a pair of level-three bands"});
+      return;
+    end
+
+    // every channel sample that frame F - 3 does not push has left
+    pause_at_frame(frame - 3);
+    stream_quiet();
+    out_hold_low = 1'b1;
+    clear_saturated();
+    expect_status(STATUS_RUNNING, {"before ", name});
+
+    // Frames F - 3 to F fill the output FIFO, and the input stops two
+    // frames later with the input FIFO full. The limit leaves one frame more.
+    set_input_limit(4 * (frame + 4));
+    wait_clk(12 * frame_cycles);
+    $display("%s: %0d input samples taken and %0d channel samples out with the output held", name, in_index, out_index);
+    if (in_index != 4 * (frame + 3))
+      check_fail($sformatf("%0d input samples taken with the output FIFO full, expected %0d", in_index, 4 * (frame + 3)));
+    if (out_index != 8 * (frame - 5) || !m_axis_tvalid)
+      check_fail("channel samples left, or none waits, while m_axis_tready is low");
+    expect_reg(REG_FRAME, frame + 1, "FRAME with the output FIFO full");
+    reg_read(REG_STATUS, value);
+    if (value !== (STATUS_RUNNING | STATUS_SATURATED))
+      check_fail($sformatf("STATUS reads 0x%08x with the clip of %s in the full output FIFO", value, name));
+    clear_saturated();
+    expect_status(STATUS_RUNNING, $sformatf("after a write of 1 while frame %0d waits for room", frame + 1));
+
+    // The output runs again and frames F + 1 and F + 2 follow, all matched in order.
+    set_input_limit(4 * (frame + 3));
+    stream_quiet();
+    out_hold_low = 1'b0;
+    wait_outputs(8 * (frame + 1));
+    wait_clk(2 * frame_cycles);
+    if (out_index != 8 * (frame + 1) || extra_count != 0)
+      check_fail($sformatf("%0d channel samples and %0d extra after the held output ran, expected %0d",
+                           out_index, extra_count, 8 * (frame + 1)));
+    reg_read(REG_STATUS, value);
+    if (value !== (STATUS_RUNNING | STATUS_SATURATED))
+      check_fail($sformatf("STATUS reads 0x%08x after frame %0d ran with the clip of %s", value, frame + 1,
+                           source_name(trial_words[first + 1])));
+    settle_saturated(SAT_SET);
+  endtask
+
+  // Trials come in groups of one source and kind. A long group of lone clips
+  // is searched for the collision, and a short one shows that its source sets
+  // the bit. A held trial is a pair of the two parts in consecutive frames.
+  task automatic run_trials();
+    int group;
+    bit seen;
+    for (int first = 0; first < trial_count; first += group) begin
+      group = 1;
+      while (first + group < trial_count && trial_words[first + group][7:0] == trial_words[first][7:0]
+             && trial_words[first + group][26:24] == trial_words[first][26:24])
+        group++;
+      if (trial_words[first][7:6] == 2'd3) begin
+        group = 2;
+        held_trial(first);
+      end else if (trial_words[first][7:6] == 2'd2) begin
+        for (int i = first; i < first + group; i++)
+          minimum_trial(trial_frame(trial_words[i]), source_name(trial_words[i]));
+      end else if (group >= 16) begin
+        collision_trials(first, group);
+      end else begin
+        for (int i = first; i < first + group; i++) begin
+          lone_clip_trial(trial_frame(trial_words[i]), 1'b0, 0, seen);
+          if (!seen)
+            check_fail({"a read at delay 0 missed the clip of ", source_name(trial_words[i])});
+        end
+      end
+    end
+  endtask
+
+  task automatic test_saturation();
+    int writes;
+    int burst_end;
+
+    load_case("saturation");
+    set_watchdog(input_count / 2 + 8 * trial_count, 1);
+    if (clip_count == 0 || clip_node != 32'h1000 || clip_frame < 3 || trial_count < 16
+        || trial_frame(trial_words[0]) <= clip_frame + 1 || burst_frame <= trial_frame(trial_words[trial_count - 1])
+        || burst_frames < 4) begin
+      check_fail("case saturation has no usable clips");
+      return;
+    end
+    load_plan(case_plan, case_plan);
+    configure(case_tree, case_plan);
+    restart_stream(input_count, output_count);
+    start_engine(0);
+
+    // first clip
+    pause_at_sample(4 * clip_frame + 3);
+    expect_status(STATUS_RUNNING, "with the first clip one sample away");
+    pause_at_sample(4 * clip_frame + 4);
+    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, "STATUS after the first clip");
+    settle_saturated(SAT_SET);
+
+    // held through clean frames, and only its own bit clears it
+    pause_at_frame(trial_frame(trial_words[0]));
+    expect_status(STATUS_RUNNING, "after the clean frames");
+    reg_write(REG_STATUS, STATUS_ERROR);
+    expect_status(STATUS_RUNNING, "after writing 1 to ERROR");
+    reg_write(REG_STATUS, ~STATUS_SATURATED);
+    expect_status(STATUS_RUNNING, "after writing 1 to every other bit");
+    clear_saturated();
+    expect_status(STATUS_RUNNING, "after writing 1 to SATURATED");
+
+    run_trials();
+
+    // Writes of 1 while the burst clips in every frame. The last write ends
+    // before the last burst frame starts, so a clip follows it.
+    burst_end = 4 * (burst_frame + burst_frames);
+    writes = 0;
+    set_input_limit(burst_end);
+    wait_inputs(4 * burst_frame + 4);
+    while (in_index < burst_end - 6) begin
+      reg_write(REG_STATUS, STATUS_SATURATED);
+      writes++;
+    end
+    pause_at_sample(burst_end);
+    $display("%0d writes of 1 to SATURATED during the burst", writes);
+    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, "STATUS after writes of 1 during the burst");
+    settle_saturated(SAT_SET);
+
+    // rst_n alone, in mid-traffic, and a read in the first cycle after it
+    set_input_limit(input_count);
+    wait_outputs(out_index + 16);
+    pulse_rst_n($urandom_range(4, 30));
+    expect_status(0, "in the first cycle after rst_n");
+
+    // cfg_rst_n alone keeps it
+    configure(case_tree, case_plan);
+    restart_stream(input_count, output_count);
+    start_engine(0);
+    set_input_limit(input_count);
+    wait_outputs(clip_output + 1 + $urandom_range(0, 16));
+    wait_random_ns(CFG_PERIOD_NS);
+    assert_cfg_rst_n();
+    release_cfg_rst_n($urandom_range(4, 6), 1'b0);
+    expect_status(STATUS_RUNNING, "in the first cycle after cfg_rst_n");
+    finish_stream(0);
+    clear_saturated();
+    expect_status(0, "after writing 1 to SATURATED while stopped");
+  endtask
+
+  // Every task call is inlined, so the level cases share one call site.
+  string level_cases [6] = '{"saturation_level2", "saturation_splitter1", "saturation_level3",
+                             "saturation_splitter3", "saturation_splitter4", "saturation_splitter5"};
+
+  // Trials at level two or three, then a clip of that level in the last
+  // frame, which only the drain after STOP writes.
+  task automatic test_level_clips(input string name);
+    logic [31:0] drain;
+    bit usable;
+
+    load_case(name);
+    set_watchdog(input_count / 2 + 8 * trial_count, 1);
+    drain = params[31];
+    usable = clip_count > 0 && trial_count >= 8 && drain[3:2] != 2'd0
+             && trial_frame(drain) == input_count / 4 + drain[3:2] - 1;
+    for (int i = 0; i < trial_count && usable; i++)
+      usable = trial_words[i][3:2] == drain[3:2] && trial_words[i][26:24] == drain[26:24];
+    if (!usable) begin
+      check_fail({"case ", name, " has no usable clips"});
+      return;
+    end
+    load_plan(case_plan, case_plan);
+    configure(case_tree, case_plan);
+    restart_stream(input_count, output_count);
+    start_engine(0);
+
+    run_trials();
+
+    // clip in the drain
+    pause_at_sample(input_count);
+    clear_saturated();
+    expect_status(STATUS_RUNNING, {"before the drain that writes the clip of ", source_name(drain)});
+    finish_stream(STATUS_SATURATED);
+    $display("clip of %s in engine frame %0d, after the last input frame: written in the drain after STOP",
+             source_name(drain), trial_frame(drain));
+    clear_saturated();
+    expect_status(0, {"after the drain of ", name, " and a write of 1 to SATURATED"});
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1783,6 +2294,11 @@
       "lmix_a": run_case("lmix_a", 1'b0);
       "lmix_b": run_case("lmix_b", 1'b0);
       "lmix_c": run_case("lmix_c", 1'b0);
+      "lmix": begin
+        run_case("lmix_a", 1'b0);
+        run_case("lmix_b", 1'b0);
+        run_case("lmix_c", 1'b0);
+      end
       "saturate": begin
         run_case("saturate", 1'b0);
         run_case("roundup", 1'b0);
@@ -1794,6 +2310,11 @@
       "collisions": test_collisions();
       "stop_start": test_stop_start();
       "past_switch": test_past_switch();
+      "saturation": begin
+        test_saturation();
+        foreach (level_cases[i])
+          test_level_clips(level_cases[i]);
+      end
       default: check_fail({"unknown test ", test_name});
     endcase
 
