--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 import pathlib
 import sys
 import traceback
+from dataclasses import replace
 
 import numpy as np
 
@@ -216,8 +217,10 @@
 
 # Loop and injection on a generated stream
 
-def workload_run():
+def workload_run(symbols=None):
     case = gen_cases.CASES[0]
+    if symbols:
+        case = replace(case, symbols=symbols)
     layouts = [gen_cases.make_layout(case.symbols, gen_cases.INTO_FIRST - case.skew * s) for s in (0, 1)]
     config = gen_cases.case_config(case)
     signals = []
@@ -231,19 +234,21 @@
 
 
 WORKLOAD = {}
+LONG_WORKLOAD = 12
 
 
-def workload():
-    if not WORKLOAD:
-        WORKLOAD["run"] = workload_run()
-    return WORKLOAD["run"]
+def workload(symbols=None):
+    if symbols not in WORKLOAD:
+        WORKLOAD[symbols] = workload_run(symbols)
+    return WORKLOAD[symbols]
 
 
 @check
 def loop_ends_are_true_ends():
     """Once locked, the loop's predicted ends are the true symbol ends
-    (64 earlier for the long prefix) and FREQ follows the offset."""
-    case, layouts, config, beats = workload()
+    (64 earlier for the long prefix) and FREQ follows the offset, on the
+    workload drawn with three more symbols."""
+    case, layouts, config, beats = workload(LONG_WORKLOAD)
     run = model.run_block(beats, config)
     problems = []
     locked = 0
@@ -270,7 +275,8 @@
     _, _, config, beats = workload()
     run = model.run_block(beats, config)
     transforms = sum(counter.transforms for counter in run.counters)
-    return not run.overlaps and transforms == 12, \
+    # Each stream locks one record later than in release 1.0, on its first settled short hit
+    return not run.overlaps and transforms == 10, \
         f"{transforms} transforms, closest starts {run.spacing:.0f} cycles apart"
 
 
