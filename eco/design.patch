# =============================================================================
# design.patch : status case chained behind the config run
# =============================================================================

--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
       "+test=load25",
       "+test=forward",
       "+test=errors",
-      "+test=config",
+      "+test=config +then=status",
       "+test=backpressure",
       "+test=reset",
       "+test=count1",
