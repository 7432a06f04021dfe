diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -27,6 +27,7 @@
   input  logic                   s_axi_rready,
 
   output logic [1:0]             mode,
+  output logic                   invert_error,
   output logic [COUNT_WIDTH-1:0] threshold,
   output logic [7:0]             delay,
   output logic [3:0]             window,
@@ -187,6 +188,7 @@
 
   logic [2:0]  track_div;
   logic [1:0]  mode_merged;
+  logic        invert_error_merged;
   logic [2:0]  track_div_merged;
   logic [7:0]  delay_merged;
   logic [3:0]  window_merged;
@@ -195,6 +197,7 @@
 
   assign mode_merged = s_axi_wstrb[0] ? s_axi_wdata[1:0] : mode;
   assign track_div_merged = s_axi_wstrb[0] ? s_axi_wdata[6:4] : track_div;
+  assign invert_error_merged = s_axi_wstrb[1] ? s_axi_wdata[8] : invert_error;
   assign delay_merged = s_axi_wstrb[0] ? s_axi_wdata[7:0] : delay;
   assign window_merged = s_axi_wstrb[0] ? s_axi_wdata[3:0] : window;
   assign step_acquire_merged = merge_steps(s_axi_wdata[29:0], s_axi_wstrb, step_acquire);
@@ -223,10 +226,12 @@
     if (axi_reset) begin
       mode <= '0;
       track_div <= '0;
+      invert_error <= 1'b0;
       threshold <= COUNT_WIDTH'(GROUP_SIZE - 1);
     end else begin
       mode <= mode_merged;
       track_div <= track_div_merged;
+      invert_error <= invert_error_merged;
       threshold <= COUNT_WIDTH'(span_merged - 1'b1);
     end
   end
@@ -350,7 +355,7 @@
   always_comb begin
     case (access_address[2:0])
       ADDRESS_ID: register_data = ID_VALUE;
-      ADDRESS_CONTROL: register_data = {25'd0, track_div, 2'd0, mode};
+      ADDRESS_CONTROL: register_data = {23'd0, invert_error, 1'b0, track_div, 2'd0, mode};
       ADDRESS_DELAY: register_data = {24'd0, delay};
       ADDRESS_WINDOW: register_data = {28'd0, window};
       ADDRESS_STEP_ACQUIRE: register_data = {2'd0, step_acquire};
diff -ru a/rtl/tiznit_nlc.sv b/rtl/tiznit_nlc.sv
--- a/rtl/tiznit_nlc.sv
+++ b/rtl/tiznit_nlc.sv
@@ -133,6 +133,7 @@
 
   // update lanes
   logic [1:0]                   mode;
+  logic                         invert_error;
   logic [COUNT_WIDTH-1:0]       threshold;
   logic [29:0]                  step_acquire;
   logic [29:0]                  step_track;
@@ -158,6 +159,7 @@
       .read_p           (read_p),
       .read_usable      (read_usable),
       .mode             (mode),
+      .invert_error     (invert_error),
       .threshold        (threshold),
       .step_acquire     (step_acquire),
       .step_track       (step_track),
@@ -265,6 +267,7 @@
     .s_axi_rvalid          (s_axi_rvalid),
     .s_axi_rready          (s_axi_rready),
     .mode                  (mode),
+    .invert_error          (invert_error),
     .threshold             (threshold),
     .delay                 (delay),
     .window                (window),
diff -ru a/rtl/update_lane.sv b/rtl/update_lane.sv
--- a/rtl/update_lane.sv
+++ b/rtl/update_lane.sv
@@ -16,6 +16,7 @@
   input  logic                   read_usable,
 
   input  logic [1:0]             mode,
+  input  logic                   invert_error,
   input  logic [COUNT_WIDTH-1:0] threshold,
   input  logic [29:0]            step_acquire,
   input  logic [29:0]            step_track,
@@ -156,6 +157,7 @@
   logic [SLOTS-1:0] grant_slot;
   logic             grant_track;
   logic             grant_negative;
+  logic             grant_invert;
   logic [4:0]       grant_s1;
   logic [6:0]       grant_s2;
   logic [4:0]       grant_p;
@@ -185,6 +187,7 @@
       grant_slot <= '0;
       grant_track <= 1'b0;
       grant_negative <= 1'b0;
+      grant_invert <= 1'b0;
       grant_s1 <= '0;
       grant_s2 <= '0;
       grant_p <= '0;
@@ -201,6 +204,7 @@
       grant_slot <= grant;
       grant_track <= track;
       grant_negative <= chosen_negative;
+      grant_invert <= invert_error;
       grant_s1 <= chosen_s1;
       grant_s2 <= chosen_s2;
       grant_p <= chosen_p;
@@ -255,7 +259,7 @@
       term5 <= '0;
     end else begin
       increment_slot <= grant_slot;
-      increment_negative <= grant_negative;
+      increment_negative <= grant_negative ^ grant_invert;
       term0 <= 24'd1 << step[4:0];
       term1 <= 28'($signed(grant_s1)) << step[9:5];
       term2 <= 30'($signed(grant_s2)) << step[14:10];
