Make signoff from a clean checkout, release 1.0.1
=================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` ran in a fresh clone of commit e68a4df beside the
locked limits, as CI lays it out, so that the lock check compared (2 of 2 files), with ``build``
a link to an empty folder. It rebuilt all four levels to GDS and views in 10 minutes. With
signoff/pending empty, every level ran with ``--release``: the two partitions side by side,
then the frozen top, then the reassembled top. The whole target took 107 minutes (12:32 to 14:19): 9 minutes to build the layouts, 18 for the two partitions side by side, 38 for the frozen top, 36 for the reassembled top and 6 for the own checks and flat timing of both builds. Release 1.0's target, with the tops side by side at 7 jobs, took 85 minutes and lost the frozen top's run to the kernel's memory limit; at the former default of 4 jobs a run and with the tops one after the other it took 3 h 30 min.

=================  =============  ======================================  ==========
Level              Verdict        Passed                                  Run time
=================  =============  ======================================  ==========
dpa_panel          SIGNOFF PASS   29 checks, record within its bounds     16 min
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its removals     18 min
dpa_top            SIGNOFF PASS   30 checks, record within its bounds     38 min
dpa_top_eco        SIGNOFF PASS   31 checks, frozen from the frozen top     36 min
=================  =============  ======================================  ==========

What changed against release 1.0
--------------------------------

The only RTL change is the declaration of ``request_panel`` in ``ref_capture.sv``, moved ahead of
its first use (commit bb2a540). The synthesized top netlist is byte for byte that of release
1.0, and ``make equiv-top-rtl`` proves the top RTL of b67c322 and of this release each equal to
it (two passes, both EQUIVALENT in 13 s; a base copy with the lane select shifted by one bit
fails as NOT-EQUIVALENT). The rebuilt layouts gave every figure of release 1.0 again, and the
record check of each level passed against runs/signoff.csv:

==================  =====================================  =====================================
Level               Setup (func SS) / hold (FF)            Power, cells
==================  =====================================  =====================================
dpa_panel           +20.9 ps / +7.5 ps                     38.7 mW, 33,545 after synthesis
dpa_panel_eco       +20.4 ps / +5.5 ps                     39.1 mW, 34,431
dpa_top             +15.2 ps / +9.1 ps                     220.7 mW, 33,802
dpa_top_eco         +15.2 ps / +10.4 ps                    222.1 mW, 33,802
==================  =====================================  =====================================

The late change's bench run ``eco_skip`` now closes with the review cases L8, L5 and L10 (commit
25d4003), and the model's tracker counters wrap (commit f740419). Mutants and coverage from
this run:

==================  ===================  ========================  =====================
Level               Mutants, all         Mutants, control          Lines / branches
==================  ===================  ========================  =====================
dpa_panel           30 of 30             19 of 20                  100% / 99.51%
dpa_panel_eco       29 of 30             19 of 20                  100% / 99.57%
dpa_top             30 of 30             20 of 20                  97.43% / 96.20%
dpa_top_eco         30 of 30             20 of 20                  97.50% / 96.32%
==================  ===================  ========================  =====================

The survivors are those of release 1.0 with their reasons (README): ``ingress.sv:360`` in both
partitions and ``accum.sv:85`` in the patched one. The reassembled top now catches all its mutants (30 of 30 and 20 of 20, against 28 of 30 in release 1.0), since ``eco_skip`` skips groups on all four partitions (commit 0daeceb).

The sign-off's RTL comparison of the partitions again ends with ``not a full proof: 51 of 33738
compare points rest on 20000 random cycles`` (52 of 34449 in the patched partition). Those
points are proved by the project's own check (runs/equiv-products.rst), which is not part of
``make signoff``.

Own checks and flat timing
--------------------------

``make -k check-panel own-checks check-flat`` and ``make -k own-checks-eco`` ran in the same
clone as the last steps of the target. Each of the 54 PASS lines of the frozen and the patched
build came after its bad input had failed, the new ``check-model`` among them (the saturating
model fails with ``TRK_OVERRUNS after 65,536 overruns reads 0xffff``, on the frozen and on the
patched model). The figures are those of release 1.0:

==============================  ==============================  ==============================
Figure                          Frozen build                    Patched build
==============================  ==============================  ==============================
port budget, data in / out      452.1 / 386.0 of 497.2 ps       448.8 / 389.1 ps
port budget, scan in / out      627.0 of 659.9, 602.9 of 632.8  623.7, 606.1 ps
flat setup (func SS)            +28.6 ps                        +28.6 ps
flat hold (func FF)             +6.7 ps                         +5.5 ps
fetch latency                   7 cycles, 11 contended          7, 11
SLVT share                      3.57% partition, 1.52% top      3.88% partition, 1.52% top
M7 kept free                    33.46% reserved                 33.46%
==============================  ==============================  ==============================

Review cases of the late change
-------------------------------

The three cases were first written as runs of their own and then moved to the end of
``eco_skip``, because the design check allows twelve bench runs and both ECO designs already had
twelve (``fail bench/runs: 15 runs (at most 12)``). On the RTL, in the partition's and the top's
bench, the two L8 cases between the bounds took outcome 1 (old value, output held 400 cycles) and
outcome 0 (new value, no hold), and both L10 cases outcome 0 (the first read after the reset
returned the new value). Each case failed on a bad input while it was a run of its own (the
split judged as one part, the late write used for its own slot, the outcomes swapped after the
first read, the accepted values changed). In the merged run, the first L10 read with its two
accepted values changed to 6 and 9 fails the bench::

  AXI read 1500: expected 00000006 response 0 (outcome 0) or 00000009 response 0 (outcome 1),
  mask ffffffff, seen 0000000f response 0

Hand-off and landing test
-------------------------

``make handoff FLOW_THREADS=4`` ran in this clone after the target, in 11 min 24 s, and wrote
the hand-off set of all four levels into ``build/handoff``. For each top its M7 check first
failed on both bad inputs (``the DEF has no M7 blockage``, and an abstract with one M7 shape
within 0.032 um of a reserved stripe), then passed on the set:

::

  hand-off DEF: 154 M7 blockages
  DEF: 154 M7 blockages, 154 over the full height; 2464 of 7363 tracks reserved (33.46%)
  PASS hand-off M7 reservation

The landing test (``bash .ci/run``, with CI=true, no standard input and an environment of PATH
alone, so with no HOME) ran in a clean clone of commit 7ca03f0, which states the release, beside
a copy of the locked limits, while ``make handoff`` shared the machine. It passed its 12 steps in
9 min 38 s, the top's mutants taking 578 s of it::

  PASS  model_counters (4 s)
  PASS  function_panel_eco (449 s)
  PASS  mutants_top (578 s)
  12 passed, 0 failed
