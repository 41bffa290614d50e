=================
Integration notes
=================

Zwickau-DPA is delivered as one hard macro, ``dpa_top``, that contains four instances of the hard
partition ``dpa_panel``. The accelerator carries three of these, one per sector. Each one takes
four panels' PRB streams on its north edge, gives the aligned samples to the beamforming block on
its south edge and is configured over AXI4-Lite on its west edge. This page lists what chip
integration receives and what it must provide. The ports and registers are specified in
Zwickau-DPA interface, and the floorplan in Floorplan and clocking.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``dpa_panel``
     - ``dpa_top``
   * - GDS
     - not yet produced
     - not yet produced
   * - LEF abstract
     - not yet produced
     - not yet produced
   * - Liberty, SS 0.63 V 100 C
     - not yet produced
     - not yet produced
   * - Liberty, FF
     - not yet produced
     - not yet produced
   * - Verilog netlist, routed, with scan
     - not yet produced
     - not yet produced
   * - SPEF
     - not yet produced
     - not yet produced
   * - SDC, modes ``func`` and ``shift``
     - not yet produced as a hand-off view
     - not yet produced as a hand-off view

The top's views include the four partitions. The partition's views are handed over as well,
because flat timing across both levels reads the partition's netlist and SPEF under the top.
Timing of the SRAM macros rests on the kit's typical-only views with a 10% margin, so timing
figures quoted with the views will be marked as estimates.

Outline and layers
==================

The macro is about 406 x 254 um. Its signal pins are planned on M5 on the north and south edges
and on M4 on the west edge, and the east edge has none. Inside, routing uses M1 to M7, and M8
and M9 carry power. The pin sides and counts are given in Floorplan and clocking, section Pins,
and the final pin positions come with the LEF abstract.

One third of the M7 tracks over the whole macro is left free for the accelerator's fabric, as
routing blockages of 16 tracks in every 48 (Floorplan and clocking, section M7 reservation). Those
tracks carry no wires or vias of the macro.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Frequency
     - Requirement
   * - ``clk``
     - 1105.92 MHz
     - timed at 904 ps, north edge beside ``pnl0``
   * - ``s_axi_aclk``
     - 552.96 MHz
     - divided from ``clk`` outside the macro, rising edge on every other rising edge of ``clk``
       at the pins, west edge
   * - both, in ``shift``
     - 100 MHz
     - scan shift

The two clocks are timed as synchronous clocks of fixed phase, so the integrator must deliver
``s_axi_aclk`` in phase with ``clk`` at the macro pins. The AXI ports are timed against
``s_axi_aclk`` with that phase. The clock insertion delays of both clocks inside the macro are to
be measured and will come with the Liberty views.

Resets
======

``rst_n`` and ``s_axi_aresetn`` are active low and may be asserted asynchronously. They are
synchronized inside, so their release needs no relation to either clock. A core reset alone clears
the datapath, the reference store, the tracker and the register file, and holds all ``pnlJ_ready``
outputs low until the reset and a 207-cycle scrub have ended. An AXI reset alone clears only the
AXI slave. The detailed outcomes are in Zwickau-DPA interface, section Where requests meet. In
``shift``, ``test_mode`` holds both synchronized resets inactive.

Port budgets
============

The macro's ports are budgeted as follows, with each input driven by a ``BUFx4_ASAP7_75t_L``
and each port loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Delay outside the macro, each way
   * - ``pnlJ_*``
     - ``clk``
     - 500 ps (the fronthaul ingress is across the die)
   * - ``bfJ_*``
     - ``clk``
     - 405 ps
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - 900 ps
   * - other ports in ``func``
     - ``clk``
     - 452 ps
   * - all ports in ``shift``
     - both clocks
     - 5 ns

The ``pnlJ`` inputs and ``bfJ_ready`` go through at most a little logic into registers, and
``pnlJ_ready``, ``bfJ_valid``, ``bfJ_data`` and ``bfJ_tag`` come straight from registers.
The budgets of the partition's ports inside the macro are derived in Floorplan and clocking,
section Partition port budgets.

Power
=====

The macro has one supply net, ``VDD``, and one ground net, ``VSS``, at the kit's nominal 0.7 V. It
is connected through its M9 straps at bump sites on a 50 um pitch per rail, each under a 16 um
pad, centred over the reference SRAMs and each partition's SRAM cluster. The chip's grid or bumps
must reach all sites. The static drop limit of 3% per rail is split into 0.5% inside a
partition and 2.5% from the bump sites to the partition pins and the top's own cells. The analysis
takes the bump sites as ideal sources, so the drop above them belongs to the chip. The drop
figures and the macro's power are to be measured.

Scan
====

The macro has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` runs through the
top's own flip-flops and then chain ``k`` of ``u_panel0`` to ``u_panel3``, with lockup latches
where the clock changes. For shift, ``test_mode`` and ``scan_en`` are held at 1 and both clocks
run at 100 MHz. ``scan_en`` also enables all clock gates. In functional mode both are held at 0.
The chain lengths are to be measured after insertion.

Late change
===========

The late change (skipping groups whose PRB exponent exceeds a programmable threshold, and counting
the skipped PRBs) is prepared in the frozen design and will be applied as an ECO on the closed
partition. Its threshold sits at word 0x40 of each partition's coefficient bus, AXI address
``0x1100 + 0x400*j``, which the top already forwards. Today it reads as zero and ignores writes.
The count will use the spare bits [63:56] of each accumulator word, bits [31:24] of the upper half
in the accumulator window, which read as zero today.

The ECO keeps the partition's outline, pins and macro placement, so the top's floorplan and the
fabric's M7 tracks are unaffected. All four instances will be reassembled, and all views above
will be delivered again with the before-and-after figures. None of this has been produced yet.
