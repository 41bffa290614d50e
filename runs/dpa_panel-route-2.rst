Power grid and SRAM channel
===========================

The static drop was estimated in the flow on the routed partition, fed along
its M6 power pins as the top feeds it, with each SRAM at the 3 mW of the
specification and the logic at a switching activity of 0.2 (every clock net
toggling). With M5 straps every 5.4 um the worst drop was 8.2 mV on VDD, at a
BUFx24 of the clock tree that stood at the end of a row cut short by the halo
of SRAM 0::

    clkbuf_0__11379_      8.24 mV  (53.2, 153.1)
    (5, 7) max 8.24 mV mean 1.76 mV n 864

Most of the drop lies in the single-cut via stacks from the M2 rails up to M5
(about 46 ohm each) and in the rail ends that are fed from one side only. Halving
the M5 pitch to 2.7 um gave 2.3 mV on VDD and 2.5 mV on VSS.
The extra via stacks took M3 tracks, and the global route now ended with
overflow on 7 gcell edges in the channel between the SRAM columns, where the
wires of the 278 signal pins of each SRAM row run north and south.

A density cap of 60% over the channel, to keep logic out of it, pushed the
read-add-write logic away from the SRAM pins. The wire grew by a quarter and
the overflow rose to 368, so the cap was dropped. Widening the channel helped
instead: 14.04 um left one edge over, and 15.12 um none. The west column
moved 2.16 um west for it, and the drop rose to 3.4 mV on VSS, with clock buffers
again at the ends of the rows west of the cluster. A strap pair at the end of
those rows, next to the halo, brought the worst drop down to 2.4 mV. The same
pair at the row ends inside the channel cost one track of overflow there, and
the rows of the channel, about 13 um long, are fed well by their five regular
pairs, so it was left out there.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 straps
     - Channel (um)
     - Overflow
     - Worst drop VDD / VSS (mV)
     - Setup SS (ps)
     - Hold FF (ps)
   * - route-1, second run
     - 5.4 um
     - 12.96
     - 1
     - 8.2 / 6.4
     - +19.6
     - +6.2
   * - 2.7 um, channel capped at 60%
     - 2.7 um
     - 12.96
     - 368
     - not run
     - +29.0
     - +6.1
   * - 2.7 um
     - 2.7 um
     - 12.96
     - 7
     - 2.3 / 2.5
     - +31.9
     - +6.0
   * - wider channel
     - 2.7 um
     - 14.04
     - 1
     - not run
     - +21.0
     - +4.5
   * - wider channel
     - 2.7 um
     - 15.12
     - 0
     - 3.1 / 3.4
     - +21.3
     - +7.0
   * - row-end pairs at every halo
     - 2.7 um and 3 pairs
     - 15.12
     - 1
     - 2.6 / 3.0
     - +20.5
     - +6.8
   * - row-end pair west of the cluster
     - 2.7 um and 1 pair
     - 15.12
     - 0
     - 2.4 / 2.3
     - +19.7
     - +6.0

The setup and hold figures are the flow's, on extracted parasitics. The drop
is the flow's estimate: 0.35% of the supply, against the partition's 0.5%. Its
activity of 0.2 with every gated clock running is above what a workload gives,
but sign-off's own figure, from the workload's power, was not available for
these runs (see the third record).

The floorplan document still gives the earlier channel of 13 um, M5 straps
at 5.4 um and the cluster rows of the first outline. The rows are now at
116.64 um and 73.44 um, the west column at x = 53.46 um and the east column
flush with the core at x = 85.34 um.
