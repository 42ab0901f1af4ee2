Change 1.1: the .counts and .txt files of every case as written by the patched
model/fpf_model.py --write-cases, with the three decision counters added; generated, do not edit.

diff -ruN -x __pycache__ a/tests/cases/overlap.counts b/tests/cases/overlap.counts
--- a/tests/cases/overlap.counts	2026-12-24 06:42:22.536698575 +0000
+++ b/tests/cases/overlap.counts	2026-12-24 06:46:23.671847164 +0000
@@ -1,2 +1,5 @@
 0000
 0000
+059E
+00FA
+035C
diff -ruN -x __pycache__ a/tests/cases/overlap.txt b/tests/cases/overlap.txt
--- a/tests/cases/overlap.txt	2026-12-24 06:42:22.536996754 +0000
+++ b/tests/cases/overlap.txt	2026-12-24 06:46:23.670031589 +0000
@@ -10,4 +10,5 @@
 event at stream cycle 307254.
 Output codes: pass 8972, replaced 1438, outlier 250, no fit 860.
 Residual intervals 0 to 7 in passes 1 and 2: 132485, 108524, 74338, 46737, 40152, 11366, 12225, 26403.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in overlap.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 1438,
+OUTLIER_COUNT 250, NO_FIT_COUNT 860, as in overlap.counts.
diff -ruN -x __pycache__ a/tests/cases/overrun.counts b/tests/cases/overrun.counts
--- a/tests/cases/overrun.counts	2026-12-24 06:42:22.537131397 +0000
+++ b/tests/cases/overrun.counts	2026-12-24 06:46:22.208021377 +0000
@@ -1,2 +1,5 @@
 0001
 0008
+0018
+0006
+0004
diff -ruN -x __pycache__ a/tests/cases/overrun.txt b/tests/cases/overrun.txt
--- a/tests/cases/overrun.txt	2026-12-24 06:42:22.537287960 +0000
+++ b/tests/cases/overrun.txt	2026-12-24 06:46:22.207545094 +0000
@@ -9,4 +9,5 @@
 event at stream cycle 6263.
 Output codes: pass 158, replaced 24, outlier 6, no fit 4.
 Residual intervals 0 to 7 in passes 1 and 2: 2306, 1776, 1183, 821, 591, 113, 194, 210.
-Expected counters: OVERRUN_COUNT 1, MARKER_ERRORS 8, as in overrun.counts.
+Expected counters: OVERRUN_COUNT 1, MARKER_ERRORS 8, REPLACED_COUNT 24,
+OUTLIER_COUNT 6, NO_FIT_COUNT 4, as in overrun.counts.
diff -ruN -x __pycache__ a/tests/cases/small.counts b/tests/cases/small.counts
--- a/tests/cases/small.counts	2026-12-24 06:42:22.537428073 +0000
+++ b/tests/cases/small.counts	2026-12-24 06:46:22.183446395 +0000
@@ -1,2 +1,5 @@
 0000
 0000
+001A
+0005
+0007
diff -ruN -x __pycache__ a/tests/cases/small.txt b/tests/cases/small.txt
--- a/tests/cases/small.txt	2026-12-24 06:42:22.537563487 +0000
+++ b/tests/cases/small.txt	2026-12-24 06:46:22.182891315 +0000
@@ -12,4 +12,5 @@
 event at stream cycle 5627.
 Output codes: pass 148, replaced 26, outlier 5, no fit 7.
 Residual intervals 0 to 7 in passes 1 and 2: 1892, 1241, 840, 643, 660, 170, 143, 113.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in small.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 26,
+OUTLIER_COUNT 5, NO_FIT_COUNT 7, as in small.counts.
diff -ruN -x __pycache__ a/tests/cases/sparse.counts b/tests/cases/sparse.counts
--- a/tests/cases/sparse.counts	2026-12-24 06:42:22.537707326 +0000
+++ b/tests/cases/sparse.counts	2026-12-24 06:46:25.138823498 +0000
@@ -1,2 +1,5 @@
 0000
 0000
+00FA
+0040
+046B
diff -ruN -x __pycache__ a/tests/cases/sparse.txt b/tests/cases/sparse.txt
--- a/tests/cases/sparse.txt	2026-12-24 06:42:22.537890740 +0000
+++ b/tests/cases/sparse.txt	2026-12-24 06:46:25.136536546 +0000
@@ -16,4 +16,5 @@
 event at stream cycle 41614.
 Output codes: pass 155, replaced 250, outlier 64, no fit 1131.
 Residual intervals 0 to 7 in passes 1 and 2: 3054, 1908, 1343, 861, 1160, 589, 729, 4138.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in sparse.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 250,
+OUTLIER_COUNT 64, NO_FIT_COUNT 1131, as in sparse.counts.
diff -ruN -x __pycache__ a/tests/cases/wide.counts b/tests/cases/wide.counts
--- a/tests/cases/wide.counts	2026-12-24 06:42:22.538028468 +0000
+++ b/tests/cases/wide.counts	2026-12-24 06:46:22.141628231 +0000
@@ -1,2 +1,5 @@
 0000
 0000
+039F
+00A4
+0270
diff -ruN -x __pycache__ a/tests/cases/wide.txt b/tests/cases/wide.txt
--- a/tests/cases/wide.txt	2026-12-24 06:42:22.538330966 +0000
+++ b/tests/cases/wide.txt	2026-12-24 06:46:22.140441235 +0000
@@ -8,4 +8,5 @@
 event at stream cycle 245808.
 Output codes: pass 6477, replaced 927, outlier 164, no fit 624.
 Residual intervals 0 to 7 in passes 1 and 2: 84924, 68593, 46785, 28844, 23282, 6859, 7403, 16512.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in wide.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 927,
+OUTLIER_COUNT 164, NO_FIT_COUNT 624, as in wide.counts.
diff -ruN -x __pycache__ a/tests/cases/workload.counts b/tests/cases/workload.counts
--- a/tests/cases/workload.counts	2026-12-24 06:42:22.538466931 +0000
+++ b/tests/cases/workload.counts	2026-12-24 06:46:21.147081474 +0000
@@ -1,2 +1,5 @@
 0000
 0000
+01BC
+0056
+013B
diff -ruN -x __pycache__ a/tests/cases/workload.txt b/tests/cases/workload.txt
--- a/tests/cases/workload.txt	2026-12-24 06:42:22.538661466 +0000
+++ b/tests/cases/workload.txt	2026-12-24 06:46:21.146514511 +0000
@@ -9,4 +9,5 @@
 event at stream cycle 122928.
 Output codes: pass 2995, replaced 444, outlier 86, no fit 315.
 Residual intervals 0 to 7 in passes 1 and 2: 44059, 36233, 25611, 15585, 12309, 3758, 3872, 9623.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in workload.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 444,
+OUTLIER_COUNT 86, NO_FIT_COUNT 315, as in workload.counts.
