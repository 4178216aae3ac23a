# ============================================================================
# clock_gate_scan_en.patch  Clock gate test enables moved to scan_en
# ============================================================================

diff -ru a/anguilla_core.sv b/anguilla_core.sv
--- a/anguilla_core.sv	2026-12-24 14:49:40.055333641 +0000
+++ b/anguilla_core.sv	2026-12-24 14:50:00.863953000 +0000
@@ -178,6 +178,7 @@
     .clk                   (clk),
     .rst_n                 (rst_n),
     .test_mode             (test_mode),
+    .scan_en               (scan_en),
     .spi_sck               (spi_sck),
     .soft_reset_req        (soft_reset_req),
     .record_idle           (record_idle),
@@ -221,6 +222,7 @@
     .rst_n            (rst_core_n),
     .rst_proc_n       (rst_proc_n),
     .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .wr_addr          (wr_addr),
     .wr_data          (wr_data),
     .wr_toggle        (wr_toggle),
@@ -276,6 +278,7 @@
     .rst_n                (rst_proc_n),
     .rst_core_n           (rst_core_n),
     .test_mode            (test_mode),
+    .scan_en              (scan_en),
     .din_q                (din_q),
     .din_valid_q          (din_valid_q),
     .pulse_start_q        (pulse_start_q),
@@ -305,6 +308,7 @@
     .clk                  (clk),
     .rst_n                (rst_proc_n),
     .test_mode            (test_mode),
+    .scan_en              (scan_en),
     .sweep_active         (sweep_active),
     .sweep_addr           (sweep_addr),
     .pulse_begin          (pulse_begin),
@@ -439,6 +443,7 @@
     .clk             (clk),
     .rst_n           (rst_proc_n),
     .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .event_valid     (event_valid),
     .event_record    (event_record),
     .inc_event_drops (inc_event_drops),
@@ -462,6 +467,7 @@
     .clk_half       (clk_half),
     .rst_n          (rst_out_n),
     .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .phase_q        (phase_q),
     .tap_notice     (tap_notice),
     .phase_hold     (phase_hold),
@@ -507,6 +513,7 @@
       .clk         (clk),
       .rst_n       (rst_proc_n),
       .test_mode   (test_mode),
+      .scan_en     (scan_en),
       .enable      (state_enable),
       .write       (state_write),
       .addr        (state_addr),
diff -ru a/band_filter.sv b/band_filter.sv
--- a/band_filter.sv	2026-12-24 14:49:40.055462703 +0000
+++ b/band_filter.sv	2026-12-24 14:54:38.016312378 +0000
@@ -11,6 +11,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        sweep_active,
   input  logic [10:0] sweep_addr,
@@ -87,10 +88,10 @@
   endfunction
 
   // Clock gates hold their registers between loads. Each register keeps
-  // its enable as well, so scan capture with the gates held open by
-  // test_mode acts as operation does. A gate is also open while its
-  // registers' reset is low, so simulation applies a reset that starts low
-  // and has no falling edge.
+  // its enable as well, since test_mode held the gates open in scan capture
+  // until release 2.1. scan_en holds them open in scan shift only. A gate
+  // is also open while its registers' reset is low, so simulation applies
+  // a reset that starts low and has no falling edge.
   logic entry_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -116,7 +117,7 @@
   clock_gate u_entry_gate (
     .clk         (clk),
     .enable      (pulse_entry | ~rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (entry_clk)
   );
 
@@ -159,7 +160,7 @@
   clock_gate u_read_gate (
     .clk         (clk),
     .enable      (read_delay_q[1]),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
 
@@ -194,7 +195,7 @@
     clock_gate u_fraction_gate (
       .clk         (clk),
       .enable      (fraction_delay_q[0]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (fraction_clk)
     );
 
@@ -215,7 +216,7 @@
     clock_gate u_rounded_gate (
       .clk         (clk),
       .enable      (fraction_delay_q[1]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (rounded_clk)
     );
 
@@ -314,14 +315,14 @@
     clock_gate u_diff_gate (
       .clk         (clk),
       .enable      (diff_step),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (diff_clk)
     );
 
     clock_gate u_update_gate (
       .clk         (clk),
       .enable      (stage_valid_q[DIFF]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (update_clk)
     );
 
@@ -418,7 +419,7 @@
   clock_gate u_old_codes_gate (
     .clk         (clk),
     .enable      (stage_valid_q[STAGES-1]),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (old_codes_clk)
   );
 
@@ -483,7 +484,7 @@
     clock_gate u_collect_gate (
       .clk         (clk),
       .enable      (collect),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (collect_clk)
     );
 
@@ -553,7 +554,7 @@
   clock_gate u_energy_write_gate (
     .clk         (clk),
     .enable      (energy_complete),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (energy_write_clk)
   );
 
diff -ru a/clock_reset.sv b/clock_reset.sv
--- a/clock_reset.sv	2026-12-24 14:49:40.055684248 +0000
+++ b/clock_reset.sv	2026-12-24 14:50:00.861512252 +0000
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        spi_sck,
   input  logic        soft_reset_req,
   input  logic        record_idle,
@@ -93,21 +94,21 @@
   clock_gate u_half_gate (
     .clk         (clk),
     .enable      (phase_q | ~rst_out_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_half)
   );
 
   clock_gate u_detector_gate (
     .clk         (clk),
     .enable      (detector_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (detector_clk)
   );
 
   clock_gate u_grouping_gate (
     .clk         (clk),
     .enable      (grouping_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (grouping_clk)
   );
 
diff -ru a/control_regs.sv b/control_regs.sv
--- a/control_regs.sv	2026-12-24 14:49:40.055742648 +0000
+++ b/control_regs.sv	2026-12-24 14:54:38.016853053 +0000
@@ -11,6 +11,7 @@
   input  logic        rst_n,
   input  logic        rst_proc_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic [6:0]  wr_addr,
   input  logic [15:0] wr_data,
@@ -136,16 +137,16 @@
   // Configuration registers
   // ==========================================================================
 
-  // Registers keep their enables beside the clock gates, so that scan
-  // capture with the gates held open acts as operation does. A gate is also
-  // open while its registers' reset is low, so simulation applies a reset
-  // that starts low and has no falling edge.
+  // Registers keep their enables beside the clock gates, which test_mode
+  // held open in scan capture until release 2.1. scan_en holds them open in
+  // scan shift only. A gate is also open while its registers' reset is low,
+  // so simulation applies a reset that starts low and has no falling edge.
   logic config_clk;
 
   clock_gate u_config_gate (
     .clk         (clk),
     .enable      (write_strobe | ~rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (config_clk)
   );
 
@@ -235,7 +236,7 @@
   clock_gate u_count_gate (
     .clk         (clk),
     .enable      (count_step | ~rst_n | ~rst_proc_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (count_clk)
   );
 
@@ -319,7 +320,7 @@
   clock_gate u_read_gate (
     .clk         (clk),
     .enable      (read_strobe | ~rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
 
diff -ru a/event_queue.sv b/event_queue.sv
--- a/event_queue.sv	2026-12-24 14:49:40.056454253 +0000
+++ b/event_queue.sv	2026-12-24 14:54:38.017220422 +0000
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        event_valid,
   input  logic [63:0] event_record,
@@ -91,15 +92,16 @@
     end
   end
 
-  // The head record keeps its enable beside the clock gate, so that scan
-  // capture with the gate held open acts as operation does. The gate is also
-  // open during reset, so simulation applies a reset without a falling edge.
+  // The head record keeps its enable beside the clock gate, which test_mode
+  // held open in scan capture until release 2.1. scan_en holds it open in
+  // scan shift only. The gate is also open during reset, so simulation
+  // applies a reset without a falling edge.
   logic head_clk;
 
   clock_gate u_head_gate (
     .clk         (clk),
     .enable      (read_data_q | ~rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (head_clk)
   );
 
diff -ru a/fraction_port.sv b/fraction_port.sv
--- a/fraction_port.sv	2026-12-24 14:49:40.056503515 +0000
+++ b/fraction_port.sv	2026-12-24 14:50:00.861010470 +0000
@@ -6,6 +6,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             test_mode,
+  input  logic             scan_en,
 
   input  logic             enable,
   input  logic             write,
@@ -45,7 +46,7 @@
   clock_gate u_access_gate (
     .clk         (clk),
     .enable      (enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (access_clk)
   );
 
diff -ru a/output_stage.sv b/output_stage.sv
--- a/output_stage.sv	2026-12-24 14:49:40.056980610 +0000
+++ b/output_stage.sv	2026-12-24 14:54:38.017672620 +0000
@@ -7,6 +7,7 @@
   input  logic        clk_half,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        phase_q,
   input  logic        tap_notice,
@@ -124,8 +125,9 @@
   end
 
   // Remaining words of the record on the port, qualified by words_left_q.
-  // The register keeps its enables beside the clock gate, so that scan
-  // capture with the gate held open acts as operation does.
+  // The register keeps its enables beside the clock gate, which test_mode
+  // held open in scan capture until release 2.1. scan_en holds it open in
+  // scan shift only.
   logic record_step;
   logic record_clk;
 
@@ -134,7 +136,7 @@
   clock_gate u_record_gate (
     .clk         (clk),
     .enable      (record_step),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (record_clk)
   );
 
diff -ru a/strain.sv b/strain.sv
--- a/strain.sv	2026-12-24 14:49:40.057658492 +0000
+++ b/strain.sv	2026-12-24 14:54:38.018069625 +0000
@@ -9,6 +9,7 @@
   input  logic        rst_n,
   input  logic        rst_core_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic [15:0] din_q,
   input  logic        din_valid_q,
@@ -108,16 +109,16 @@
   assign last_next  = first_next ? (cfg_frame_len <= 16'd1)
                                  : (pulse_in_frame_q == frame_len_q - 16'd1);
 
-  // Registers keep their enables beside the clock gates, so that scan
-  // capture with the gates held open acts as operation does. A gate is also
-  // open while its registers' reset is low, so simulation applies a reset
-  // that starts low and has no falling edge.
+  // Registers keep their enables beside the clock gates, which test_mode
+  // held open in scan capture until release 2.1. scan_en holds them open in
+  // scan shift only. A gate is also open while its registers' reset is low,
+  // so simulation applies a reset that starts low and has no falling edge.
   logic frame_clk;
 
   clock_gate u_frame_gate (
     .clk         (clk),
     .enable      (accept | ~rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (frame_clk)
   );
 
@@ -157,7 +158,7 @@
   clock_gate u_frame_end_gate (
     .clk         (clk),
     .enable      (frame_end | ~rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (frame_end_clk)
   );
 
@@ -192,7 +193,7 @@
   clock_gate u_delay_gate (
     .clk         (clk),
     .enable      (sample_active),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (delay_clk)
   );
 
@@ -248,7 +249,7 @@
   clock_gate u_sum_gate (
     .clk         (clk),
     .enable      (channel_done),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (sum_clk)
   );
 
