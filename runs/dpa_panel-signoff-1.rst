Partition sign-off, first whole run
===================================

The whole sign-off of ``dpa_panel`` on the routed layout of commit 1825f2d (``make final-panel``:
clock tree, routing, ECO round, GDS), run with ``signoff run signoff/dpa_panel.toml --record -j 4``.
It wrote ``runs/signoff.csv``. Excerpt of the verdict::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 42 of the die's 209 windows
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): rtl/panel/panel_regs.sv:58: bit 15 of 'misses[prb_stream]' inverted
            note: survivor 22 (all): rtl/panel/accum.sv:276: u_accum.trk_group[4] inverted
            note: survivor 92 (control): rtl/panel/ingress.sv:360: u_ingress.prb_valid stuck at 1
    figures: bench_prb_cycles=12 synth_cells=33545 die_area_um2=18602 core_area_um2=17995
      cell_area_um2=7037.9 wire_length_um=2.187e+05 power_mw=38.721 period_ns=0.904
      setup_slack_ns=0.028735 hold_slack_ns=0.006711 timed_endpoints=45374 exceptions=2
    SIGNOFF PASS dpa_panel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three surviving mutants have no better test yet and are open: the ``MISSES`` counter's top
bit (it needs 32,768 misses), bit 4 of the accumulator's tracker group register, and the ingress
PRB valid held high.
