Make signoff from a clean checkout, release 1.1
===============================================

Two runs of ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in fresh clones of commit bc39d5a,
each beside a copy of the locked limits (lock passed) and with ``build`` a link to an empty
folder. Commit bc39d5a differs from 4918c39 (runs/make-signoff-4.rst) only in the bad input of
the product proof, which now complements the XOR2 that drives ``product_ii[12]``.

First run: a stalled step
-------------------------

The first run, from 02:24 to 04:34, rebuilt all four levels with DEFs byte-equal to those of
4918c39. ``dpa_panel``, ``dpa_panel_eco`` and ``dpa_top`` gave SIGNOFF PASS with ``--release``,
every own check and flat timing passed with the same figures as before, and the product proofs
now ran: both bad inputs failed as they must, and both final netlists were proved (84 of 84
product register bits, and equal to the RTL at 790 compare points). ``dpa_top_eco`` failed on
its mutants check, because the RTL read that opens it did not end:

::

  ERROR mutants      0 of 1 items passed, 2792 s
          error run: yosys had not finished after 45 minutes (patience = 3 triples every time-out)

Its log stopped in the second ``opt_clean`` pass, 90 seconds in. The same script, run again
alone on the same files after the run, ended in 53 s, and in the run of 4918c39 it had ended in
2 min 12 s and the mutants check had passed (30/30, 20/20). Every other figure of that level,
and each figure of the other three, equals the run of 4918c39 but for the simulation times. The
stall was not reproduced and its cause is not known; nothing in the project changed for it, and
the run was repeated in a second clean clone.

Second run
----------

The second run, from 04:36 to 06:53 (137 min), rebuilt all four levels with the same DEFs
again, and every level ended SIGNOFF PASS with ``--release`` (tb/pending is empty). The
partitions' runs ended at 05:05, the frozen top's at 05:53 and the patched top's at 06:43, and
``make signoff`` exited 0:

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   30 checks
dpa_top_eco        SIGNOFF PASS   31 checks, 0 cells changed
=================  =============  ==========================================

Each sign-off figure equals that of the run of 4918c39, but for the simulation times, so
runs/signoff.csv stands as recorded. The own checks and flat timing of both builds gave 66 PASS
lines, the same as the first run, each bad input failing as it must. The product proofs:

::

  PASS  equiv-products cones, bad input u_correlator.product_ii[12]: failed as it must, with "difference at product_ii[12]"
  PASS  equiv-products whole, bad input u_correlator.product_ii[12]: failed as it must, with "CHECK FAIL NOT-EQUIVALENT (exit 1)"
  PASS  equiv-products cones, dpa_panel
        FIGURE 84 of 84 product register bits proved (1013 cells of dpa_panel.v)
  PASS  equiv-products whole, dpa_panel
        FIGURE dpa_panel.v equal to the RTL at 790 compare points
  PASS  equiv-products cones, dpa_panel_eco
  PASS  equiv-products whole, dpa_panel_eco

==================  ====================  ==============  ===============  ============  ============
Level               Setup SS / hold (ps)  Power (mW)      Outside macros   Cell area     Hold buffers
==================  ====================  ==============  ===============  ============  ============
dpa_panel           +26.2 / +3.4          32.68           8.27             6,360.7       532
dpa_panel_eco       +14.7 / +3.6          33.13           8.72             6,508.8       542
dpa_top             +32.6 / +5.3          192.04          13.94            7,027.7       1,162
dpa_top_eco         +32.6 / +5.3          193.86          13.94            7,027.7       1,162
==================  ====================  ==============  ===============  ============  ============

Flat timing of the frozen build: register paths setup +26.1 ps and hold +3.2 ps, port paths
hold +5.3 ps at SS and +6.2 ps at FF. Port budgets: data inputs 352.0 of 497.2 ps, outputs
319.8; scan inputs 629.8 of 659.9 ps, outputs 617.4 of 632.8. Partition utilization 51.4%
(52.3% patched), M7 reserved 33.46%, SLVT share 3.53% of the placed partition, 3.93% of the
patched one and 1.10% of the top, reference fetch 7 cycles (11 contended). Mutants: partition
30/30 and 19/20, patched partition 29/30 and 19/20, both tops 30/30 and 20/20. Coverage:
partition 100% lines and 99.5% branches, top 97.4% and 96.1%.

Hand-off and landing test
-------------------------

``make handoff FLOW_THREADS=4`` ran in the second run's clone after the target, in 12 min 38 s,
and wrote the hand-off set of all four levels into ``build/handoff``. For each top its M7 check
first failed on both bad inputs (``the DEF has no M7 blockage``, and an abstract with one M7
shape within 0.032 um of a reserved stripe), then passed on the set:

::

  hand-off DEF: 154 M7 blockages
  DEF: 154 M7 blockages, 154 over the full height; 2464 of 7363 tracks reserved (33.46%)
  PASS hand-off M7 reservation

The landing test (``bash .ci/run``, with CI=true, no standard input and an environment of PATH
alone, so with no HOME) ran in a clean clone of commit efba22e, which states the release, beside
a copy of the locked limits, with the machine otherwise idle. It passed its 12 steps in
11 min 24 s, the top's mutants taking 683 s of it::

  PASS  function_panel_eco (643 s)
  PASS  mutants_top (683 s)
  12 passed, 0 failed
