--- a/design.json
+++ b/design.json
@@ -79,7 +79,11 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=uncorr",
-      "+test=reset_loads"
+      "+test=reset_loads",
+      "+test=uncorr_dirty",
+      "+test=scrub_uncorr",
+      "+test=scrub_again",
+      "+test=select_alias"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/l1d_bank.json
+++ b/designs/l1d_bank.json
@@ -68,7 +68,11 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=uncorr",
-      "+test=reset_loads"
+      "+test=reset_loads",
+      "+test=uncorr_dirty",
+      "+test=scrub_uncorr",
+      "+test=scrub_again",
+      "+test=select_alias"
     ]
   },
   "spec": "doc/interface.rst",
