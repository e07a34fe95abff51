diff --git a/design.json b/design.json
index b1d6cb9..2e75476 100644
--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=bist",
       "+test=rotation",
       "+test=timeouts",
-      "+test=framing",
+      "+test=framing +then=status_no_stop",
       "+test=mixed +seed=1",
       "+test=mixed +seed=2"
     ]
