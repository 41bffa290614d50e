Make signoff from a clean checkout, release 1.2
===============================================

One run of ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone of commit e5c7e74,
beside a copy of the locked limits (lock passed) and with ``build`` a link to an empty folder,
from 14:52 to 17:16; make exited 0. All four DEFs are byte-equal to those of the candidate run of
38d271f (runs/make-signoff-6.rst), so the layouts and their figures are those of that run.

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   30 checks
dpa_top_eco        SIGNOFF PASS   31 checks, 2 cells added
=================  =============  ==========================================

Each level ran with ``--release``, since tb/pending is empty. The mutants step did not stall (1,962 s
on ``dpa_top_eco``). The own checks of both builds, flat timing of both builds, the hold cells'
check and the product proofs gave 72 PASS lines and no FAIL, every bad input failing as it must.
Against the candidate run, the three more lines are the patched build's top floorplan check,
which now runs to its end::

  PASS  check-floorplan-top, bad input floorplan_outline_tall.sed (16 s): failed as it must, with "is below 54 - 2%"
  PASS  check-floorplan-top, bad input floorplan_outline_overfull.sed (14 s): failed as it must, with "is above 54 + 2%"
  PASS  check-floorplan-top (.../build/dpa_top_eco/final/dpa_top.def) (18 s)

==================  ====================  ==============  ===============  ============  ============
Level               Setup SS / hold (ps)  Power (mW)      Outside macros   Cell area     Hold buffers
==================  ====================  ==============  ===============  ============  ============
dpa_panel           +24.8 / +4.1          32.74           8.33             6,377.9       546
dpa_panel_eco       +13.3 / +4.2          33.18           8.77             6,522.5       547
dpa_top             +41.0 / +7.0          192.07          13.70            7,073.4       1,543
dpa_top_eco         +41.0 / +7.0          193.82          13.70            7,073.5       1,543
==================  ====================  ==============  ===============  ============  ============

Flat timing of the frozen build: register paths setup +23.9 ps and hold +3.7 ps (FF), port paths
hold +18.7 ps at SS and +11.6 ps at FF; of the patched build setup +13.1 ps and hold +4.2 ps. Port
budgets: data inputs 375.9 of 497.2 ps, outputs 354.5; scan inputs 621.9 of 659.9 ps, outputs
588.1 of 632.8 (frozen build; the patched build reads 1.5 ps less on each). Partition utilization
54.1% (55.0% patched), die 471.204 x 287.01 um at 1.642:1 with channels of 10.044 um, M7 reserved
33.46% in both builds, IR drop 0.21% in the partition and 2.14% at the top, SLVT share 3.81% and
4.19% of the final partition netlists and 1.45% of the top. The hold cells' check routed 536 pins
with no marker. The product proofs settled 84 of 84 register bits on each final netlist, and each
netlist equalled the RTL at 790 compare points.

The sign-off command's notes: drc ran on 40 of the partition's 198 windows and 279 of the top's
1,392; its RTL comparison leaves 50 of 33,738 compare points of the frozen partition and 53 of
34,449 of the patched one to random cycles (the products that ``make equiv-products`` proves);
mutant survivors are ``ingress.sv:428`` in both partitions and ``accum.sv:85`` in the patched one.

Hand-off
--------

``make handoff FLOW_THREADS=4`` ran in the same clone after the target, from 17:19 to 17:32, and
exited 0 with the hand-off set of all four levels in ``build/handoff``. For each top its M7 check
first failed on both bad inputs (``the DEF has no M7 blockage``, and an abstract with one M7
shape within 0.032 um of a reserved stripe), then passed on the set:

::

  hand-off DEF: 154 M7 blockages
  DEF: 154 M7 blockages, 154 over the full height; 2464 of 7363 tracks reserved (33.46%)
  PASS hand-off M7 reservation

Landing test
------------

The landing test (``bash .ci/run``, with CI=true, no standard input and an environment of PATH
alone, so with no HOME) ran in a clean clone of commit d8c65ea, which states the release, beside
a copy of the locked limits, with the machine otherwise idle, from 17:34 to 17:45. It passed its
12 steps in 11 min 27 s, the top's mutants taking 687 s of it::

  PASS  function_panel_eco (664 s)
  PASS  mutants_top (687 s)
  12 passed, 0 failed
