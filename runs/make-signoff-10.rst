Make signoff from a clean checkout, release 1.3.1
=================================================

Release 1.3.1 changes three documents only (specification, interface, design review): the
CORDIC example gives the outputs of 13 stages, and the interface names the writes that may get
OKAY while a core reset starts. No RTL, bench, constraint or layout input changed.

Run
---

One run of ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone of commit 96e00ea,
beside a copy of the locked limits (lock passed) and with ``build`` a link to an empty folder,
from 15:07 to 17:12 (7,482 s); make exited 0.

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   30 checks
dpa_top_eco        SIGNOFF PASS   31 checks, 1 cell added
=================  =============  ==========================================

Each level ran with ``--release``, since tb/pending is empty.

Against the release 1.3 run
---------------------------

All four final DEFs, and the DEFs that the sign-off read, are byte-equal to those of the release
1.3 run of c20708f (runs/make-signoff-9.rst). The four GDS files have the same sizes, and a
one-off parse of their records, run here and not committed, found them equal once the dates of
the library and of each structure are left out; it reported the frozen and the patched
partitions' files as different. The four sign-off reports differ from release 1.3's only in check times, the
GDS hashes, the bench's simulation time and its notes on it: the patched partition's bench runs
took 35 s (40 s in release 1.3) and the patched top's 50 s (36 s), over the sign-off's advice of
40 s. Every other figure is release 1.3's: setup +24.8 / +13.3 / +17.3 / +17.3 ps and hold
+4.1 / +4.2 / +6.0 / +6.0 ps on the four levels, power outside the macros 8.33 / 8.77 / 13.25 /
13.25 mW, mutants 30 of 30 on all four levels (control draws 19, 19, 20 and 20 of 20), coverage
100%, 99.5% / 100%, 99.5% / 97.4%, 96.6% / 97.5%, 96.7%.

The own checks of both builds, flat timing of both builds, the hold cells' check, the product
proofs, the mutant proof and the phase report gave the same 91 PASS lines as release 1.3, and no
FAIL but those of bad inputs that must fail. The AXI reset sections, the fetch check, the port
budgets and the phase report printed the lines of release 1.3::

  SECTION axi_reset_edge PASS trials=87 accepted=78 finished=12 answered=23 unowed=0
  SECTION axi_reset_outputs PASS trials=6 held=6 samples=39
        FIGURE fetch_words 96 compared, 0 different, ref_rsp_data[255:216] not 0 in 0 of 5612 partition cycles
        FIGURE port_budget_data_input_ps 449.6
        FIGURE port_budget_scan_input_ps 659.1
        FIGURE port_budget_data_output_ps 311.3
        FIGURE port_budget_scan_output_ps 524.3
  slow offset of s_axi_aclk against clk allowed from -121.8 to 21.0 ps
  fast offset of s_axi_aclk against clk allowed from -16.9 to 34.0 ps
  PASS  start mutant_ingress_prb_valid_high in 322 s: DONE (PASS, rc=0)

Hand-off and landing test
-------------------------

``make handoff`` was not run again, since the layouts are byte-equal to those on which it passed
for release 1.3. The landing test (``bash .ci/run`` with CI=true, no standard input and an
environment of PATH alone) ran in a clean clone of 96e00ea beside the release run and passed its
12 steps in 667 s::

  PASS  function_panel (432 s)
  PASS  function_panel_eco (551 s)
  PASS  mutants_top (667 s)
  12 passed, 0 failed

Not run or not checked
----------------------

The documents' statements were compared with the design by reading the RTL of the AXI slave and
by the reference model (the CORDIC example at 13 and 16 stages, with and without saturation); no
bench run was added for them. drc ran on the sign-off's sample of windows, as in release 1.3. The
gating proofs and ``make equiv-top-rtl`` were not run; they run at commit 995b64c.
