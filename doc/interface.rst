=====================
Zwickau-DPA interface
=====================

This document gives what is seen at the ports of ``dpa_top`` and of its partition ``dpa_panel``:
every port, the protocol at each, the two register maps, and the outcome wherever two requests
can meet on one address or resource. The design behind it is described in Zwickau-DPA
specification, which also gives the data formats and the arithmetic.

Cycle numbers below count rising edges of ``clk``. A signal "at the port in cycle t" is the value
that a register beside the port holds after edge ``t``.

Top ports
=========

``J`` is the panel number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI clock, 552.96 MHz, rising edge on every other rising edge of ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low, asserted asynchronously
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address accepted, always equal to ``s_axi_wready``
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data accepted, always equal to ``s_axi_awready``
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes, only 4'hF is accepted as a write
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address accepted
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data, zero with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``pnlJ_data``
     - in
     - 64
     - ``clk``
     - panel J beat, header or payload
   * - ``pnlJ_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``pnlJ_last``
     - in
     - 1
     - ``clk``
     - last beat of a section
   * - ``pnlJ_ready``
     - out
     - 1
     - ``clk``
     - beat accepted, from a register
   * - ``bfJ_data``
     - out
     - 32
     - ``clk``
     - aligned sample ``{Q[15:0], I[15:0]}``, from a register
   * - ``bfJ_tag``
     - out
     - 28
     - ``clk``
     - ``{slot[7:0], symbol[3:0], stream[2:0], prb[8:0], subcarrier[3:0]}``, from a register
   * - ``bfJ_valid``
     - out
     - 1
     - ``clk``
     - sample valid, from a register
   * - ``bfJ_ready``
     - in
     - 1
     - ``clk``
     - sample taken by the beamforming block
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, holds the synchronized resets inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - selects the scan inputs, enables all clock gates
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs, zero before chain insertion

Partition ports
===============

Directions are seen from the partition. Each port is registered inside the partition next to its
pin, and the top drives or receives each one from a register within 100 um of the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset from a top station, active low
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - beat
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - beat pushed in this cycle
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of a section
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - permission to push in the next cycle
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - sample ``{Q[15:0], I[15:0]}``
   * - ``out_tag``
     - out
     - 28
     - ``clk``
     - sample tag, as ``bfJ_tag``
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - sample pushed in this cycle
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - permission to push in the next cycle
   * - ``ref_req_valid``
     - out
     - 1
     - ``clk``
     - reference fetch, one-cycle pulse
   * - ``ref_req_slot``
     - out
     - 8
     - ``clk``
     - slot number of the PRB
   * - ``ref_req_symbol``
     - out
     - 4
     - ``clk``
     - symbol of the PRB
   * - ``ref_req_prb``
     - out
     - 9
     - ``clk``
     - PRB index
   * - ``ref_rsp_valid``
     - in
     - 1
     - ``clk``
     - fetch response, one-cycle pulse
   * - ``ref_rsp_hit``
     - in
     - 1
     - ``clk``
     - the reference PRB was captured
   * - ``ref_rsp_data``
     - in
     - 256
     - ``clk``
     - reference store word, only bits [215:0] are used and only with the hit bit set
   * - ``slot_valid``
     - out
     - 1
     - ``clk``
     - slot event, one-cycle pulse
   * - ``slot_stream``
     - out
     - 3
     - ``clk``
     - stream whose slot closed
   * - ``slot_bank``
     - out
     - 1
     - ``clk``
     - bank that closed (the old parity)
   * - ``slot_number``
     - out
     - 8
     - ``clk``
     - slot number of the closed slot
   * - ``slot_groups``
     - out
     - 6
     - ``clk``
     - number of groups written in the closed bank, 0 to 46
   * - ``acc_req_valid``
     - in
     - 1
     - ``clk``
     - accumulator read, one-cycle pulse
   * - ``acc_req_ready``
     - out
     - 1
     - ``clk``
     - a read can be sent in the next cycle
   * - ``acc_req_bank``
     - in
     - 1
     - ``clk``
     - bank to read
   * - ``acc_req_stream``
     - in
     - 3
     - ``clk``
     - stream to read
   * - ``acc_req_group``
     - in
     - 6
     - ``clk``
     - group to read, 0 to 45
   * - ``acc_rsp_valid``
     - out
     - 1
     - ``clk``
     - read response, one-cycle pulse
   * - ``acc_rsp_data``
     - out
     - 64
     - ``clk``
     - accumulator word ``{count[7:0], Q[27:0], I[27:0]}``, zero for an unwritten group, with
       ``count`` the skip count in the ECO build and zero in the frozen build
   * - ``cb_valid``
     - in
     - 1
     - ``clk``
     - coefficient bus request, one-cycle pulse
   * - ``cb_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, 0 for a read
   * - ``cb_addr``
     - in
     - 8
     - ``clk``
     - word address in the partition map
   * - ``cb_wdata``
     - in
     - 32
     - ``clk``
     - write data
   * - ``cb_rvalid``
     - out
     - 1
     - ``clk``
     - response, one-cycle pulse, 3 cycles after the request
   * - ``cb_rdata``
     - out
     - 32
     - ``clk``
     - read data, zero for a write
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs

Protocols at the top ports
==========================

Panel and beamforming ports
---------------------------

``pnlJ`` and ``bfJ`` are standard valid/ready ports. A beat or sample is transferred in each cycle
in which valid and ready are both high. ``pnlJ_ready`` comes straight from a register, and the
top makes no assumption about how long the source holds ``pnlJ_valid``. ``bfJ_valid``,
``bfJ_data`` and ``bfJ_tag`` come from registers and stay unchanged until the sample is taken,
except at a core reset, which empties the egress station.

Samples leave in the order in which their PRBs arrived on ``pnlJ``, subcarriers 0 to 11 within a
PRB. PRBs whose reference fetch missed are sent like any other. Sections that are discarded
(see Where requests meet) produce no samples. The latency from a beat to its samples is not part
of the interface.

AXI4-Lite
---------

The slave accepts a write address and its data only together. ``s_axi_awready`` and
``s_axi_wready`` are one signal, raised only in a cycle in which ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high, so an address presented without data waits. The slave has at
most one write and one read in progress. It accepts the next write only after the previous
write response has been taken, and the next read only after the previous read data have been
taken. A write and a read can be in progress at the same time.

``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are ignored, so each access is a 32-bit word
access. ``awprot`` and ``arprot`` are ignored.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - read of a mapped address
     - OKAY with the data
   * - write with ``wstrb = 4'hF`` to a mapped address
     - OKAY, after the write has taken effect
   * - write with any other ``wstrb``, to any address
     - SLVERR, no effect
   * - write to a read-only register or the accumulator window
     - OKAY, no effect
   * - read or write of an unmapped address
     - SLVERR, read data zero, no effect
   * - transaction not yet answered when a core reset reaches the slave (Resets)
     - SLVERR, read data zero

A write to a partition window is answered after the partition's ``cb_rvalid``, so once its
response has been given the write is in the partition. A read of a top register has
``s_axi_rvalid`` high 4 AXI cycles after its address handshake, and a read of a partition window
8 AXI cycles after it when the coefficient bus is free. Other latencies of AXI accesses are
variable, because accesses wait behind the tracker on the coefficient bus and on the
accumulator port.

Resets
------

``rst_n`` reaches the ports through the synchronizer and the reset stations. ``pnlJ_ready`` is
low from the third ``clk`` edge after ``rst_n`` falls until the reference store's scrub has ended,
which takes 207 cycles after the reset has been released inside the block. ``bfJ_valid`` is low
from the fourth ``clk`` edge. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low
from the third ``s_axi_aclk`` edge until the core reset has ended as seen in the AXI domain. Beats
taken up to then are lost with the reset, and a transaction accepted up to then is answered with
SLVERR, even when ``rst_n`` has risen again by then. A write to a read-only top register or to
the accumulator window may get OKAY instead. A pulse of any length resets the core in full. With
``rst_n`` low for at least six ``clk`` cycles every ready is low before ``rst_n`` rises, so an
access in the first cycle after it waits for its ready and completes normally.

``s_axi_aresetn`` must be low at one rising edge of ``s_axi_aclk`` at least. All AXI outputs are
low from the first rising edge of ``s_axi_aclk`` inside an AXI reset. The AXI outputs are defined
once ``s_axi_aresetn`` has been asserted since power-up, and every other control output once
``rst_n`` has. A core reset alone therefore leaves the AXI outputs as they were, unknown if the
AXI reset has never been applied.

Protocols at the partition ports
================================

Both sides of each partition port are registered, so no ready is combinational. Handshakes use
permission with latency.

Ingress push
------------

A beat is transferred in each cycle in which ``in_valid`` is high. The top may push in cycle
``t`` only if ``in_ready`` was high at the port in cycle ``t-1``. The partition takes all beats
pushed under that rule. It lowers ``in_ready`` while its beat FIFO has fewer than 8 free entries,
which covers all beats in flight, and holds it low during reset. On the top side,
``pnlJ_ready`` is the registered value of ``in_ready`` from the cycle before, forced low during a
core reset and the scrub.

Egress push
-----------

A sample is transferred in each cycle in which ``out_valid`` is high. The partition may push in
cycle ``t`` only if ``out_ready`` was high at its port in cycle ``t-1``. The top's egress station
stores 8 samples ahead of its ``bfJ`` output register and keeps ``out_ready`` high while at most 4
of them are taken.

The station sets ``out_ready`` from the count of stored samples after each edge. A push that this
permits reaches the count four edges later: the partition's pin register takes ``out_ready`` at
the next edge, the partition's output register pushes at the one after, the station's push
register takes the sample, and the sample is stored and counted. Two bounds follow from that
round trip of four edges.

* Once the count has passed 4, the three pushes already permitted can still arrive, so the count
  never exceeds 4 + 1 + 3 = 8, the depth.
* When the count falls to 4 while ``bfJ_ready`` stays high and the partition has samples waiting,
  three more samples leave before the next push arrives, and one is still stored. The output
  therefore keeps one sample a cycle.

A limit of 3 leaves a gap of one cycle in that case, and a limit of 5 needs 9 entries.

Reference fetch
---------------

A partition has at most one fetch outstanding, and the top keeps one request slot per partition,
so the port has no ready.

::

   cycle          0    1    2    3    4    5    6    7
   ref_req_valid  1    0    0    0    0    0    0    0
   ref_rsp_valid  0    0    0    0    0    0    0    1   (hit, data)

Without contention the response is at the partition port 7 cycles after the request, against a
limit of 9. Under contention at the bank it comes at most 4 cycles later, 11 cycles after the
request. The partition keeps one PRB every 12 cycles for responses within 10 cycles, so the
worst case, all four partitions on one bank in one cycle together with a capture write to it,
costs the partition served last one cycle. Each request gets one response, and a miss is answered
at the same time as a hit would be. The partition sends its next request no earlier than the
cycle after a response, and the top keeps each request until then.

Slot events
-----------

``slot_valid`` is a one-cycle pulse with the stream, the closed bank, its slot number and the
number of groups written. The top takes each event without a ready. A partition sends at most
one event per PRB, so events come at least 12 cycles apart.

Accumulator read
----------------

The top sends ``acc_req_valid`` as a one-cycle pulse only when ``acc_req_ready`` was high in the
cycle before and no earlier read is unanswered. The response ``acc_rsp_valid`` follows a few
cycles later with the word. The latency varies because the partition's read-add-write goes first.
A read-add-write takes its SRAM for at most two of every 12 cycles, so the wait stays short.
A group whose written bit is clear in the requested bank reads as zero. ``acc_req_ready`` is low
during reset. The top never requests a group above 45.

Coefficient bus
---------------

At most one request is outstanding. ``cb_valid`` is a one-cycle pulse with ``cb_write``,
``cb_addr`` and ``cb_wdata``. Each request, read or write, gets one ``cb_rvalid`` pulse 3 cycles
after the request was at the port, with ``cb_rdata`` zero for a write. The next request may be at
the port in cycle ``t+4`` at the earliest.

::

   cycle      t    t+1  t+2  t+3  t+4
   cb_valid   1    0    0    0    1 (next request, earliest)
   cb_rvalid  0    0    0    1    0

A write to a ``COEF`` word has taken effect when its ``cb_rvalid`` is at the port.

Top register map
================

Registers are 32 bits at AXI byte addresses. The register file runs on ``clk`` and is cleared by a
core reset only. Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4450_4131 ("DPA1")
   * - 0x0004
     - ``CTRL``
     - RW
     - bit 0 tracker enable, reset 0
   * - 0x0008
     - ``REF_SEL``
     - RW
     - [1:0] reference panel, [4:2] reference stream, reset 0
   * - 0x000C
     - ``TRK_GAIN``
     - RW
     - tracker loop gains, layout and reset value in Slot tracker algorithm
   * - 0x0010
     - ``STATUS``
     - RO
     - bit 0 tracker busy (event pending or in progress), bit 1 scrub done, bit 2 reference capture
       active (low after a core reset until the first header of the reference stream is taken, and
       from step 2 to step 3 of a selection change), [5:4] active reference panel, [8:6] active
       reference stream
   * - 0x0014
     - ``REF_ORDER_ERRORS``
     - RO
     - symbols of the reference panel in which another stream came before the reference stream,
       16 bits, saturating
   * - 0x0018
     - ``TRK_OVERRUNS``
     - RO
     - estimates dropped because a second slot event for the stream came first, 16 bits,
       wrapping
   * - 0x001C
     - ``TRK_UPDATES``
     - RO
     - coefficient words written by the tracker, 16 bits, wrapping
   * - 0x0020
     - ``TRK_SKIPS``
     - RO
     - slot events that gave no estimate, 16 bits, wrapping
   * - 0x1000 + 0x400*j + 4*a
     - ``PANELj``
     - RW
     - word ``a`` (0 to 255) of partition ``j``'s coefficient bus map
   * - 0x8000 + 0x2000*j + 0x1000*bank + 0x200*stream + 8*group + 4*half
     - ``ACC``
     - RO
     - accumulator word of partition ``j``, group 0 to 45, half 0 is bits [31:0] and half 1 is
       bits [63:32]

``REF_ORDER_ERRORS`` counts a symbol when the first header on the reference panel whose
``{slot, symbol}`` differs from that of the previous header there is not of the reference stream.
Headers that fail a check are ignored, and the first header after a core reset or after the
capture has switched to a new selection is not counted.

All other addresses are unmapped, including the accumulator window's groups 46 to 63. As an
example, the upper half of group 10 of stream 5 in bank B of partition 2 is at 0xDA54. Word 0x40
of partition ``j``, reserved in the frozen build and ``THRESHOLD`` in the ECO build, is at
``0x1100 + 0x400*j``.

The accumulator window is read through the tracker's accumulator port. Each half is a separate
read, so the two halves of a word in an open bank can come from different moments. In the ECO
build bits [31:24] of half 1 hold the group's skip count (Zwickau-DPA specification, section Late
change), and in the frozen build they read zero.

Partition register map
======================

Word addresses on the coefficient bus. Words are 32 bits, and bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - ``cb_addr``
     - Name
     - Access
     - Content
   * - 0x00 + s
     - ``COEF[s]``
     - RW
     - pending coefficient word of stream ``s``, ``{slope[15:0], phase[15:0]}``, reset 0
   * - 0x08 + s
     - ``SET0[s]``
     - RO
     - active set of parity 0, reset 0
   * - 0x10 + s
     - ``SET1[s]``
     - RO
     - active set of parity 1, reset 0
   * - 0x18 + s
     - ``MISSES[s]``
     - RO
     - PRBs whose fetch missed, 16 bits, saturating
   * - 0x20 + s
     - ``PRBS[s]``
     - RO
     - PRBs accumulated with a hit, 16 bits, wrapping. The ECO build counts skipped PRBs too.
   * - 0x28
     - ``HDR_ERRORS``
     - RO
     - sections discarded by a header check or ended by a misplaced ``last``, 16 bits,
       saturating
   * - 0x29
     - ``STATUS``
     - RO
     - bit 0 aligned (a ``last`` has been seen since the core reset)
   * - 0x40
     - ``THRESHOLD``
     - RW
     - ECO build: [3:0] exponent threshold, reset 15, used from each stream's next slot boundary.
       Frozen build: reserved, reads zero, writes ignored.
   * - others
     - reserved
     -
     - read zero, writes ignored

All partition counters and coefficient words are cleared by the core reset only. A write to a
read-only or reserved word has no effect and still gets its response.

Where requests meet
===================

Rule numbers refer to Zwickau-DPA specification, section Ordering rules. Where the order is
free, the testbench accepts either outcome.

Normal operation
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Outcome
     - Bench run
   * - Reference panel sends the reference stream first in each symbol, other panels level with
       it or up to two symbols behind (rule 1)
     - All fetches hit. ``PRBS[s]`` equals the PRBs sent and ``MISSES[s]`` stays zero for each
       stream.
     - ``ref_order``, ``workload``
   * - Another stream comes first in a symbol of the reference panel (rule 1)
     - ``REF_ORDER_ERRORS`` counts the symbol once. Earlier streams of that symbol miss on
       all panels level with the reference panel.
     - ``ref_order``
   * - Capture write and partition read on one bank in one cycle (rule 1)
     - The write goes first, the read a cycle later. A read of the PRB being written returns it
       with the hit bit set.
     - ``ref_order``
   * - Fetch of a PRB that is not captured: broken order, reference panel held, or panel more than
       two symbols late (rule 2)
     - The response comes at the usual time with the hit bit low. The PRB's samples are sent, its
       sum is left out and ``MISSES[s]`` counts it. The partition does not wait.
     - ``ref_order``, ``partial_band``
   * - Reference store regions (rule 3)
     - A header of the reference stream with a ``{slot, symbol}`` not in the region table takes
       the next region in turn (0, 1, 2, 0, ...). A header that matches an entry writes into its
       region. A fetch whose ``{slot, symbol}`` matches no entry misses.
     - ``ref_order``, ``workload``
   * - Several partitions read one bank
     - Round robin after the capture write, at most 4 cycles of wait.
     - ``workload``
   * - Slot boundary of a stream (rule 4)
     - The first PRB of the new slot follows the last one of the old slot with no gap. It and all
       later PRBs of the slot use the pending word as it was when that first PRB entered the ramp.
       The slot event follows the last accumulator write of the old slot.
     - ``workload``, ``coef_write``
   * - ``COEF[s]`` write close to a slot boundary of stream ``s`` (rule 4)
     - The order is free for that one slot. The slot uses either the old or the new pending word,
       and the following slot uses the new one. ``SET0`` and ``SET1`` show which.
     - ``coef_write``
   * - A slot in which only some groups were written (rule 5)
     - Unwritten groups read as zero through the accumulator port and the ``ACC`` window, and
       ``slot_groups`` counts the written ones.
     - ``partial_band``
   * - Fewer than two adjacent written groups, no written group, or a lag or derotated sum below
       the minimum magnitude (rule 5)
     - No estimate from that part, ``TRK_SKIPS`` counts an event that gave none, and the stream's
       coefficient word and loop state stay as they are. A silent slot (all-zero reference)
       moves no coefficient.
     - ``silent_slot``, ``partial_band``
   * - Tracker reads and the read-add-write on one SRAM (rule 6)
     - The read-add-write goes first and the tracker read waits for a free cycle. Neither is lost.
     - ``partial_band``
   * - A second slot event for a stream before the tracker has finished the first (rule 6)
     - The first estimate is dropped without a coefficient write and ``TRK_OVERRUNS`` counts it.
       The second event is processed.
     - ``silent_slot``
   * - Tracker and AXI on one partition's coefficient bus in the same cycle (rule 7)
     - The tracker goes first and the AXI access follows.
     - ``coef_write``
   * - AXI write to ``COEF[s]`` between the tracker's read and write of it (rule 7)
     - The AXI access waits until the tracker's write, then is made. The AXI value stands, and the
       tracker's next update adds to it.
     - ``coef_write``
   * - AXI read of the ``ACC`` window while the tracker uses that partition's accumulator port
     - The tracker goes first. The AXI read waits at most until the tracker has finished the
       stream it is reading, then completes with the word.
     - ``coef_write``
   * - AXI read of the ``ACC`` window of an open bank while the partition writes it
     - The order is free. Each half holds the sum before or after any one PRB's update, and the
       two halves can differ in that. A closed bank reads consistently.
     - ``full_scale``, section ``acc_open_bank``
   * - AXI write and read of one address in progress together
     - The order is free. The read returns the old or the new value.
     - ``reset_round_trip`` (``eco_round_trip`` in the ECO build), section ``axi_same_address``
   * - ``REF_SEL`` written with a new value while traffic runs
     - The old stream is captured to its slot end, and the new stream from its first full slot
       after the switch. No slot mixes two references. Between the two nothing is captured and
       ``STATUS`` bit 2 is low. ``STATUS`` [8:4] shows the panel and stream that the capture
       follows, the new selection from step 2 on, while bit 2 is still low.
     - ``ref_order``
   * - ``REF_SEL`` written with the active value
     - Nothing changes.
     - ``ref_order``
   * - ``REF_SEL`` written again before a change has completed
     - The order of the intermediate steps is free. The capture ends with the last written
       selection active.
     - ``ref_order``, section ``ref_sel_rewrite``

Resets and errors
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Outcome
     - Bench run
   * - Core reset alone, in mid-traffic (rule 8)
     - Partitions, reference store, capture, tracker, register file and ``coef_bus`` are
       cleared. ``pnlJ_ready`` is low from the third ``clk`` edge until the reset and the scrub
       have ended, and samples in flight are lost. The AXI slave answers each accepted, unanswered
       transaction with SLVERR (read data zero) and holds its ready outputs low until the core
       reset ends.
     - ``core_reset``, ``reset_round_trip``
   * - Core reset at any cycle of an AXI access to a partition window or a top register
     - The access completes with its data or with SLVERR. It does not hang.
     - ``reset_round_trip``
   * - Write address presented without write data, then a core reset
     - The address is not accepted. After the reset the write is accepted with the data that
       comes with it.
     - ``reset_round_trip``
   * - First section after a core reset (rule 9)
     - Beats through the first ``last`` are discarded without being counted, then the next beat is
       a header. The first header of each stream opens bank A without a slot event. A first beat
       that would decode as a new slot or as PRB 400 has no effect.
     - ``core_reset``
   * - Core reset in mid-slot with sums in both banks
     - The sums from before the reset give no slot event and are never read. ``CTRL`` is cleared,
       so no coefficient write follows until software sets it again, and the loop state reads as
       zero until the stream's first update.
     - ``partial_band``
   * - Access in the first cycle after a core reset ends
     - With ``rst_n`` low for at least six ``clk`` cycles, an AXI access waits for its ready and
       completes normally, and a panel beat waits for ``pnlJ_ready`` and is then taken.
     - ``core_reset``
   * - AXI reset alone, in mid-traffic (rule 8)
     - Only the AXI slave is cleared. A transaction in flight gets no response, and a write that
       was already accepted may or may not have taken effect. Registers keep their values and
       traffic continues.
     - ``axi_reset``, and section ``axi_reset_edge`` for a reset at one edge of ``s_axi_aclk``
   * - Access in the first cycle after an AXI reset ends
     - It completes normally with its own data. A response still owed to a dropped transaction is
       discarded and not given to a new one.
     - ``axi_reset``, section ``axi_reset_edge``
   * - AXI reset while a read and a write response wait for their ready inputs
     - Every AXI output is low from the first rising edge of ``s_axi_aclk`` inside the reset, and
       both responses are dropped.
     - ``axi_reset``, section ``axi_reset_outputs``
   * - Header with bits [7:3] set, symbol above 13, count 0, or first PRB plus count above 273
       (rule 9)
     - The section is discarded through ``last`` and ``HDR_ERRORS`` counts it. A header with first
       PRB 270 and count 6 is one such case.
     - ``bad_header``
   * - ``last`` earlier or later than the PRB count implies (rule 9)
     - The section ends at ``last``. PRBs completed before it are processed, an incomplete PRB is
       dropped, and ``HDR_ERRORS`` counts the section once. Data after the header's count of PRBs
       is dropped.
     - ``bad_header``
   * - Panel three symbols late for one slot
     - All fetches of that slot miss, its streams' slot events carry zero groups, and their
       coefficients stay unchanged.
     - ``partial_band``

ECO build
---------

These cases concern the late change, which only the ECO build has (Zwickau-DPA specification,
section Late change). Its bench runs the runs above, and ``eco_round_trip`` in place of
``reset_round_trip``, because the frozen run reads word 0x40 as reserved.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Outcome
     - Bench run
   * - ``THRESHOLD`` at 15, its reset value
     - Samples, sums, counters and coefficient words are those of the frozen build, and every
       skip count reads zero.
     - all runs, ``eco_skip``
   * - One PRB of a group above the threshold, first, in the middle or last in the group
     - The group's sums of that symbol are left out, the word keeps its earlier sum and the
       count grows by every PRB of the group in that symbol, those after the one above the
       threshold included. Other groups and symbols add as usual.
     - ``eco_skip``
   * - Group 2 (PRBs 12 to 17, across PRB 16) with PRB 17 above the threshold
     - The whole group is skipped for that symbol, with a count of six.
     - ``eco_skip``
   * - A group continued from two slots earlier in the same bank, the slot between having
       missed every fetch, with a PRB above the threshold after the slot-open PRB
     - The slot-open PRB begins a new part, so the group reads a zero sum with its count and no
       sum of the earlier slot comes back.
     - ``eco_skip``
   * - A late skip in a group whose written bit is clear while its SRAM word still holds an
       earlier slot's sum
     - The word goes back to zero, not to the earlier sum, and the count starts from zero.
     - ``eco_skip``
   * - A group's PRBs of one symbol that do not rise (a section going back, or sent twice), or
       that another accumulated PRB splits
     - Each rising run is judged as a part of its own (Zwickau-DPA specification, section Late
       change).
     - ``eco_skip``, for a section going back and one sent again, and in its closing case L5
       for a split by another stream's PRB or by another group of the stream
   * - Every PRB of a group above the threshold, and group 45 of three PRBs
     - As above, with a count of six, or three for group 45, per symbol.
     - ``eco_skip``
   * - Every group of a stream skipped for a whole slot
     - The words hold a zero sum and the count, and ``slot_groups`` counts them. The tracker
       tests bits [55:0], finds no two adjacent nonzero groups and gives no estimate.
       ``TRK_SKIPS`` counts the event once, and the stream's ``COEF`` word and loop state stay,
       so its next update starts from the loop state of the one before.
     - ``eco_skip``
   * - ``THRESHOLD`` written in mid-slot
     - The slot in progress keeps the value it started with, and the next slot of each stream
       uses the new one.
     - ``eco_skip``
   * - ``THRESHOLD`` written close to a stream's slot boundary
     - A write whose response left before the slot's first header reached the partition is used
       for the slot. One whose request arrives 4 cycles or more after the last sample of the
       slot's first PRB was on ``out_data`` is used from the next slot. A write between the two
       is used either for that slot or from the next slot on, for every PRB of the slot alike,
       and these are the only two outcomes. The bench accepts exactly these two and checks that
       the slot's words show one of them.
     - ``eco_skip`` (closing case L8)
   * - A group skipped again and again within one slot
     - The count stops at 255 and the sums of the symbols not skipped go on.
     - ``eco_skip``
   * - Core reset alone in mid-traffic with skips active
     - ``THRESHOLD`` and every stream's active value return to 15, and the sums and counts of
       both banks read zero. A read of ``THRESHOLD`` in the first cycle after the reset returns
       15.
     - ``eco_skip``
   * - AXI reset alone in mid-traffic with skips active
     - ``THRESHOLD`` keeps its value and skipping goes on. A read of ``THRESHOLD`` in the first
       cycle after the reset returns the value in effect, which for a write accepted just
       before the reset can be the old or the new one, and the skips that follow use the value
       that this read returned.
     - ``eco_skip``, with closing case L10 for a write just before the reset
