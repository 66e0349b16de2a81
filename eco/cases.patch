diff -ruN a/tests/cases/centers/counters.hex b/tests/cases/centers/counters.hex
--- a/tests/cases/centers/counters.hex
+++ b/tests/cases/centers/counters.hex
@@ -12,3 +12,4 @@
 0000036c
 0000036c
 0000036c
+0000a545
diff -ruN a/tests/cases/centers/summary.txt b/tests/cases/centers/summary.txt
--- a/tests/cases/centers/summary.txt
+++ b/tests/cases/centers/summary.txt
@@ -37,3 +37,5 @@
       10     876         14476
       11     876         14479
       12     876         14482
+
+FRAME_SAD after the frame (last word of counters.hex): 42309
diff -ruN a/tests/cases/extreme/counters.hex b/tests/cases/extreme/counters.hex
--- a/tests/cases/extreme/counters.hex
+++ b/tests/cases/extreme/counters.hex
@@ -12,3 +12,4 @@
 0000000c
 0000000c
 0000000c
+00017e00
diff -ruN a/tests/cases/extreme/summary.txt b/tests/cases/extreme/summary.txt
--- a/tests/cases/extreme/summary.txt
+++ b/tests/cases/extreme/summary.txt
@@ -29,3 +29,5 @@
       10      12           477
       11      12           477
       12      12           477
+
+FRAME_SAD after the frame (last word of counters.hex): 97792
diff -ruN a/tests/cases/mixed/counters.hex b/tests/cases/mixed/counters.hex
--- a/tests/cases/mixed/counters.hex
+++ b/tests/cases/mixed/counters.hex
@@ -12,3 +12,4 @@
 000000b2
 000000b2
 000000b2
+0000126b
diff -ruN a/tests/cases/mixed/summary.txt b/tests/cases/mixed/summary.txt
--- a/tests/cases/mixed/summary.txt
+++ b/tests/cases/mixed/summary.txt
@@ -43,3 +43,5 @@
       10     178          4160
       11     178          4160
       12     178          4160
+
+FRAME_SAD after the frame (last word of counters.hex): 4715
diff -ruN a/tests/cases/outer/counters.hex b/tests/cases/outer/counters.hex
--- a/tests/cases/outer/counters.hex
+++ b/tests/cases/outer/counters.hex
@@ -12,3 +12,4 @@
 0000013a
 0000013a
 0000013a
+0000060f
diff -ruN a/tests/cases/outer/summary.txt b/tests/cases/outer/summary.txt
--- a/tests/cases/outer/summary.txt
+++ b/tests/cases/outer/summary.txt
@@ -35,3 +35,5 @@
       10     314          5236
       11     314          5241
       12     314          5246
+
+FRAME_SAD after the frame (last word of counters.hex): 1551
diff -ruN a/tests/cases/random/counters.hex b/tests/cases/random/counters.hex
--- a/tests/cases/random/counters.hex
+++ b/tests/cases/random/counters.hex
@@ -12,3 +12,4 @@
 000007e4
 000007e4
 000007e4
+00022723
diff -ruN a/tests/cases/random/summary.txt b/tests/cases/random/summary.txt
--- a/tests/cases/random/summary.txt
+++ b/tests/cases/random/summary.txt
@@ -35,3 +35,5 @@
       10    2020         32416
       11    2020         32424
       12    2020         32432
+
+FRAME_SAD after the frame (last word of counters.hex): 141091
diff -ruN a/tests/cases/ties/counters.hex b/tests/cases/ties/counters.hex
--- a/tests/cases/ties/counters.hex
+++ b/tests/cases/ties/counters.hex
@@ -12,3 +12,4 @@
 00000020
 00000020
 00000020
+00000a00
diff -ruN a/tests/cases/ties/summary.txt b/tests/cases/ties/summary.txt
--- a/tests/cases/ties/summary.txt
+++ b/tests/cases/ties/summary.txt
@@ -33,3 +33,5 @@
       10      32          1037
       11      32          1037
       12      32          1037
+
+FRAME_SAD after the frame (last word of counters.hex): 2560
diff -ruN a/tests/cases/tight/counters.hex b/tests/cases/tight/counters.hex
--- a/tests/cases/tight/counters.hex
+++ b/tests/cases/tight/counters.hex
@@ -12,3 +12,4 @@
 00000726
 00000726
 00000728
+005c5915
diff -ruN a/tests/cases/tight/summary.txt b/tests/cases/tight/summary.txt
--- a/tests/cases/tight/summary.txt
+++ b/tests/cases/tight/summary.txt
@@ -314,3 +314,5 @@
       10    1830         52370
       11    1830         52386
       12    1832         52435
+
+FRAME_SAD after the frame (last word of counters.hex): 6052117
diff -ruN a/tests/cases/workload/counters.hex b/tests/cases/workload/counters.hex
--- a/tests/cases/workload/counters.hex
+++ b/tests/cases/workload/counters.hex
@@ -12,3 +12,4 @@
 00000425
 00000425
 00000425
+000052d4
diff -ruN a/tests/cases/workload/summary.txt b/tests/cases/workload/summary.txt
--- a/tests/cases/workload/summary.txt
+++ b/tests/cases/workload/summary.txt
@@ -101,6 +101,8 @@
       11    1061         22465
       12    1061         22470
 
+FRAME_SAD after the frame (last word of counters.hex): 21204
+
 Two-stage schedule by lane count (ideal best at dispatch).
 
  lanes  passes_per_mb  cycles_per_mb
