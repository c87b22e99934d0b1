+test=workload
+test=refill
+test=group
+test=reset_ring
+test=reset_core
+test=refill_reset
+test=reset_window
+test=passthrough,ring_timing,freq,registers,scan
+test=eco_wrap
+test=eco_writes
+test=eco_restart
+test=eco_reset
