dpa_top: sign-off of the final layout
=====================================

The layout of route-2 (two ECO rounds, commit 0709ef4 of the flow) was judged
by ``signoff run signoff/dpa_top.toml`` in three parts on one checkout: every
check but drc and mutants (``-j 4``, 15 minutes), drc alone (``-j 6``, 38
minutes) and levels once the partition's whole run had passed. The partition's
whole run on the same checkout ended SIGNOFF PASS (28 passed, 35 minutes).

Excerpt::

    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0, dpa_panel/scan_in = 0
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
            note: timed by the project's Liberty views as given, not flat: dpa_panel
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 288 of the die's 1440 windows; --seed draws others
            note: 175185 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    figures: synth_cells=33786 die_area_um2=1.3931e+05 core_area_um2=1.3766e+05
      cell_area_um2=7322.7 wire_length_um=7.7554e+05 period_ns=0.904
      setup_slack_ns=0.024503 hold_slack_ns=0.009631 timed_endpoints=52134

================================  ==========================  ============================
Figure                            route-1, first sign-off     final layout
================================  ==========================  ============================
setup slack                       +11.0 ps (flow)             +24.5 ps
hold slack                        -13.9 ps (FF, 87 ends)      +9.6 ps
pins over the slew limit          7                           0
IR drop, VDD and VSS              not run                     2.07%, 2.15% (limit 2.5%)
power with the four partitions    not run                     220.4 mW
checks passed                     3 of 10 run                 every check but mutants
================================  ==========================  ============================

The power figure counts each partition with its own run's power (38.7 mW);
the top alone is 65.5 mW. The IR figures of this table were read with the
partitions at their Liberty power only; with each partition at its own run's
power, the whole run of runs/dpa_top-signoff-2.rst reads 2.33% on both rails,
at u_panel2 and u_panel0.

Flat timing
-----------

``make check-flat`` on the netlists and parasitics of the two runs, slack in
ps of the worst register-to-register path:

==================  =========  ========  =========  ========
Paths               func SS    func FF   shift SS   shift FF
==================  =========  ========  =========  ========
setup, all kinds    +26.5      +239.4    +4537.9    +4787.4
hold, all kinds     +23.3      +6.7      +23.3      +6.7
==================  =========  ========  =========  ========

The worst hold in every mode is inside the partitions (+6.7 ps at FF, the
partition's own sign-off figure); across the partition ports it is +8.8 ps
(``u_panel1/acc_rsp_data[24]`` into ``g_station[1]``), and inside the top
+15.9 ps. Port paths are left to the top's own sign-off: their budgets count
from the mean clock arrival, which in a flat run takes in the partitions'
registers too, and the worst of them there reads -7.7 ps (``pnl2_data[58]``).

Open
----

* mutants was not part of these runs. With the RTL of commit c9da209 the
  check catches 25 of 30 mutants in the all set (85% needed) and 19 of 20 in
  the control set; six survivors need better bench runs.
* The project's port budget check fails on the partitions' scan ports
  beside the lockup latches (633.3 ps outside against 497.2 ps in func mode).
  The latch opens on the falling edge at 452 ps, so these ports cannot meet a
  func budget of 55% of the period; every data port is within its budget.
* The drc check samples 288 of 1,440 windows.
