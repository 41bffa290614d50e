make signoff from a clean checkout, release 1.0
===============================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` ran in a fresh clone of commit b67c322 beside
the locked limits, as CI lays it out, so that the lock check compared (2 of 2 files), with
``build`` a link to an empty folder. It rebuilt all four levels to GDS and views in 8 minutes
(frozen partition and top, the patched partition, the reassembled top); their four DEFs were
byte for byte those of the working build, so the frozen database rebuilds unchanged. With
signoff/pending empty, every level ran with ``--release``.

The two partitions ran side by side, then the two tops. The kernel killed the frozen top's run
for memory 334 s in, while both tops built their bench models at 7 jobs each on the 47 GB
machine (``Out of memory: Killed process 23483 (python3)``). That run was started again in the
same clone with the same configuration (``signoff run signoff/dpa_top.toml -j 6 --release``), and
``scripts/signoff_levels.sh`` now runs the tops one after the other (commit 9d51c83). The own
checks and flat timing of the frozen build were run again after it, since the first pass of
``make signoff`` read the killed run's empty folder.

=================  =============  =======================================================
Level              Verdict        Passed
=================  =============  =======================================================
dpa_panel          SIGNOFF PASS   29 checks (lock compared, record within its bounds)
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 255 listed removals
dpa_top            SIGNOFF PASS   30 checks, in the second run (the first was killed)
dpa_top_eco        SIGNOFF PASS   31 checks, frozen from the frozen top written as DEF
=================  =============  =======================================================

The figures equal those recorded at commit 40a51d1 (record passed on every level): partition
setup +20.9 ps, hold +7.5 ps; patched partition +20.4 and +5.5 ps; top +15.2 and +9.1 ps;
reassembled top +15.2 and +10.4 ps. The whole ``make signoff`` took 85 minutes, the frozen top's
second run 54.

Own checks in the same clone: the first pass of ``make signoff`` ran check-panel, the eight own
checks and flat timing on both builds, every one after its bad input failed, and all passed. The
frozen build's were run again once the frozen top's second run had ended
(``make -k check-panel own-checks check-flat``), with the same result.

Not run in this clone: ``make handoff`` (run in the working checkout on the same layouts, 12.5
minutes, all four levels, its M7 check passing after both bad inputs failed) and the landing test
(run in a clean clone of e1f775b, 11 of 11 steps).

