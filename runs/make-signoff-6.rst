Make signoff from a clean checkout, release 1.2 candidate
========================================================

One run of ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone of commit 38d271f,
beside a copy of the locked limits (lock passed) and with ``build`` a link to an empty folder,
from 10:51 to 13:16. All four DEFs are byte-equal to those of the trial builds (runs/outline-1.rst).

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   30 checks
dpa_top_eco        SIGNOFF PASS   31 checks, 2 cells added
=================  =============  ==========================================

The mutants step did not stall. The own checks of the frozen build, flat timing of both builds, the
hold cells' check and the product proofs passed, 69 PASS lines with every bad input failing as it
must. ``make signoff`` still exited 2, because the patched build's floorplan check stopped at one
of its bad inputs::

  FAIL  check-floorplan-top, bad input floorplan_outline_1_1.sed (15 s): the bad input failed, but not with "is below 54 - 2%"
  partition utilization: 52.3% (9414 um2 of cells, taps and SRAMs in a core of 17995 um2, 87524 components)

Release 1.1's outline leaves the patched partition, with its 1,137 new cells, at 52.3%, inside the
band, so the outline is no bad input for that build. The check then stopped before the patched
top itself was checked. Commit 516f464 gives the patched build an outline of 103.14 x 189.0 um
(``tests/cases/floorplan_outline_tall.sed``). With it copied into the same clone, ``make
own-checks-eco`` was run again and the floorplan check passed all five steps::

  PASS  check-floorplan-top, bad input floorplan_outline_tall.sed (12 s): failed as it must, with "is below 54 - 2%"
  PASS  check-floorplan-top (.../build/dpa_top_eco/final/dpa_top.def) (13 s)

That rerun is not a clean-checkout run of 516f464, and ``make handoff`` and the landing test were
not run, so release 1.2 is not stated.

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
588.1 of 632.8. Partition utilization 54.1% (55.0% patched), die 471.204 x 287.01 um, M7 reserved
33.46%, IR drop 0.21% in the partition and 2.14% at the top, SLVT share 3.81% and 4.19% of the
final partition netlists and 1.45% of the top.
