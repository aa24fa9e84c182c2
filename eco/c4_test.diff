diff -ru a/tb/tdm_highway.sv b/tb/tdm_highway.sv
--- a/tb/tdm_highway.sv	2026-12-22 06:27:47.639839223 +0000
+++ b/tb/tdm_highway.sv	2026-12-22 06:27:47.832446322 +0000
@@ -106,10 +106,17 @@
         int    count;
         int    fields;
         string folder;
+        string source;
+        string root;
+
+        // Vectors stand beside this file's folder, so that a copy of the
+        // project run from another root reads its own
+        source = `__FILE__;
+        root   = (source.len() > 17) ? source.substr(0, source.len() - 18) : "";
 
         ok        = 1'b0;
         case_name = name;
-        folder    = {"tests/cases/", name, "/"};
+        folder    = {root, "tests/cases/", name, "/"};
 
         file = $fopen({folder, "info.txt"}, "r");
         if (file == 0) begin
