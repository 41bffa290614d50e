diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,8 @@
     python3 model/gen_cases.py            # every run
     python3 model/gen_cases.py workload   # one run
 
-and the generator writes ``tests/cases/<run>/``:
+and the generator writes ``tests/cases/<run>/``. The vectors of the ECO build's runs come from its
+own generator (``make eco-cases``), which writes ``tests/cases/eco_*/``:
 
 =================  ===============================================================
 file               content
@@ -140,6 +141,22 @@
                        group and one with two groups apart are skipped. A lag sum below its
                        minimum, found while the third pass reads, followed at once by another
                        stream's estimate on the same partition.
+``eco_skip``           ECO build only. Group skip by exponent on all four partitions, which get  Late
+                       the same streams, exponents and ``THRESHOLD`` values: the reset           change
+                       threshold with exponents up to 15, then 6 with one PRB above it first,
+                       in the middle and last in a group, every PRB of a group and group 45
+                       above it, a PRB at exactly 6, a missed PRB above it, a late skip that
+                       restores a nonzero word, and a stream above it in every group for a
+                       whole slot (no estimate, ``TRK_SKIPS``, ``COEF`` kept). ``THRESHOLD``
+                       written in mid-slot, a group repeated until its count holds at 255, and
+                       a core reset and an AXI reset in mid-traffic with skips active, each
+                       followed by a read of ``THRESHOLD`` in its first cycle. The skipped
+                       stream's next update, from the loop state it had. Group 2 across PRB 16
+                       with PRB 17 above, a group continued from two slots earlier in a
+                       reopened bank after a slot of misses, a late skip over a stale SRAM
+                       word, and a section going back within a group.
+``eco_round_trip``     ECO build only. ``reset_round_trip`` with the ECO model, in which word    Late
+                       0x40 reads back the four bits written to it.                              change
 =====================  ========================================================================  ==========
 
 Review items R8 and R9 concern routing and IR drop and are not covered here, and neither is the
