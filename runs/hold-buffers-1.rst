Top hold buffers of release 1.2
===============================

The top's hold repair added 1,543 hold buffers in release 1.2 against 1,162 in release 1.1
(``make check-hold-buffers``, limit 3,084). We classified both layouts with
``scripts/hold_classes.tcl`` (step ``classify``) and ``scripts/hold_classes.py``'s classes, at
FF in func mode with each release's extracted parasitics, in the layout tool's timer. Release
1.2 is the layout of its release run (commit e5c7e74, runs/make-signoff-7.rst). Release 1.1 was
rebuilt by ``make all FLOW_THREADS=4`` in a clean clone of bc39d5a, in 9 min 36 s; its top
has 1,162 hold buffers as released. The SDC of each layout was read with the FF library named
in its ``set_driving_cell`` lines, since the written SDC names the slow one.

The classification had counted only hold buffers with BUF masters, which were all that release
1.0.1 used, and so saw 268 of the 1,543. It now takes the HB masters as well (5 of the 1,162
and none of the 1,543 fall outside the chains it builds).

Where the buffers are
---------------------

==============================================  ===========  ===========  ======
Class (chain end)                               release 1.1  release 1.2  change
==============================================  ===========  ===========  ======
reference store SRAM write data (``wd_in``)     510          666          +156
partition outputs to the stations               59           140          +81
partition inputs from the stations              399          468          +69
AXI register file, inside ``u_axi_regs``        54           119          +65
scan links and scan ports                       67           81           +14
other registers, input ports, stations          68           69           +1
total                                           1,157        1,543        +386
==============================================  ===========  ===========  ======

Two fifths of the rise, and 43% of all hold buffers, sit on the write data of the reference
store. 564 of its 1,024 ``wd_in`` pins carry a chain in release 1.2 against 441 in release
1.1. The worst hold path of 617 of their 636 chains starts at a write register of the
capture's assemblers (``u_ref_capture.u_assembler_low`` and ``_high``, ``write_mant``,
``write_tag``, ``write_exponent``), and that of the other 19 in the tracker's engine. A typical path at FF reads::

  launch   clkbuf_leaf_97_clk  302.1   write_mant[214] CLK (SDFHx1)
           write_mant[214]/QN  342.0   clock to output 39.8
           hold10916, hold10917 368.3  two BUFx2
           wd_in[214]          386.7
  capture  sram_clock_buffer_0 347.9   bank 0 clk
           uncertainty 8.0, pessimism removed -38.0, library hold time 50.0
           required            367.9   slack 18.8 ps

The SRAM's clock comes one buffer (``sram_clock_buffer_N``) after the leaf level that clocks
the assembler registers, about 45 ps later, and the macro's typical-only view asks for a hold
time of 50 ps on every data pin. Without buffers a write data path reaches its pin about 55 ps
after the launch edge, which leaves it near the flow's margin of 8 ps, so small changes in
placement decide whether a pin needs a chain. Release 1.1 met hold on more of these pins by
accident: its top had 10,586 timing repair buffers (``rebuffer*``) against 9,629 in release
1.2, and some of them sat on the write data. For example ``write_mant[100]`` of the high
assembler reached bank 2 through two rebuffers (412.3 ps, slack 23.1 ps) in release 1.1, and
through one hold buffer (383.9 ps, slack 21.6 ps) in release 1.2. The shorter die brings the
assemblers and the store closer and leaves fewer long wires to repair.

The partition outputs (``cb_rdata``, ``acc_rsp_data`` and ``out_tag`` into the station
registers) and the partition inputs follow the same pattern on a smaller scale. The stations
clock 140 to 200 ps after the partition's ``clk`` pin (hold skew -197.6 ps in release 1.1 and
-200.6 ps in release 1.2 on the worst pair), and the partition's clock-to-output delay in its
FF view covers most of it. Inside the AXI register file the chains moved from the address
registers to ``write_wdata`` into ``cb_wdata`` and ``trk_gain`` (50 of the 119 start at
``write_wdata``), within ``axi_clk``, whose hold skew is -17.4 and -17.2 ps.

Worst hold slack at the chain ends of each class in release 1.2, at FF with the buffers: SRAM
write data 15.7 ps, partition outputs 10.3 ps, partition inputs 10.2 ps, scan links 10.6 ps,
other registers 16.1 ps. Every end meets the flow's margin.

Outcome
-------

The rise is spread over ordinary hold paths at FF, with no single endpoint or clock branch
behind it, and the largest share comes from the SRAM's 50 ps hold time on its write data,
which the typical-only view states. Nothing was changed for it. The buffers stay within half of
release 1.0.1 (6,169) and within the check's limit. A later branch for the assembler
registers, or an SRAM view with real hold figures, would be the place to start if the count
matters.

Not run: the ``remove`` and ``budgets`` steps of the classification, so no slack without the
buffers is given here. The partition's ``classify`` step writes its chains and then stops at
an undefined procedure (``mean_clock_arrival``) before its internal clock figure, which only
the ``budgets`` step reads. The partition's own hold buffers (546) were classified but not
compared with release 1.1.
