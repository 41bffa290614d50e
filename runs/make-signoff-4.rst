Make signoff from a clean checkout, release 1.1 candidate
=========================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` ran in a fresh clone of commit 4918c39 beside the
locked limits (lock passed), with ``build`` a link to an empty folder, from 22:43 to 00:41. It
rebuilt all four levels in 12 minutes, with DEFs byte-equal to the trial build of
runs/recovery-1.rst, and every level ran with ``--release`` (tb/pending is empty):

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   30 checks
dpa_top_eco        SIGNOFF PASS   31 checks, 0 cells changed
=================  =============  ==========================================

The own checks and flat timing of both builds passed (60 PASS lines, each bad input failing as
it must). The target then exited 2: the product proof's bad input could not be built on the new
netlist, so its step failed before any proof ran:

::

  CHECK FAIL --break u_correlator.product_ii[10]: no complement of FAx1_ASAP7_75t_L with the same pins
  FAIL  equiv-products cones, bad input u_correlator.product_ii[10] (5 s): the bad input failed,
        but not with "difference at product_ii[10]"

The product proofs of the two netlists did not run. The bad input names a gate that synthesis
now maps to a full adder, whose complement the check cannot write, so the break point has to
move to another product bit. Until then release 1.1 is not stated, and ``make handoff`` and the
landing test of a release head were not run.

==================  ====================  ==============  ===============  ============
Level               Setup SS / hold (ps)  Power (mW)      Outside macros   Cell area
==================  ====================  ==============  ===============  ============
dpa_panel           +26.2 / +3.4          32.68           8.27             6,360.7
dpa_panel_eco       +14.7 / +3.6          33.13           8.72             6,508.8
dpa_top             +32.6 / +5.3          192.04          13.94            7,027.7
dpa_top_eco         +32.6 / +5.3          193.86          13.94            7,027.7
==================  ====================  ==============  ===============  ============

Mutants: partition 30/30 and 19/20, patched partition 29/30 and 19/20, both tops 30/30 and
20/20. Coverage: partition 100% lines and 99.5% branches, top 97.4% and 96.1%.
