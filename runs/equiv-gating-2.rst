Gating proofs of ingress and the reference store
================================================

Release 1.1 put clock gates in front of the storage registers of several units. In ``ingress``
they clock the 24 beat FIFO entries, the parser stage, the section header fields, the six PRB
words and the four queue entries. In ``ref_store`` they clock each bank's read found bit and
read tag. Both units are proved sequentially equivalent to their RTL of release 1.0.1 (commit
7ca03f0) by ``tests/equiv/gating.sh``, which runs SymbiYosys with Yices on the miters in
``tests/equiv/gating``. The proof is a k-induction of depth 6 steps (three cycles of the
two-step clock), from a reset at the first edge, with ``scan_en`` held low and the registers of
both versions equal at power-up. The equivalence checker of ``tools/equiv_gating.sh`` leaves
these two units undecided and does not run them by default, so it was not run here.

Release 1.1 left no run record of these proofs, and neither proof had been seen to fail on a
bad input. Two corners were open as well: the store was proved with a stub in place of its
SRAMs, and the ingress parser stage was compared only while it held a beat. This run adds the
bad inputs, replaces the stub with a model of the SRAM, and makes the stage compare complete.

The SRAM stub
-------------

The stub argument is sound as stated. The store never reads its SRAMs' read data, which goes
straight to ``read_data``, and the kit macro's model is a function of its pins and its contents
alone, so equal pins at every edge and equal contents at power-up give equal read data. The
miter did not compare the pins, though. It compared the nets ``write``, ``turn``, ``addr`` and
``wdata`` of each bank, while ``ce`` is formed in the instance's port list and the clock was
not compared at all, and the stub tied ``read_data`` to zero on both sides. A gated RTL whose
SRAM enable lost its write term passed the old miter in 4 s
(``tests/cases/gating_store_sram_enable.patch``).

The stub is now a model of the macro at one watched word (``tests/equiv/gating/sram_model.sv``).
Its address is a free constant, the miter gives both sides of a bank the same address and the
same word there at power-up, and the model writes and reads that word as the kit's model does:
the read data is registered and a write returns the old word. Reads of other words, and the
cycle after an edge without ``ce``, give any value. The miter compares each SRAM's ``ce``,
``we``, ``addr`` and ``wdata`` pins at every step, the watched word at every step, and
``read_data`` after every access to the watched word. Because the address is free, a pass holds
for every word. The store's proof took 4 s with the stub and takes 36 to 50 s with the model.

Two other forms were not tried. A full memory holds 65,536 bits for each of the eight SRAMs,
against 265 for the watched address, word and read flag, and the induction would need every
word pair in its invariant.
A memory of reduced depth or width would change the store's 8-bit addresses and 256-bit words,
so it would prove another unit.

The ingress stage
-----------------

The miter compares all nine outputs of ``ingress`` at every step, unconditionally, and so it
did in release 1.1. The stage compare was an induction strengthening only, and the parser reads
the stage only with ``stage_valid`` high. It is now complete. The stage pair must be equal at
every step, unless the stage was loaded at the first edge from a power-up read pointer past
entry 23. That read gives x in both versions, so the pair may differ until the next load, and
the miter proves that ``stage_valid`` stays low meanwhile. An unconditional compare fails at
step 2 on exactly that case (power-up ``beat_read_ptr`` 31, ``beat_count`` 16).

For both units the proof now says this. From equal power-up values of the paired registers, a
reset at the first edge, ``scan_en`` low and any inputs that change while the clock is low,
every output is equal at every step. Every register pair is equal as well (the stage as above),
and so is every word that each store SRAM holds.

Bad inputs
----------

=============  ==============================================  ==============================  ======
Unit           Bad input (``tests/cases``)                     Result                          Time
=============  ==============================================  ==============================  ======
ingress        none                                            PASS                            10 min
ingress        ``gating_ingress_word_load.patch``              FAIL at step 2, register pairs  78 s
ref_store      none                                            PASS                            36 s
ref_store      ``gating_store_reset_tail.patch``               FAIL at step 4, read tags       21 s
ref_store      ``gating_store_sram_enable.patch``              FAIL at step 1, SRAM pins       2 s
ref_store      ``gating_store_sram_enable.patch``, old miter   PASS (the hole above)           4 s
=============  ==============================================  ==============================  ======

The ingress bad input drops word 1 from the gate enables of the first beat of a phase 1 PRB
(``{phase, beat_index}`` = 3'b100), so word 1 would keep the previous PRB's bytes 4 to 7. The
proof found it at the first edge, from a power-up parser in the payload at beat 0 of phase 1,
where the ungated word 1 loads and the gated one does not. The store's first bad input drops
``reset_tail`` from the read gates, the store's part of review case G1 (Design review,
section Clock gating). After a reset of one cycle the tag loaded at the reset edge
stays where the ungated store loads zero. The second changes the SRAM enable to
``turn != 4'b0``, which drops the scrub and capture writes. To see that the new compares catch
it on their own, the pin compare was removed from a copy of the miter by hand, and the watched
word compare failed at step 2. With that compare removed as well, the read data compare failed
at step 3.

::

  tests/equiv/gating.sh build/gating/final_head ingress ref_store
  tests/equiv/gating.sh --bad tests/cases/gating_ingress_word_load.patch build/gating/bad_ingress ingress
  tests/equiv/gating.sh --bad tests/cases/gating_store_reset_tail.patch build/gating/bad_reset_tail ref_store
  tests/equiv/gating.sh --bad tests/cases/gating_store_sram_enable.patch build/gating/bad_sram_enable ref_store

::

  PASS  ingress: DONE (PASS, rc=0)
  PASS  ref_store: DONE (PASS, rc=0)
  FAIL  ingress (exit 2): SBY  8:02:08 [ingress] DONE (FAIL, rc=2)
  SBY  8:02:08 [ingress] summary:   failed assertion gating_ingress._witness_.check_1499 at
    .../tests/equiv/gating/ingress.sv:163.7-163.91 step 2
  FAIL  ref_store (exit 2): SBY  8:02:29 [ref_store] DONE (FAIL, rc=2)
  SBY  8:02:29 [ref_store] summary:   failed assertion gating_ref_store._witness_.check_1850 at
    .../tests/equiv/gating/ref_store.sv:126.7-126.51 step 4
  FAIL  ref_store (exit 2): SBY  8:02:31 [ref_store] DONE (FAIL, rc=2)
  SBY  8:02:31 [ref_store] summary:   failed assertion gating_ref_store._witness_.check_1859 at
    .../tests/equiv/gating/ref_store.sv:129.7-129.28 step 1

Line 163 of the ingress miter compares the register pairs, line 126 of the store's miter
``read_found`` and line 129 the SRAM pins. The passing run took 10 min 8 s for ingress (the
induction passed after 1 min 3 s, and the base case took the rest) and 36 s for the store, on a
machine with a load of about 12. The same ingress proof with the old stage compare had taken
7 min 20 s at a lower load. Each proof runs a base case and an induction step side by side on
two cores.

What was not checked
--------------------

The base case of depth 6 reaches the reset edge and two edges after it. A fault shows there
only if a power-up state or the first two cycles expose it, as in the three bad inputs above.
Any other fault ends with a failed induction step, which the script reports as a FAIL with
``DONE (UNKNOWN, rc=4)`` and no trace. A store whose read gates lose the ``read_select`` term
ended that way (27 s), because the store scrubs for 207 cycles after reset and the base case
never sees a read. That trial was run from a patch outside the repository and is not kept as
a bad input, because it ends without a trace. Faults of the read path after the scrub, and of
the parser once beats flow, are thus caught only as undecided proofs.

The SRAM's clock pin is not compared as a signal. The model runs on it, so a different clock
would change the watched word, but no bad input tried that. The cycle after an edge without
``ce`` is not compared, because the kit's model gives x there on both sides and the crossbar
reads a bank's data only with its read select. ``scan_en`` high is left to the scan shift
checks, and the clock gates are proved as their simulation model (``rtl/models``) writes them.
The proofs of ``ref_xbar``, ``refbuf``, ``ref_capture`` and ``coef_bus`` were not run again.
