Gating proofs past the scrub and the first sections
===================================================

The gating proofs of ``ingress`` and ``ref_store`` compare each unit with its RTL of release
1.0.1 (commit 7ca03f0) by a k-induction of depth 6 steps over the two-step clock. Its base case
reaches the reset edge and two edges after it. The store scrubs its tags for 207 cycles after
reset, and the parser first drops beats up to a ``last``, so a fault of the store's read path or
of the parser's payload shows only well past that base case. Such a fault ended as a failed
induction step (``DONE (UNKNOWN, rc=4)``), which the script reports as a failure but without a
trace.

The bounded run
---------------

``tests/equiv/gating.sh`` now runs a second task beside the induction, a bounded model check of
the same miter with ``abc bmc3``. Both tasks come from one SymbiYosys file (tasks ``prove`` and
``deep``) and run side by side, and a trace from either stops the other. A unit passes only when
both pass. The induction is unchanged, so a pass still rests on it, and the bounded run only
turns late faults into traces.

=========  ======  =================  ============================================================
Unit       Steps   Engine             Reason for the depth
=========  ======  =================  ============================================================
ingress    32      ``bmc3``           the second section's first PRB is emitted at edge 14 (step 28)
ref_store  460     ``scorr; bmc3``    the scrub ends at edge 208, the first read tag can differ
                                      at step 420
=========  ======  =================  ============================================================

Rising edges fall on the even steps, the reset edge on step 2. For the parser we counted the
shortest flow after reset: a discarded beat with ``last``, a header accepted at edge 5, four
beats of a phase 0 PRB emitted at edge 9, then the second header at edge 10 and its first PRB at
edge 14.

The bounded run starts every register at zero (``setundef -zero -init`` after ``flatten`` and
``memory_map``), and reads of x resolve to zero. This is one case of the proof's statement
(equal power-up values of paired registers, reset at the first edge, ``scan_en`` low), so every
trace it finds is a real counterexample from reset, and sby replays each trace on the model
before it reports it. Two reasons made the fixed start necessary:

* With free power-up values the two copies of a unit cannot share logic, and ``bmc3`` needed
  about 8 s a frame for the store at frame 26, with ``smtbmc yices`` about 5 s a frame at step
  10 and ``abc pdr`` reached frame 51 in 430 s. None of these reaches step 420 in time.
* The conversion of an ABC trace (``yosys-witness aiw2yw``) stops with an assertion on inputs
  missing from the witness map, which were the free power-up values. With all registers set,
  every input of the AIGER model is mapped and the traces convert.

From zero, ``scorr`` proves most register pairs of the store equal and merges them (7438
registers down to 1142), and ``bmc3`` then runs 460 steps in about 2 min. On ``ingress``
``scorr`` removes every register of the passing design, and ``bmc3`` refuses a combinational
network, so ingress runs ``bmc3`` alone. The store's watched SRAM address starts at zero as
well. With a free address ``scorr`` merged far less and the passing run timed out after 3600 s,
so the bounded run watches word 0 only, and the induction still watches a free word.

Bad inputs
----------

Two new bad inputs break the units only past the old base case. Because the power-up state is
free, a fault that depends on register values alone shows at the reset edge, as the existing
``gating_ingress_word_load.patch`` does at step 2. The ingress bad input therefore keeps the
dropped gate term to ``rst_n`` high.

* ``gating_ingress_phase_one.patch``: outside reset, the first beat of a phase 1 PRB
  (``{phase, beat_index}`` = 3'b100) no longer opens the gate of word 1. After reset the first
  phase 1 PRB is the second PRB of a section.
* ``gating_store_read_select.patch``: the read tag gates lose the ``read_select`` term, so a tag
  stays loaded in the cycle after a read where the ungated store loads zero. This is the fault
  of the earlier record that ended undecided in 27 s, now kept as a bad input.

The runs below are of the script as it stands after the release commit fca083b, one unit at a
time on three cores beside the release run (``tests/equiv/gating.sh OUT UNIT`` and ``--bad
tests/cases/PATCH.patch``).

=========  =================================  =================================  ======
Unit       Bad input (``tests/cases``)        Result                             Time
=========  =================================  =================================  ======
ingress    none                               PASS, prove and deep               778 s
ref_store  none                               PASS, prove and deep               155 s
ref_xbar   none                               PASS, prove and deep (8 steps)     109 s
ingress    ``gating_ingress_phase_one``       FAIL at step 20 (deep), trace      89 s
ref_store  ``gating_store_read_select``       FAIL at step 420 (deep), trace     142 s
ingress    ``gating_ingress_word_load``       FAIL at step 20 (deep), trace      80 s
ref_store  ``gating_store_reset_tail``        FAIL at step 4 (prove), trace      25 s
ref_store  ``gating_store_sram_enable``       FAIL at step 1 (prove), trace      2 s
=========  =================================  =================================  ======

With ``gating_store_read_select`` the induction ended ``UNKNOWN`` after about 30 s, as before,
and the bounded run gave the trace. With ``gating_ingress_word_load`` the bounded run gave its
trace before the induction's base case reached step 2, where it failed in the earlier record,
and stopped it. Some of the lines::

  PASS  ingress prove: DONE (PASS, rc=0)
  PASS  ingress deep: DONE (PASS, rc=0)
  STOP  ingress prove: stopped after the trace of the other run
  FAIL  ingress deep (exit 2): SBY 22:49:25 [ingress_deep] DONE (FAIL, rc=2)
    failed assertion gating_ingress._witness_.check_1500 at tests/equiv/gating/ingress.sv:163.7-163.91 step 20
  FAIL  ref_store prove (exit 4): SBY 22:49:58 [ref_store_prove] DONE (UNKNOWN, rc=4)
  FAIL  ref_store deep (exit 2): SBY 22:51:47 [ref_store_deep] DONE (FAIL, rc=2)
    failed assertion gating_ref_store._witness_.check_1846 at tests/equiv/gating/ref_store.sv:126.7-126.51 step 420

Line 163 of the ingress miter compares the register pairs (word 1 here), line 126 of the store's
miter ``read_found``.

Two changes after the release commit
------------------------------------

The release commit fca083b gave the crossbar ``ref_xbar`` the default bounded run of 32 steps.
A run of all three units then reached step 21 of the crossbar after 27 min, with each frame
taking minutes, and would have failed at the 3600 s limit. The crossbar has neither a scrub nor
a parser, so its bounded run now takes 8 steps, two past the induction's base case. In a second
run the crossbar's induction crashed in SymbiYosys with ``sqlite3.OperationalError: no such
table: task_property_status``, because both tasks of one file share a status database that
neither had set up. Each task now runs from a folder of its own. Both changes are in commit
995b64c, after the release commit, and ``make signoff`` does not run this script.

What was not checked
--------------------

The bounded run starts from one power-up state and watches SRAM word 0 only. A fault that needs
another power-up state or another word and shows only after step 6 still ends undecided. It
covers 32 steps of ingress (16 cycles), so a parser fault that first shows later, for example on
a full queue or on a section of many PRBs, ends undecided as well. The passing ingress bounded
run grew to about 70 s a frame near frame 30, so a deeper run would not fit the time budget.
A first run with the store's watched address free in the bounded run timed out after 3600 s,
which is why the address starts at zero there.
