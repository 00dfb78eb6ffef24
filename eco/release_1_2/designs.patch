--- a/designs/bgcal.json
+++ b/designs/bgcal.json
@@ -80,7 +80,7 @@
       "+test=gaps,edge_grant +cases=tests/cases",
       "+test=saturate,clip +cases=tests/cases",
       "+test=srst,srst_packet,srst_read,clip_reset +cases=tests/cases",
-      "+test=crst,crst_ready,crst_stale +cases=tests/cases",
+      "+test=crst,crst_ready,crst_stale,crst_pulse +cases=tests/cases",
       "+test=regmap +cases=tests/cases",
       "+test=packet +cases=tests/cases",
       "+test=table,counters +cases=tests/cases",
