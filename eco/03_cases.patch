Change 1.1: the .counts and .txt files of every case as written by the patched
model/fpf_model.py --write-cases, with the three decision counters added; generated, do not edit.

diff -ruN a/tests/cases/cut_first.counts b/tests/cases/cut_first.counts
--- a/tests/cases/cut_first.counts
+++ b/tests/cases/cut_first.counts
@@ -1,2 +1,5 @@
 0018
 0000
+0005
+0001
+001D
diff -ruN a/tests/cases/cut_first.txt b/tests/cases/cut_first.txt
--- a/tests/cases/cut_first.txt
+++ b/tests/cases/cut_first.txt
@@ -11,4 +11,5 @@
 event at stream cycle 2233.
 Output codes: pass 28, replaced 5, outlier 1, no fit 29.
 Residual intervals 0 to 7 in passes 1 and 2: 290, 232, 151, 86, 127, 22, 63, 61.
-Expected counters: OVERRUN_COUNT 24, MARKER_ERRORS 0, as in cut_first.counts.
+Expected counters: OVERRUN_COUNT 24, MARKER_ERRORS 0, REPLACED_COUNT 5,
+OUTLIER_COUNT 1, NO_FIT_COUNT 29, as in cut_first.counts.
diff -ruN a/tests/cases/cut_last.counts b/tests/cases/cut_last.counts
--- a/tests/cases/cut_last.counts
+++ b/tests/cases/cut_last.counts
@@ -1,2 +1,5 @@
 0007
 0000
+000C
+0000
+0016
diff -ruN a/tests/cases/cut_last.txt b/tests/cases/cut_last.txt
--- a/tests/cases/cut_last.txt
+++ b/tests/cases/cut_last.txt
@@ -11,4 +11,5 @@
 event at stream cycle 2628.
 Output codes: pass 45, replaced 12, outlier 0, no fit 22.
 Residual intervals 0 to 7 in passes 1 and 2: 446, 400, 273, 218, 144, 99, 85, 75.
-Expected counters: OVERRUN_COUNT 7, MARKER_ERRORS 0, as in cut_last.counts.
+Expected counters: OVERRUN_COUNT 7, MARKER_ERRORS 0, REPLACED_COUNT 12,
+OUTLIER_COUNT 0, NO_FIT_COUNT 22, as in cut_last.counts.
diff -ruN a/tests/cases/cut_lost.counts b/tests/cases/cut_lost.counts
--- a/tests/cases/cut_lost.counts
+++ b/tests/cases/cut_lost.counts
@@ -1,2 +1,5 @@
 0019
 0000
+0004
+0000
+0028
diff -ruN a/tests/cases/cut_lost.txt b/tests/cases/cut_lost.txt
--- a/tests/cases/cut_lost.txt
+++ b/tests/cases/cut_lost.txt
@@ -12,4 +12,5 @@
 event at stream cycle 2424.
 Output codes: pass 34, replaced 4, outlier 0, no fit 40.
 Residual intervals 0 to 7 in passes 1 and 2: 476, 294, 195, 80, 69, 3, 46, 73.
-Expected counters: OVERRUN_COUNT 25, MARKER_ERRORS 0, as in cut_lost.counts.
+Expected counters: OVERRUN_COUNT 25, MARKER_ERRORS 0, REPLACED_COUNT 4,
+OUTLIER_COUNT 0, NO_FIT_COUNT 40, as in cut_lost.counts.
diff -ruN a/tests/cases/cut_middle.counts b/tests/cases/cut_middle.counts
--- a/tests/cases/cut_middle.counts
+++ b/tests/cases/cut_middle.counts
@@ -1,2 +1,5 @@
 0010
 0000
+0008
+0000
+0020
diff -ruN a/tests/cases/cut_middle.txt b/tests/cases/cut_middle.txt
--- a/tests/cases/cut_middle.txt
+++ b/tests/cases/cut_middle.txt
@@ -11,4 +11,5 @@
 event at stream cycle 2436.
 Output codes: pass 31, replaced 8, outlier 0, no fit 32.
 Residual intervals 0 to 7 in passes 1 and 2: 370, 285, 212, 106, 127, 92, 32, 56.
-Expected counters: OVERRUN_COUNT 16, MARKER_ERRORS 0, as in cut_middle.counts.
+Expected counters: OVERRUN_COUNT 16, MARKER_ERRORS 0, REPLACED_COUNT 8,
+OUTLIER_COUNT 0, NO_FIT_COUNT 32, as in cut_middle.counts.
diff -ruN a/tests/cases/cut_width.counts b/tests/cases/cut_width.counts
--- a/tests/cases/cut_width.counts
+++ b/tests/cases/cut_width.counts
@@ -1,2 +1,5 @@
 0010
 0000
+0009
+0001
+0022
diff -ruN a/tests/cases/cut_width.txt b/tests/cases/cut_width.txt
--- a/tests/cases/cut_width.txt
+++ b/tests/cases/cut_width.txt
@@ -13,4 +13,5 @@
 event at stream cycle 3564.
 Output codes: pass 57, replaced 9, outlier 1, no fit 34.
 Residual intervals 0 to 7 in passes 1 and 2: 733, 558, 268, 143, 193, 55, 67, 55.
-Expected counters: OVERRUN_COUNT 16, MARKER_ERRORS 0, as in cut_width.counts.
+Expected counters: OVERRUN_COUNT 16, MARKER_ERRORS 0, REPLACED_COUNT 9,
+OUTLIER_COUNT 1, NO_FIT_COUNT 34, as in cut_width.counts.
diff -ruN a/tests/cases/extremes.counts b/tests/cases/extremes.counts
--- a/tests/cases/extremes.counts
+++ b/tests/cases/extremes.counts
@@ -1,2 +1,5 @@
 0001
 0000
+0262
+0017
+0007
diff -ruN a/tests/cases/extremes.txt b/tests/cases/extremes.txt
--- a/tests/cases/extremes.txt
+++ b/tests/cases/extremes.txt
@@ -16,4 +16,5 @@
 event at stream cycle 22698.
 Output codes: pass 0, replaced 610, outlier 23, no fit 7.
 Residual intervals 0 to 7 in passes 1 and 2: 16425, 3597, 1389, 414, 563, 512, 1099, 2167.
-Expected counters: OVERRUN_COUNT 1, MARKER_ERRORS 0, as in extremes.counts.
+Expected counters: OVERRUN_COUNT 1, MARKER_ERRORS 0, REPLACED_COUNT 610,
+OUTLIER_COUNT 23, NO_FIT_COUNT 7, as in extremes.counts.
diff -ruN a/tests/cases/limits.counts b/tests/cases/limits.counts
--- a/tests/cases/limits.counts
+++ b/tests/cases/limits.counts
@@ -1,2 +1,5 @@
 0000
 0000
+00DC
+000D
+0630
diff -ruN a/tests/cases/limits.txt b/tests/cases/limits.txt
--- a/tests/cases/limits.txt
+++ b/tests/cases/limits.txt
@@ -38,4 +38,5 @@
 event at stream cycle 60072.
 Output codes: pass 183, replaced 220, outlier 13, no fit 1584.
 Residual intervals 0 to 7 in passes 1 and 2: 3739, 2282, 1641, 1074, 844, 304, 478, 796.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in limits.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 220,
+OUTLIER_COUNT 13, NO_FIT_COUNT 1584, as in limits.counts.
diff -ruN a/tests/cases/lost_first.counts b/tests/cases/lost_first.counts
--- a/tests/cases/lost_first.counts
+++ b/tests/cases/lost_first.counts
@@ -1,2 +1,5 @@
 0014
 0000
+0004
+0001
+0028
diff -ruN a/tests/cases/lost_first.txt b/tests/cases/lost_first.txt
--- a/tests/cases/lost_first.txt
+++ b/tests/cases/lost_first.txt
@@ -10,4 +10,5 @@
 event at stream cycle 1716.
 Output codes: pass 26, replaced 4, outlier 1, no fit 40.
 Residual intervals 0 to 7 in passes 1 and 2: 283, 215, 145, 68, 89, 32, 38, 54.
-Expected counters: OVERRUN_COUNT 20, MARKER_ERRORS 0, as in lost_first.counts.
+Expected counters: OVERRUN_COUNT 20, MARKER_ERRORS 0, REPLACED_COUNT 4,
+OUTLIER_COUNT 1, NO_FIT_COUNT 40, as in lost_first.counts.
diff -ruN a/tests/cases/lost_last.counts b/tests/cases/lost_last.counts
--- a/tests/cases/lost_last.counts
+++ b/tests/cases/lost_last.counts
@@ -1,2 +1,5 @@
 0002
 0000
+0005
+0004
+000B
diff -ruN a/tests/cases/lost_last.txt b/tests/cases/lost_last.txt
--- a/tests/cases/lost_last.txt
+++ b/tests/cases/lost_last.txt
@@ -12,4 +12,5 @@
 event at stream cycle 2136.
 Output codes: pass 51, replaced 5, outlier 4, no fit 11.
 Residual intervals 0 to 7 in passes 1 and 2: 544, 481, 336, 204, 132, 31, 32, 82.
-Expected counters: OVERRUN_COUNT 2, MARKER_ERRORS 0, as in lost_last.counts.
+Expected counters: OVERRUN_COUNT 2, MARKER_ERRORS 0, REPLACED_COUNT 5,
+OUTLIER_COUNT 4, NO_FIT_COUNT 11, as in lost_last.counts.
diff -ruN a/tests/cases/lost_middle.counts b/tests/cases/lost_middle.counts
--- a/tests/cases/lost_middle.counts
+++ b/tests/cases/lost_middle.counts
@@ -1,2 +1,5 @@
 0015
 0000
+0003
+0000
+0026
diff -ruN a/tests/cases/lost_middle.txt b/tests/cases/lost_middle.txt
--- a/tests/cases/lost_middle.txt
+++ b/tests/cases/lost_middle.txt
@@ -10,4 +10,5 @@
 event at stream cycle 1716.
 Output codes: pass 30, replaced 3, outlier 0, no fit 38.
 Residual intervals 0 to 7 in passes 1 and 2: 327, 207, 135, 55, 68, 15, 31, 48.
-Expected counters: OVERRUN_COUNT 21, MARKER_ERRORS 0, as in lost_middle.counts.
+Expected counters: OVERRUN_COUNT 21, MARKER_ERRORS 0, REPLACED_COUNT 3,
+OUTLIER_COUNT 0, NO_FIT_COUNT 38, as in lost_middle.counts.
diff -ruN a/tests/cases/overlap.counts b/tests/cases/overlap.counts
--- a/tests/cases/overlap.counts
+++ b/tests/cases/overlap.counts
@@ -1,2 +1,5 @@
 0000
 0000
+059E
+00FA
+035C
diff -ruN a/tests/cases/overlap.txt b/tests/cases/overlap.txt
--- a/tests/cases/overlap.txt
+++ b/tests/cases/overlap.txt
@@ -10,4 +10,5 @@
 event at stream cycle 307254.
 Output codes: pass 8972, replaced 1438, outlier 250, no fit 860.
 Residual intervals 0 to 7 in passes 1 and 2: 132485, 108524, 74338, 46737, 40152, 11366, 12225, 26403.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in overlap.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 1438,
+OUTLIER_COUNT 250, NO_FIT_COUNT 860, as in overlap.counts.
diff -ruN a/tests/cases/overrun.counts b/tests/cases/overrun.counts
--- a/tests/cases/overrun.counts
+++ b/tests/cases/overrun.counts
@@ -1,2 +1,5 @@
 0001
 0008
+0018
+0006
+0004
diff -ruN a/tests/cases/overrun.txt b/tests/cases/overrun.txt
--- a/tests/cases/overrun.txt
+++ b/tests/cases/overrun.txt
@@ -9,4 +9,5 @@
 event at stream cycle 6263.
 Output codes: pass 158, replaced 24, outlier 6, no fit 4.
 Residual intervals 0 to 7 in passes 1 and 2: 2306, 1776, 1183, 821, 591, 113, 194, 210.
-Expected counters: OVERRUN_COUNT 1, MARKER_ERRORS 8, as in overrun.counts.
+Expected counters: OVERRUN_COUNT 1, MARKER_ERRORS 8, REPLACED_COUNT 24,
+OUTLIER_COUNT 6, NO_FIT_COUNT 4, as in overrun.counts.
diff -ruN a/tests/cases/rounding.counts b/tests/cases/rounding.counts
--- a/tests/cases/rounding.counts
+++ b/tests/cases/rounding.counts
@@ -1,2 +1,5 @@
 0000
 0000
+014C
+0000
+01A2
diff -ruN a/tests/cases/rounding.txt b/tests/cases/rounding.txt
--- a/tests/cases/rounding.txt
+++ b/tests/cases/rounding.txt
@@ -28,4 +28,5 @@
 event at stream cycle 20904.
 Output codes: pass 0, replaced 332, outlier 0, no fit 418.
 Residual intervals 0 to 7 in passes 1 and 2: 9642, 1584, 185, 91, 3, 5, 12, 4.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in rounding.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 332,
+OUTLIER_COUNT 0, NO_FIT_COUNT 418, as in rounding.counts.
diff -ruN a/tests/cases/small.counts b/tests/cases/small.counts
--- a/tests/cases/small.counts
+++ b/tests/cases/small.counts
@@ -1,2 +1,5 @@
 0000
 0000
+001A
+0005
+0007
diff -ruN a/tests/cases/small.txt b/tests/cases/small.txt
--- a/tests/cases/small.txt
+++ b/tests/cases/small.txt
@@ -12,4 +12,5 @@
 event at stream cycle 5627.
 Output codes: pass 148, replaced 26, outlier 5, no fit 7.
 Residual intervals 0 to 7 in passes 1 and 2: 1892, 1241, 840, 643, 660, 170, 143, 113.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in small.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 26,
+OUTLIER_COUNT 5, NO_FIT_COUNT 7, as in small.counts.
diff -ruN a/tests/cases/sparse.counts b/tests/cases/sparse.counts
--- a/tests/cases/sparse.counts
+++ b/tests/cases/sparse.counts
@@ -1,2 +1,5 @@
 0000
 0000
+00FA
+0040
+046B
diff -ruN a/tests/cases/sparse.txt b/tests/cases/sparse.txt
--- a/tests/cases/sparse.txt
+++ b/tests/cases/sparse.txt
@@ -16,4 +16,5 @@
 event at stream cycle 41614.
 Output codes: pass 155, replaced 250, outlier 64, no fit 1131.
 Residual intervals 0 to 7 in passes 1 and 2: 3054, 1908, 1343, 861, 1160, 589, 729, 4138.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in sparse.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 250,
+OUTLIER_COUNT 64, NO_FIT_COUNT 1131, as in sparse.counts.
diff -ruN a/tests/cases/thresholds.counts b/tests/cases/thresholds.counts
--- a/tests/cases/thresholds.counts
+++ b/tests/cases/thresholds.counts
@@ -1,2 +1,5 @@
 0000
 0000
+0015
+0001
+000F
diff -ruN a/tests/cases/thresholds.txt b/tests/cases/thresholds.txt
--- a/tests/cases/thresholds.txt
+++ b/tests/cases/thresholds.txt
@@ -19,4 +19,5 @@
 event at stream cycle 21828.
 Output codes: pass 779, replaced 21, outlier 1, no fit 15.
 Residual intervals 0 to 7 in passes 1 and 2: 28220, 1042, 448, 1600, 260, 61, 85, 124.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in thresholds.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 21,
+OUTLIER_COUNT 1, NO_FIT_COUNT 15, as in thresholds.counts.
diff -ruN a/tests/cases/wide.counts b/tests/cases/wide.counts
--- a/tests/cases/wide.counts
+++ b/tests/cases/wide.counts
@@ -1,2 +1,5 @@
 0000
 0000
+039F
+00A4
+0270
diff -ruN a/tests/cases/wide.txt b/tests/cases/wide.txt
--- a/tests/cases/wide.txt
+++ b/tests/cases/wide.txt
@@ -8,4 +8,5 @@
 event at stream cycle 245808.
 Output codes: pass 6477, replaced 927, outlier 164, no fit 624.
 Residual intervals 0 to 7 in passes 1 and 2: 84924, 68593, 46785, 28844, 23282, 6859, 7403, 16512.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in wide.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 927,
+OUTLIER_COUNT 164, NO_FIT_COUNT 624, as in wide.counts.
diff -ruN a/tests/cases/workload.counts b/tests/cases/workload.counts
--- a/tests/cases/workload.counts
+++ b/tests/cases/workload.counts
@@ -1,2 +1,5 @@
 0000
 0000
+01BC
+0056
+013B
diff -ruN a/tests/cases/workload.txt b/tests/cases/workload.txt
--- a/tests/cases/workload.txt
+++ b/tests/cases/workload.txt
@@ -9,4 +9,5 @@
 event at stream cycle 122928.
 Output codes: pass 2995, replaced 444, outlier 86, no fit 315.
 Residual intervals 0 to 7 in passes 1 and 2: 44059, 36233, 25611, 15585, 12309, 3758, 3872, 9623.
-Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, as in workload.counts.
+Expected counters: OVERRUN_COUNT 0, MARKER_ERRORS 0, REPLACED_COUNT 444,
+OUTLIER_COUNT 86, NO_FIT_COUNT 315, as in workload.counts.
