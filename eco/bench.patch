--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=registers",
       "+test=protocol",
       "+test=test_mode",
-      "+test=case +case=lock_random"
+      "+test=case +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex"
     ],
     "timescale": "1ns/1ps"
   },
--- a/design_144.json
+++ b/design_144.json
@@ -71,7 +71,7 @@
       "+test=registers",
       "+test=protocol",
       "+test=test_mode",
-      "+test=case +case=lock_random"
+      "+test=case +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex"
     ],
     "timescale": "1ns/1ps"
   },
