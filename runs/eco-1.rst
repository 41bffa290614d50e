Late change as an ECO on the closed partition
=============================================

The late change (specification, section Late change) was synthesized from the patched RTL with
the partition's own script and patched into the frozen, routed partition by ``flow/eco``
(``make eco FLOW_THREADS=8``, about 6 minutes for the partition and 5 for the top). The frozen
database stays as ``make`` builds it. Sign-off ran on all four levels with ``--record``.

How the patch is found
----------------------

Synthesis of the changed RTL restructures logic far from the change, so a structural comparison
of the two netlists marked 6,585 endpoints as changed for a trial patch of a few registers.
The stage therefore compares function. Both the new netlist and the routed layout's netlist are
simulated from the same 12,288 random patterns at their registers, macros and ports, and an
endpoint is changed when its values differ, when its cone reaches a new register, or when it
belongs to one. The cones of those endpoints are copied from the new netlist, down to nets whose
values equal a net of the layout that no new register feeds. Three findings shaped this:

* The first patch failed sign-off's equivalence on 59 registers. A net of the layout had kept its
  synthesis name while the layout's repair had put an inverter pair in front of its driver, so the
  name no longer stood for the function. The layout is now simulated itself.
* The skip multiplexer sat in front of the sum's carry chain, and the copied ripple adder missed
  setup by 41.7 ps, then 87.7 ps. The patched RTL clears the PRB's term a stage earlier instead,
  so that the sum's adder is the frozen one and is not touched.
* Packed at the mean position of their loads, a thousand new cells left the router 866 markers
  near the accumulator. New cells get two sites of padding for their legalisation.

The new registers are scan flip-flops, each clocked and stitched in beside the nearest frozen
register of the same clock source, so the chains grow by 237 flops and ``check-scan-panel``
shifts through them. Every frozen cell is locked and held at its size through the repair, and
only the data nets of frozen endpoints that miss the hold margin are opened to the repair.

Partition before and after
--------------------------

From ``signoff run signoff/dpa_panel.toml --record`` and ``signoff run
signoff/dpa_panel_eco.toml --record`` (both SIGNOFF PASS, 28 and 29 passed; the ECO's frozen check
with its 255 listed removals).

=============================  ==============  ==============
Figure                         Frozen          ECO
=============================  ==============  ==============
cells after synthesis          33,545          34,431
cells placed                   39,782          40,554
cells added / removed          --              1,027 / 255
cells resized / moved          --              0 / 0
nets rerouted                  --              2,621
cell area                      7,042.8 um2     7,179.4 um2
utilization                    55.2%           56.0%
setup func SS                  +20.9 ps        +20.4 ps
setup func FF                  +113.0 ps       +112.5 ps
hold func FF                   +7.5 ps         +5.5 ps
hold func SS                   +20.8 ps        +23.3 ps
setup shift SS                 +2,476.8 ps     +2,476.3 ps
hold shift FF                  +7.5 ps         +5.5 ps
power                          38.7 mW         39.1 mW
IR drop (worst rail)           0.21%           0.24%
``prb_cycles``                 12.0            12.0
=============================  ==============  ==============

The removed cells are the frozen logic that fed the changed registers and the SRAMs' spare data
bits (32 ties among them), left without a load by the patch. The ECO's hold is 2 ps lower
than the frozen partition's, on the accumulator's scan links beside the new registers.

Top before and after
--------------------

The top was put together again with four instances of the patched partition: its netlist,
placement, pins and routing are the frozen top's, and the timing and GDS take the patched
partition's views and layout. Both of its ECO rounds found nothing missed, so the frozen check
reads 0 cells added, removed, resized or moved and 0 nets rerouted. The check does not take a
layout as its own start, so its start is the frozen top's final database written as DEF
(``make eco-top-start``, the M7 reservation included).

From ``signoff run signoff/dpa_top.toml --record`` (SIGNOFF PASS, 29 passed) and ``signoff run
signoff/dpa_top_eco.toml --record``. The latter passed 28 checks and stopped on the frozen check
for the reason above; with that start, ``--only frozen,goals`` passed frozen and the ECO goals.

=============================  ==============  ==============
Figure                         Frozen          ECO
=============================  ==============  ==============
cells added / removed          --              0 / 0
cells resized / moved          --              0 / 0
nets rerouted                  --              0
cell area                      7,432.7 um2     7,432.7 um2
utilization                    67.9%           67.9%
setup func SS                  +15.2 ps        +15.2 ps
setup func FF                  +188.2 ps       +188.2 ps
hold func FF                   +9.1 ps         +10.4 ps
hold func SS                   +38.8 ps        +38.8 ps
setup shift SS                 +2,512.2 ps     +2,477.3 ps
hold shift FF                  +9.1 ps         +10.4 ps
power with the partitions      220.7 mW        222.1 mW
IR drop (worst rail)           2.33%           2.35%
``prb_cycles``                 12.0            12.0
=============================  ==============  ==============

The worst paths are the frozen top's (runs/signoff-closure.rst). Hold at FF moved from +9.1 to
+10.4 ps on the coefficient bus's read data from ``u_panel1``, whose clock-to-output the patched
view gives slightly later, and the shift setup from ``scan_en`` into ``u_panel3`` lost 34.9 ps of
its 2.5 ns to the longer enable tree of the patched partition.

Own checks on the ECO levels
----------------------------

``make -k own-checks-eco`` (the patched RTL for the four-state reset and the fetch, the patched
netlists and layouts for the rest), after every bad input failed: check-xprop, check-fetch (7 and
11 cycles), check-scan-panel (chains of 1,384 to 1,500 flops, the new registers included),
check-slvt-panel (3.88% of the final netlist), check-floorplan-top (partition 55.99%, M7 33.46%),
check-slvt-top (1.52%), check-scan-top (6,990 to 7,452 flops), check-port-budgets (data in 448.8
of 497.2 ps, out 389.1; scan in 623.7 of 659.9, out 606.1 of 632.8) and check-flat (register paths
+28.6 ps setup at SS and +5.5 ps hold at FF, port paths +17.4 and +12.8 ps) all pass.

Not run or not covered: the review's cases L5, L8 and L10 have no bench run (doc/design_review.rst),
and the mutant ``accum.sv:85`` (the reset of the per-stream threshold copies) survives, since no
port stimulus can observe it.
