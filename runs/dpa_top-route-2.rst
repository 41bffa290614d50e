dpa_top: ECO rounds and the first whole sign-off of the layout
==============================================================

The routed top of route-1 was taken through its ECO round for the first time
and then through sign-off. Each run below changed one cause that a report
showed, and the top was rebuilt from the placed database each time (about four
minutes to the final database on eight threads).

Reference register of the port budgets
--------------------------------------

The first ECO round read hold -22.1 ps at the slow corner on panel inputs, such
as ``pnl3_data[45]`` into ``g_station[3]``, where the route-1 sign-off had read
-4.1 ps. The saved SDC names the register that the port budgets count from, as
``at_mean_arrival`` chose it once the tree was built. After routing, that
register (``g_station[0].u_station.g_entry[2].entry[12]``, behind a clock gate)
is clocked 66 ps before the mean. The routed report and the ECO now read the
constraints afresh on the extracted layout, as sign-off does
(``flow/scripts/top_load_routed.tcl``).

Slew repair over the partitions
-------------------------------

The ECO's repair of slew and load buffered 5,187 nets for edge rates into and
over the partitions that no limit asks for, and the incremental route then
overflowed by 62,058 tracks and ended with 48,641 router violations. The
repair is now held to the nets over a limit (10 in the first round) by marking
every other signal net as not to be touched.

===============================  ==========  ==========
ECO round                        before      after
===============================  ==========  ==========
nets buffered for slew or load   5,085       10
router violations after it       48,641      0
hold at the fast corner (flow)   -18.5 ps    +4.2 ps
setup at the slow corner (flow)  +11.0 ps    +10.0 ps
===============================  ==========  ==========

Sign-off of that layout (setup +20.2 ps, hold +2.4 ps) then stopped its
netlist checks at once: the post-tree step had given a clock delay buffer and
its net the same name, which a Verilog reader refuses. The nets now have names
of their own.

Findings of the first whole run
-------------------------------

===========  ===============================================  ==========================================
Check        Finding                                          Change
===========  ===============================================  ==========================================
equiv, rtl   the loop-state SRAM's clock pin was on the       each SRAM goes on a leaf of the tree of
             ungated register tree; it sits behind the        the clock net that it had before the
             tracker's clock gate in the RTL                  build
equiv, rtl   33 macro inputs differ: that SRAM and the 32     the partitions' scan inputs are held at
             scan inputs of the partitions, tied low in the   0 in the comparison, as the RTL ties
             RTL and joined to the chains in the layout       them (they are read only in shift)
structure    10 unread AXI inputs (address bits 1:0,          listed, with the interface document's
             protection)                                      reason
ir           6.1% at the loop-state SRAM, 2.8% in the band    a 0.504 um M5 pair of its own over the
             above the last bump row (limit 2.5%)             SRAM, M9 straps 1.92 um in place of 1.6
ir           then 2.62% of ground drop at that SRAM, 36 um    the SRAM stands at the height of bank
             above the last bump row                          3's centre, on the middle bump row
electrical   one net at 0.495 ns of slew (limit 0.32 ns),     a second ECO round after a new
             detoured by the round's own routing              extraction, and slew repaired to 288 ps
===========  ===============================================  ==========================================

Flat timing of both levels (``make check-flat``) read partition-to-top hold of
-0.5 ps at FF where the top's own sign-off, timed with the partition's view,
read +2.4 ps, so the ECO now keeps 10 ps of hold in place of 4 ps.

Result
------

The final layout, at commit 0709ef4 of the flow (two ECO rounds):

===================================  ===========
Figure (flow, extracted)             Value
===================================  ===========
setup, slow corner                   +18.7 ps
hold, fast corner                    +10.2 ps
router violations                    0
slew and load violations             0
global route overflow (before ECO)   2,414
M7 tracks kept free                  33.46%
utilization                          68%
===================================  ===========

Clock trees of the final layout, measured by ``flow/scripts/top_report_clock.tcl``
on the extracted layout (register clock pins, insertion delay from the port):

=======================  ======  ======  ======  ======
Clock, corner            min     mean    max     spread
=======================  ======  ======  ======  ======
clk, slow (ps)           471.5   493.9   503.8   32.4
clk, fast (ps)           299.7   314.9   324.8   25.2
axi_clk, slow (ps)       493.1   500.5   504.3   11.2
axi_clk, fast (ps)       263.0   269.3   270.4   7.4
=======================  ======  ======  ======  ======

The five SRAM clock pins arrive within 13.5 ps of the register mean at the
slow corner. Each partition's registers, counted as the arrival at its clock
pin plus the insertion delay of its timing view, lie 18.8 to 22.7 ps after the
top's mean at the slow corner and -4.6 to +5.7 ps from it at the fast corner.
The worst clock slew at a register pin is 41.1 ps. In the partition the clock
arrives at its registers over 292.4 to 311.9 ps (slow), a spread of 19.5 ps.

The sign-off run of this layout is recorded in dpa_top-signoff-1.rst.
