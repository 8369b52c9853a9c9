--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/evb_derand_fifo.sv",
     "rtl/evb_config.sv",
     "rtl/evb_fast_cmd.sv",
+    "rtl/evb_event_count.sv",
     "rtl/evb_occupancy.sv",
     "rtl/evb_event_table.sv",
     "rtl/evb_allocator.sv",
@@ -51,9 +52,9 @@
       "+test=workload",
       "+test=bursts",
       "+test=stalls",
-      "+test=tags",
+      "+test=tags,early_head,stale,rejoin,held_late,stale_second,sweep,stray_match,second_header,window_jump,lead_rejoin,lone_ahead,dead_jump,slow_jump,quiet_links,pair_lag,gap_return,silent_jump",
       "+test=errors",
-      "+test=overflow",
+      "+test=overflow,queue_full",
       "+test=config",
       "+test=reset",
       "+test=bcr",
