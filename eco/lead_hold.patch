Change of release 1.2 (CTRL bit 2, LEAD_HOLD) to rtl/, model/ and tb/.
Written by eco/write_patch.tcl from the patched copy in build/eco1/src; make eco-source applies it.

diff -ru a/model/xsch_model.sv b/model/xsch_model.sv
--- a/model/xsch_model.sv
+++ b/model/xsch_model.sv
@@ -64,6 +64,11 @@
   localparam int STAGING_EDGE = 19;
   localparam int BEAT_LOAD_EDGE = 24;
 
+  // The lead pointer of position p steps at edge Z(m) + 3p + 3, after the
+  // pass of slot m at that position (section Lead hold)
+  localparam int LEAD_STEP_EDGE = 3;
+  localparam int LEAD_STEP_SPACING = 3;
+
   // The commit of slot m is not tied to an edge by the specification: it
   // must follow the staging at Z(m) + 3 and precede the snapshot of slot
   // m + 1. The model commits at Z(m) + 16, just before that snapshot.
@@ -167,6 +172,8 @@
 
   // Matching pointers
   logic [4:0] lead_pointer [LA_DEPTH];
+  logic       lead_step_due [LA_DEPTH];
+  logic [4:0] lead_step_value [LA_DEPTH];
   logic [4:0] mc_pointer [PORTS];
   logic [4:0] grant_pointer [PORTS];
   logic [4:0] accept_pointer [PORTS];
@@ -181,6 +188,7 @@
   // Registers
   logic        ctrl_enable;
   logic        ctrl_mode;
+  logic        ctrl_lead_hold;
   logic [15:0] frame_len_register;
   logic        status_enable;
   logic [7:0]  weight [PORTS];
@@ -623,8 +631,9 @@
           end
         end
 
-        // Advance the lead pointer
-        lead_pointer[p] = 5'(lead + 1);
+        // Note the step of the lead pointer, made at its own edge
+        lead_step_due[p] = 1'b1;
+        lead_step_value[p] = 5'(lead + 1);
       end
     end
 
@@ -690,7 +699,8 @@
 
     // Change the pointers for the next slot
     // No pointer is read between this snapshot and the next one, so the
-    // change is made here; the lead pointers changed above likewise.
+    // change is made here. The lead pointers step at their own edges
+    // (step_lead_pointers), where LEAD_HOLD can hold them.
     for (int k = 0; k < port_total; k++) begin
       mc_pointer[k] = next_mc_pointer[k];
       grant_pointer[k] = next_grant_pointer[k];
@@ -717,8 +727,10 @@
       for (int k = 0; k < port_total; k++) begin
         budget[k] = weight[k];
       end
-      for (int p = 0; p < LA_DEPTH; p++) begin
-        lead_pointer[p] = frame_lead;
+      if (!ctrl_lead_hold) begin
+        for (int p = 0; p < LA_DEPTH; p++) begin
+          lead_pointer[p] = frame_lead;
+        end
       end
       frame_lead = frame_lead + 5'd1;
     end
@@ -730,8 +742,11 @@
       frame_count = frame_count + 16'd1;
     end
 
-    // Clear the slot record
+    // Clear the slot record and the lead steps of the previous slot
     status_enable = run;
+    for (int p = 0; p < LA_DEPTH; p++) begin
+      lead_step_due[p] = 1'b0;
+    end
     record_run[bank] = run;
     entry_valid[bank] = 32'd0;
     entry_last[bank] = 32'd0;
@@ -753,6 +768,24 @@
     end
   endtask
 
+  // Lead hold
+
+  // Step the lead pointer of each position whose step is due at this edge
+  // The step after the pass of slot m at position p is made at edge
+  // Z(m) + 3p + 3 unless LEAD_HOLD is 1 after the edge before; a held step
+  // is dropped, so the pointer keeps its value.
+  task automatic step_lead_pointers();
+    int slot;
+    for (int p = 0; p < LA_DEPTH; p++) begin
+      if (slot_event(LEAD_STEP_EDGE + LEAD_STEP_SPACING * p, slot) && lead_step_due[p]) begin
+        if (!ctrl_lead_hold) begin
+          lead_pointer[p] = lead_step_value[p];
+        end
+        lead_step_due[p] = 1'b0;
+      end
+    end
+  endtask
+
   // Grant beats
 
   // Load beat b of a running slot
@@ -795,7 +828,7 @@
 
   // Read a register as it stands
   function automatic logic [31:0] register_value(logic [11:0] address);
-    if (address == ADDRESS_CTRL) return {30'd0, ctrl_mode, ctrl_enable};
+    if (address == ADDRESS_CTRL) return {29'd0, ctrl_lead_hold, ctrl_mode, ctrl_enable};
     if (address == ADDRESS_FRAME_LEN) return {16'd0, frame_len_register};
     if (address == ADDRESS_STATUS) return {30'd0, mode_in_force, status_enable};
     if (address == ADDRESS_PARAMS) return {24'd0, 4'(UC_ITERS), 4'(LA_DEPTH)};
@@ -828,6 +861,7 @@
       if (write_address == ADDRESS_CTRL) begin
         ctrl_enable = write_data[0];
         ctrl_mode = write_data[1];
+        ctrl_lead_hold = write_data[2];
       end
       if (write_address == ADDRESS_FRAME_LEN) begin
         frame_len_register = write_data[15:0];
@@ -915,6 +949,8 @@
     end
     for (int p = 0; p < LA_DEPTH; p++) begin
       lead_pointer[p] = 5'd0;
+      lead_step_due[p] = 1'b0;
+      lead_step_value[p] = 5'd0;
     end
     frame_count = 16'd0;
     frame_length = 16'd1;
@@ -922,6 +958,7 @@
     frame_lead = 5'd0;
     ctrl_enable = 1'b0;
     ctrl_mode = 1'b0;
+    ctrl_lead_hold = 1'b0;
     frame_len_register = 16'd16;
     status_enable = 1'b0;
     for (int c = 0; c < COUNTERS; c++) begin
@@ -981,6 +1018,9 @@
       take_snapshot(slot);
     end
 
+    // Step the lead pointers, as LEAD_HOLD stands after the previous edge
+    step_lead_pointers();
+
     // Release the unicast counts
     if (slot_event(UC_RELEASE_EDGE, slot)) begin
       release_uc_counts(slot % 2);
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
diff -ru a/tb/bellis_xsch_tb.sv b/tb/bellis_xsch_tb.sv
--- a/tb/bellis_xsch_tb.sv
+++ b/tb/bellis_xsch_tb.sv
@@ -60,7 +60,12 @@
   localparam int CHECK_F1 = 20;
   localparam int CHECK_F2 = 21;
   localparam int CHECK_A1 = 22;
-  localparam int CHECKS = 23;
+  localparam int CHECK_L1 = 23;
+  localparam int CHECK_L2 = 24;
+  localparam int CHECK_L3 = 25;
+  localparam int CHECK_L4 = 26;
+  localparam int CHECK_L5 = 27;
+  localparam int CHECKS = 28;
 
   // Outputs compared with the model
   typedef struct packed {
@@ -368,6 +373,7 @@
   // Register mirror
   logic        ctrl_enable;
   logic        ctrl_mode;
+  logic        ctrl_lead_hold;
   logic [15:0] frame_len_register;
   logic [7:0]  weight_register [PORTS];
   logic        status_enable;
@@ -455,6 +461,9 @@
   int          budget_spent_waits [PORTS];
   int          class3_spent_copies [PORTS];
 
+  // Multicast pointer of each output as the lead probes left it
+  int          probe_pointer [PORTS];
+
   // Named check tallies, and the directed check now running
   int          check_passes [CHECKS];
   int          running_check;
@@ -493,6 +502,11 @@
       CHECK_F1: return "F1";
       CHECK_F2: return "F2";
       CHECK_A1: return "A1";
+      CHECK_L1: return "L1";
+      CHECK_L2: return "L2";
+      CHECK_L3: return "L3";
+      CHECK_L4: return "L4";
+      CHECK_L5: return "L5";
       default: return "bench";
     endcase
   endfunction
@@ -1453,6 +1467,7 @@
       if (write_now_address == ADDRESS_CTRL) begin
         ctrl_enable = write_now_data[0];
         ctrl_mode = write_now_data[1];
+        ctrl_lead_hold = write_now_data[2];
       end
       if (write_now_address == ADDRESS_FRAME_LEN) frame_len_register = write_now_data[15:0];
       if (write_now_address >= ADDRESS_WEIGHT && write_now_address < ADDRESS_COUNTER)
@@ -1464,6 +1479,7 @@
     if (logic_reset) begin
       ctrl_enable = 1'b0;
       ctrl_mode = 1'b0;
+      ctrl_lead_hold = 1'b0;
       frame_len_register = 16'd16;
       for (int k = 0; k < PORTS; k++) weight_register[k] = 8'd0;
       status_enable = 1'b0;
@@ -1515,7 +1531,7 @@
   function automatic logic mirror_read(logic [11:0] address, output logic [31:0] value);
     value = 32'd0;
     if (address == ADDRESS_CTRL) begin
-      value = {30'd0, ctrl_mode, ctrl_enable};
+      value = {29'd0, ctrl_lead_hold, ctrl_mode, ctrl_enable};
       return 1'b1;
     end
     if (address == ADDRESS_FRAME_LEN) begin
@@ -2085,7 +2101,7 @@
   // Stop the slots and read every counter; the mirror checks each read
   task automatic check_counters();
     logic [31:0] data;
-    reg_write(ADDRESS_CTRL, {30'd0, ctrl_mode, 1'b0});
+    reg_write(ADDRESS_CTRL, {29'd0, ctrl_lead_hold, ctrl_mode, 1'b0});
     steps(64);
     for (int index = 0; index < COUNTERS; index++) begin
       reg_read(ADDRESS_COUNTER + 12'(4 * index), data);
@@ -3291,7 +3307,7 @@
       ahb_wait(ids[n]);
       if (ahb_result_error[ids[n]]) fail($sformatf("R6 back-to-back transfer %0d got ERROR", n));
     end
-    if (ahb_result_rdata[ids[PORTS + 2]] !== 32'd2) fail("CTRL keeps bits other than ENABLE and MODE");
+    if (ahb_result_rdata[ids[PORTS + 2]] !== 32'd6) fail("CTRL keeps bits other than ENABLE, MODE and LEAD_HOLD");
     if (ahb_result_rdata[ids[PORTS + 3]] !== 32'h1234) fail("FRAME_LEN keeps bits above 15");
     for (int k = 0; k < PORTS; k++)
       if (ahb_result_rdata[ids[PORTS + 4 + k]] !== {24'd0, weights[k][7:0]})
@@ -3307,7 +3323,7 @@
     ids.push_back(ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_FRAME_LEN, 1'b1, 3'd2, 32'd77, 1));
     ids.push_back(ahb_push(1'b1, HTRANS_SEQ, ADDRESS_FRAME_LEN, 1'b0, 3'd2, 32'd0, 2));
     foreach (ids[n]) ahb_wait(ids[n]);
-    if (ahb_result_rdata[ids[3]] !== 32'd2) fail("a write with HSEL 0, IDLE or BUSY changed CTRL");
+    if (ahb_result_rdata[ids[3]] !== 32'd6) fail("a write with HSEL 0, IDLE or BUSY changed CTRL");
     if (ahb_result_rdata[ids[5]] !== 32'd77) fail("FRAME_LEN write after HREADY held low was lost");
 
     // refused: unmapped, not a word, read-only writes; a good read between two of them
@@ -3335,7 +3351,7 @@
       if (!ahb_result_error[refused_ids[n]]) fail($sformatf("refused transfer %0d got OKAY", n));
     end
     if (ahb_result_error[id] || ahb_result_rdata[id] !== 32'd77) fail("read between refused transfers failed");
-    expect_read(ADDRESS_CTRL, 32'd2, "CTRL after refused writes");
+    expect_read(ADDRESS_CTRL, 32'd6, "CTRL after refused writes");
     expect_read(ADDRESS_FRAME_LEN, 32'd77, "FRAME_LEN after refused writes");
     expect_read(ADDRESS_WEIGHT, {24'd0, weights[0][7:0]}, "WEIGHT[0] after a refused write");
     expect_read(ADDRESS_STATUS, 32'd0, "STATUS after a refused write");
@@ -3578,6 +3594,303 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // LEAD_HOLD (CTRL bit 2)
+  //--------------------------------------------------------------------------
+
+  // Send the two cells of a lead probe, at edge Z(s - 2) + 1, for slot s
+  // Input a requests {v}; input a + 1 requests {v - 1, v}. Output v's
+  // multicast pointer must be a, so that output v chooses input a; output
+  // v - 1 has input a + 1 alone. Only a lead pointer of v at position 0
+  // makes output v the lead: input a then takes output v, and input a + 1
+  // takes output v - 1 in slot s and output v in slot s + 1. Any other lead
+  // pointer makes output v - 1 the lead, and input a + 1 takes both outputs
+  // in slot s. Both cells are popped in slot s - 2, so they request from
+  // slot s on. Output v's multicast pointer ends at a + 2, and so does
+  // output v - 1's. Any multicast pointer other than a + 1 makes output v
+  // choose input a. With only set, slots s and s + 1 may grant nothing else.
+  task automatic lead_probe(int check, int s, int v, int a, logic only = 1'b1);
+    int lower;
+    int ptr_a;
+    int ptr_b;
+    lower = (v + PORTS - 1) % PORTS;
+    step_to(16 * (s - 2) + 2);
+    ptr_a = allocate_ptr();
+    ptr_b = allocate_ptr();
+    lane_queue[0].push_back(mc_note(a, 32'd1 << v, 0, ptr_a, check));
+    lane_queue[1].push_back(mc_note(a + 1, (32'd1 << v) | (32'd1 << lower), 0, ptr_b, check));
+    expect_grant(check, s, v, a, ptr_a, 1'b1);
+    expect_grant(check, s, lower, a + 1, ptr_b, 1'b0);
+    expect_grant(check, s + 1, v, a + 1, ptr_b, 1'b1);
+    if (only) begin
+      expect_only(check, s);
+      expect_only(check, s + 1);
+    end
+    probe_pointer[v] = a + 2;
+    probe_pointer[lower] = a + 2;
+  endtask
+
+  // Send a lead probe amid other traffic, with input a chosen from the
+  // multicast pointer of output v that the probes left
+  task automatic lead_probe_amid(int check, int s, int v);
+    lead_probe(check, s, v, (probe_pointer[v] == 1) ? 2 : 0, 1'b0);
+  endtask
+
+  // Frame lead counter loaded at slot s (s at least 16) after a reset and
+  // FRAME_LEN 1 written in slot 0
+  function automatic int frame_lead_at(int s);
+    return (s - 15) % PORTS;
+  endfunction
+
+  // Forget the multicast pointers that the probes left; after reset all are 0
+  function automatic void clear_probe_pointers();
+    for (int k = 0; k < PORTS; k++) probe_pointer[k] = 0;
+  endfunction
+
+  // Write CTRL with its address phase sampled at a given edge
+  task automatic ctrl_write_at(int check, int edge_number, logic [31:0] data);
+    int id;
+    step_to(edge_number);
+    if (ahb_queue.size() > 0 || ahb_present_valid || phase_active || ahb_taken)
+      fail($sformatf("bench: the bus is busy lower the CTRL write at edge %0d", edge_number));
+    id = ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_CTRL, 1'b1, 3'd2, data, 0);
+    step();
+    if (!phase_active || phase_cycle != cycle || rel != edge_number)
+      fail($sformatf("bench: the CTRL write meant for edge %0d was not sampled there", edge_number));
+    check_pass(check);
+  endtask
+
+  // L1: LEAD_HOLD written and read back, alone, with the other bits and
+  // back to back; every other bit of CTRL above bit 2 reads 0
+  task automatic lead_hold_register_phase();
+    int ids [$];
+    running_check = CHECK_L1;
+    expect_read(ADDRESS_CTRL, 32'd0, "L1 CTRL after reset");
+    reg_write(ADDRESS_CTRL, 32'd4);
+    expect_read(ADDRESS_CTRL, 32'd4, "L1 CTRL after LEAD_HOLD alone is written 1");
+    check_pass(CHECK_L1);
+    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_CTRL, 32'd7, "L1 CTRL after every bit is written 1");
+    check_pass(CHECK_L1);
+    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFB);
+    expect_read(ADDRESS_CTRL, 32'd3, "L1 CTRL after every bit but LEAD_HOLD is written 1");
+    check_pass(CHECK_L1);
+
+    // each read's address phase is the completing edge of the write before it
+    ids.push_back(ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_CTRL, 1'b1, 3'd2, 32'd4, 0));
+    ids.push_back(ahb_push(1'b1, HTRANS_SEQ, ADDRESS_CTRL, 1'b0, 3'd2, 32'd0, 0));
+    ids.push_back(ahb_push(1'b1, HTRANS_SEQ, ADDRESS_CTRL, 1'b1, 3'd2, 32'd0, 0));
+    ids.push_back(ahb_push(1'b1, HTRANS_SEQ, ADDRESS_CTRL, 1'b0, 3'd2, 32'd0, 0));
+    foreach (ids[n]) begin
+      ahb_wait(ids[n]);
+      if (ahb_result_error[ids[n]]) fail($sformatf("L1 back-to-back CTRL transfer %0d got ERROR", n));
+    end
+    if (ahb_result_rdata[ids[1]] !== 32'd4)
+      fail($sformatf("L1 CTRL read right after a write of 4 returned 0x%h", ahb_result_rdata[ids[1]]));
+    if (ahb_result_rdata[ids[3]] !== 32'd0)
+      fail($sformatf("L1 CTRL read right after a write of 0 returned 0x%h", ahb_result_rdata[ids[3]]));
+    check_pass(CHECK_L1);
+    running_check = CHECK_NONE;
+  endtask
+
+  // L3: writes at and just before frame starts, judged by lead probes
+  // FRAME_LEN 1, written in slot 0, comes into force at the frame start of
+  // slot 16, so every slot from slot 16 on starts a frame; the frame lead
+  // counter was 0 at slot 0, so slot s loads s - 15. Every probe uses
+  // outputs whose multicast pointers it knows: 0 after reset, a + 2 after a
+  // probe with input a.
+  //   slot 20: loads 5.
+  //   write of 5 (hold) with its address phase at Z(22), a frame start:
+  //   the load at Z(22) reads the bit after Z(22) - 1 and loads 7; the step
+  //   after slot 22's pass reads it after Z(22) + 2 and is held.
+  //   slots 24 and 26: still 7.
+  //   write of 1 (release) at Z(26): the load at Z(26) is held; the step
+  //   after slot 26's pass is made; slot 27 loads 12 and slot 28 loads 13.
+  //   write of 5 at Z(30) - 3, in force after Z(30) - 1: the load at Z(30)
+  //   is held, and slot 29's load of 14 stays.
+  //   write of 1 at Z(32) - 2, in force after Z(32): the load at Z(32) is
+  //   still held (14); slot 33 loads 18 and slot 34 loads 19.
+  task automatic lead_hold_frame_phase();
+    running_check = CHECK_L3;
+    hold_reset(3);
+    step();
+    void'(ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_FRAME_LEN, 1'b1, 3'd2, 32'd1, 0));
+    void'(ahb_push(1'b1, HTRANS_SEQ, ADDRESS_CTRL, 1'b1, 3'd2, 32'd1, 0));
+    for (int m = 18; m < 36; m++) expect_only(CHECK_L3, m);
+    lead_probe(CHECK_L3, 20, 5, 0);
+    lead_probe(CHECK_L3, 22, 7, 0);
+    ctrl_write_at(CHECK_L3, 16 * 22 + 1, 32'd5);
+    lead_probe(CHECK_L3, 24, 7, 2);
+    lead_probe(CHECK_L3, 26, 7, 4);
+    ctrl_write_at(CHECK_L3, 16 * 26 + 1, 32'd1);
+    lead_probe(CHECK_L3, 28, 13, 0);
+    lead_probe(CHECK_L3, 30, 14, 0);
+    ctrl_write_at(CHECK_L3, 16 * 30 + 1 - 3, 32'd5);
+    lead_probe(CHECK_L3, 32, 14, 2);
+    ctrl_write_at(CHECK_L3, 16 * 32 + 1 - 2, 32'd1);
+    lead_probe(CHECK_L3, 34, 19, 0);
+    wait_expectations(16 * 8);
+    running_check = CHECK_NONE;
+  endtask
+
+  // L4 and L5: resets while LEAD_HOLD is 1, and the first cycle after them
+  task automatic lead_hold_reset_phase();
+    int          id;
+    logic [31:0] data;
+
+    // L4: reset while the bit is 1 clears it; the pointers restart at 0 and
+    // the frame starts load them again (slot 0 loads 0, slot 16 loads 1,
+    // and with FRAME_LEN 1 from slot 16 on, slot 18 loads 3)
+    running_check = CHECK_L4;
+    reg_write(ADDRESS_CTRL, 32'd5);
+    expect_read(ADDRESS_CTRL, 32'd5, "L4 CTRL before a reset");
+    hold_reset(4);
+    steps(2);
+    expect_read(ADDRESS_CTRL, 32'd0, "L4 CTRL after a reset while LEAD_HOLD was 1");
+    check_pass(CHECK_L4);
+    reg_write(ADDRESS_FRAME_LEN, 32'd1);
+    reg_write(ADDRESS_CTRL, 32'd1);
+    lead_probe(CHECK_L4, 4, 0, 0);
+    lead_probe(CHECK_L4, 18, 3, 0);
+    wait_expectations(16 * 8);
+
+    // L5: a read whose address phase is edge 0 after a reset while the bit is 1
+    running_check = CHECK_L5;
+    reg_write(ADDRESS_CTRL, 32'd4);
+    expect_read(ADDRESS_CTRL, 32'd4, "L5 CTRL before a reset");
+    hold_reset(3);
+    id = ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_CTRL, 1'b0, 3'd2, 32'd0, 0);
+    step();
+    if (!phase_active || phase_cycle != cycle || rel != 0) fail("bench: the L5 read was not sampled at edge 0");
+    ahb_wait(id);
+    if (ahb_result_error[id] || ahb_result_rdata[id] !== 32'd0)
+      fail($sformatf("L5 CTRL read at edge 0 after a reset while LEAD_HOLD was 1: error %b data 0x%h, OKAY with 0 expected",
+                     ahb_result_error[id], ahb_result_rdata[id]));
+    check_pass(CHECK_L5);
+
+    // L5: a write of ENABLE and LEAD_HOLD whose address phase is edge 0
+    // It misses the load at Z(0), which loads 0, and holds every step from
+    // slot 0 on; slot 16's frame start (FRAME_LEN 16 after reset) is held
+    // too, so the lead pointer stays 0. Output 0's multicast pointer is 2
+    // after the probe of slot 4 and 4 after that of slot 6.
+    reg_write(ADDRESS_CTRL, 32'd5);
+    hold_reset(3);
+    id = ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_CTRL, 1'b1, 3'd2, 32'd5, 0);
+    step();
+    if (!phase_active || phase_cycle != cycle || rel != 0) fail("bench: the L5 write was not sampled at edge 0");
+    ahb_wait(id);
+    if (ahb_result_error[id]) fail("L5 CTRL write at edge 0 got ERROR");
+    lead_probe(CHECK_L5, 4, 0, 0);
+    lead_probe(CHECK_L5, 6, 0, 2);
+    lead_probe(CHECK_L5, 18, 0, 4);
+    wait_expectations(16 * 8);
+    expect_read(ADDRESS_CTRL, 32'd5, "L5 CTRL after its write at edge 0");
+    check_pass(CHECK_L5);
+    reg_write(ADDRESS_CTRL, 32'd1);
+    running_check = CHECK_NONE;
+  endtask
+
+  // L2, first part: LEAD_HOLD set and cleared at random edges amid unicast
+  // traffic of inputs 8 to 31, judged by lead probes on inputs 0 to 7
+  // Unicast cells neither move nor read a lead or multicast pointer, and
+  // the multicast pass takes the probes' outputs before the unicast pass.
+  // FRAME_LEN 1 from slot 16 on: slot s loads s - 15 unless held. In each
+  // round from slot b, with no multicast cell in slots b + 2 and b + 3:
+  //   probe at slot b: the load of b;
+  //   (round 1 draws d from 14 and 15, the other rounds from 0 to 13)
+  //   hold written at Z(b + 2) + d: the load at Z(b + 3) reads the bit after
+  //   Z(b + 3) - 1, so with d up to 13 the value loaded at b + 2 is held,
+  //   with d of 14 or 15 that loaded at b + 3;
+  //   probes at slots b + 4 and b + 6: that held value;
+  //   release written at Z(b + 7) + d2: the load at b + 9 at the latest
+  //   reads 0, so the probe at slot b + 10 sees the load of b + 10.
+  task automatic lead_hold_unicast_phase();
+    int b;
+    int d;
+    int d_release;
+    int held;
+    running_check = CHECK_L2;
+    hold_reset(3);
+    step();
+    clear_probe_pointers();
+    void'(ahb_push(1'b1, HTRANS_NONSEQ, ADDRESS_FRAME_LEN, 1'b1, 3'd2, 32'd1, 0));
+    void'(ahb_push(1'b1, HTRANS_SEQ, ADDRESS_CTRL, 1'b1, 3'd2, 32'd1, 0));
+    set_traffic(900, 0, 1, 1, 0);
+    traffic_inputs = 32'hFFFF_FF00;
+    traffic_on = 1'b1;
+    for (int round = 0; round < 5; round++) begin
+      b = 20 + 12 * round;
+      lead_probe_amid(CHECK_L2, b, frame_lead_at(b));
+      d = (round == 1) ? 14 + random_below(2) : random_below(14);
+      held = (d <= 13) ? frame_lead_at(b + 2) : frame_lead_at(b + 3);
+      if (d == 0) ctrl_write_at(CHECK_L2, 16 * (b + 2) + 1, 32'd5);
+      lead_probe_amid(CHECK_L2, b + 4, held);
+      if (d > 0) ctrl_write_at(CHECK_L2, 16 * (b + 2) + 1 + d, 32'd5);
+      lead_probe_amid(CHECK_L2, b + 6, held);
+      d_release = random_below(16);
+      ctrl_write_at(CHECK_L2, 16 * (b + 7) + 1 + d_release, 32'd1);
+      lead_probe_amid(CHECK_L2, b + 10, frame_lead_at(b + 10));
+      $display("PROGRESS %s L2 round %0d: hold written at Z(%0d) + %0d holds lead pointer %0d, release at Z(%0d) + %0d",
+               test_name, round, b + 2, d, held, b + 7, d_release);
+    end
+    wait_expectations(16 * 8);
+    traffic_on = 1'b0;
+    traffic_inputs = '1;
+    running_check = CHECK_NONE;
+  endtask
+
+  // L2, second part: LEAD_HOLD set and cleared at random edges in mixed
+  // traffic, with frames of three slots; the model comparison and the
+  // scoreboard judge every grant, and a hold counts when multicast copies
+  // were granted while it stood
+  task automatic lead_hold_traffic_phase();
+    logic [31:0] data;
+    int          granted;
+    running_check = CHECK_L2;
+    $display("PROGRESS %s L2 in mixed traffic from cycle %0d", test_name, cycle);
+    reg_write(ADDRESS_FRAME_LEN, 32'd3);
+    reg_write(ADDRESS_CTRL, 32'd1);
+    set_traffic(650, 450, 2, 6, 250);
+    traffic_on = 1'b1;
+    steps(16 * 10);
+    for (int n = 0; n < 16; n++) begin
+      steps(8 + random_below(16 * 4));
+      reg_write(ADDRESS_CTRL, 32'd5);
+      granted = total_mc_grants;
+      steps(16 * (2 + random_below(5)) + random_below(16));
+      if (n % 3 == 0) reg_read(ADDRESS_CTRL, data);
+      reg_write(ADDRESS_CTRL, 32'd1);
+      steps(16 * 3);
+      if (total_mc_grants > granted) check_pass(CHECK_L2);
+    end
+    running_check = CHECK_NONE;
+    drain_cells(200);
+    check_counters();
+  endtask
+
+  // Only the write and read back of LEAD_HOLD (check L1), kept short for
+  // gate-level runs
+  task automatic test_lead_hold_register();
+    start_test();
+    lead_hold_register_phase();
+    report_check(CHECK_L1, "LEAD_HOLD written and read back at CTRL[2]");
+  endtask
+
+  // Every LEAD_HOLD check
+  task automatic test_lead_hold();
+    start_test();
+    lead_hold_register_phase();
+    lead_hold_frame_phase();
+    lead_hold_reset_phase();
+    lead_hold_unicast_phase();
+    lead_hold_traffic_phase();
+    report_check(CHECK_L1, "LEAD_HOLD written and read back at CTRL[2]");
+    report_check(CHECK_L2, "LEAD_HOLD set and cleared in mid-traffic");
+    report_check(CHECK_L3, "LEAD_HOLD written at and just before frame starts");
+    report_check(CHECK_L4, "reset while LEAD_HOLD is 1");
+    report_check(CHECK_L5, "CTRL read and written in the first cycle after that reset");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run control
   //--------------------------------------------------------------------------
 
@@ -3690,6 +4003,7 @@
     last_beat_rel = -1000;
     ctrl_enable = 1'b0;
     ctrl_mode = 1'b0;
+    ctrl_lead_hold = 1'b0;
     frame_len_register = 16'd16;
     status_enable = 1'b0;
     status_mode = 1'b0;
@@ -3765,6 +4079,7 @@
       end
     end
     for (int index = 0; index < CHECKS; index++) check_passes[index] = 0;
+    for (int k = 0; k < PORTS; k++) probe_pointer[k] = 0;
     running_check = CHECK_NONE;
     f1_drives = 0;
     f2_drives = 0;
@@ -3812,6 +4127,8 @@
       "ahb": test_ahb();
       "reset": test_reset();
       "forwarding": test_forwarding();
+      "lead_hold": test_lead_hold();
+      "lead_hold_register": test_lead_hold_register();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
