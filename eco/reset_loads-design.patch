--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=apb",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=uncorr"
+      "+test=uncorr",
+      "+test=reset_loads"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/l1d_bank.json
+++ b/designs/l1d_bank.json
@@ -67,7 +67,8 @@
       "+test=apb",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=uncorr"
+      "+test=uncorr",
+      "+test=reset_loads"
     ]
   },
   "spec": "doc/interface.rst",
