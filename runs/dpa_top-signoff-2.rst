dpa_top: whole sign-off, SIGNOFF PASS
=====================================

``signoff run signoff/dpa_top.toml -j 8`` on the working checkout at commit
e9c3e8d, on the same layout as runs/make-signoff-1.rst (the DEFs are byte for
byte equal), after the partition's own whole run had passed. It took 34
minutes, 22 of them in the drc windows.

Excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        48 of 48 items passed, 182 s
    PASS  bench        15 of 15 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 490 s
    PASS  rtl          6 of 6 items passed, 527 s
    PASS  power        4 of 4 items passed, 531 s
    PASS  lvs          7 of 7 items passed, 653 s
    PASS  gatesim      22 of 22 items passed, 796 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 1352 s
    PASS  drc          3 of 3 items passed, 2022 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_prb_cycles=12 synth_cells=33786 die_area_um2=1.3931e+05
      core_area_um2=1.3766e+05 cell_area_um2=7322.7 wire_length_um=7.7554e+05
      power_mw=220.35 period_ns=0.904 setup_slack_ns=0.024503
      hold_slack_ns=0.009631 timed_endpoints=52134 exceptions=4
    SIGNOFF PASS dpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drop analysis read 2.33% on VDD (16.3 mV at u_panel2) and 2.33% on VSS
(16.3 mV at u_panel0), against the top's 2.5%, with every partition drawing
its own run's power.

Not judged by this run: flat timing and the partition port budgets, which the
project's own checks cover (runs/make-signoff-1.rst); the drc deck ran on 288
of the die's 1,440 windows.
