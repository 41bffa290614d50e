Make signoff from a clean checkout, release 1.2.1
=================================================

One run of ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone of commit fca083b,
beside a copy of the locked limits (lock passed) and with ``build`` a link to an empty folder,
from 21:37 to 00:02 (8,680 s); make exited 0. The RTL is that of release 1.2, and all four DEFs
are byte-equal to those of the release 1.2 run (runs/make-signoff-7.rst). Every figure of the
four sign-off reports equals release 1.2's, but for the mutant and branch coverage figures named
below and the bench's simulation time, so ``make handoff`` was not run again.

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   30 checks
dpa_top_eco        SIGNOFF PASS   31 checks, 2 cells added
=================  =============  ==========================================

Each level ran with ``--release``, since tb/pending is empty. The mutants step of ``dpa_top_eco``
took 1,986 s and did not stall.

=================  =====================  =====================  ====================================
Level              Mutants, all           Mutants, control       Coverage, lines and branches
=================  =====================  =====================  ====================================
dpa_panel          30 of 30               19 of 20               100%, 99.5%
dpa_panel_eco      30 of 30 (29 in 1.2)   19 of 20               100%, 99.5%
dpa_top            30 of 30               20 of 20               97.4%, 96.2% (96.1% in 1.2)
dpa_top_eco        30 of 30               20 of 20               97.5%, 96.4% (96.3% in 1.2)
=================  =====================  =====================  ====================================

The one survivor left is ``ingress.sv:428`` (``prb_valid`` stuck at 1) in the control draw of both
partitions, which ``make equiv-mutants`` proves unobservable in this run. ``accum.sv:85`` is now
caught in ``eco_skip``. The sections' lines in the sign-off's bench were::

  SECTION acc_open_bank PASS collisions=51 reads=75 elements=13
  SECTION ref_sel_rewrite PASS collisions=3
  SECTION axi_same_address PASS collisions=12 old=8 new=4         (15, 9, 6 in eco_round_trip)
  SECTION stream_thresholds PASS reads=128 samples=6912 errors=0  (eco_skip)

The own checks of both builds, flat timing of both builds, the hold cells' check, the product
proofs and the mutant proof gave 86 PASS lines and no FAIL but the mutant proof's own bad input,
which must fail, every bad input failing as it must. Against release 1.2's 72, the new lines are
ten of ``check-bench-rules`` (five bad inputs, then five runs on the sources), two bad inputs
of the hold cells' check, and two of the mutant proof::

  PASS  check-bench-rules, bad input mutant_accum_threshold_load.patch (eco run eco_skip) (1 s): failed as it must, with "SECTION stream_thresholds FAIL"
  PASS  check-hold-cells, bad input hold_cells_row_without_tracks.tcl (3 s): failed as it must, with "pins without an access point"
  PASS  check-hold-cells, bad input hold_cells_one_orientation.tcl (0 s): failed as it must, with "hold cell variants not placed in both orientations"
  PASS  check-floorplan-top, bad input floorplan_outline_low.sed (15 s): failed as it must, with "is below 54 - 2%"
  PASS  start cluster identical in the frozen and the patched partitions
  FAIL  start mutant_ingress_prb_valid_low (exit 2) in 20 s: SBY 23:56:41 [start] DONE (FAIL, rc=2)
  PASS  start mutant_ingress_prb_valid_high in 310 s: DONE (PASS, rc=0)

Timing, power, area, hold buffers, utilization, IR drop, SLVT share, M7 reservation and flat
timing are those of runs/make-signoff-7.rst: setup +24.8 / +13.3 / +41.0 / +41.0 ps and hold
+4.1 / +4.2 / +7.0 / +7.0 ps on the four levels, power outside the macros 8.33 / 8.77 / 13.70 /
13.70 mW, 546 / 547 / 1,543 / 1,543 hold buffers.

The sign-off command's notes are as in release 1.2: drc ran on 40 of the partition's 198
windows and 279 of the top's 1,392, and its RTL comparison leaves 50 of 33,738 and 53 of 34,449
compare points to random cycles (the products that ``make equiv-products`` proves). Its bench
notes for the patched partition and the patched top say that the runs took 49 s and 40 s in all,
and that over 40 s makes the gate-level and mutant checks slow. The runs went four at a time beside other jobs, and the
sections add about 1.5 s.

Landing test
------------

The landing test (``bash .ci/run``, with CI=true, no standard input and an environment of PATH
alone, so with no HOME) ran in a clean clone of commit 5cb4e01, which states the release, beside
a copy of the locked limits, with the machine otherwise idle, from 00:04 to 00:15. It passed its
12 steps in 11 min 8 s (668 s), the top's mutants taking all of it::

  PASS  function_panel (472 s)
  PASS  function_panel_eco (632 s)
  PASS  mutants_top (668 s)
  12 passed, 0 failed
