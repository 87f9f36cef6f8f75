--- a/rtl/lis.sv
+++ b/rtl/lis.sv
@@ -88,6 +88,7 @@
   // REGISTERS AND RING CROSSING
   logic         predict_enable;
   logic         steer_enable;
+  logic         base_off;
   logic [1:0]   threshold;
   logic         request;
   logic         request_write;
@@ -165,6 +166,7 @@
     .s1_base_arch   (s1_base_arch),
     .s1_disp        (s1_disp),
     .steer_enable   (steer_enable),
+    .base_off       (base_off),
     .threshold      (threshold),
     .s2_bank        (s2_bank),
     .s2_context     (s2_context),
@@ -262,6 +264,7 @@
     .reply_data          (reply_data),
     .predict_enable      (predict_enable),
     .steer_enable        (steer_enable),
+    .base_off            (base_off),
     .threshold           (threshold),
     .event_dispatched    (event_dispatched),
     .event_issued        (iss_valid),
--- a/rtl/lis_csr.sv
+++ b/rtl/lis_csr.sv
@@ -11,6 +11,7 @@
   output logic [31:0] reply_data,
   output logic        predict_enable,
   output logic        steer_enable,
+  output logic        base_off,
   output logic [1:0]  threshold,
   input  logic [2:0]  event_dispatched,
   input  logic [3:0]  event_issued,
@@ -119,7 +120,7 @@
   always_comb begin
     read_value = 32'd0;
     case (access_addr)
-      ADDR_CTRL: read_value = {30'd0, steer_enable, predict_enable};
+      ADDR_CTRL: read_value = {29'd0, base_off, steer_enable, predict_enable};
       ADDR_THRESHOLD: read_value = {30'd0, threshold};
       default: begin
         for (int c = 0; c < COUNTERS; c++) begin
@@ -146,11 +147,13 @@
     if (rst) begin
       predict_enable <= 1'b1;
       steer_enable <= 1'b1;
+      base_off <= 1'b0;
       threshold <= 2'd2;
     end else if (register_write) begin
       if (access_addr == ADDR_CTRL) begin
         predict_enable <= access_data[0];
         steer_enable <= access_data[1];
+        base_off <= access_data[2];
       end
       if (access_addr == ADDR_THRESHOLD) begin
         threshold <= access_data[1:0];
--- a/rtl/lis_predict.sv
+++ b/rtl/lis_predict.sv
@@ -10,6 +10,7 @@
   input  logic [47:0]  s1_disp,         // only bits 7:0 reach a bank choice
   // verilator lint_on UNUSEDSIGNAL
   input  logic         steer_enable,
+  input  logic         base_off,
   input  logic [1:0]   threshold,
   output logic [7:0]   s2_bank,
   output logic [183:0] s2_context,
@@ -114,6 +115,8 @@
   // CYCLE 2 PIPELINE REGISTERS
   // A row written at the edge that would read it is not read from the macro.
   // The written entry is kept here and replaces the read data instead.
+  // base_off clears the base-valid bit here rather than at the bank choice,
+  // so that it acts from the same dispatch cycle as the steer enable copy.
   always_ff @(posedge clk) begin
     for (int s = 0; s < SLOTS; s++) begin
       index_q[s] <= read_index[s];
@@ -125,7 +128,7 @@
       bypass_hit_q[s] <= bypass_entry[s][TAG_LSB +: 10] == read_tag[s];
       bypass_bank_q[s] <= bypass_sum[s][7:6];
       base_arch_q[s] <= s1_base_arch[5*s +: 5];
-      base_valid_q[s] <= s1_valid[s] & base_valid[s1_base_arch[5*s +: 5]];
+      base_valid_q[s] <= s1_valid[s] & base_valid[s1_base_arch[5*s +: 5]] & ~base_off;
       base_bank_q[s] <= base_sum[s][7:6];
     end
     for (int h = 0; h < 2; h++) begin
