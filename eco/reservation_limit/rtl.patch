diff --git a/rtl/check_scheduler.sv b/rtl/check_scheduler.sv
index d2052a0..1813dbb 100644
--- a/rtl/check_scheduler.sv
+++ b/rtl/check_scheduler.sv
@@ -4,7 +4,9 @@ module check_scheduler (
   input  logic             scan_en,
   input  logic             mbist_active,
   input  logic             mbist_mode,
+  input  logic             dmd_ready,
   input  logic [31:0]      bank_resv,
+  output logic             override,
   input  logic [7:0]       head_valid,
   input  logic [7:0][50:0] head_job,
   input  logic [7:0][3:0]  head_bank,
@@ -26,6 +28,8 @@ module check_scheduler (
 );
 
   logic [31:0]      bank_resv_q;
+  logic [31:0]      limit_reached;
+  logic [31:0]      overridden;
   logic [3:0]       cycle_low_q;
   logic [27:0]      cycle_high_q;
   logic             gate_enable_q;
@@ -64,9 +68,26 @@ module check_scheduler (
     return sum;
   endfunction
 
+  // reservation limit
+  // each count is written on every edge, with no hold enable, so that synthesis gives it no clock gate.
+  for (genvar i = 0; i < 32; i++) begin : bank
+    logic [4:0] hold_count_q;
+    logic       count_step;
+
+    assign limit_reached[i] = ~dmd_ready & (hold_count_q == 5'd16);
+    assign count_step = bank_resv[i] & (hold_count_q < 5'd16);
+
+    always_ff @(posedge clk) begin
+      hold_count_q <= (rst | dmd_ready) ? 5'd0 : hold_count_q + 5'(count_step);
+    end
+  end
+
+  assign overridden = bank_resv & limit_reached;
+  assign override = |overridden;
+
   // reservation pins
   always_ff @(posedge clk) begin
-    bank_resv_q <= bank_resv;
+    bank_resv_q <= bank_resv & ~limit_reached;
   end
 
   // issue time stamp
diff --git a/rtl/control_ring.sv b/rtl/control_ring.sv
index af88090..1bccd97 100644
--- a/rtl/control_ring.sv
+++ b/rtl/control_ring.sv
@@ -16,6 +16,7 @@ module control_ring (
   input  logic [17:0] error_word,
   input  logic [2:0]  integrity_fail_count,
   input  logic [17:0] fail_word,
+  input  logic        reservation_override,
   input  logic        mbist_done,
   input  logic [9:0]  mbist_fail,
   output logic        ring_out_valid,
@@ -141,6 +142,7 @@ module control_ring (
     .error_word           (error_word),
     .integrity_fail_count (integrity_fail_count),
     .fail_word            (fail_word),
+    .reservation_override (reservation_override),
     .mbist_done           (mbist_done),
     .mbist_fail           (mbist_fail),
     .accept_enable        (accept_enable),
diff --git a/rtl/integrity_scheduler.sv b/rtl/integrity_scheduler.sv
index 203e220..55401ee 100644
--- a/rtl/integrity_scheduler.sv
+++ b/rtl/integrity_scheduler.sv
@@ -98,6 +98,7 @@ module integrity_scheduler #(
   logic                  scoreboard_wake;
   logic                  stall;
   logic [2:0]            checks_sent;
+  logic                  reservation_override;
 
   logic [3:0]            res_valid;
   logic [3:0][15:0]      res_data;
@@ -403,7 +404,9 @@ module integrity_scheduler #(
     .scan_en      (scan_en),
     .mbist_active (mbist_active),
     .mbist_mode   (mbist_mode),
+    .dmd_ready    (dmd_ready),
     .bank_resv    (bank_resv),
+    .override     (reservation_override),
     .head_valid   (head_valid),
     .head_job     (head_job),
     .head_bank    (head_bank),
@@ -513,6 +516,7 @@ module integrity_scheduler #(
     .error_word           (error_word),
     .integrity_fail_count (integrity_fail_count),
     .fail_word            (fail_word),
+    .reservation_override (reservation_override),
     .mbist_done           (mbist_done),
     .mbist_fail           (mbist_fail),
     .accept_enable        (accept_enable),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 3bee57e..8cc36a9 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -19,6 +19,7 @@ module register_file (
   input  logic [17:0] error_word,
   input  logic [2:0]  integrity_fail_count,
   input  logic [17:0] fail_word,
+  input  logic        reservation_override,
   input  logic        mbist_done,
   input  logic [9:0]  mbist_fail,
   output logic        accept_enable,
@@ -146,6 +147,7 @@ module register_file (
   logic        enable_q;
   logic        prefetch_bit_q;
   logic        protocol_error_q;
+  logic        reservation_override_q;
   logic [45:0] ctr_base_q;
   logic [45:0] l1_base_q;
   logic [45:0] l2_base_q;
@@ -177,7 +179,7 @@ module register_file (
         read_value = {30'd0, prefetch_bit_q, enable_q};
       end
       STATUS: begin
-        read_value = {18'd0, mbist_fail, protocol_error_q, |mbist_fail, mbist_done, enable_q};
+        read_value = {17'd0, reservation_override_q, mbist_fail, protocol_error_q, |mbist_fail, mbist_done, enable_q};
       end
       CTR_BASE_LO: begin
         read_value = ctr_base_q[31:0];
@@ -270,10 +272,12 @@ module register_file (
 
   // control and status
   logic clear_protocol_error;
+  logic clear_reservation_override;
 
   // written() is not used here because a continuous assignment is not sensitive to the signals that a
   // function reads without taking them as arguments, so event-driven simulators would never clear the bit.
   assign clear_protocol_error = write_enable & (command_address_q == STATUS) & command_data_q[3];
+  assign clear_reservation_override = write_enable & (command_address_q == STATUS) & command_data_q[14];
 
   always_ff @(posedge gated_clk) begin
     if (rst) begin
@@ -302,6 +306,17 @@ module register_file (
     end
   end
 
+  // The override flag runs on the free clock, because the gated clock can be stopped when a bank is overridden.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reservation_override_q <= 1'b0;
+    end else if (reservation_override) begin
+      reservation_override_q <= 1'b1;
+    end else if (clear_reservation_override) begin
+      reservation_override_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge gated_clk) begin
     if (rst | (fail_events_q != 3'd0)) begin
       last_fail_q <= rst ? 18'd0 : fail_word_q;
