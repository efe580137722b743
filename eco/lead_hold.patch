diff -ru a/rtl/bellis_xsch.sv b/rtl/bellis_xsch.sv
--- a/rtl/bellis_xsch.sv
+++ b/rtl/bellis_xsch.sv
@@ -56,6 +56,7 @@
   logic [3:0]           phase;
   logic                 ctrl_enable;
   logic                 ctrl_mode;
+  logic                 ctrl_lead_hold;
   logic [15:0]          frame_length;
   logic [255:0]         weight;
   logic                 status_enable;
@@ -290,6 +291,7 @@
     .snap_mbudget   (snap_mbudget),
     .frame_start    (frame_start),
     .lead_value     (lead_value),
+    .lead_hold      (ctrl_lead_hold),
     .commit_take    (commit_take),
     .commit_pos     (commit_pos),
     .commit_set     (commit_set),
@@ -360,6 +362,7 @@
     .count_mc            (count_mc),
     .ctrl_enable         (ctrl_enable),
     .ctrl_mode           (ctrl_mode),
+    .ctrl_lead_hold      (ctrl_lead_hold),
     .frame_length        (frame_length),
     .weight              (weight)
   );
diff -ru a/rtl/xsch_ahb.sv b/rtl/xsch_ahb.sv
--- a/rtl/xsch_ahb.sv
+++ b/rtl/xsch_ahb.sv
@@ -40,6 +40,7 @@
   // Control
   output logic         ctrl_enable,
   output logic         ctrl_mode,
+  output logic         ctrl_lead_hold,
   output logic [15:0]  frame_length,
   output logic [255:0] weight
 );
@@ -164,9 +165,11 @@
     if (!reset_n) begin
       ctrl_enable <= 1'b0;
       ctrl_mode <= 1'b0;
+      ctrl_lead_hold <= 1'b0;
     end else if (write_control) begin
       ctrl_enable <= bus_write_data[0];
       ctrl_mode <= bus_write_data[1];
+      ctrl_lead_hold <= bus_write_data[2];
     end
   end
 
@@ -272,7 +275,7 @@
     read_value = 32'd0;
     if (is_control) begin
       case (word[1:0])
-        2'd0: read_value = {30'd0, ctrl_mode, ctrl_enable};
+        2'd0: read_value = {29'd0, ctrl_lead_hold, ctrl_mode, ctrl_enable};
         2'd1: read_value = {16'd0, frame_length};
         2'd2: read_value = {30'd0, mode_in_force, status_enable};
         default: read_value = {24'd0, 4'(UC_ITERS), 4'(LA_DEPTH)};
diff -ru a/rtl/xsch_match.sv b/rtl/xsch_match.sv
--- a/rtl/xsch_match.sv
+++ b/rtl/xsch_match.sv
@@ -13,6 +13,7 @@
   input  logic [32*LA_DEPTH-1:0]    snap_mbudget,
   input  logic                      frame_start,
   input  logic [4:0]                lead_value,
+  input  logic                      lead_hold,
   output logic [31:0]               commit_take,
   output logic [63:0]               commit_pos,
   output logic [1023:0]             commit_set,
@@ -400,13 +401,15 @@
   end
 
   // Move the lead pointers
+  // While the lead hold is set, no lead pointer changes: neither the load
+  // at a frame start nor the step after a pass.
   always_ff @(posedge clk) begin
     for (int p = 0; p < D; p++) begin
       if (!reset_n) begin
         lead_pointer[p] <= 5'd0;
-      end else if (clear_cycle && frame_start) begin
+      end else if (clear_cycle && frame_start && !lead_hold) begin
         lead_pointer[p] <= lead_value;
-      end else if (take_cycle && position_select[p] && lead_valid) begin
+      end else if (take_cycle && position_select[p] && lead_valid && !lead_hold) begin
         lead_pointer[p] <= lead_index + 5'd1;
       end
     end
