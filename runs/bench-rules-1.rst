Bench sections for three ordering rules
=======================================

Three cases of the interface document, section Where requests meet, had no bench run: an
``ACC`` window read of an open bank while the partition writes it, an AXI write and read of
one address in progress together, and ``REF_SEL`` written again before a change has
completed. Each now has a section at the end of an existing run, because the patched
partition's configuration already has the twelve runs that the sign-off allows. Every
section prints its own ``SECTION NAME PASS`` or ``FAIL`` line with the collisions it made,
fails when it made none, and makes the run end in BENCH FAIL on a failure. The RTL did not
change.

======================  ========================  ==========================================
Section                 Run                       Collision, as seen at the ports
======================  ========================  ==========================================
``acc_open_bank``       ``full_scale``            a half read that equals an intermediate
                                                  partial sum of the group, neither the first
                                                  nor the last
``axi_same_address``    ``reset_round_trip``      the read's and the write's transactions
                        (``eco_round_trip``)      overlap at the ports, the read address one
                                                  AXI cycle before, with or after the write's
``ref_sel_rewrite``     ``ref_order``             a ``REF_SEL`` write made while ``STATUS``,
                                                  read just before it, shows the previous
                                                  change not completed
======================  ========================  ==========================================

``acc_open_bank`` reads both halves of group 40 of stream 3 on partition 1 back to back while
twelve PRBs update it, about 70 cycles apart. Every half must equal the same half of one of the
model's 13 partial sums (the unwritten word first), and after the next slot closes the bank both
halves must equal the final sum. ``axi_same_address`` writes each word with every bit inverted
while a read of it is in progress, on ``COEF[5]`` of partition 2, ``REF_SEL``, ``TRK_GAIN`` and
the read-only ``PRBS[3]`` of partition 1, and in the late change also on ``THRESHOLD`` of
partition 1. The read must return exactly the old or the new word. ``ref_sel_rewrite`` runs
three cases on three level panels: a third selection written after the switch, the old
selection written back before the switch, and the active selection written after it. The
generator lists every sequence of slot outcomes that the rules allow (each slot captured whole
from one candidate stream, or not captured), and the bench drops each sequence that a read
contradicts. Each case must end with ``STATUS`` [8:4] showing the last written selection,
capture active and ``REF_SEL`` reading it back.

Lines on the RTL
----------------

From the sign-off command's bench (``--only lock,design,bench,coverage``, Verilator) in the
working tree of cd0afb4::

  dpa_panel      SECTION acc_open_bank PASS collisions=51 reads=75 elements=13
                 SECTION ref_sel_rewrite PASS collisions=3
                 SECTION axi_same_address PASS collisions=12 old=8 new=4
  dpa_panel_eco  SECTION acc_open_bank PASS collisions=51 reads=75 elements=13
                 SECTION ref_sel_rewrite PASS collisions=3
                 SECTION axi_same_address PASS collisions=15 old=9 new=6

The RTL took the immediate switch to the third selection in case 1 of ``ref_sel_rewrite`` and
"nothing changes" in cases 2 and 3. The bench runs of the frozen partition took 33.7 s together
and those of the patched one 46.2 s, four at a time on a loaded machine. The sections add 13,576
cycles, about 1 s.

Bad inputs
----------

Each bad input is a patch to a copy of the RTL, listed in ``tests/cases/bench_bad_inputs.txt``.
``make check-bench-rules`` applies each one, runs its run in the simulator in four states and
requires BENCH FAIL with the section's FAIL line, then runs the same runs on the sources and
requires BENCH PASS. It took 11 s::

  bench_acc_open_bank.patch                 (half 1 read from the other bank)
    SECTION acc_open_bank FAIL collisions=26 outside=37 closed=1 reads=75
  bench_ref_sel_rewrite.patch               (a second write while a change is pending is lost)
    SECTION ref_sel_rewrite FAIL collisions=4 errors=37
  bench_axi_same_address.patch              (upper half of the read from the write in progress)
    SECTION axi_same_address FAIL collisions=12 old=2 new=3
  bench_axi_same_address_threshold.patch    (late change: THRESHOLD bits [3:2] land 12 cycles late)
    SECTION axi_same_address FAIL collisions=15 old=9 new=4

The late change's ``eco_skip`` got a fourth section, ``stream_thresholds``, for a surviving
mutant (runs/mutant-proofs-1.rst), and the table a fifth line, the mutant in RTL form
(``mutant_accum_threshold_load.patch``, ``SECTION stream_thresholds FAIL ... errors=8``). With it
``make check-bench-rules`` gave 10 PASS lines at eb028c5.

The first patch also fails the run's older sum checks, the other three only the new section. A
table line that can't be parsed, a missing patch, a patch that does not apply and a bad input
on a run it does not affect were each seen to fail the target.

What the sections leave out
---------------------------

* The ``REF_SEL`` rewrites are made between steps with the sources idle, never while beats
  pass, so that the allowed outcomes can be listed. ``MISSES`` and ``PRBS`` are not read in
  that section, and fetches are judged through the group sums.
* The allowed sequences of ``ref_sel_rewrite`` are the bench's reading of "the order of the
  intermediate steps is free". In case 1 a capture that waits past the intermediate stream's
  first slot boundary is refused, and in case 3 only "nothing changes" is accepted.
* ``axi_same_address`` runs after the traffic with the tracker off, so no tracker access on the
  coefficient bus falls between the write and the read.
* Each section was seen to fail on one bad input. None of them mixes two partial sums within
  one half of an ``ACC`` read.
* The bad inputs ran in the four-state simulator only, the sources in both simulators.
