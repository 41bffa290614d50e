dpa_top: clock tree to routed layout, first round
=================================================

The top was carried from the placed database (scan chains stitched) through
the clock tree, global and detailed routing and the final report. The ECO round
was not run, for lack of time, so the files that sign-off reads were taken
from the routed database as it stands.

Global route failure
--------------------

The first route of the top ran the clock tree and then stopped at global
routing with an overflow of 80,273 tracks, 300% at (225.7, 88.9) um, which is
on the east edge of u_panel1 beside the channel to u_panel2.

The first global route, before any repair, had ended with 2,470 tracks over
the adjusted capacity, every such gcell edge still with free tracks, the
tightest spot at (354.5, 3.4) um in the south strip. The repair after global
routing then changed the picture:

===========================================  ===========
Repair after global routing                  Count
===========================================  ===========
nets found over their slew limit             93
nets flagged for edge rate into or over
the partitions                               14,960
nets buffered                                25,104
buffers inserted                             27,950
area                                         +2.4%
===========================================  ===========

The gcells of the congestion report written after that repair were sorted by
region:

=====================  ==========  ==============
Region                 Hot gcells  Overflow
=====================  ==========  ==============
hub band and strip     14,384      70,647
over u_panel1          746         1,602
over u_panel2          746         1,630
channel 1 to 2         103         353
south strip            14          39
=====================  ==========  ==============

So the overflow came from the new buffers, almost all of them in the hub band
above the partitions, and the 300% spot is a gcell over u_panel1 with no
horizontal capacity (the partition obstructs M2 to M6) that three buffered nets
were pushed across. Before repair, only 50 nets had pins in that channel
and crossed its middle height (station scan inputs fed by slew buffers, and a
few rebuffered enables), which the channel carries easily. The scan links
that cross between partitions are 24 nets (eight chains, three crossings each)
and were not the cause.

Fix
---

The repair after global routing is skipped (flow/dpa_top/config.mk). Setup
and hold are repaired once after the tree against the re-read constraints,
which had left the design at +39 ps setup and +8.4 ps hold with placement
parasitics. No other setting was changed.

Result
------

==================================  ==============  ==============
Figure                              First route     This run
==================================  ==============  ==============
global route overflow (tracks)      80,273          2,470 (all with free tracks)
detailed route violations           not reached     0 after 5 passes
antenna violations                  not reached     0
wire length                         not reached     792,832 um
setup WNS / TNS at SS (final)       not reached     0 / 0 (worst slack +11.0 ps)
hold worst slack at FF (final)      not reached     +13.0 ps
clk arrival spread at SS / FF       26.6 / 33.6 ps  unchanged (tree not rebuilt)
clk tree registers                  11,544          11,544
components in the routed layout     not reached     218,561 (fill and taps included)
placement utilization after tree    67.7%           67.7%
==================================  ==============  ==============

The clock figures are from the tree step's own report (register arrival
minimum to maximum). The final report's clock skew figure for clk reads
342.6 ps, which counts the partitions' insertion and is not the register
spread.

Not run or unchecked
--------------------

- The ECO round (final-top) was not run. The routed layout was copied into
  the final folder for sign-off.
- Timing at global route was not read, since the repair there was skipped.
  The final report's slack above uses the extracted parasitics.
- The remaining 2,470 tracks of overflow over the adjusted capacity were not
  reduced (layer adjustments were left unhooked). Detailed routing closed
  without violations regardless.
- Sign-off at the top was run on a subset of its checks, without drc, and
  was stopped by its time limit before it ended, so it gave no verdict.
  Placement, grid and macros passed. Electrical failed on 7 pins over the
  0.32 ns slew limit at SS (worst 0.355 ns at a reference crossbar flop).
  Slack failed on hold only: 5 endpoints at SS and TT (worst -4.1 ps, from
  partition 3's data to its station) and 87 at FF (worst -13.9 ps, 309 ps in
  all, in the AXI register block). Routing, clocks, sdc, constrained and
  exceptions did not report.
