diff --git a/rtl/branch_metric_unit.sv b/rtl/branch_metric_unit.sv
index d89aac9..0c83588 100644
--- a/rtl/branch_metric_unit.sv
+++ b/rtl/branch_metric_unit.sv
@@ -107,6 +107,7 @@ module branch_metric_unit
     logic [1:0]         modulus_q;
     logic [3:0]         mu_q;
     logic               adapt_q;
+    logic               hold_residual_q;
 
     // z and z1 are zero for a clear token, which writes them as the new state
     always_ff @(posedge clk or negedge rst_n) begin
@@ -128,12 +129,14 @@ module branch_metric_unit
             modulus_q <= '0;
             mu_q      <= '0;
             adapt_q   <= 1'b0;
+            hold_residual_q <= 1'b0;
         end else if (symbol_q && slot_cycle == CYCLE_CONFIG) begin
             c1_q      <= m1_rdata[31:16];
             c2_q      <= m1_rdata[47:32];
             modulus_q <= m1_rdata[9:8];
             mu_q      <= m1_rdata[7:4];
             adapt_q   <= m1_rdata[3];
+            hold_residual_q <= m1_rdata[10];
         end
     end
 
@@ -672,7 +675,7 @@ module branch_metric_unit
             h1_request.enable  = 1'b1;
             h1_request.write   = 1'b1;
             h1_request.address = {call_q, 2'd3};
-            h1_request.data    = {11'd0, adapt_q, mu_q, power_q, error_q};
+            h1_request.data    = {10'd0, hold_residual_q, adapt_q, mu_q, power_q, error_q};
             h1_request.mask    = '1;
         end
     end
diff --git a/rtl/estimator.sv b/rtl/estimator.sv
index 92436f7..1709f2a 100644
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -64,6 +64,7 @@ module estimator
     logic [31:0] power;
     logic [3:0]  mu;
     logic        adapt;
+    logic        hold_residual;
 
     // Sequence
     logic        step_start;
@@ -199,6 +200,7 @@ module estimator
             power <= '0;
             mu    <= '0;
             adapt <= 1'b0;
+            hold_residual <= 1'b0;
         end else begin
             if (start_symbol) begin
                 history[56] <= octet_to_code(echo_octet);
@@ -218,6 +220,7 @@ module estimator
                 power <= h1_rdata[47:16];
                 mu    <= h1_rdata[51:48];
                 adapt <= h1_rdata[52];
+                hold_residual <= h1_rdata[53];
             end
         end
     end
@@ -355,6 +358,7 @@ module estimator
             .error         (error),
             .mu            (mu),
             .adapt         (adapt),
+            .hold_residual (hold_residual),
             .t_rdata       (t_rdata),
             .tap_word      (tap_word[i]),
             .accumulator   (accumulator[i])
diff --git a/rtl/mac_lane.sv b/rtl/mac_lane.sv
index 5c104b4..c427da1 100644
--- a/rtl/mac_lane.sv
+++ b/rtl/mac_lane.sv
@@ -21,6 +21,7 @@ module mac_lane
     input  logic signed [15:0]  error,
     input  logic [3:0]          mu,
     input  logic                adapt,
+    input  logic                hold_residual,
     input  logic [63:0]         t_rdata [4],
     output logic [59:0]         tap_word,
     output logic signed [39:0]  accumulator
@@ -91,6 +92,8 @@ module mac_lane
     logic signed [21:0] tap_rounded;
     logic signed [19:0] tap_saturated;
     logic signed [19:0] tap_next;
+    logic        correction_residual;
+    logic        tap_adapt;
 
     // ------------------------------------------------------------------------
     // Sequence decode
@@ -294,7 +297,30 @@ module mac_lane
     assign tap_saturated = (tap_rounded > 22'sd524287)  ? 20'sd524287
                          : (tap_rounded < -22'sd524288) ? -20'sd524288
                          : 20'(tap_rounded);
-    assign tap_next      = adapt ? tap_saturated : $signed(old_taps[19:0]);
+    // Residual taps hold while hold_residual is set. The correction of tap k
+    // of the lane's word g arrives seven cycles after the step that names its
+    // multiply, in phase k + 1 of group g + 1, and in no other step.
+    // RESIDUAL_STEP is the step of the lane's first residual correction (tap
+    // 32 or the first tap after it), taken back to phase 0 of its group where
+    // that correction is the group's first: every correction from that step
+    // on belongs to a residual tap, and none before it does.
+    localparam int         RESIDUAL_WORD = (30 - 3 * LANE + 3 * LANES - 1) / (3 * LANES);
+    localparam int         RESIDUAL_TAP  = 32 - 3 * (LANE + LANES * RESIDUAL_WORD);
+    localparam logic [7:0] RESIDUAL_STEP = {5'(RESIDUAL_WORD + 1),
+                                            3'((RESIDUAL_TAP > 0) ? RESIDUAL_TAP + 1 : 0)};
+
+    assign correction_residual = {step_group, step_phase} >= RESIDUAL_STEP;
+    assign tap_adapt           = adapt && !(hold_residual && correction_residual);
+    assign tap_next            = tap_adapt ? tap_saturated : $signed(old_taps[19:0]);
+
+    // The step that the decode reads: out of reset, a correction arrives only
+    // in phases 1 to 3 of groups 1 to WORDS
+    always @(posedge clk) begin
+        if (rst_n) begin
+            assert (!correction_valid || (step_valid && step_phase >= 3'd1 && step_phase <= 3'd3
+                                          && step_group >= 5'd1 && int'(step_group) <= WORDS));
+        end
+    end
 
     // Read data of word g - 1 arrives in phase 0 of group g
     assign load_taps = step_valid && step_phase == 3'd0 && step_group != 5'd0 && int'(step_group) <= WORDS;
