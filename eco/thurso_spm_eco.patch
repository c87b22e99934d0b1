diff -ru a/rtl/spm_control.sv b/rtl/spm_control.sv
--- a/rtl/spm_control.sv
+++ b/rtl/spm_control.sv
@@ -25,6 +25,7 @@
   output logic [287:0]     amp,
   input  logic [15:0]      frame_count,
   input  logic [15:0]      switch_frame,
+  input  logic             switch_pending,
   output logic [13:0]      acc_men,
   output logic [13:0]      acc_wen,
   output logic [14*9-1:0]  acc_addr,
@@ -124,6 +125,7 @@
     .amp(amp),
     .frame_count(frame_count),
     .switch_frame(switch_frame),
+    .switch_pending(switch_pending),
     .read_start(read_start),
     .read_target(read_target),
     .read_address(read_address),
diff -ru a/rtl/spm_frame.sv b/rtl/spm_frame.sv
--- a/rtl/spm_frame.sv
+++ b/rtl/spm_frame.sv
@@ -17,6 +17,7 @@
   output logic [8:0]  wave_address,
   output logic [15:0] frame_count,
   output logic [15:0] switch_frame,
+  output logic        switch_pending,
   output logic        weight_request,   // cycles 14 to 21, two before each weight read
   output logic [2:0]  weight_channel,
   output logic        wave_request,     // cycle 18, two before the waveform read
@@ -38,6 +39,8 @@
   logic        take_switch;
   logic [5:0]  switch_group;
   logic        switch_armed;
+  logic [5:0]  pending_group;
+  logic        wrap;
 
   // SLOT COUNTER
   always_ff @(posedge clk) begin
@@ -55,16 +58,25 @@
   assign grad_load = grad_ready & grad_valid;
 
   // GROUP SWITCH
-  // The switch is taken by the next intake, running or idle, with the newest group.
+  // A written group waits until the intake of a running frame with W = 0.
+  // A write in that intake cycle is taken at once, and the take clears the
+  // armed bit even then, so that one write never makes two switches.
+  assign wrap = run & (number[8:0] == 9'd0);
+  assign take_switch = wrap & (switch_armed | group_write);
+  assign switch_group = group_write ? group : pending_group;
+
   always_ff @(posedge clk) begin
-    if (reset || intake)
+    if (reset) begin
+      pending_group <= '0;
       switch_armed <= 1'b0;
-    else if (group_write)
-      switch_armed <= 1'b1;
+    end else begin
+      if (group_write)
+        pending_group <= group;
+      switch_armed <= ~(intake & take_switch) & (switch_armed | group_write);
+    end
   end
 
-  assign take_switch = switch_armed | group_write;
-  assign switch_group = group;
+  assign switch_pending = switch_armed;
 
   // FRAME TAG
   // Frame k of a start sets FRAME_COUNT to k + 1, and SWITCH_FRAME takes k.
diff -ru a/rtl/spm_regs.sv b/rtl/spm_regs.sv
--- a/rtl/spm_regs.sv
+++ b/rtl/spm_regs.sv
@@ -23,6 +23,7 @@
   output logic [287:0]  amp,
   input  logic [15:0]   frame_count,
   input  logic [15:0]   switch_frame,
+  input  logic          switch_pending,
   output logic          read_start,
   output logic [3:0]    read_target,
   output logic [8:0]    read_address,
@@ -254,7 +255,7 @@
   always_comb begin
     case (command_address)
       CONTROL: read_value = {14'd0, dither, run};
-      GROUP: read_value = {10'd0, group};
+      GROUP: read_value = {switch_pending, 9'd0, group};
       FREQ_SCALE: read_value = freq_scale;
       FRAME_COUNT: read_value = frame_count;
       SWITCH_FRAME: read_value = switch_frame;
diff -ru a/rtl/thurso_spm.sv b/rtl/thurso_spm.sv
--- a/rtl/thurso_spm.sv
+++ b/rtl/thurso_spm.sv
@@ -56,6 +56,7 @@
   logic [8:0]     wave_address;
   logic [15:0]    frame_count;
   logic [15:0]    switch_frame;
+  logic           switch_pending;
   logic           weight_request;
   logic [2:0]     weight_channel;
   logic           wave_request;
@@ -112,6 +113,7 @@
     .amp(amp),
     .frame_count(frame_count),
     .switch_frame(switch_frame),
+    .switch_pending(switch_pending),
     .acc_men(acc_men),
     .acc_wen(acc_wen),
     .acc_addr(acc_addr),
@@ -151,6 +153,7 @@
     .wave_address(wave_address),
     .frame_count(frame_count),
     .switch_frame(switch_frame),
+    .switch_pending(switch_pending),
     .weight_request(weight_request),
     .weight_channel(weight_channel),
     .wave_request(wave_request),
