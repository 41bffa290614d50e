Make signoff from a clean checkout, release 1.3.2
=================================================

Release 1.3.2 changes the bench and the sign-off configurations of the tops: the bench's AXI
master drives a new value of a 32-bit xorshift sequence onto a channel's address, data and
strobes each time it drops that channel's valid, and ``signoff/dpa_top.toml`` and
``signoff/dpa_top_eco.toml`` plant two faults of the AXI slave that the earlier master could not
show, its read address register or its write address and data registers loaded at every cycle
but that of the handshake. No RTL, constraint, layout script or tool script changed.

Run
---

One run of ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone of commit 3b4836d,
beside a copy of the locked limits (lock passed) and with ``build`` a link to an empty folder,
from 10:33 to 12:47; make exited 0.

=================  =============  ==========================================
Level              Verdict        Passed
=================  =============  ==========================================
dpa_panel          SIGNOFF PASS   29 checks, goals and record included
dpa_panel_eco      SIGNOFF PASS   30 checks, frozen with its 261 removals
dpa_top            SIGNOFF PASS   31 checks, faults included
dpa_top_eco        SIGNOFF PASS   32 checks, faults included, 1 cell added
=================  =============  ==========================================

Each level ran with ``--release``, since tb/pending is empty. The faults check of both tops
passed 2 of 2, each fault caught by the first run, ``workload``::

  mutant_axi_write_addr_load pass caught by bench:run/test=workload: BENCH FAIL, after:
    ERROR 451.991 ns cycle 500: bf0: PRB entry 2 sample 0: expected data ee70f12c tag 2800000,
    seen data 107f0fff tag 2800000
  mutant_axi_read_addr_load pass caught by bench:run/test=workload: BENCH FAIL, after:
    ERROR 8730.931 ns cycle 9648: bf1: PRB entry 453 sample 0: expected data 0f4f12d5 tag
    2a03020, seen data 077e1715 tag 2a03020

The sign-off notes that the project is over 3 GB, so the fault copies of the tops lack 232 and
231 built files of over 1 MB; the faults' bench runs read the sources, and the patched top's
copy of them is made again by its fault build.

Against the release 1.3 and 1.3.1 runs
--------------------------------------

The build folders of those runs were not kept, so the DEFs were not compared byte for byte. No
input of the layouts changed since release 1.3 (c20708f), and every figure of runs/signoff.csv
equals this run's to its written rounding but the power of the tops: the top's power outside
the macros is 13.2475 mW against 13.2457 mW, and its total power 191.614 and 193.363 mW against
191.612 and 193.361 mW, since the workload's AXI address and data inputs now toggle while idle.
Setup +24.8 / +13.3 / +17.3 / +17.3 ps and hold +4.1 / +4.2 / +6.0 / +6.0 ps on the four levels,
power outside the macros 8.33 / 8.77 / 13.25 / 13.25 mW as rounded in the README, mutants 30 of
30 on all four levels (control draws 19, 19, 20 and 20 of 20), coverage 100%, 99.5% / 100%,
99.5% / 97.4%, 96.6% / 97.5%, 96.7%. The bench runs took 29 s, 44 s, 31 s and 34 s in the
sign-off's timing of the four levels; the sign-off notes the patched partition's 44 s as over
its advice of 40 s. The sha256 of the final DEFs, for the next comparison::

  dpa_panel      8f240ff350bbd6b02ac08d25158df184e404a85e17d608bb0d2e07e74f0d6e68
  dpa_panel_eco  39e3e6eb2c99c516c9cd58805451cdadfe06483b368a2f69d52e1ce0bbd9399b
  dpa_top        e0db7d80694e4b66cfb2d4fcfad1564fad900e1803e0ec9de48cdc5b6d9754ca
  dpa_top_eco    fb7f336de16b10bcadf2d89c2772098714d2e4ab9b3b94f00e48e8500c9804b4

The own checks of both builds, flat timing of both builds, the hold cells' check, the product
proofs, the mutant proof and the phase report gave 91 PASS lines, as in release 1.3.1, and no
FAIL but those of bad inputs that must fail. The AXI sections, the fetch check, the port budgets
and the phase report printed the lines of release 1.3.1::

  SECTION axi_reset_edge PASS trials=87 accepted=78 finished=12 answered=23 unowed=0
  SECTION axi_reset_outputs PASS trials=6 held=6 samples=39
  SECTION axi_same_address PASS collisions=12 old=8 new=4
  SECTION axi_same_address PASS collisions=15 old=9 new=6
        FIGURE fetch_words 96 compared, 0 different, ref_rsp_data[255:216] not 0 in 0 of 5612 partition cycles
        FIGURE port_budget_data_input_ps 449.6
        FIGURE port_budget_scan_input_ps 659.1
        FIGURE port_budget_data_output_ps 311.3
        FIGURE port_budget_scan_output_ps 524.3
  slow offset of s_axi_aclk against clk allowed from -121.8 to 21.0 ps
  fast offset of s_axi_aclk against clk allowed from -16.9 to 34.0 ps
  PASS  start mutant_ingress_prb_valid_high in 304 s: DONE (PASS, rc=0)

Hand-off and landing test
-------------------------

``make handoff`` was not run again, since no input of the layouts changed since release 1.3, on
whose layouts it passed. The landing test (``bash .ci/run`` with CI=true, no standard input and
an environment of PATH alone) ran in a clean clone of 3b4836d beside the release run and passed
its 12 steps; its longest step took 710 s::

  PASS  function_top (109 s)
  PASS  function_panel (512 s)
  PASS  function_panel_eco (651 s)
  PASS  mutants_top (710 s)
  12 passed, 0 failed

Before the commit, the new bench passed every run of the frozen top, and ``reset_round_trip``
failed with each fault planted (read 000c gave 00000000 with the read fault, the idle data with
the write fault), where the bench of 96e00ea passed it with either.

Not run or not checked
----------------------

Other one-line faults of the AXI slave beyond the sign-off's two draws of 30 and 20 mutants and
these two faults were not searched. drc ran on the sign-off's sample of windows, as in release
1.3. The gating proofs and ``make equiv-top-rtl`` were not run; they run at commit 995b64c.
