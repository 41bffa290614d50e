Surviving mutants of release 1.2
================================

The sign-off's mutant check of release 1.2 left two survivors in the partition, one in the
control draw of both partitions and one in the general draw of the patched partition. The
first is proved unobservable, and the second turned out to be observable and is now caught by
a bench section.

=========  =========================================================  ==============================
Mutant     Change (as the sign-off's ``mutants.csv`` gives it)         Result
=========  =========================================================  ==============================
92         ``ingress.sv:428: u_ingress.prb_valid stuck at 1``         proved unobservable
(control)                                                             (``make equiv-mutants``)
18 (all,   ``accum.sv:85``: ``core_rst_n`` stuck at 0 in the load of  caught by ``eco_skip``,
patched)   ``active_threshold`` (stream 5)                             section ``stream_thresholds``
=========  =========================================================  ==============================

Mutant 92: prb_valid stuck at 1
-------------------------------

The only reader of the queue's ``prb_valid`` is the start condition in ``dpa_panel.sv``,
``start_valid = queue_valid && ref_valid && egress_room``. The mutant changes nothing as long
as ``ref_valid`` implies a non-empty queue in every state reached after reset. That follows from
these invariants of the released cluster, which the miter asserts and k-induction proves:

* ``queue_count - queue_unfetched == held + outstanding`` (in four bits)
* ``queue_unfetched <= queue_count <= 4``
* ``held + outstanding <= 2``
* ``beat_read_ptr <= 23`` and ``beat_write_ptr <= 23``

A fetch moves an entry from unfetched to outstanding, a taken response moves it from
outstanding to held, and a start pops the queue and the reference buffer together. A pop needs
``held`` nonzero, so it never takes the queue below its fetched entries.

The miter (``tests/equiv/mutants/start.sv``) holds two copies of the start cluster: ``ingress``,
``refbuf`` and the two start assigns of ``dpa_panel.sv``, one of them with
``tests/cases/mutant_ingress_prb_valid_high.patch``. ``decomp_ready``, ``egress_room`` and the
reference response pins are free inputs shared by both. At every step it asserts that every
signal crossing the cut is equal (``ready``, ``prb``, ``hdr_error``, ``aligned``, the request
pins, ``ref_mant``, ``ref_hit``, ``start_valid``, ``prb_start``) and every register pair. It uses
the two-step clock of the gating proofs, a reset at the first edge, ``scan_en`` low and paired
registers equal at power-up. The cluster holds no SRAM.

The cut is sound for the whole partition. The rest of it is the same RTL on both sides and sees
only these signals, and ``decomp_ready`` and ``egress_room`` are register outputs, so no
combinational path runs through the cut. Equal state outside the cluster and equal signals at
the cut give equal state at the next edge, so the partition's ports are equal in every cycle.
``ingress.sv``, ``refbuf.sv`` and the start assigns are the same in the patched sources, and
``make equiv-mutants`` checks that first, so one proof covers both partitions.

``make equiv-mutants`` in the working tree of 7db415c, one thread::

  PASS  start cluster identical in the frozen and the patched partitions
  FAIL  start mutant_ingress_prb_valid_low (exit 2) in 26 s: DONE (FAIL, rc=2)
    start.sv:269.7-269.55 step 1
    start.sv:270.7-270.51 step 1
  PASS  start mutant_ingress_prb_valid_high in 375 s: DONE (PASS, rc=0)

The nearby mutant ``prb_valid`` stuck at 0 (``tests/cases/mutant_ingress_prb_valid_low.patch``)
is observable and fails at step 1 on ``start_valid`` and ``prb_start``, with a trace. Its trace
starts from a power-up state with four PRBs queued and two responses held, before the reset
edge. A bad input that differs only after the reset was not run.

The miter assumes at power-up that ``ref_valid`` implies ``prb_valid``. Before any reset the
mutant does differ: from a power-up state with a held response and an empty queue and
``core_rst_n`` high, it starts a PRB where the released design does not. The sign-off's
analysis starts from zeros, which meets the assumption, and the interface defines the control
outputs only once ``rst_n`` has been asserted. What the rest of the partition keeps through the
reset edge after such a start was not examined.

The equivalence checker was tried first (``tools/equiv_mutants.sh``, mode ``reset``, one
thread, 900 s). Both passes ended undecided (614 s and 671 s), including the mutated RTL against
its own netlist, so the proof runs in SymbiYosys with Yices (tools/README.rst).

Mutant 18: the threshold copy of stream 5
-----------------------------------------

As Yosys reads ``accum.sv``, the mutant is not a lost reset. The process gives the copy's load
enable as ``rst_n & (a_valid && a_slot_open && a_stream == s)``, with the source line of the
reset, and the mutant ties that ``rst_n`` term to 0 for stream 5 alone. The lines of the
sign-off's mutated netlist show it::

  assign _01674_ = _09760_ & ~(_01820_[18]);      // _09760_ is core_rst_n
  assign _11096_ = _01674_ & _04461_;
  if (_11096_) \u_accum.active_threshold [3'h5] <= _10298_;

So ``active_threshold[5]`` keeps its reset value 15, and a PRB of stream 5 after its slot's first
is never skipped. The earlier reading, that every stream's first PRB after a reset carries
``slot_open`` and loads the copy, was right but did not apply. No PRB of release 1.2's
``eco_skip`` shows the difference, which was not traced further.

``tests/cases/mutant_accum_threshold_load.patch`` writes the same change into the patched RTL.
The new section ``stream_thresholds`` at the end of ``eco_skip`` sets ``THRESHOLD`` to 6 on every
partition and opens slot 70 on all eight streams, with PRB 0 at exponent 6 (not above) and a
later PRB at 7, then writes 9 in mid-slot, which the slot must ignore. It reads both halves of
groups 0 and 1 of every stream against the model. On the patched RTL and on the bad input::

  SECTION stream_thresholds PASS reads=128 samples=6912 errors=0
  SECTION stream_thresholds FAIL reads=128 samples=6912 errors=8

The eight errors are both halves of stream 5's group 1 on each partition. The sign-off's mutant
check of the patched partition (``--only mutants -j 4``, in the working tree of eb028c5 before
commit) then caught 30 of 30 mutants of the general draw, mutant 18 among them, and 19 of 20 of
the control draw, the survivor being mutant 92 above. The section adds 6,298 cycles to
``eco_skip`` (135,269 to 141,567).
