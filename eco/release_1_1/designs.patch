--- a/designs/bgcal.json
+++ b/designs/bgcal.json
@@ -75,18 +75,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=correct",
-      "+test=gaps,edge_grant",
-      "+test=saturate",
-      "+test=srst,srst_packet,srst_read",
-      "+test=crst,crst_ready,crst_stale",
-      "+test=regmap",
-      "+test=packet",
-      "+test=table,counters",
-      "+test=adapt",
-      "+test=skew",
-      "+test=tone,vote"
+      "+test=workload +cases=tests/cases",
+      "+test=correct +cases=tests/cases",
+      "+test=gaps,edge_grant +cases=tests/cases",
+      "+test=saturate,clip +cases=tests/cases",
+      "+test=srst,srst_packet,srst_read,clip_reset +cases=tests/cases",
+      "+test=crst,crst_ready,crst_stale +cases=tests/cases",
+      "+test=regmap +cases=tests/cases",
+      "+test=packet +cases=tests/cases",
+      "+test=table,counters +cases=tests/cases",
+      "+test=adapt +cases=tests/cases",
+      "+test=skew +cases=tests/cases",
+      "+test=tone,vote +cases=tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/bgcal_lane.json
+++ b/designs/bgcal_lane.json
@@ -64,18 +64,18 @@
     "seconds": 40,
     "instance": "dut.u_lane0",
     "plusargs": [
-      "+test=workload",
-      "+test=correct",
-      "+test=gaps,edge_grant",
-      "+test=saturate",
-      "+test=srst",
-      "+test=crst",
-      "+test=regmap",
-      "+test=packet",
-      "+test=table,counters",
-      "+test=adapt",
-      "+test=skew",
-      "+test=tone,vote"
+      "+test=workload +cases=tests/cases",
+      "+test=correct +cases=tests/cases",
+      "+test=gaps,edge_grant +cases=tests/cases",
+      "+test=saturate,clip +cases=tests/cases",
+      "+test=srst,clip_reset +cases=tests/cases",
+      "+test=crst +cases=tests/cases",
+      "+test=regmap +cases=tests/cases",
+      "+test=packet +cases=tests/cases",
+      "+test=table,counters +cases=tests/cases",
+      "+test=adapt +cases=tests/cases",
+      "+test=skew +cases=tests/cases",
+      "+test=tone,vote +cases=tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
