make signoff from a clean checkout
==================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
041a0b3, outside the repository's usual folder, so that the lock check had
no locked files to compare (N/A in these runs; it passes in the working
checkout and in the landing test). Both levels were built from the RTL to GDS
and views in about ten minutes, and their DEFs were byte for byte those of
the working build.

The partition's sign-off ended SIGNOFF PASS (27 passed). The top's run then
stopped at once with SIGNOFF ERROR, because signoff/pending keyed the port
budget item by the top's name. With that row keyed as the project's own
(commit 907b756), the top's sign-off and the own checks were run again in the
same clone on the same build. The top passed 28 checks and failed record only:
three figures (timed_endpoints, exceptions, excepted_endpoints) had not been
recorded in runs/signoff.csv. They were recorded from the same layout (commit
e9c3e8d), and record then passed in that clone together with slack,
exceptions and constrained.

Excerpt of the top::

    PASS  equiv        6 of 6 items passed, 112 s
    PASS  slack        48 of 48 items passed, 412 s
    PASS  ir           2 of 2 items passed, 644 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  gatesim      22 of 22 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 2168 s
    FAIL  record       11 of 12 items passed, 0 s
    figures: bench_prb_cycles=12 synth_cells=33786 die_area_um2=1.3931e+05
      core_area_um2=1.3766e+05 cell_area_um2=7322.7 wire_length_um=7.7554e+05
      power_mw=220.35 period_ns=0.904 setup_slack_ns=0.024503
      hold_slack_ns=0.009631 timed_endpoints=52134 exceptions=4

Own checks and flat timing, each after its bad input failed as it must:

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
check-panel                 PASS    pins and scan chains of the placed partition
check-xprop                 PASS    no control output unknown after reset
check-fetch                 PASS    7 cycles; 11 with contention and a capture write
check-scan-panel            PASS    chains of 1,384 and 1,385 flops
check-slvt-panel            PASS    3.32%
check-floorplan-top         PASS    partition 55.20%, M7 33.46% kept free
check-slvt-top              PASS    0.96%
check-scan-top              PASS    chains of 6,990 to 6,994 flops
check-port-budgets          FAIL    48 scan pins over, worst u_panel2/scan_in[0]
                                    633.3 ps against 497.2 ps
check-flat, func SS         PASS    setup +26.5 ps, hold +23.3 ps
check-flat, func FF         PASS    setup +239.4 ps, hold +6.7 ps
check-flat, shift SS        PASS    setup +4,537.9 ps, hold +23.3 ps
check-flat, shift FF        PASS    setup +4,787.4 ps, hold +6.7 ps
==========================  ======  ================================================

The port budget miss is listed in signoff/pending. Flat timing reports port
paths for information only (worst hold -7.7 ps at FF on ``pnl2_data[58]``),
since their budgets count from a mean arrival that in a flat run includes the
partitions' registers; the top's own sign-off judges them.
