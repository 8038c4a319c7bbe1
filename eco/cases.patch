Written by eco/make_cases_patch.sh from the patched model; run it again instead of editing this file.
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -69,8 +69,9 @@
                                                  band, bit 21 set on every word
 vectors.hex        model/rmsc_model.py          the 256 vector words after the case,
                                                  ``ffffffff`` where none was written
-final.hex          model/rmsc_model.py          final ratio, STATUS bits TAG_ERROR and
-                                                 READ_ERROR (bits 0 and 1), frame count
+final.hex          model/rmsc_model.py          final ratio, STATUS bits TAG_ERROR,
+                                                 READ_ERROR and FRAME_START (bits 0, 1
+                                                 and 3), frame count
 =================  ===========================  ==============================================
 
 The registers of ``frames.hex`` are written before the frame that they
@@ -83,5 +84,11 @@
 ``16i+15:16i``. A burst listed in ``errors.hex`` gets SLVERR on its first
 beat every time it is read.
 
+In the tree of release 1.3, which ``eco/apply.sh`` builds, the expected
+files are those of the patched model, with FRAME_START in ``final.hex``.
+They come from ``eco/cases.patch``, which ``eco/make_cases_patch.sh`` writes
+by running ``generate.py`` on a patched copy, so the script is run again
+instead of editing the patch.
+
 The model can be run on one case alone, as ``python3 model/rmsc_model.py
 tests/cases/NAME``.
--- a/tests/cases/errors/final.hex
+++ b/tests/cases/errors/final.hex
@@ -1,3 +1,3 @@
 000001e7
-00000003
+0000000b
 00000001
--- a/tests/cases/frames/final.hex
+++ b/tests/cases/frames/final.hex
@@ -1,3 +1,3 @@
 000002f2
-00000000
+00000008
 00000003
--- a/tests/cases/limits/final.hex
+++ b/tests/cases/limits/final.hex
@@ -1,3 +1,3 @@
 000001eb
-00000000
+00000008
 00000003
--- a/tests/cases/registers/final.hex
+++ b/tests/cases/registers/final.hex
@@ -1,3 +1,3 @@
 000001f9
-00000000
+00000008
 00000001
--- a/tests/cases/resets/final.hex
+++ b/tests/cases/resets/final.hex
@@ -1,3 +1,3 @@
 000001af
-00000000
+00000008
 00000001
--- a/tests/cases/stalls/final.hex
+++ b/tests/cases/stalls/final.hex
@@ -1,3 +1,3 @@
 00000199
-00000000
+00000008
 00000001
--- a/tests/cases/workload/final.hex
+++ b/tests/cases/workload/final.hex
@@ -1,3 +1,3 @@
 00000214
-00000000
+00000008
 00000002
