diff -ruN a/rtl/bedale_ctp.sv b/rtl/bedale_ctp.sv
--- a/rtl/bedale_ctp.sv
+++ b/rtl/bedale_ctp.sv
@@ -63,6 +63,8 @@
   logic        bcid_locked;
   logic        bcid_error;
   logic        bcid_error_clear;
+  logic [11:0] bcid_offset;
+  logic        bcid_unlock;
   logic        bc_sampled;
   logic [11:0] read_bcid;
   logic        bg_zero;
@@ -81,6 +83,8 @@
     .trig_orbit         (trig_orbit),
     .trig_bc            (trig_bc),
     .bcid_error_clear   (bcid_error_clear),
+    .bcid_offset        (bcid_offset),
+    .bcid_unlock        (bcid_unlock),
     .s0_trig            (s0_trig),
     .bc_phase           (bc_phase),
     .bc_sampled         (bc_sampled),
@@ -302,6 +306,8 @@
     .command_fill       (command_fill),
     .command_full       (command_full),
     .bcid_error_clear   (bcid_error_clear),
+    .bcid_offset        (bcid_offset),
+    .bcid_unlock        (bcid_unlock),
     .command_late_clear (command_late_clear),
     .command_push       (command_push),
     .command_payload    (command_payload),
diff -ruN a/rtl/ctp_config.sv b/rtl/ctp_config.sv
--- a/rtl/ctp_config.sv
+++ b/rtl/ctp_config.sv
@@ -40,6 +40,8 @@
   input  logic [4:0]            command_fill,
   input  logic                  command_full,
   output logic                  bcid_error_clear,
+  output logic [11:0]           bcid_offset,
+  output logic                  bcid_unlock,
   output logic                  command_late_clear,
 
   output logic                  command_push,
@@ -83,6 +85,7 @@
   localparam logic [7:0] GLOBAL_CMD_FILL = 8'h06;
   localparam logic [7:0] GLOBAL_CMD_TIME = 8'h07;
   localparam logic [7:0] GLOBAL_CMD_PUSH = 8'h08;
+  localparam logic [7:0] GLOBAL_BCID_OFFSET = 8'h09;
 
   localparam logic [11:0] LAST_BCID = 12'd3563;
 
@@ -221,6 +224,9 @@
   logic        time_write;
   logic        time_refused;
   logic        push_write;
+  logic        offset_write;
+  logic        offset_refused;
+  logic        value_refused;
   logic        time_clock;
   logic        time_next_free;
   logic [11:0] time_bcid;
@@ -231,6 +237,9 @@
   assign time_write   = global_write && word_offset == GLOBAL_CMD_TIME;
   assign push_write   = global_write && word_offset == GLOBAL_CMD_PUSH;
   assign time_refused = !word_data[15] && word_data[11:0] > LAST_BCID;
+  assign offset_write   = global_write && word_offset == GLOBAL_BCID_OFFSET;
+  assign offset_refused = word_data[11:0] > LAST_BCID;
+  assign value_refused  = (time_write && time_refused) || (offset_write && offset_refused);
 
   // Held open during reset, so that CMD_TIME also clears at a clock edge. A simulation that
   // starts with the reset already low sees no reset edge.
@@ -251,9 +260,20 @@
     end
   end
 
+  // BCID offset
+  // The register holds its value through its own enable rather than a clock gate, so that
+  // the change adds no cell to the clock tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bcid_offset <= 12'd0;
+    end else if (offset_write && !offset_refused) begin
+      bcid_offset <= word_data[11:0];
+    end
+  end
+
   always_comb begin
     case (word_offset)
-      GLOBAL_INFO:     global_value = {8'd1, 4'd0, 4'(PARTITIONS)};
+      GLOBAL_INFO:     global_value = {8'd2, 4'd0, 4'(PARTITIONS)};
       GLOBAL_STATUS:   global_value = {12'd0, log_busy, command_late, bcid_error, bcid_locked};
       GLOBAL_BCID:     global_value = {4'd0, bcid};
       GLOBAL_ORBIT_LO: global_value = orbit[15:0];
@@ -261,6 +281,7 @@
       GLOBAL_LOG_FILL: global_value = {6'd0, log_fill};
       GLOBAL_CMD_FILL: global_value = {11'd0, command_fill};
       GLOBAL_CMD_TIME: global_value = {time_next_free, 3'd0, time_bcid};
+      GLOBAL_BCID_OFFSET: global_value = {4'd0, bcid_offset};
       default:         global_value = 16'd0;
     endcase
   end
@@ -340,7 +361,7 @@
             response_status = refused_status;
           end else if (push_write && command_full) begin
             response_status = STATUS_QUEUE_FULL;
-          end else if (time_write && time_refused) begin
+          end else if (value_refused) begin
             response_status = STATUS_BAD_VALUE;
           end
         end
@@ -427,7 +448,7 @@
       if (!refused && push_write && command_full) begin
         refused        <= 1'b1;
         refused_status <= STATUS_QUEUE_FULL;
-      end else if (!refused && time_write && time_refused) begin
+      end else if (!refused && value_refused) begin
         refused        <= 1'b1;
         refused_status <= STATUS_BAD_VALUE;
       end
@@ -527,6 +548,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bcid_error_clear   <= 1'b0;
+      bcid_unlock        <= 1'b0;
       command_late_clear <= 1'b0;
       command_push       <= 1'b0;
       command_payload    <= 14'd0;
@@ -534,6 +556,7 @@
       command_next_free  <= 1'b0;
     end else begin
       bcid_error_clear   <= status_write && word_data[1];
+      bcid_unlock        <= offset_write && !offset_refused;
       command_late_clear <= status_write && word_data[2];
       command_push       <= push_write && !command_full;
       if (push_write) begin
diff -ruN a/rtl/ctp_input_stage.sv b/rtl/ctp_input_stage.sv
--- a/rtl/ctp_input_stage.sv
+++ b/rtl/ctp_input_stage.sv
@@ -1,6 +1,7 @@
 // Trigger input stage: pin registers, S0, crossing phase, BCID and orbit counters.
 // The pins are sampled at every edge and the crossing is taken into S0 one edge after
-// trig_bc was sampled high. The BCID locks to the first orbit strobe, and the unit also
+// trig_bc was sampled high. The strobe's crossing gets BCID_OFFSET as its BCID. The BCID
+// locks to the first strobe, a write of BCID_OFFSET unlocks it again, and the unit also
 // predicts the BCID two crossings ahead for the bunch-group read and tells the table when
 // that prediction can't be trusted (bg_zero).
 module ctp_input_stage (
@@ -10,6 +11,8 @@
   input  logic        trig_orbit,
   input  logic        trig_bc,
   input  logic        bcid_error_clear,
+  input  logic [11:0] bcid_offset,
+  input  logic        bcid_unlock,
   output logic [63:0] s0_trig,
   output logic        bc_phase,
   output logic        bc_sampled,
@@ -43,19 +46,19 @@
 
   // BCID of the sampled crossing
   logic        s0_last;
+  logic        locked_now;
   logic        bad_strobe;
+  logic [11:0] count_next;
   logic [11:0] bcid_next;
 
   assign s0_last    = s0_bcid == LAST_BCID;
-  assign bad_strobe = orbit_q && bcid_locked && !s0_last;
+  assign count_next = s0_last ? 12'd0 : s0_bcid + 12'd1;
+  assign bcid_next  = orbit_q ? bcid_offset : count_next;
 
-  always_comb begin
-    if (orbit_q || s0_last) begin
-      bcid_next = 12'd0;
-    end else begin
-      bcid_next = s0_bcid + 12'd1;
-    end
-  end
+  // A strobe is at the right count when the count would have reached the offset anyway.
+  // The unlock pulse of a BCID_OFFSET write already counts as unlocked in its own cycle.
+  assign locked_now = bcid_locked && !bcid_unlock;
+  assign bad_strobe = orbit_q && locked_now && count_next != bcid_offset;
 
   // Orbit count
   // The upper half is incremented ahead in its own register. It can only be stale in the
@@ -112,14 +115,17 @@
       s0_trig       <= trig_q;
       s0_bcid       <= bcid_next;
       s0_orbit      <= orbit_next;
-      bcid_locked   <= bcid_locked || orbit_q;
-      locked_before <= bcid_locked;
+      bcid_locked   <= locked_now || orbit_q;
+      locked_before <= locked_now;
       bad_strobe_s0 <= bad_strobe;
       read_bcid     <= read_next;
+    end else if (bcid_unlock) begin
+      bcid_locked   <= 1'b0;
+      locked_before <= 1'b0;
     end
   end
 
-  assign bg_zero = !locked_before || bad_strobe_s0 || bad_strobe;
+  assign bg_zero = !locked_before || bad_strobe_s0 || bad_strobe || bcid_unlock;
 
   // Sticky BCID error, set wins over clear
   always_ff @(posedge clk or negedge rst_n) begin
