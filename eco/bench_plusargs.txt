+test=workload
+test=refill
+test=group
+test=reset_ring
+test=reset_core
+test=refill_reset
+test=passthrough,ring_timing,freq,registers,scan
+test=eco_wrap +part=0
+test=eco_wrap +part=1
+test=eco_writes
+test=eco_restart
+test=eco_reset
