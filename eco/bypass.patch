diff -ruN a/rtl/pimc.sv b/rtl/pimc.sv
--- a/rtl/pimc.sv	2026-12-22 15:25:50.053001728 +0000
+++ b/rtl/pimc.sv	2026-12-22 15:25:55.785578859 +0000
@@ -89,6 +89,7 @@
   // register fields
   logic                 coef_freeze;
   logic                 rate_freeze;
+  logic                 bypass;
   logic [3:0]           step;
   logic [4:0]           pfloor0;
   logic [4:0]           pfloor1;
@@ -148,6 +149,7 @@
   logic                   stage20_branch;
   logic                   stage20_window_valid;
   logic [31:0]            stage20_residual;
+  logic [31:0]            stage20_out;
   logic [31:0]            stage20_estimate;
 
   pimc_buffer u_buffer (
@@ -254,6 +256,7 @@
     .stage14_b5(stage14_b5),
     .coef(coef),
     .rx_sample(rx_delay[LATENCY+1]),
+    .bypass(bypass),
     .tap_valid(tap_valid),
     .tap_branch(tap_branch),
     .tap_basis(tap_basis),
@@ -261,6 +264,7 @@
     .stage20_branch(stage20_branch),
     .stage20_window_valid(stage20_window_valid),
     .stage20_residual(stage20_residual),
+    .stage20_out(stage20_out),
     .stage20_estimate(stage20_estimate)
   );
 
@@ -302,6 +306,7 @@
     .rst(core_reset),
     .coef_freeze(coef_freeze),
     .rate_freeze(rate_freeze),
+    .bypass(bypass),
     .step(step),
     .pfloor0(pfloor0),
     .pfloor1(pfloor1),
@@ -324,7 +329,7 @@
   );
 
   // cancelled stream
-  assign out_tdata = stage20_residual;
+  assign out_tdata = stage20_out;
   assign out_tvalid = stage20_valid;
   assign out_tuser = stage20_branch;
 
diff -ruN a/rtl/pimc_csr.sv b/rtl/pimc_csr.sv
--- a/rtl/pimc_csr.sv	2026-12-22 15:25:50.053846923 +0000
+++ b/rtl/pimc_csr.sv	2026-12-22 15:25:50.436361263 +0000
@@ -13,6 +13,7 @@
   input  logic                     rst,
   output logic                     coef_freeze,
   output logic                     rate_freeze,
+  output logic                     bypass,
   output logic [3:0]               step,
   output logic [4:0]               pfloor0,
   output logic [4:0]               pfloor1,
@@ -147,6 +148,7 @@
     if (rst) begin
       coef_freeze <= 1'b0;
       rate_freeze <= 1'b0;
+      bypass <= 1'b0;
       step <= 4'd4;
       pfloor0 <= 5'd10;
       pfloor1 <= 5'd10;
@@ -160,6 +162,7 @@
         ADDRESS_CONTROL: begin
           coef_freeze <= write_data[0];
           rate_freeze <= write_data[1];
+          bypass <= write_data[2];
         end
         ADDRESS_STEP: begin
           step <= write_data[3:0];
@@ -218,7 +221,7 @@
     case (address)
       ADDRESS_ID: read_value = 32'h50494D43;
       ADDRESS_CONFIG: read_value = {16'd0, LATENCY, 8'(TAPS)};
-      ADDRESS_CONTROL: read_value = {30'd0, rate_freeze, coef_freeze};
+      ADDRESS_CONTROL: read_value = {29'd0, bypass, rate_freeze, coef_freeze};
       ADDRESS_STATUS: read_value = {26'd0, aligned, 2'd0, lead_error_sticky};
       ADDRESS_STEP: read_value = {28'd0, step};
       ADDRESS_PFLOOR: read_value = {19'd0, pfloor1, 3'd0, pfloor0};
diff -ruN a/rtl/pimc_fir.sv b/rtl/pimc_fir.sv
--- a/rtl/pimc_fir.sv	2026-12-22 15:25:50.053997726 +0000
+++ b/rtl/pimc_fir.sv	2026-12-22 15:25:55.785169772 +0000
@@ -13,6 +13,7 @@
   input  logic [23:0]              stage14_b5,
   input  logic [2*2*TAPS*2*24-1:0] coef,
   input  logic [31:0]              rx_sample,
+  input  logic                     bypass,
   output logic                     tap_valid,
   output logic                     tap_branch,
   output logic [2*TAPS*24-1:0]     tap_basis,
@@ -20,6 +21,7 @@
   output logic                     stage20_branch,
   output logic                     stage20_window_valid,
   output logic [31:0]              stage20_residual,
+  output logic [31:0]              stage20_out,
   output logic [31:0]              stage20_estimate
 );
 
@@ -307,6 +309,15 @@
     end
   end
 
+  // output beat, the receive sample itself while bypassed
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage20_out <= '0;
+    end else if (stage19_valid) begin
+      stage20_out <= bypass ? rx_sample : {sat16(64'(residual_im)), sat16(64'(residual_re))};
+    end
+  end
+
   always_ff @(posedge clk) begin
     stage20_estimate <= {stage19_estimate_im, stage19_estimate_re};
   end
