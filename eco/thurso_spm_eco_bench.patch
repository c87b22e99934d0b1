--- a/tb/thurso_spm_tb.sv
+++ b/tb/thurso_spm_tb.sv
@@ -21,6 +21,7 @@
   localparam int DEPTH = 8;
   localparam int TXNS = 64;
   localparam int FRAMES = 256;
+  localparam int WRAP = 512;                 // waveform depth: a group switch waits for address 0
   localparam longint FOREVER = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   localparam logic [7:0] CONTROL = 8'h00;
@@ -37,6 +38,8 @@
   localparam int DONE = 1;
   localparam int ERROR = 2;
   localparam int MISSING = -1;
+  localparam int WRITE_GROUP = 3;            // packet kinds the ring monitor acts on at byte 4
+  localparam int CONTROL_FIRST = 4;
 
   typedef logic [0:5][7:0] packet_t;
 
@@ -304,9 +307,10 @@
   // REGISTER MODEL
   logic [15:0] reg_val [256];
   logic [63:0] mem_data = '0;                // word of the last MEM_SELECT read
-  int switch_frame = 0;                      // -1 when the bench cannot tell
-  int double_switches = 0;                   // frames that took two GROUP writes at one intake
+  int switch_frame = 0;
   longint request_count = 0;
+  longint read_e4 = 0;                       // byte 4 of the last read request
+  longint write_e4 = 0;                      // byte 4 of the last write
 
   initial begin
     for (int address = 0; address < 256; address++) reg_val[address] = '0;
@@ -355,15 +359,30 @@
   int ctl_old = 0;
   int ctl_new = 0;
   longint ctl_e4 = -100;
+  int ctl_first_old = 0;                     // a pair of CONTROL writes: run before the first
+  longint ctl_first_e4 = -100;
 
   // MEM_SELECT read window, which may delay a refill write by a cycle
   int memsel_memory = -1;
   longint memsel_until = -1;
 
-  // group switches not yet placed on a frame
-  logic [5:0] group_now = '0;
+  // GROUP writes whose arrival is not yet certain, and the pending switch
+  logic [5:0] group_now = '0;                // group of the last frame checked
+  logic [5:0] tag_group = '0;                // group of the last intake's tag
   logic [5:0] event_value [$];
   longint event_e4 [$];
+  int event_id [$];
+  bit armed = 0;                             // GROUP bit 15 as the model has it now
+  logic [5:0] pending_group = '0;
+  longint armed_moved = -1;                  // last core stamp at which bit 15 may have changed
+  bit unsure = 0;                            // a wrap intake met a write inside its arrival window
+  bit unsure_void = 0;                       // that write ended with the error flag
+  logic [5:0] unsure_value = '0;
+  int unsure_id = -1;
+  longint unsure_until = -1;
+  int window_taken = 0;
+  int window_waited = 0;
+  longint start_t0 = -1;                     // intake of the last start's frame 0
 
   // refill port
   logic [63:0] refill_queue [$];
@@ -401,6 +420,11 @@
   longint frame_t0 [FRAMES];
   bit frame_taken [FRAMES];
   logic [47:0] frame_grad [FRAMES];
+  logic [5:0] frame_group [FRAMES];
+  bit frame_reload [FRAMES];
+  bit frame_switched [FRAMES];
+  bit frame_either [FRAMES];                 // a write in the wrap intake's window: the output decides
+  logic [5:0] frame_other [FRAMES];
   int frame_next = 0;
   int frame_wait [$];
   state_t model;
@@ -459,6 +483,8 @@
   endfunction
 
   function automatic int ctl_expect(input longint stamp);
+    if (stamp <= ctl_first_e4 + 1) return ctl_first_old;
+    if (stamp < ctl_first_e4 + ARRIVAL + 1) return 2;
     if (stamp <= ctl_e4 + 1) return ctl_old;
     if (stamp >= ctl_e4 + ARRIVAL + 1) return ctl_new;
     return 2;
@@ -599,69 +625,66 @@
   endfunction
 
   // CHECK ONE OUTPUT SAMPLE
-  // A group write whose arrival window covers this frame's intake gives two candidate
-  // frames. Both outcomes are computed and the output picks one; SWITCH_FRAME is read
-  // back later to confirm the pick.
+  // The tag was chosen at intake. A wrap intake that met a GROUP write inside its
+  // arrival window has two candidates, and the output picks one. GROUP bit 15 is
+  // read back later to confirm the pick.
   function automatic void check_frame(input int id, input logic [255:0] got);
     logic [5:0] group_id;
     logic [255:0] want;
     logic [255:0] other;
     bit reload;
     bit switched;
-    bit ambiguous;
+    bit either;
     state_t trial;
     state_t second;
     string problem;
     string problem2;
     int k;
-    int taken;
     longint t0;
     k = frame_k[id];
     t0 = frame_t0[id];
-    group_id = group_now;
-    switched = 0;
-    ambiguous = 0;
-    taken = 0;
-    while (event_value.size() > 0) begin
-      if (t0 >= event_e4[0] + ARRIVAL + 1) begin
-        group_id = event_value.pop_front();
-        void'(event_e4.pop_front());
-        switched = 1;
-        taken++;
-      end else begin
-        if (t0 >= event_e4[0] + 2) ambiguous = 1;
-        break;
-      end
-    end
-    reload = k == 0 || switched;
+    group_id = frame_group[id];
+    reload = frame_reload[id];
+    switched = frame_switched[id];
+    either = frame_either[id] && unsure && !unsure_void;
 
     trial = model;
-    want = frame_model(trial, frame_grad[id], frame_taken[id], reload, group_id, k % 512, t0, problem);
-    if (ambiguous) begin
+    want = frame_model(trial, frame_grad[id], frame_taken[id], reload, group_id, k % WRAP, t0, problem);
+    if (frame_either[id]) begin
+      unsure = 0;
+      unsure_until = cyc;
+      armed_moved = cyc;
+    end
+    if (either) begin
       second = model;
-      other = frame_model(second, frame_grad[id], frame_taken[id], 1'b1, event_value[0], k % 512, t0, problem2);
+      other = frame_model(second, frame_grad[id], frame_taken[id], 1'b1, frame_other[id], k % WRAP, t0, problem2);
       if (got === other && got !== want) begin
         trial = second;
         want = other;
         problem = problem2;
-        group_id = event_value.pop_front();
-        void'(event_e4.pop_front());
+        group_id = frame_other[id];
+        tag_group = group_id;
         switched = 1;
-        taken++;
-      end else if (got === other && got === want) begin
-        fail($sformatf("frame %0d: the output cannot tell whether the group switch was taken", k));
-      end else if (got !== want) begin
-        fail($sformatf("frame %0d: output matches neither the old group %0d nor the new group %0d:%s",
-                       k, group_id, event_value[0], rf_diff(got, want)));
-        return;
+        window_taken++;
+
+        // At eight lanes the next frame took its tag before this output came out.
+        foreach (frame_wait[index]) frame_group[frame_wait[index]] = group_id;
+      end else begin
+        if (got === other) fail($sformatf("frame %0d: the output cannot tell whether the group switch was taken", k));
+        pending_group = frame_other[id];
+        armed = 1;
+        window_waited++;
+        if (got !== want) begin
+          fail($sformatf("frame %0d: output matches neither the old group %0d nor the new group %0d:%s",
+                         k, group_id, frame_other[id], rf_diff(got, want)));
+          return;
+        end
       end
     end
     if (problem != "") fail($sformatf("frame %0d: the bench's model read a word it never loaded (%s)", k, problem));
     model = trial;
     group_now = group_id;
-    if (switched) switch_frame = k;
-    if (switched && k == 0) switch_frame = -1;
-    if (taken > 1) double_switches++;
+    if (switched) switch_frame = k % 65536;
     frames_checked++;
 
     if (wl_active && frame_start[id] == wl_start && k < wl_frames) begin
@@ -694,9 +717,16 @@
     ctl_old = 0;
     ctl_new = 0;
     ctl_e4 = -100;
+    ctl_first_e4 = -100;
     group_now = '0;
+    tag_group = '0;
     event_value.delete();
     event_e4.delete();
+    event_id.delete();
+    armed = 0;
+    pending_group = '0;
+    armed_moved = cyc;
+    unsure = 0;
     phase_known = 0;
     frames_in_start = 0;
     last_intake = -1000;
@@ -769,6 +799,15 @@
         fail("grad_ready, refill_ready or rf_valid unknown");
       end
 
+      // GROUP WRITES CERTAIN TO HAVE ARRIVED
+      while (!unsure && event_value.size() > 0 && cyc >= event_e4[0] + ARRIVAL + 1) begin
+        pending_group = event_value.pop_front();
+        void'(event_e4.pop_front());
+        void'(event_id.pop_front());
+        armed = 1;
+        armed_moved = cyc;
+      end
+
       // INTAKE
       if (!quiet) begin
         if (phase_known && slot_of(cyc) == 0) begin
@@ -784,7 +823,10 @@
             phase_known = 1;
           end
           k = last_intake == cyc - FRAME ? frames_in_start : 0;
-          if (k == 0) starts++;
+          if (k == 0) begin
+            starts++;
+            start_t0 = cyc;
+          end
           id = frame_next;
           frame_next = (frame_next + 1) % FRAMES;
           frame_k[id] = k;
@@ -793,6 +835,31 @@
           frame_taken[id] = s_grad_valid;
           frame_grad[id] = s_grad_data;
           frame_wait.push_back(id);
+
+          // group switch, only at a wrap intake (frame 0 of a start included)
+          frame_reload[id] = k == 0;
+          frame_switched[id] = 0;
+          frame_either[id] = 0;
+          if (k % WRAP == 0) begin
+            if (!unsure && event_value.size() > 0 && cyc >= event_e4[0] + 2) begin
+              unsure = 1;
+              unsure_void = 0;
+              unsure_value = event_value.pop_front();
+              void'(event_e4.pop_front());
+              unsure_id = event_id.pop_front();
+              frame_either[id] = 1;
+              frame_other[id] = unsure_value;
+              armed_moved = cyc;
+            end
+            if (armed) begin
+              tag_group = pending_group;
+              frame_reload[id] = 1;
+              frame_switched[id] = 1;
+              armed = 0;
+              armed_moved = cyc;
+            end
+          end
+          frame_group[id] = tag_group;
           if (grad_strict && wl_active) begin
             if (k < wl_frames && wl_grad[k][48] && !s_grad_valid) fail($sformatf("frame %0d took no gradient", k));
             if (s_grad_valid && drive_grad_frame != frames_total)
@@ -1103,6 +1170,12 @@
         txn_r4[tag_taken] = rcyc;
         txn_t4[tag_taken] = $realtime;
         if (txn_kind[tag_taken] == 1) ctl_e4 = cyc;
+        if (txn_kind[tag_taken] == CONTROL_FIRST) ctl_first_e4 = cyc;
+        if (txn_kind[tag_taken] == WRITE_GROUP) begin
+          event_value.push_back(txn_bytes[tag_taken][4][5:0]);
+          event_e4.push_back(cyc);
+          event_id.push_back(tag_taken);
+        end
         if (txn_kind[tag_taken] == 2) memsel_until = cyc + 40;
       end
       if (tag_taken_pos == txn_len[tag_taken] - 1) txn_rlast[tag_taken] = rcyc;
@@ -1223,25 +1296,37 @@
       memsel_until = FOREVER;
       kind = 2;
     end
+    if (address == GROUP) kind = WRITE_GROUP;
     ring_submit(bytes, 6, 1, not_before, kind, id);
     ring_wait(id);
     status = status_of(id);
+    write_e4 = txn_e4[id];
     if (txn_out[id][3] !== data[15:8] || txn_out[id][4] !== data[7:0]) fail("a write's data bytes changed on the ring");
     if (status == DONE) begin
       last_request_r4 = txn_r4[id];
       request_count++;
       reg_val[address] = data & reg_mask(address);
       if (address == MEM_SELECT) mem_data = memsel_word(data);
-      if (address == GROUP) begin
-        event_value.push_back(data[5:0]);
-        event_e4.push_back(txn_e4[id]);
-      end
     end else begin
       if (address == CONTROL) ctl_new = ctl_old;
+      if (address == GROUP) group_write_dropped(id);
       if (status != ERROR && status != MISSING) fail($sformatf("write status %h", status));
     end
   endtask
 
+  // A GROUP write refused by the node never arrives, though the monitor queued it at its byte 4.
+  function automatic void group_write_dropped(input int id);
+    for (int index = 0; index < event_id.size(); index++) begin
+      if (event_id[index] == id) begin
+        event_value.delete(index);
+        event_e4.delete(index);
+        event_id.delete(index);
+        return;
+      end
+    end
+    if (unsure && unsure_id == id) unsure_void = 1;
+  endfunction
+
   task automatic reg_write_ok(input logic [7:0] address, input logic [15:0] data);
     int status;
     reg_write(address, data, 1, status);
@@ -1265,6 +1350,7 @@
       return;
     end
     last_request_r4 = txn_r4[request];
+    read_e4 = txn_e4[request];
     request_count++;
     for (int attempt = 0; attempt < 2; attempt++) begin
       junk3 = 8'($urandom);
@@ -1314,9 +1400,30 @@
   task automatic reg_check(input logic [7:0] address, input logic [15:0] want);
     logic [15:0] got;
     reg_read_ok(address, got);
+    if (address == GROUP) begin
+      if (!bit15_settled()) got[15] = want[15];
+      else want[15] = armed;
+    end
     if (got !== want) fail($sformatf("register %h reads %h, expected %h", address, got, want));
   endtask
 
+  // GROUP bit 15 is known for the last read when no write could arrive and no switch
+  // could be taken between its request and now
+  function automatic bit bit15_settled();
+    return !unsure && unsure_until <= read_e4 && armed_moved <= read_e4 && event_value.size() == 0;
+  endfunction
+
+  // GROUP, with bit 15 both against the model and against the case's own expectation
+  task automatic group_check(input int expect_armed);
+    logic [15:0] got;
+    reg_read_ok(GROUP, got);
+    if (!bit15_settled()) fail("the bench read GROUP while a group switch could be moving");
+    if (expect_armed >= 0 && armed != expect_armed)
+      fail($sformatf("the switch model has bit 15 at %0d where the case expects %0d", armed, expect_armed));
+    if (got !== {armed, reg_val[GROUP][14:0]})
+      fail($sformatf("GROUP reads %h, expected %h", got, {armed, reg_val[GROUP][14:0]}));
+  endtask
+
   // every register; the frame counters only when playback is stopped
   task automatic reg_check_all(input bit running);
     logic [7:0] address;
@@ -1781,9 +1888,8 @@
     if (status != DONE) fail($sformatf("GROUP write ended with status %0d", status));
   endtask
 
-  // Two GROUP writes with one idle ring cycle between them, so that their byte 4s are
-  // 41 core cycles apart. Both can land between two intakes of a 48-cycle frame, but
-  // never of a 24-cycle one.
+  // Two GROUP writes with one idle ring cycle between them. The second may meet the
+  // busy error and is then dropped.
   task automatic group_pair_at(input int slot, input logic [5:0] first, input logic [5:0] second);
     packet_t bytes;
     longint drive;
@@ -1792,9 +1898,9 @@
     values = '{first, second};
     aim_at_slot(slot, drive);
     bytes = {NODE, WRITE, GROUP, 8'h00, {2'b00, first}, 8'h00};
-    ring_submit(bytes, 6, 1, drive, 0, ids[0]);
+    ring_submit(bytes, 6, 1, drive, WRITE_GROUP, ids[0]);
     bytes = {NODE, WRITE, GROUP, 8'h00, {2'b00, second}, 8'h00};
-    ring_submit(bytes, 6, 1, 0, 0, ids[1]);
+    ring_submit(bytes, 6, 1, 0, WRITE_GROUP, ids[1]);
     for (int index = 0; index < 2; index++) begin
       ring_wait(ids[index]);
       if (txn_out[ids[index]][4] !== {2'b00, values[index]}) fail("a GROUP write's data byte changed on the ring");
@@ -1802,15 +1908,16 @@
         last_request_r4 = txn_r4[ids[index]];
         request_count++;
         reg_val[GROUP] = {10'h0, values[index]};
-        event_value.push_back(values[index]);
-        event_e4.push_back(txn_e4[ids[index]]);
-      end else if (index == 0 || status_of(ids[index]) != ERROR) begin
-        fail($sformatf("GROUP write %0d of a pair ended with status %0d", index, status_of(ids[index])));
+      end else begin
+        group_write_dropped(ids[index]);
+        if (index == 0 || status_of(ids[index]) != ERROR)
+          fail($sformatf("GROUP write %0d of a pair ended with status %0d", index, status_of(ids[index])));
       end
     end
     if (txn_r0[ids[1]] != txn_rlast[ids[0]] + 2) fail("the bench did not send the second GROUP write one ring cycle behind the first");
   endtask
 
+  // A write only has to arrive here. Its switch waits for a wrap intake.
   task automatic settle_switch();
     int guard;
     guard = 0;
@@ -1818,7 +1925,21 @@
       @(posedge core_clk);
       guard++;
     end
-    if (event_value.size() > 0) fail("a group switch was never taken");
+    if (event_value.size() > 0) fail("a GROUP write never arrived");
+  endtask
+
+  // a stop and a start, whose frame 0 takes the pending switch
+  task automatic restart_takes(input bit dither);
+    logic [5:0] value;
+    value = reg_val[GROUP][5:0];
+    play_stop();
+    reg_check(FRAME_COUNT, 16'(frames_in_start));
+    group_check(1);
+    play_start(dither);
+    wait_frames(2);
+    if (group_now != value) fail($sformatf("frame 0 of the start used group %0d, not the pending %0d", group_now, value));
+    reg_check(SWITCH_FRAME, 16'h0000);
+    group_check(0);
   endtask
 
   task automatic test_group();
@@ -1835,32 +1956,27 @@
     wait_frames(3);
     covered = '0;
 
-    // one write aimed at every slot of the frame
+    // one write aimed at every slot of the frame, which no intake before a wrap takes
     for (int round = 0; round < FRAME + 6; round++) begin
       slot = round % FRAME;
       value = groups[$urandom_range(0, 5)];
-      if (value == group_now) value = groups[(round % 5) + 1] == group_now ? groups[0] : groups[(round % 5) + 1];
+      while (value == tag_group || value == reg_val[GROUP][5:0]) value = groups[$urandom_range(0, 5)];
       group_write_at(slot, value);
-      covered[slot_of(event_e4[event_e4.size() - 1])] = 1'b1;
+      covered[slot_of(write_e4)] = 1'b1;
       wait_frames(2);
       settle_switch();
+      group_check(1);
       reg_check(SWITCH_FRAME, 16'(switch_frame));
-      if (round % 8 == 7) begin
-        play_stop();
-        reg_check(FRAME_COUNT, 16'(frames_in_start));
-        reg_check(GROUP, {10'h0, group_now});
-        play_start(round % 2);
-        wait_frames(2);
-      end
+      if (round % 8 == 7) restart_takes(round % 2);
     end
     if (covered != '1) fail($sformatf("GROUP writes reached only slots %b", covered));
 
-    // two writes in a row, spaced for no busy error
+    // two writes in a row, spaced for no busy error: one switch, with the later value
     reg_write_ok(GROUP, {10'h0, groups[2]});
     reg_write_ok(GROUP, {10'h0, groups[3]});
-    wait_frames(2);
     settle_switch();
-    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    group_check(1);
+    restart_takes(1);
 
     // two writes back to back: the second may meet the busy error and must then be dropped
     wait_frames(1);
@@ -1868,31 +1984,28 @@
     if (status != DONE) fail("GROUP write refused");
     reg_write(GROUP, {10'h0, groups[5]}, 0, status);
     if (status != DONE && status != ERROR) fail("GROUP write gave no status");
-    wait_frames(2);
     settle_switch();
-    reg_check(GROUP, {10'h0, group_now});
-    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    group_check(1);
+    restart_takes(0);
 
-    // two writes that land before one intake: that frame takes the later group
-    double_switches = 0;
-    for (int round = 0; round < FRAME; round++) begin
-      value = groups[round % 6] == group_now ? groups[(round + 1) % 6] : groups[round % 6];
-      group_pair_at(round, value, groups[(round + 3) % 6] == value ? groups[(round + 4) % 6] : groups[(round + 3) % 6]);
-      wait_frames(2);
+    // two writes one idle ring cycle apart
+    for (int round = 0; round < 6; round++) begin
+      value = groups[round] == tag_group ? groups[(round + 1) % 6] : groups[round];
+      group_pair_at(round * FRAME / 6, value, groups[(round + 3) % 6] == value ? groups[(round + 4) % 6] : groups[(round + 3) % 6]);
       settle_switch();
-      reg_check(GROUP, {10'h0, group_now});
-      reg_check(SWITCH_FRAME, 16'(switch_frame));
+      group_check(1);
+      restart_takes(round % 2);
     end
-    if (LANES == 4 && double_switches == 0) fail("no frame took two GROUP writes at one intake");
-    if (LANES == 8 && double_switches > 0) fail("one intake took two GROUP writes sent more than a frame apart");
 
     // a write while stopped belongs to the next start
     play_stop();
     reg_write_ok(GROUP, {10'h0, groups[0]});
     core_wait(60);
+    group_check(1);
     play_start(0);
     wait_frames(4);
     if (group_now != groups[0]) fail("the start did not use the group written while stopped");
+    group_check(0);
 
     // a stop and start one request apart
     reg_write_ok(CONTROL, 16'h0000);
@@ -1900,8 +2013,7 @@
     wait_frames(5);
     play_stop();
     reg_check(FRAME_COUNT, 16'(frames_in_start));
-    $display("group: %0d frames checked over %0d starts, slots covered %b, %0d frames took two writes at once",
-             frames_checked, starts, covered, double_switches);
+    $display("group: %0d frames checked over %0d starts, slots covered %b", frames_checked, starts, covered);
   endtask
 
   // TEST: RESETS ONE DOMAIN AT A TIME
@@ -2496,6 +2608,686 @@
     $display("freq: %0d frames checked", frames_checked);
   endtask
 
+  // ECO: FRAMES AND WRAPS
+  int reach_offset [$];
+  longint reach_drive [$];
+
+  function automatic int k_now();
+    return frames_in_start - 1;
+  endfunction
+
+  function automatic longint frame_stamp(input int k);
+    return last_intake + longint'(k - k_now()) * FRAME;
+  endfunction
+
+  task automatic wait_frame(input int k);
+    if (k > k_now()) wait_frames(k - k_now());
+  endtask
+
+  function automatic int next_wrap();
+    return (k_now() / WRAP + 1) * WRAP;
+  endfunction
+
+  // a group unlike the tag's, the pending one and the last written, so that every outcome shows
+  function automatic logic [5:0] fresh_group();
+    logic [5:0] value;
+    value = 6'($urandom);
+    while (value == tag_group || value == pending_group || value == reg_val[GROUP][5:0]) value++;
+    return value;
+  endfunction
+
+  // byte 4 offsets from a core stamp that a packet sent from now on can reach, with the ring
+  // cycle that sends each
+  task automatic reachable(input longint stamp, input int lowest, input int highest);
+    longint offset;
+    longint drive;
+    @(negedge ring_clk);
+    reach_offset.delete();
+    reach_drive.delete();
+    drive = rcyc + 2 > last_request_r4 + 5 ? rcyc + 2 : last_request_r4 + 5;
+    forever begin
+      offset = cyc_at(ring_edge_time + (drive + 5 - rcyc) * 50.0) - stamp;
+      if (offset > highest) break;
+      if (offset >= lowest) begin
+        reach_offset.push_back(int'(offset));
+        reach_drive.push_back(drive);
+      end
+      drive++;
+    end
+  endtask
+
+  task automatic group_write_drive(input int choice, input logic [5:0] value, input longint stamp, output int landed);
+    int status;
+    reg_write_at(GROUP, {10'h0, value}, reach_drive[choice], status);
+    if (status != DONE) fail($sformatf("GROUP write ended with status %0d", status));
+    landed = int'(write_e4 - stamp);
+    if (landed != reach_offset[choice])
+      fail($sformatf("a GROUP write aimed at offset %0d from the wrap intake landed at %0d", reach_offset[choice], landed));
+  endtask
+
+  task automatic count_check();
+    logic [15:0] value;
+    longint low;
+    longint high;
+    low = frames_in_start;
+    reg_read_ok(FRAME_COUNT, value);
+    high = frames_in_start;
+    if (longint'(value) < low - 1 || longint'(value) > high)
+      fail($sformatf("FRAME_COUNT %0d outside %0d..%0d while playing", value, low - 1, high));
+  endtask
+
+  // playback with a fresh group, which frame 0 of the start takes, and dither off
+  task automatic eco_start();
+    set_eddy(2);
+    reg_write_ok(FREQ_SCALE, 16'($urandom_range(1, 65535)));
+    reg_write_ok(GROUP, {10'h0, fresh_group()});
+    play_start(0);
+    wait_frames(2);
+    if (group_now != reg_val[GROUP][5:0]) fail("frame 0 of the start did not take the group written while stopped");
+    reg_check(SWITCH_FRAME, 16'h0000);
+    group_check(0);
+  endtask
+
+  // WRAPS AT A START AND AT K = 512
+
+  // true when a ring edge can carry a byte 4 into core cycle stamp
+  function automatic bit ring_reaches(input longint stamp);
+    realtime when;
+    longint edge_index;
+    when = core_first + real'(stamp - 1) * 2.0 * core_half;
+    edge_index = longint'($floor((when - ring_edge_time) / 50.0));
+    for (longint index = edge_index - 1; index <= edge_index + 2; index++) begin
+      if (cyc_at(ring_edge_time + real'(index) * 50.0) == stamp) return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic aim_at_stamp(input longint lowest, input longint highest, output longint drive);
+    longint first;
+    longint stamp;
+    @(negedge ring_clk);
+    first = rcyc + 2 > last_request_r4 + 5 ? rcyc + 2 : last_request_r4 + 5;
+    drive = -1;
+    for (int delay = 0; delay < 400; delay++) begin
+      stamp = cyc_at(ring_edge_time + (first + delay + 5 - rcyc) * 50.0);
+      if (stamp >= lowest && stamp <= highest) begin
+        drive = first + delay;
+        break;
+      end
+    end
+    if (drive < 0) fail($sformatf("no ring cycle puts a byte 4 between core cycles %0d and %0d", lowest, highest));
+  endtask
+
+  // Playback starts in the first frame whose k = 512 intake a byte 4 at the given offset
+  // can meet. The ring and core clocks drift by 8.48 ns a 48-cycle frame and 4.24 ns a
+  // 24-cycle one, so a few frames of delay bring every offset within reach.
+  task automatic start_for_wrap(input int offset);
+    longint first;
+    longint t0;
+    longint drive;
+    bit found;
+    bit was_armed;
+    logic [5:0] value;
+    int status;
+    int guard;
+    was_armed = armed;
+    value = pending_group;
+    @(negedge ring_clk);
+    // At eight lanes a start two frames ahead can put the CONTROL write's window before
+    // the first ring cycle that reaches it, so the search starts four frames ahead, the
+    // 96 cycles of four lanes.
+    first = next_intake(LANES == 8 ? 4 * FRAME : 2 * FRAME);
+    found = 0;
+    for (int frame = 0; frame < 16 && !found; frame++) begin
+      t0 = first + frame * FRAME;
+      found = ring_reaches(t0 + WRAP * FRAME + offset);
+    end
+    if (!found) fail($sformatf("no start within 16 frames lets a write reach offset %0d at k = %0d", offset, WRAP));
+    // The CONTROL write arrives 2 to 17 cycles after its byte 4, so that byte 4 must come
+    // after the intake one frame ahead of t0, and 18 cycles or more before t0.
+    aim_at_stamp(t0 - (LANES == 8 ? 25 : 40), t0 - 20, drive);
+    grad_auto = 1;
+    grad_queue.push_back({pick16(), pick16(), pick16()});
+    grad_after.push_back(int'(frames_total));
+    grad_delay.push_back(0);
+    reg_write_at(CONTROL, 16'h0001, drive, status);
+    if (status != DONE) fail("CONTROL write refused");
+    guard = 0;
+    while (start_t0 < t0 && guard < 20 * FRAME) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    if (start_t0 != t0) fail($sformatf("playback started at core cycle %0d, not at %0d", start_t0, t0));
+    wait_frames(2);
+    if (was_armed && (group_now != value || switch_frame != 0)) fail("frame 0 of a start did not take the switch left waiting");
+    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    group_check(0);
+  endtask
+
+  // One GROUP write at an exact offset from the intake of k = 512, with a switch armed by
+  // an earlier write or not. Gives 1 if that write was taken there.
+  task automatic running_case(input int offset, input bit pending, output bit taken);
+    longint tw;
+    int landed;
+    logic [5:0] value;
+    if (frames_in_start > 0 && reg_val[CONTROL][0]) play_stop();
+    start_for_wrap(offset);
+    wait_frame(WRAP / 2);
+    if (pending) begin
+      reg_write_ok(GROUP, {10'h0, fresh_group()});
+      settle_switch();
+    end
+    group_check(pending);
+    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    count_check();
+    wait_frame(WRAP - 3);
+    tw = frame_stamp(WRAP);
+    reachable(tw, offset, offset);
+    if (reach_offset.size() != 1) fail($sformatf("offset %0d from the wrap intake is out of reach", offset));
+    value = fresh_group();
+    group_write_drive(0, value, tw, landed);
+    wait_frame(WRAP + 2);
+    group_check(-1);
+    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    taken = switch_frame == WRAP && group_now == value;
+    if (offset <= -ARRIVAL - 1 && !taken) fail($sformatf("a write at offset %0d was not taken by the wrap", offset));
+    if (offset >= -1 && taken) fail($sformatf("a write at offset %0d was taken by the wrap", offset));
+    if (pending && switch_frame != WRAP) fail("the switch armed before the wrap was not taken by it");
+    $display("eco: k = %0d, write at offset %0d with bit 15 at %0d before it: %s", WRAP, landed, pending,
+             taken ? "taken" : "waits");
+  endtask
+
+  // TEST: ECO SWITCH AROUND THE WRAP
+  // The CONTROL write that sets run and a GROUP write go out one idle ring cycle apart, so
+  // the CONTROL write's slot sets the GROUP write's offset from frame 0's intake. Most
+  // offsets from -FRAME + 1 to -12 are out of reach at a start, because both packets must
+  // fit in the idle frame. At eight lanes the two byte 4s are more than a frame apart, so
+  // no write reaches the arrival window of a start's frame 0, which the running wraps cover.
+  int start_outcome [int];                   // offset from frame 0's intake: 1 taken, 2 waited
+
+  task automatic start_case(input bit group_first, input int slot, input int delay);
+    packet_t bytes;
+    longint drive;
+    int ids [2];
+    int control;
+    int write;
+    int starts_before;
+    int guard;
+    int landed;
+    logic [5:0] value;
+    play_stop();
+    value = fresh_group();
+    control = group_first ? 1 : 0;
+    write = 1 - control;
+    grad_auto = 1;
+    grad_queue.push_back({pick16(), pick16(), pick16()});
+    grad_after.push_back(int'(frames_total));
+    grad_delay.push_back(0);
+    ctl_old = ctl_expect(FOREVER);
+    ctl_new = 1;
+    ctl_e4 = FOREVER;
+    starts_before = starts;
+    aim_at_slot(slot, drive);
+    for (int index = 0; index < 2; index++) begin
+      if (index == control) bytes = {NODE, WRITE, CONTROL, 8'h00, 8'h01, 8'h00};
+      else bytes = {NODE, WRITE, GROUP, 8'h00, {2'b00, value}, 8'h00};
+      ring_submit(bytes, 6, 1, index == 0 ? drive : drive + 7 + delay, index == control ? 1 : WRITE_GROUP, ids[index]);
+    end
+    for (int index = 0; index < 2; index++) begin
+      ring_wait(ids[index]);
+      if (index == 1 && txn_r0[ids[1]] != txn_rlast[ids[0]] + 2 + delay)
+        fail("the bench did not send the second write of a start where it was aimed");
+      if (status_of(ids[index]) == DONE) begin
+        last_request_r4 = txn_r4[ids[index]];
+        request_count++;
+        if (index == control) reg_val[CONTROL] = 16'h0001;
+        else reg_val[GROUP] = {10'h0, value};
+      end else begin
+        if (index == control) ctl_new = ctl_old;
+        else group_write_dropped(ids[index]);
+        if (status_of(ids[index]) != ERROR) fail($sformatf("write %0d of a start ended with status %0d", index, status_of(ids[index])));
+      end
+    end
+    if (reg_val[CONTROL][0] == 0) begin
+      grad_queue.delete();
+      grad_after.delete();
+      grad_delay.delete();
+      play_start(0);
+    end
+    guard = 0;
+    while (starts == starts_before && guard < 8 * FRAME) begin
+      @(posedge core_clk);
+      guard++;
+    end
+    wait_frames(2);
+    if (status_of(ids[write]) == DONE && status_of(ids[control]) == DONE) begin
+      landed = int'(txn_e4[ids[write]] - start_t0);
+      start_outcome[landed] = group_now == value ? 1 : 2;
+    end
+    group_check(-1);
+    reg_check(SWITCH_FRAME, 16'(switch_frame));
+  endtask
+
+  task automatic test_eco_wrap();
+    bit taken;
+    int lowest;
+    int latest_taken;
+    int first_waited;
+    int first_after;
+    int missing;
+    bit [FRAME-1:0] idle_slots;
+    int runs [5];
+    eco_start();
+
+    // start wraps: the GROUP write ahead of the CONTROL write, then behind it
+    for (int slot = 0; slot < FRAME; slot++) start_case(1, slot, 0);
+    for (int slot = 0; slot < FRAME; slot++) start_case(0, slot, 0);
+    for (int slot = FRAME / 2; slot < FRAME; slot++) start_case(0, slot, 2);
+
+    // Offsets of frame 0 still missing are aimed again with a later GROUP write. At eight
+    // lanes the GROUP write's byte 4 comes 41 or 42 cycles behind the CONTROL write's, and
+    // frame 0 starts 2 to 40 cycles after that, so the offsets below 17 may be out of
+    // reach. There every offset from the lowest one reached on must be reached, and a
+    // missing one is aimed again without delay, at another phase of the ring clock.
+    first_after = 0;
+    if (LANES == 8) begin
+      first_after = FRAME;
+      foreach (start_outcome[offset]) if (offset >= 0 && offset < first_after) first_after = offset;
+      if (first_after > 17) fail($sformatf("no write behind the CONTROL write reached offset 17 of frame 0 (lowest %0d)", first_after));
+    end
+    for (int delay = 1; delay <= 3; delay++) begin
+      for (int offset = first_after; offset < FRAME; offset++) begin
+        if (start_outcome.exists(offset)) continue;
+        if (LANES == 8) start_case(0, (offset + 7) % FRAME, 0);
+        else start_case(0, ((offset + 7 - (delay * 47 + 4) / 8) % FRAME + FRAME) % FRAME, delay);
+      end
+    end
+    idle_slots = '0;
+    lowest = 1000;
+    latest_taken = -1000;
+    first_waited = 1000;
+    foreach (start_outcome[offset]) begin
+      if (offset < -ARRIVAL) idle_slots[((offset % FRAME) + FRAME) % FRAME] = 1'b1;
+      if (offset >= -FRAME && offset < lowest) lowest = offset;
+      if (start_outcome[offset] == 1 && offset > latest_taken) latest_taken = offset;
+      if (start_outcome[offset] == 2 && offset < first_waited) first_waited = offset;
+    end
+    missing = 0;
+    for (int offset = first_after; offset < FRAME; offset++) begin
+      if (!start_outcome.exists(offset)) begin
+        missing++;
+        $display("eco_wrap: offset %0d of frame 0 not reached", offset);
+      end
+    end
+    if (idle_slots != '1) fail($sformatf("writes ahead of a start reached only slots %b of an idle frame", idle_slots));
+    if (missing > 0) fail($sformatf("%0d offsets of a start's frame 0 were never reached", missing));
+    for (int offset = -ARRIVAL; offset < 0; offset++)
+      if (start_outcome.exists(offset)) $display("eco_wrap: offset %0d at a start %s", offset, start_outcome[offset] == 1 ? "taken" : "waits");
+    if (LANES == 4 && lowest > -8) fail($sformatf("no write just before a start reached the arrival window (lowest offset %0d)", lowest));
+    $display("eco_wrap: %0d offsets at starts, every slot of an idle frame before a start, offsets %0d..%0d of frame 0, latest taken %0d, first waiting %0d",
+             start_outcome.size(), lowest, FRAME - 1, latest_taken, first_waited);
+
+    // running wraps at k = 512 around the intake
+    runs = '{-ARRIVAL - 1, -ARRIVAL + 1, -1, 1, 2};
+    for (int index = 0; index < 5; index++) running_case(runs[index], index % 2, taken);
+    play_stop();
+    start_for_wrap(0);
+    play_stop();
+    reg_check(FRAME_COUNT, 16'(frames_in_start));
+    $display("eco_wrap: %0d frames checked over %0d starts, window cases taken %0d waited %0d, %0d core cycles",
+             frames_checked, starts, window_taken, window_waited, cyc);
+  endtask
+
+  // TEST: ECO WRITES AROUND ONE WRAP
+  task automatic test_eco_writes();
+    logic [5:0] first;
+    logic [5:0] second;
+    logic [5:0] value;
+    longint tw;
+    int landed;
+    bit taken;
+    int outcome [4];
+    int offsets [4];
+    eco_start();
+
+    // two writes ahead of the wrap, then a third at offset -6: one switch, the latest arrived value
+    play_stop();
+    start_for_wrap(-6);
+    wait_frame(150);
+    first = fresh_group();
+    reg_write_ok(GROUP, {10'h0, first});
+    settle_switch();
+    group_check(1);
+    wait_frame(300);
+    second = fresh_group();
+    reg_write_ok(GROUP, {10'h0, second});
+    settle_switch();
+    group_check(1);
+    wait_frame(WRAP - 20);
+    group_check(1);
+    reg_check(SWITCH_FRAME, 16'h0000);
+    wait_frame(WRAP - 3);
+    tw = frame_stamp(WRAP);
+    reachable(tw, -6, -6);
+    if (reach_offset.size() != 1) fail("offset -6 from the wrap intake is out of reach");
+    value = fresh_group();
+    while (value == first || value == second) value++;
+    group_write_drive(0, value, tw, landed);
+    wait_frame(WRAP + 2);
+    group_check(-1);
+    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    if (switch_frame != WRAP || (group_now != value && group_now != second))
+      fail("three writes before one wrap did not make one switch to a later value");
+    outcome[0] = group_now == value;
+    offsets[0] = landed;
+
+    // the window's edge with bit 15 at 1, then at 0, and nothing taken 512 frames after a take
+    running_case(-5, 1, taken);
+    outcome[1] = taken;
+    running_case(-6, 0, taken);
+    outcome[2] = taken;
+    wait_frame(2 * WRAP + 2);
+    if (taken && (switch_frame != WRAP || armed)) fail("the write taken at k = 512 was taken again at k = 1024");
+    group_check(-1);
+    reg_check(SWITCH_FRAME, 16'(switch_frame));
+    running_case(-5, 0, taken);
+    outcome[3] = taken;
+    play_stop();
+    $display("eco_writes: %0d frames checked, %0d core cycles, offset -6 with bit 15 at 1 %s, -5 at 1 %s, -6 at 0 %s, -5 at 0 %s",
+             frames_checked, cyc, outcome[0] ? "taken" : "waits", outcome[1] ? "taken" : "waits",
+             outcome[2] ? "taken" : "waits", outcome[3] ? "taken" : "waits");
+  endtask
+
+  // TEST: ECO RESTARTS
+  // CONTROL writes that clear and set run, one idle ring cycle apart
+  task automatic control_pair_at(input int slot);
+    packet_t bytes;
+    longint drive;
+    int ids [2];
+    aim_at_slot(slot, drive);
+    ctl_first_old = ctl_expect(FOREVER);
+    ctl_first_e4 = FOREVER;
+    ctl_old = 0;
+    ctl_new = 1;
+    ctl_e4 = FOREVER;
+    bytes = {NODE, WRITE, CONTROL, 8'h00, 8'h00, 8'h00};
+    ring_submit(bytes, 6, 1, drive, CONTROL_FIRST, ids[0]);
+    bytes = {NODE, WRITE, CONTROL, 8'h00, 8'h01, 8'h00};
+    ring_submit(bytes, 6, 1, 0, 1, ids[1]);
+    for (int index = 0; index < 2; index++) begin
+      ring_wait(ids[index]);
+      if (status_of(ids[index]) != DONE) fail($sformatf("CONTROL write %0d of a pair ended with status %0d", index, status_of(ids[index])));
+    end
+    last_request_r4 = txn_r4[ids[1]];
+    request_count += 2;
+    reg_val[CONTROL] = 16'h0001;
+  endtask
+
+  task automatic start_with_group(input int slot, input logic [5:0] value);
+    packet_t bytes;
+    longint drive;
+    int ids [2];
+    grad_auto = 1;
+    aim_at_slot(slot, drive);
+    ctl_old = ctl_expect(FOREVER);
+    ctl_new = 1;
+    ctl_e4 = FOREVER;
+    bytes = {NODE, WRITE, CONTROL, 8'h00, 8'h01, 8'h00};
+    ring_submit(bytes, 6, 1, drive, 1, ids[0]);
+    bytes = {NODE, WRITE, GROUP, 8'h00, {2'b00, value}, 8'h00};
+    ring_submit(bytes, 6, 1, 0, WRITE_GROUP, ids[1]);
+    ring_wait(ids[0]);
+    if (status_of(ids[0]) != DONE) fail($sformatf("CONTROL write ended with status %0d", status_of(ids[0])));
+    last_request_r4 = txn_r4[ids[0]];
+    reg_val[CONTROL] = 16'h0001;
+    ring_wait(ids[1]);
+    if (status_of(ids[1]) == DONE) begin
+      last_request_r4 = txn_r4[ids[1]];
+      reg_val[GROUP] = {10'h0, value};
+    end else begin
+      group_write_dropped(ids[1]);
+      if (status_of(ids[1]) != ERROR) fail($sformatf("GROUP write ended with status %0d", status_of(ids[1])));
+    end
+  endtask
+
+  task automatic test_eco_restart();
+    logic [5:0] value;
+    int starts_before;
+    int kw;
+    int status;
+    int frame0_taken;
+    int attempts;
+    bit joined;
+    eco_start();
+
+    // Run cleared and set within one frame with a switch pending: no start, and the switch
+    // waits for the wrap. At eight lanes the two writes always land more than a frame apart,
+    // so each pair makes a start whose frame 0 takes the switch.
+    joined = 0;
+    attempts = 0;
+    for (int attempt = 0; attempt < 16 && !joined; attempt++) begin
+      attempts++;
+      value = fresh_group();
+      reg_write_ok(GROUP, {10'h0, value});
+      settle_switch();
+      group_check(1);
+      starts_before = starts;
+      control_pair_at((FRAME - 8 + attempt) % FRAME);
+      wait_frames(3);
+      joined = starts == starts_before;
+      if (!joined && group_now != value) fail("frame 0 of a start did not take the pending switch");
+      group_check(joined);
+      reg_check(SWITCH_FRAME, 16'h0000);
+    end
+    if (LANES == 4 && !joined) fail("no pair of CONTROL writes landed within one frame");
+    if (LANES == 8 && joined) fail("two CONTROL writes 41 core cycles apart landed within one frame");
+    kw = next_wrap();
+    wait_frame(kw + 2);
+    if (joined && (group_now != value || switch_frame != kw))
+      fail("the switch pending through run cleared and set in one frame was not taken at the wrap");
+    if (!joined && (group_now != value || switch_frame != 0)) fail("a wrap with no switch pending took one");
+    group_check(0);
+    reg_check(SWITCH_FRAME, 16'(joined ? kw : 0));
+
+    // a start after 700 frames takes the switch in its frame 0, and no frame after reloads
+    wait_frame(700);
+    play_stop();
+    reg_check(FRAME_COUNT, 16'(frames_in_start));
+    value = fresh_group();
+    reg_write_ok(GROUP, {10'h0, value});
+    settle_switch();
+    group_check(1);
+    core_wait(3 * FRAME);
+    group_check(1);
+    play_start(0);
+    wait_frames(2);
+    if (group_now != value) fail("frame 0 of the start after 700 frames did not take the pending switch");
+    reg_check(SWITCH_FRAME, 16'h0000);
+    group_check(0);
+    wait_frame(WRAP + 2);
+    reg_check(SWITCH_FRAME, 16'h0000);
+    group_check(0);
+
+    // run cleared and set 12 ring cycles apart with a switch pending: a start takes it
+    value = fresh_group();
+    reg_write_ok(GROUP, {10'h0, value});
+    settle_switch();
+    group_check(1);
+    starts_before = starts;
+    reg_write_ok(CONTROL, 16'h0000);
+    reg_write_at(CONTROL, 16'h0001, last_request_r4 + 8, status);
+    if (status != DONE) fail("CONTROL write refused");
+    wait_frames(3);
+    if (starts == starts_before) fail("run cleared and set 12 ring cycles apart made no start");
+    if (group_now != value) fail("frame 0 of the start did not take the pending switch");
+    reg_check(SWITCH_FRAME, 16'h0000);
+    group_check(0);
+
+    // a GROUP write one idle ring cycle behind the CONTROL write that starts playback
+    frame0_taken = 0;
+    for (int round = 0; round < 8; round++) begin
+      play_stop();
+      value = fresh_group();
+      start_with_group(round * 6, value);
+      wait_frames(2);
+      group_check(-1);
+      if (!armed && reg_val[GROUP][5:0] == value) begin
+        frame0_taken++;
+        if (group_now != value || switch_frame != 0) fail("bit 15 says frame 0 took the switch, the output does not");
+      end
+    end
+    play_stop();
+    $display("eco_restart: %0d frames checked over %0d starts, %0d core cycles, %s, %0d of 8 writes just after a start taken by its frame 0",
+             frames_checked, starts, cyc, joined ? $sformatf("run cleared and set in one frame at attempt %0d", attempts)
+                                                 : $sformatf("no run cleared and set in one frame in %0d attempts", attempts),
+             frame0_taken);
+  endtask
+
+  // TEST: ECO RESETS
+  // the next ring packet, a GROUP read, has byte 0 in the first ring cycle allowed after a
+  // ring reset
+  task automatic ring_reset_across(input int kw);
+    packet_t bytes;
+    longint released;
+    int id;
+    int status;
+    logic [15:0] value;
+    wait_frame(kw - 1);
+    core_wait(FRAME / 2 - 4);
+    @(negedge ring_clk);
+    ring_rst_n = 0;
+    wait_frame(kw);
+    core_wait(10);
+    @(negedge ring_clk);
+    ring_rst_n = 1;
+    released = rcyc;
+    request_count = 0;
+    bytes = {NODE, READ, GROUP, 8'h00, 8'h00, 8'h00};
+    ring_submit(bytes, 6, 1, released + 3, 0, id);
+    ring_wait(id);
+    if (txn_r0[id] != released + 4) fail("the bench missed the first ring cycle after the reset");
+    if (status_of(id) == DONE) begin
+      last_request_r4 = txn_r4[id];
+      read_e4 = txn_e4[id];
+      fetch_final(GROUP, status, value);
+      if (status == DONE && value !== {armed, reg_val[GROUP][14:0]})
+        fail($sformatf("GROUP read at once after a ring reset gave %h, expected %h", value, {armed, reg_val[GROUP][14:0]}));
+    end else if (status_of(id) != ERROR) begin
+      fail($sformatf("a read in the first cycle after a ring reset ended with status %0d", status_of(id)));
+    end
+    reg_read_recover(GROUP, value);
+  endtask
+
+  // core_rst_n rises so that the byte 4 of a GROUP read comes in the first core cycle
+  // after the core leaves reset
+  task automatic core_reset_then_read(input int cycles);
+    packet_t bytes;
+    int id;
+    int status;
+    longint released;
+    realtime byte4;
+    logic [15:0] value;
+    @(negedge core_clk);
+    core_rst_n = 0;
+    core_wait(cycles);
+    ring_idle(14);
+    bytes = {NODE, READ, GROUP, 8'h00, 8'h00, 8'h00};
+    ring_submit(bytes, 6, 1, 0, 0, id);
+    while (txn_r0[id] < 0) @(negedge ring_clk);
+    byte4 = ring_edge_time + (txn_r0[id] + 4 - rcyc) * 50.0;
+    #(byte4 - $realtime - 5.0 * core_half);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    released = cyc;
+    ring_wait(id);
+    if (txn_e4[id] != released + 2) fail("the bench missed the first core cycle after the reset");
+    if (status_of(id) == DONE) begin
+      last_request_r4 = txn_r4[id];
+      fetch_final(GROUP, status, value);
+      if (status == DONE && value !== 16'h0000) fail($sformatf("GROUP read at once after a core reset gave %h", value));
+    end else if (status_of(id) != ERROR) begin
+      fail($sformatf("a read in the first cycle after a core reset ended with status %0d", status_of(id)));
+    end
+    reg_read_recover(CONTROL, value);
+    group_check(0);
+    reg_check(SWITCH_FRAME, 16'h0000);
+    reg_check(FRAME_COUNT, 16'h0000);
+  endtask
+
+  task automatic test_eco_reset();
+    logic [5:0] value;
+    int kw;
+    eco_start();
+
+    // ring reset across a wrap intake with a switch pending: taken on time
+    kw = next_wrap();
+    wait_frame(kw - 100);
+    value = fresh_group();
+    reg_write_ok(GROUP, {10'h0, value});
+    settle_switch();
+    group_check(1);
+    ring_reset_across(kw);
+    wait_frame(kw + 2);
+    if (group_now != value || switch_frame != kw) fail("a switch pending through a ring reset was not taken at the wrap");
+    group_check(0);
+    reg_check(SWITCH_FRAME, 16'(kw));
+
+    // pass-through reset across the next wrap intake, samples offered at every edge
+    kw += WRAP;
+    wait_frame(kw - 100);
+    value = fresh_group();
+    reg_write_ok(GROUP, {10'h0, value});
+    settle_switch();
+    group_check(1);
+    wait_frame(kw - 1);
+    core_wait(FRAME - 18);
+    rx_steady = 1;
+    @(negedge rx_clk);
+    rx_rst_n = 0;
+    wait_frame(kw);
+    core_wait(5);
+    @(negedge rx_clk);
+    rx_rst_n = 1;
+    group_check(0);
+    repeat (6) @(posedge rx_clk);
+    rx_steady = 0;
+    wait_frame(kw + 2);
+    if (group_now != value || switch_frame != kw) fail("a switch pending through a pass-through reset was not taken at the wrap");
+    reg_check(SWITCH_FRAME, 16'(kw));
+
+    // core reset in mid-run with a switch pending: dropped
+    wait_frame(kw + 100);
+    reg_write_ok(GROUP, {10'h0, fresh_group()});
+    settle_switch();
+    group_check(1);
+    core_reset_then_read(4);
+
+    // core reset across a wrap intake with a switch pending: dropped
+    set_eddy(2);
+    reg_write_ok(FREQ_SCALE, 16'($urandom_range(1, 65535)));
+    play_start(0);
+    if (group_now != 6'd0) fail("the start after a core reset did not use group 0");
+    wait_frame(WRAP - 100);
+    reg_write_ok(GROUP, {10'h0, fresh_group()});
+    settle_switch();
+    group_check(1);
+    wait_frame(WRAP - 1);
+    core_wait(FRAME - 8);
+    core_reset_then_read(20);
+
+    // the dropped switches stay dropped at the next start
+    set_eddy(2);
+    reg_write_ok(FREQ_SCALE, 16'($urandom_range(1, 65535)));
+    play_start(0);
+    wait_frames(2);
+    if (group_now != 6'd0 || switch_frame != 0) fail("a switch dropped by a core reset came back");
+    group_check(0);
+    reg_check(SWITCH_FRAME, 16'h0000);
+    play_stop();
+    $display("eco_reset: %0d frames checked, %0d core resets, %0d rx samples dropped by resets, %0d core cycles",
+             frames_checked, core_resets, rx_dropped, cyc);
+  endtask
+
   // SCENARIOS
   initial begin
     string list;
@@ -2504,6 +3296,7 @@
     realtime limit;
     if (!$value$plusargs("test=%s", list)) list = "workload";
     limit = 4.0e6;
+    if (list.substr(0, 3) == "eco_") limit = 8.0e6;
     fork
       begin
         #(limit);
@@ -2535,6 +3328,10 @@
         else if (name == "freq") test_freq();
         else if (name == "registers") test_registers();
         else if (name == "scan") test_scan();
+        else if (name == "eco_wrap") test_eco_wrap();
+        else if (name == "eco_writes") test_eco_writes();
+        else if (name == "eco_restart") test_eco_restart();
+        else if (name == "eco_reset") test_eco_reset();
         else fail($sformatf("unknown test %s", name));
       end
     end
