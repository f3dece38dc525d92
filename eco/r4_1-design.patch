--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=reset_apb",
       "+test=apb",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=uncorr"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/l1d_bank.json
+++ b/designs/l1d_bank.json
@@ -66,7 +66,8 @@
       "+test=reset_apb",
       "+test=apb",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=uncorr"
     ]
   },
   "spec": "doc/interface.rst",
