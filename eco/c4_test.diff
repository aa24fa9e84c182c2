diff -ru a/tb/tdm_highway.sv b/tb/tdm_highway.sv
--- a/tb/tdm_highway.sv	2026-12-22 06:08:32.570239939 +0000
+++ b/tb/tdm_highway.sv	2026-12-22 06:08:32.754325190 +0000
@@ -106,10 +106,16 @@
         int    count;
         int    fields;
         string folder;
+        string cases;
+
+        // The release 1.2 copy of the project reads its own vectors
+        if (!$value$plusargs("cases=%s", cases)) begin
+            cases = "tests/cases/";
+        end
 
         ok        = 1'b0;
         case_name = name;
-        folder    = {"tests/cases/", name, "/"};
+        folder    = {cases, name, "/"};
 
         file = $fopen({folder, "info.txt"}, "r");
         if (file == 0) begin
