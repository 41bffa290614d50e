Partition routing, first runs
=============================

These runs took the placed partition through the clock tree and routing for
the first time. The tree is built on ``clk`` with the SRAM clock pins off the
clock, a skew bound of 20 ps and clock wires estimated as M5. The constraints
are read again once the tree stands, so that the port budgets count from the
mean arrival of the built tree, and timing is repaired after that with a hold
margin of 6 ps.

The first global route stopped before it began. The router found no access to
any of the 556 signal pins of the four SRAMs::

    no access point for u_accum.gen_sram[0].u_sram.u_macro/rd_out[0] (fakeram_256x64)
    556 pins of blocks lie on no track of their layer

The SRAM pins lie on M4 at 48 nm steps from the macro's origin, and the
cluster rows were placed on the 0.27 um cell rows only (y = 117.18 um), which
put every pin 12 nm off its M4 track. Cell rows and M4 tracks meet every
2.16 um, so the cluster script now takes the nearest row at or below the
planned one on which the pins fall on tracks. The rows moved down by 0.54 um
(bank A at 116.64 um, bank B at 73.44 um), and the run routed with no router
marker left.

The next run hung each SRAM clock pin on the nearest leaf net of the register
tree. Each pin loads its leaf with 25 fF, about forty register pins, and the
registers on those leaves saw edges of 118 ps at the slow corner, against
about 45 ps elsewhere. Each SRAM now gets a buffer of the leaf buffer's own
size beside it, driven from the same net, which puts the SRAMs with the
registers of that leaf:

.. list-table::
   :header-rows: 1

   * - Run
     - Register spread SS (ps)
     - Worst register clock slew (ps)
     - SRAM arrival SS (ps)
     - Mean arrival SS (ps)
   * - SRAMs on leaf nets
     - 40.7
     - 118.2
     - 331.1 to 351.9
     - 316.5
   * - SRAMs on buffers of their own
     - 20.9
     - 45.5
     - 325.2 to 329.3
     - 316.5

The routed layout of the second run met timing in the flow (setup +19.6 ps at
SS, hold +6.2 ps at FF, extracted) and in sign-off's timing checks (setup
+23.5 ps, hold +5.0 ps; slack, electrical and clocks passed). Two faults were
left: the global route ended with one track of overflow on M3 in the middle of
the SRAM channel, and the flow's static IR estimate gave 8.2 mV on VDD, 1.2% of the
0.7 V supply against the partition's 0.5%. Both are taken up in the second
record.
