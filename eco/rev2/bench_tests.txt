+test=directed
+test=first_burst
+test=ring
+test=random +seed=1
+test=random +seed=2
+test=random +seed=3
+test=sustained_workload
+test=virus
+test=saturate
+test=stall
+test=core_reset
+test=ring_reset
