diff -ruN a/model/dpd_model_pkg.sv b/model/dpd_model_pkg.sv
--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -171,6 +171,13 @@
         return saturate16((sum + 64'sd8192) >>> 14);
     endfunction
 
+    // Whether round_saturate clamps the sum, which a full-scale result alone does not show
+    function automatic bit round_clamps(longint sum);
+        longint rounded;
+        rounded = (sum + 64'sd8192) >>> 14;
+        return rounded > 32767 || rounded < -32768;
+    endfunction
+
     // Envelope delay interpolation
     function automatic logic [11:0] env_interpolate(logic [11:0] newer, logic [11:0] older, int fraction);
         int difference;
@@ -357,6 +364,8 @@
         logic signed [15:0] history_i [MAX_TAPS];
         logic signed [15:0] history_q [MAX_TAPS];
         logic [4:0] history_bin [MAX_TAPS];
+        // Set by predistort when either half of its output was clamped
+        bit clamped;
 
         function new(int tap_count);
             taps = tap_count;
@@ -402,6 +411,7 @@
                 sum_i += pi;
                 sum_q += pq;
             end
+            clamped = round_clamps(sum_i) || round_clamps(sum_q);
             return {round_saturate(sum_q), round_saturate(sum_i)};
         endfunction
     endclass
