Release 1.1's RTL from the RTL of this checkout: the nominal-length restart
and the relock wait taken out again. Made with 'git diff HEAD e26b409 -- rtl'
on the commit that last changed them; the flow applies it with patch -p1.

diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index f79c523..4a6366d 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -56,7 +56,6 @@ module config_regs (
     output logic [11:0]  v_active,
     output logic [11:0]  v_total,
     output logic [31:0]  line_length_nominal,
-    output logic         line_length_loaded,
     output logic [23:0]  setpoint,
     output logic [3:0]   kp_shift,
     output logic [3:0]   ki_shift,
@@ -378,20 +377,6 @@ module config_regs (
         );
     end
 
-    // Nominal line length loaded
-    // High for one cycle after a copy step loads LINE_LENGTH_NOMINAL, the
-    // first cycle in which the new value is on line_length_nominal. The
-    // phase lock loop restarts on it, so the estimate, the line length and
-    // the window centre take the new value; a registered strobe also keeps
-    // the copy's decode off the path into the loop filter's clock gate.
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            line_length_loaded <= 1'b0;
-        end else begin
-            line_length_loaded <= apply_valid && (apply_index == 5'(LINE_NOM));
-        end
-    end
-
     // Commits
     logic [2:0] commit_request;
     logic [2:0] has_changes;
diff --git a/rtl/kalij_bridge.sv b/rtl/kalij_bridge.sv
index 649aae7..0ee46bd 100644
--- a/rtl/kalij_bridge.sv
+++ b/rtl/kalij_bridge.sv
@@ -515,7 +515,6 @@ module kalij_bridge #(
     logic [11:0]  cfg_v_active;
     logic [11:0]  cfg_v_total;
     logic [31:0]  cfg_line_length;
-    logic         cfg_line_length_loaded;
     logic [23:0]  cfg_setpoint;
     logic [3:0]   cfg_kp_shift;
     logic [3:0]   cfg_ki_shift;
@@ -583,7 +582,6 @@ module kalij_bridge #(
         .v_active         (cfg_v_active),
         .v_total          (cfg_v_total),
         .line_length_nominal(cfg_line_length),
-        .line_length_loaded(cfg_line_length_loaded),
         .setpoint         (cfg_setpoint),
         .kp_shift         (cfg_kp_shift),
         .ki_shift         (cfg_ki_shift),
@@ -812,12 +810,6 @@ module kalij_bridge #(
     logic        locked;
     logic        wide_range;
     logic        lock_restart;
-    logic        loop_restart;
-
-    // The loop restarts on the sequencer's restart and in the cycle after a
-    // commit loads a new nominal line length; the two in one cycle give one
-    // restart
-    assign loop_restart = lock_restart || cfg_line_length_loaded;
 
     phase_compare u_compare0 (
         .clk               (core_clk),
@@ -858,7 +850,7 @@ module kalij_bridge #(
         .h_total_slots      (cfg_h_total_slots),
         .line_length_nominal(cfg_line_length),
         .wide               (wide_range),
-        .restart            (loop_restart),
+        .restart            (lock_restart),
         .kp_shift           (cfg_kp_shift),
         .ki_shift           (cfg_ki_shift),
         .narrow_range       (cfg_narrow_range),
@@ -869,24 +861,6 @@ module kalij_bridge #(
         .last_error         (phase_error_selected)
     );
 
-    // Resume after a new nominal length
-    // A nominal length committed in self-refresh restarts the loop, and a
-    // return from self-refresh must not bring the link back before the loop
-    // has locked on it. Until then the sequencer sees self-refresh still
-    // requested. State 2 is the sequencer's self-refresh.
-    logic relock_wait;
-    logic psr_held;
-
-    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
-        if (!core_rst_sync_n) begin
-            relock_wait <= 1'b0;
-        end else begin
-            relock_wait <= (cfg_line_length_loaded && (seq_state == 3'd2)) || (relock_wait && !locked);
-        end
-    end
-
-    assign psr_held = psr_request || (relock_wait && !locked);
-
     // Sequencer
     logic       link_far_in_reset;
     logic       sdp_sent;
@@ -903,7 +877,7 @@ module kalij_bridge #(
     psr_sequencer u_sequencer (
         .clk               (core_clk),
         .rst_n             (core_rst_sync_n),
-        .psr_request       (psr_held),
+        .psr_request       (psr_request),
         .switch_request    (switch_request),
         .switch_target     (switch_target),
         .source_present    (source_present),
