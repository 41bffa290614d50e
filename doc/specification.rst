=========================
Zwickau-DPA specification
=========================

Zwickau-DPA aligns the uplink of four 8-antenna panels of a distributed array in delay and phase.
Each antenna stream is one 100 MHz carrier at 30 kHz subcarrier spacing (273 PRBs, 3,276
subcarriers), and it arrives from a split-7.2 radio unit as block-floating-point PRBs with 9-bit
mantissas and one exponent per PRB. The panels drift apart in fractional delay and phase, which
in the frequency domain is a phase ramp across the subcarriers. We remove that ramp per stream and
measure what is left against a reference stream, so that the correction follows the drift slot by
slot.

The design is a top level, ``dpa_top``, with four instances of one hardened partition,
``dpa_panel`` (``u_panel0`` to ``u_panel3``, one per panel, west to east). A partition unpacks its
panel's PRB stream, decompresses it, rotates each subcarrier by its stream's ramp in a pipelined
CORDIC and sends 16-bit I/Q with a tag to the beamforming block. Beside that it multiplies each
rotated subcarrier by the matching subcarrier of the reference stream and sums the products per
six-PRB group over the slot. The top keeps three symbols of the reference stream, serves them to
the four partitions, runs the slot tracker that turns the group sums into new ramp coefficients,
and carries the AXI4-Lite port.

The ports, their protocols and the register maps are given in Zwickau-DPA interface. The
floorplan and the clock and power structure are derived in Floorplan and clocking.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 1105.92 MHz (nine times 122.88 Msps), timed at 904 ps
   * - AXI4-Lite clock ``axi_clk``
     - 552.96 MHz, divided outside from the core clock, synchronous, fixed phase
   * - Scan shift
     - 100 MHz on both clocks
   * - Setup, hold
     - setup at SS 0.63 V 100 C, hold at SS and FF, uncertainty 30 ps setup and 8 ps hold
   * - Throughput
     - one subcarrier per cycle per partition, ``prb_cycles`` at most 12.0
   * - Reference fetch
     - at most 9 cycles from request to data at the partition port, without contention
   * - Threshold voltage mix
     - SLVT at most 25% of the cells at each level
   * - Size
     - about 25,000 cells per partition and 16,000 in the top, 116,000 in all, 21 SRAMs
   * - Static IR drop
     - at most 3% per rail, 0.5% inside a partition and 2.5% in the top
   * - Layers
     - partitions M1 to M6, top M2 to M7 with one third of the M7 tracks kept free, M8 and M9 power

Data flow
=========

::

      pnl0..3 (north)                                    AXI4-Lite (west)
         |                                                     |
   +-----v------------------------- dpa_top ------------------v---------+
   |  station --> capture taps --> assemblers --> ref_store (4 banks)   |
   |     |                                            |                 |
   |     |                ref_xbar <------------------+   axi_regs      |
   |     |                   |                              |           |
   |     |     tracker <-- slot events, accumulator reads   coef_bus    |
   |     v                   |                              |           |
   |  +--v------------------ dpa_panel ---------------------v--------+  |
   |  | ingress > decomp > ramp > cordic > egress ------------------+|  |
   |  |    |        ^               \                               ||  |
   |  |  refbuf ----+                correlator > accum             ||  |
   |  +------------------------------------------------------------|+  |
   |  egress station                                               v   |
   +----------------------------------------------------------|--------+
                                                              bf0..3 (south)

A panel's beats enter at its north port, pass a top station and enter its partition. The top also
taps the handshake of the selected reference panel and writes the reference stream's PRBs into the
reference store. Each partition fetches the reference PRB for each PRB it processes, so the
reference mantissas travel beside the data through the pipeline. The aligned samples leave at the
south edge through an 8-entry station per panel.

Data formats
============

Section stream
--------------

A panel sends sections on a 64-bit stream. A section is one header beat followed by the section's
PRBs, 28 bytes each, packed across beats without gaps. The last beat is padded with zero bytes
and marked with ``last``. A section of ``count`` PRBs is therefore ``1 + ceil(28*count/8)``
beats long. For example a full band of 273 PRBs takes 957 beats, and a 40-PRB section 141 beats.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Check
   * - [2:0]
     - stream
     - bits [7:3] must be zero
   * - [15:8]
     - slot
     -
   * - [19:16]
     - symbol
     - at most 13
   * - [40:32]
     - first PRB
     - first PRB plus count at most 273
   * - [56:48]
     - PRB count
     - at least 1

Other header bits are ignored. Payload byte ``n`` (byte 0 is the first byte after the header)
sits in payload beat ``n/8`` at bits ``[8*(n%8)+7 : 8*(n%8)]``, so bytes are little-endian within
a beat. PRB ``i`` of a section occupies payload bytes ``28*i`` to ``28*i+27``.

Byte 0 of a PRB is udCompParam, of which bits [3:0] are the exponent and bits [7:4] are ignored.
Bytes 1 to 27 hold 216 bits, read as one big-endian bit string that starts with bit 7 of byte 1:
``I0[8:0], Q0[8:0], I1, Q1, ..., I11, Q11``, each a 9-bit two's complement mantissa.

Internal records
----------------

The ingress turns each PRB into a record that carries ``mant[215:0]`` (bytes 1 to 27 with byte 1
in bits [215:208], so I0 is in [215:207], Q0 in [206:198] and Q11 in [8:0]), ``exponent[3:0]``,
``stream[2:0]``, ``slot[7:0]``, ``symbol[3:0]``, ``prb[8:0]``, the stream's slot ``parity`` and a
``slot_open`` bit on the first PRB of a slot.

Words
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Layout
   * - Output sample
     - ``{Q[15:0], I[15:0]}``
   * - Output tag
     - ``{slot[7:0], symbol[3:0], stream[2:0], prb[8:0], subcarrier[3:0]}``
   * - Accumulator word
     - ``{8'b0, Q[27:0], I[27:0]}``, with I the real and Q the imaginary group sum
   * - Coefficient word
     - ``{slope[15:0], phase[15:0]}``, slope signed in bits [31:16], start phase in bits [15:0]
   * - Reference store word
     - [215:0] mantissas as in the PRB record, [219:216] exponent, [223:220] zero, [255:224] tag

The reference store tag is ``{valid (bit 255), 9'b0, slot[7:0] (bits 245:238), symbol[3:0]
(bits 237:234), prb[8:0] (bits 233:225), 1'b0 (bit 224)}``. The partition uses only bits
[215:0] of a reference word.

Partition datapath
==================

A partition takes one subcarrier per cycle, or one PRB every 12 cycles. Its datapath does not stall
in the middle. The serializer in ``decomp`` starts a PRB only when the PRB's reference fetch has
returned and the output FIFO has room for all samples already in flight plus the 12 samples of
that PRB, so a stop at the beamforming port needs no stall net across the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 15 70 15

   * - Unit
     - Function
     - Cycles
   * - ``ingress``
     - checks headers, assembles PRBs from beats, holds at least four PRBs, keeps each stream's
       slot state and tags each PRB with its parity
     - 2
   * - ``decomp``
     - decompresses the 24 mantissas and serializes one subcarrier per cycle, with the reference
       mantissas of the same subcarrier beside it
     - 2
   * - ``refbuf``
     - fetches the reference PRBs and holds two, one being serialized and one being fetched
     - 0
   * - ``ramp``
     - keeps the coefficient words and computes each subcarrier's phase
     - 3
   * - ``cordic``
     - rotates I/Q by the phase, one stage per cycle, then gain correction and saturation
     - ``CORDIC_STAGES`` + 2
   * - ``correlator``
     - multiplies the truncated rotated sample by the conjugate reference, sums a PRB
     - 3
   * - ``accum``
     - read-add-write of PRB sums into group words, written masks, slot events, tracker read port
     - 3
   * - ``egress``
     - output FIFO and the push towards the top's egress station
     - 1
   * - ``panel_regs``
     - coefficient bus decode and the per-stream counters
     -

``ingress`` keeps a beat FIFO and lowers ``in_ready`` early enough to take all beats already on
their way. After a core reset it discards beats through the first beat with ``last`` and then
parses the next beat as a header. A header that fails a check discards its section through
``last`` and is counted. When ``last`` comes earlier or later than the PRB count implies, the
ingress ends the section at ``last``, drops an incomplete PRB and counts the section once.

``refbuf`` sends the fetch for the next PRB when the current one starts serializing, and only
after the PRB's last beat has been accepted at the partition port. It does not wait for a capture.
A response with ``ref_rsp_hit`` low still lets the PRB through the datapath, so its samples are
rotated and sent as usual, but its sum is not accumulated.

``ramp``, ``cordic`` and ``correlator`` follow the arithmetic below. The reference mantissas ride
in the sample record, so the reference buffer frees its entry as soon as a PRB is serialized.

``accum`` reads the group word, registers it, adds the PRB sum and writes it back one cycle later.
PRB sums arrive at least 12 cycles apart and the read-add-write takes three, so two updates of
one group never overlap and no bypass is needed.

``egress`` holds at least the pipeline's samples in flight, the write cycle and one PRB, which is
``2 + 3 + (CORDIC_STAGES + 2) + 1 + 12 = 33`` entries with 13 stages. It pushes a sample towards
the top only when the top's station gave permission in the cycle before.

Arithmetic
==========

The reference model and the RTL follow these definitions bit for bit. ``>>>`` is an arithmetic
right shift, which is a floor division by a power of two.

Decompression
-------------

``x = m * 2^e``, with ``m`` the 9-bit signed mantissa and ``e`` the PRB's exponent (0 to 15),
saturated to [-32768, 32767]. For example ``m = 255, e = 7`` gives 32,640, and ``m = 128, e = 8``
saturates to 32,767.

Ramp
----

The subcarrier index is ``k = 12*prb + sc`` (0 to 3,275), so the ramp starts at subcarrier 0 of
PRB 0, not at the band centre. The phase is

``phase(k) = (phase0 + ((slope * k) >>> 8)) mod 2^16``

with ``slope`` a signed 16-bit value. The product is exact, and because
``|slope * k| <= 32768 * 3275 < 2^27`` it fits in 28 signed bits. The phase unit is 2^-16 turn
and the slope unit 2^-24 turn per subcarrier. A positive phase rotates counterclockwise, which is
a multiplication by ``exp(+j*2*pi*phase/65536)``. At 30 kHz spacing one slope unit is a delay of
about 2 ps, so the slope covers about +-65 ns, or +-8 samples at 122.88 Msps. As an example,
``phase0 = 0`` and ``slope = -256`` give ``phase(3275) = 62,261``, about -18 degrees.

Coefficient sets
----------------

Each stream has a pending coefficient word, which AXI and the tracker write, and two active sets,
one per slot parity. When the first subcarrier of a PRB with ``slot_open`` set enters the ramp, the
ramp copies the stream's pending word into the set of that PRB's parity and uses it. The other
subcarriers use the set of their PRB's parity. Each slot therefore starts from the latest pending
word, both parities see the same updates, and a write does not disturb a slot in progress.

CORDIC
------

``CORDIC_STAGES`` (``N``) is 13. It is a package constant that trial synthesis may set between 13
and 18, and the throughput does not depend on it.

1. ``x0`` and ``y0`` are I and Q sign-extended to 18 bits.
2. ``q = ((phase + 8192) mod 65536) >> 14``, and ``r = phase - q*16384`` taken as a signed 16-bit
   value in [-8192, 8191].
3. The pre-rotation by ``q`` times 90 degrees gives ``(x, y)`` for ``q = 0``, ``(-y, x)`` for 1,
   ``(-x, -y)`` for 2 and ``(y, -x)`` for 3.
4. ``z = 4*r`` in units of 2^-18 turn. For ``i = 0`` to ``N-1``, if ``z >= 0`` then
   ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A[i]``, otherwise
   ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A[i]``.
5. ``A[i] = round(atan(2^-i) / (2*pi) * 2^18)``, rounding half up.
6. ``out = (x_N * G) >>> 16``, saturated to 16 bits signed, and the same for ``y_N``. I is
   ``out(x)`` and Q is ``out(y)``.

.. list-table:: Angle table
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The 13 stages use A[0] to A[12]. For 17 and 18 stages the table continues with 1 and 0. The gain is
``K = prod(sqrt(1 + 2^-2i))`` over the stages, about 1.64676, and ``G = round(2^16 / K) = 39,797``
for all ``N`` from 13 to 18.

The stages carry two guard bits. The largest input vector, magnitude ``32768 * sqrt(2)``, grows
by ``K`` to about 76,300, which fits in 18 signed bits. A rotated sample can exceed the 16-bit
range, so the output saturates after the gain correction. For example ``I = Q = 32,640`` rotated
by 45 degrees (``phase = 8192``) would give ``Q = 46,160``, and the output is ``I = 3`` and
``Q = 32,767``. With ``phase = 0`` the same input comes out as ``I = 32,641`` and ``Q = 32,639``.

Correlator
----------

``ti = I >>> 8`` and ``tq = Q >>> 8`` are the rotated, saturated outputs truncated to 8 signed
bits. ``ri`` and ``rq`` are the reference mantissas of the same subcarrier. Then

``re = ti*ri + tq*rq`` and ``im = tq*ri - ti*rq``,

which is the rotated sample times the conjugate of the reference. The reference exponent is not
applied, because a positive scale per PRB does not move the phase. The correlator sums the 12
subcarriers of a PRB and hands one sum per PRB to the accumulator.

Accumulation
------------

Group ``g = prb / 6`` runs from 0 to 45, and group 45 holds only PRBs 270 to 272. Sums are kept per
stream, per bank (the PRB's parity) and per group. The first write to a group after its bank was
opened replaces the word, and later writes add. A PRB whose fetch missed writes nothing and
counts in the stream's miss counter. Bank A (parity 0) is SRAMs 0 and 1, bank B is SRAMs 2 and 3,
and stream ``s`` uses SRAM ``2*bank + s/4`` at word ``(s%4)*46 + g``. Sums wrap at 28 bits, which
a slot cannot reach (see Budgets).

Slot handling
=============

For each stream the ingress keeps a seen bit, the current slot number and the parity.

* The first header of a stream after a core reset sets seen, takes the header's slot number,
  sets parity 0 and opens bank A for the stream. Its first PRB carries ``slot_open``. No slot
  event goes out, because no bank of this stream holds a slot yet.
* A later header of the stream with a different slot number is the stream's slot boundary. The
  parity flips, the slot number is taken, and the first PRB carries ``slot_open``. The new
  parity's bank opens for the stream, and its written mask for the stream clears when that first
  PRB reaches the accumulator, in order behind the old slot's PRBs.
* Once the last accumulator write of the old parity for the stream has completed, the partition
  sends a slot event: the stream, the old bank, the old slot number and the number of groups
  written in that bank.
* A header with the stream's current slot number continues the slot.
* A section with a new slot number that ends after its header but before its first PRB is
  complete still takes the stream into the new slot and flips its parity. The stream's slot
  events and estimates are then free until its next slot that holds a complete PRB.

Because the parity travels with each PRB, the new slot's PRBs follow the old ones without a gap.
The ramp picks the coefficient set and the accumulator the bank by parity. Note that the copy of
the pending word for slot ``n+1`` happens before slot ``n``'s event goes out, so a correction
that the tracker computes from slot ``n`` is first used in slot ``n+2``.

Each bank has a 46-bit written mask per stream. The tracker's read port returns zero for a group
whose bit is clear, so a band that was sent only in part, or whose fetches missed, leaves nothing
stale behind. A core reset clears all masks, seen bits and counters.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``panel_station``
     - registers for all partition ports, each within 100 um of its pin, and the 8-entry egress
       FIFO per panel
   * - ``ref_capture``
     - taps the selected reference panel's handshake, runs the reference selection, keeps the
       region table and counts order errors
   * - ``ref_assembler``
     - one per reference SRAM pair, parses the tapped beats and writes the reference stream's PRBs
       of its two banks
   * - ``ref_store``
     - the request stage that finds each fetch's region, four 256x256 SRAMs banked by PRB, one
       arbiter per bank, the tag scrub after a core reset
   * - ``ref_xbar``
     - registers each bank's read data and its tag check at the SRAM, selects it for the
       requesting partition in a second register and drives the partition's port from a third
   * - ``tracker``
     - the slot tracker with its loop state in the 32x46 SRAM
   * - ``axi_regs``
     - the AXI4-Lite slave on ``axi_clk``, the register file on ``clk`` and the forwarding of the
       partition and accumulator windows
   * - ``coef_bus``
     - per partition, merges tracker and AXI accesses onto the coefficient bus
   * - ``reset_ctrl``
     - the two reset synchronizers and the reset stations

Reference capture and store
---------------------------

The capture takes the selected panel's beats from the port handshake (data, valid and ready, and
``last``), one register after the port. This 66-bit beat stream runs along the band to the two
assemblers, one beside each SRAM pair. Each assembler parses headers with the same checks and the
same alignment after a core reset as the ingress, keeps the PRBs of the reference stream and
writes each PRB of its banks (``bank = prb % 4``) at word ``region*69 + prb/4`` with its tag. A PRB
is written at most 4 cycles after the handshake of its last beat at the top port.

The store keeps three regions of 69 words in each bank, 207 words of the 256, because a panel can
arrive up to two symbols after the reference panel. The region table has three entries of
``{valid, slot, symbol}``. A header of the reference stream whose ``{slot, symbol}`` matches no
entry takes the next region in turn (0, 1, 2, 0, ...), and a header that matches an entry, such as
the second section of a symbol sent in two parts, writes into that entry's region. Regions follow
the order in which symbols are captured and not ``symbol mod 3``, because 14 is not a multiple of
3.

A fetch names ``{slot, symbol, prb}``. The region table finds the region, and the word's tag shows
whether the PRB has been captured. With no matching region the fetch misses and still gets its
response at the usual time. A hit needs a valid tag equal to ``{slot, symbol, prb}``. Each bank's
arbiter serves the capture write first and then the partitions' reads in round robin.

After a core reset the store writes zero words, and so invalid tags, into the 207 used words of
each bank. The scrub takes 207 cycles, with the banks in parallel. All ``pnlJ_ready`` outputs stay
low until it is done, so no tag from before the reset, or from power-up, can match.

Reference selection
-------------------

``REF_SEL`` chooses the reference panel and stream. A write that differs from the active
selection becomes the pending selection, and the change is made at a slot boundary so that no
slot mixes two references:

1. The capture keeps capturing the old stream until it sees a header of the old stream with a new
   slot number. That slot is not captured.
2. It switches to the new panel and discards beats through the first ``last`` there.
3. It notes the slot number of the first header of the new stream, and starts capturing at the
   first header of the new stream with a different slot number.

Nothing is captured in between, so fetches miss once their regions have aged out. Regions of the
old stream stay valid until they are reallocated. Note that the change waits for a slot boundary
of the old stream, so it does not complete while the old reference panel is silent. ``STATUS``
shows the active selection and whether the capture is active.

Coefficient bus
---------------

``coef_bus`` keeps one access outstanding per partition. The tracker has priority over AXI. From
the tracker's read of a ``COEF`` word until its write of the same word, AXI accesses to that
partition wait, so the tracker's read-modify-write is atomic. An AXI write that arrives in that
window is made after the tracker's write, so the software value stands and is the base of the
tracker's next update.

Slot tracker
============

The tracker turns each slot event into new coefficients for its stream. It reads the closed
bank's written groups over the accumulator port, estimates the slope from the lag products of
adjacent written groups and the phase from the derotated sum, filters both with the stream's loop
state, reads the stream's ``COEF`` word over the coefficient bus, adds the correction and writes
it back. A group counts as written for the tracker when its sum is nonzero. The tracker gives no
estimate, neither slope nor phase, when there are fewer than two adjacent written groups, or when
the lag or derotated sum is below the minimum magnitude. The last case is a silent slot. An
all-zero reference gives zero sums, which the event's group count does not show, because that
count is taken from the written bits. Sums of a few units pass the nonzero test, and a vectoring
CORDIC fed with a zero or near-zero vector returns a meaningless angle (the sum of its angle
table, about 99.9 degrees, for a zero one), so the magnitude check is needed as well.

The loop state sits in the 32x46 SRAM at word ``panel*8 + stream``. A 32-bit valid mask, cleared
by the core reset, makes a stream's state read as zero until its first write. ``CTRL`` bit 0
enables the tracker. The algorithm, the gains in ``TRK_GAIN`` and the minimum magnitude are
specified in Slot tracker algorithm.

Ordering rules
==============

These are the places where two requests can meet. The outcome of each, as seen at the ports, is
listed in Zwickau-DPA interface, section Where requests meet.

1. **Reference first.** The reference panel must send the reference stream first in each symbol.
   A partition fetches a PRB only after the PRB's last beat has been accepted at its own port, and
   the capture writes that PRB within 4 cycles of the same beat's handshake at the top port. A
   capture write and a read of the same bank in one cycle are served write first. All streams of
   a panel level with the reference panel, or up to two symbols behind it, therefore find their
   PRBs captured. The capture counts each symbol of the reference panel in which another stream
   comes first (``REF_ORDER_ERRORS``).
2. **Misses.** A fetch for a PRB that is not captured returns with the hit bit low. This happens
   when rule 1 is broken, when the reference panel is held at its egress while another panel runs
   ahead, or when a panel is more than two symbols late. The partition leaves the PRB out of its
   sums and counts it per stream. It does not wait for the capture, because the reference stream
   can sit behind the waiting data on the same port.
3. **Regions.** Regions are allocated in capture order, and a change of the reference selection
   takes effect at a slot boundary of the old stream as described under Reference selection.
4. **Slot boundary.** A stream's slot boundary is its first header with a new slot number. The
   new parity selects the coefficient set and the bank. The pending coefficient word is copied
   into the new parity's set when the slot's first PRB enters the ramp, and the slot event goes
   out after the last write of the old parity has completed.
5. **Written groups.** The first write to a group after its bank opened replaces the word and sets
   its mask bit, later writes add. Masks clear when the stream opens the bank and at a core reset.
   Unwritten groups read as zero. The tracker uses written groups only and gives no estimate for
   too few groups or too small a magnitude (a silent slot). The first header after a core reset
   opens a bank without a slot event.
6. **Tracker reads.** The tracker reads a closed bank while the partition writes the open one, and
   both can sit in one SRAM. The read-add-write has priority and tracker reads take the free
   cycles. A second slot event for a stream whose previous event has not finished drops that
   estimate and counts an overrun. The estimate is dropped before the bank it reads can be opened
   again, which takes one more slot boundary.
7. **Coefficient bus.** Tracker and AXI accesses to one partition in the same cycle are served
   tracker first. The tracker's read-modify-write of a ``COEF`` word is atomic, and an AXI write
   in between is made after it, so the AXI value stands.
8. **Resets alone.** A core reset alone clears the partitions, the reference store (tags
   included), the tracker, the register file and ``coef_bus``, and holds all ``pnlJ_ready``
   outputs low until the reset and the scrub have ended. The AXI slave sees the core reset,
   answers each accepted and unanswered transaction with SLVERR (read data zero), and holds its
   ready outputs low until the core reset ends. An AXI reset alone clears only the AXI slave.
   The slave accepts a write address and its data only together, in one cycle, so no reset can
   separate them.
9. **Alignment and header checks.** After a core reset the ingress and the capture discard beats
   through the first beat with ``last`` and take the next beat as a header, so the first section
   after a core reset is always dropped. A header that fails a check discards its section through
   ``last``, and the section is counted.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 14 42

   * - Wrapper
     - Kit macro
     - Count
     - Size (um)
     - Use
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 4 per partition, 16
     - 16.72 x 42
     - two slot banks of 46 groups by 8 streams, 184 of 256 words used per SRAM
   * - ``sram_256x256``
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84
     - reference store, one bank each, 3 regions of 69 words, 207 of 256 words used
   * - ``sram_32x46``
     - ``fakeram_32x46``
     - 1
     - 6.08 x 11.2
     - tracker loop state, one word per stream of the four panels

Each SRAM is instantiated through its wrapper, with ports ``clk``, ``ce``, ``we``, ``addr``,
``wdata`` and ``rdata``. Read data appears after the rising edge that samples ``ce`` and is held
until the next access. With ``ce`` low the kit's model gives unknown data, so the design uses read
data only in the cycle after a read that it issued. The kit's simulation model ORs a write
into the array, so simulation uses a model of the same name in which a write replaces the word.

The kit's Liberty for these macros has one typical view with a 218 ps clock-to-output. Timing adds
10%, so we count 240 ps, and figures that rest on these views are estimates.

Clocks and resets
=================

``clk`` clocks everything except the AXI slave, which runs on ``s_axi_aclk``. The AXI clock is
divided from the core clock outside the block, and its rising edge falls on every other rising
edge of ``clk`` at the ports. The two clocks are timed as synchronous clocks with fixed phase, so
each crossing between them is an ordinary path of one ``clk`` period.

``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are active low and asserted asynchronously. Each is
synchronized in its own clock by a two-stage ``reset_sync`` (asynchronous assertion, synchronous
release), and the core reset is then distributed through registered reset stations. All other
flip-flops have a synchronous reset or none, and datapath registers have none. A partition receives
its reset from a top station and registers it at its pin. The stations are arranged so that a
partition has left reset before any request from the top can reach it.

A core reset alone clears the partitions (slot state, masks, coefficient words and sets, counters),
the reference store (tags scrubbed afterwards), the capture, the tracker and its valid mask, the
register file and ``coef_bus``. The egress stations are emptied, so samples that were in flight
are lost and ``bfJ_valid`` falls. All ``pnlJ_ready`` outputs stay low until the reset and the
scrub have ended. The AXI slave takes the core reset through a register in its domain. It answers
what it had accepted and not yet answered with SLVERR and takes nothing new until the core reset
ends.

An AXI reset alone clears only the AXI slave. A transaction in flight is dropped without a
response, and the register file, the partitions and the tracker keep running. Both resets
together act as a power-up reset.

Test modes and scan
===================

Two modes are timed: ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
``test_mode`` holds the synchronized resets inactive and ``scan_en`` selects the scan inputs of
the flip-flops. All flip-flops are scan flip-flops. Each partition has eight chains, and top chain
``k`` runs through the top's own flip-flops and chain ``k`` of ``u_panel0`` to ``u_panel3`` in
turn, with a lockup latch wherever the chain changes clock. Chain lengths are to be measured after
insertion.

Clock gates are the kit's ``ICGx1`` behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. The gated groups are listed below. Storage that is written with an enable has one
gate per entry or word, enabled by exactly that write, so it holds the same values as before.
Registers that load a zero in every cycle without a response are clocked for a response, in the
cycle after it (to load the zero), during a reset and in the first cycle after a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Gated registers
     - Enable
   * - ``cordic``
     - pipeline
     - a sample in it or entering it
   * - ``ramp``
     - coefficient registers
     - a write or a reset
   * - ``egress``, ``panel_station``
     - FIFO storage, one gate per entry
     - a push into the entry
   * - ``panel_station``
     - output register
     - a sample moving into it
   * - ``tracker``
     - datapath
     - the tracker busy or an event pending
   * - ``ingress``
     - beat FIFO (24 entries), PRB word registers (6), PRB queue (4 entries), one gate each
     - a write to the entry or word
   * - ``ingress``
     - parser stage register
     - a beat taken from the FIFO
   * - ``ingress``
     - section header fields and stream slot table
     - an accepted header
   * - ``refbuf``
     - response entries (2)
     - a response written to the entry
   * - ``ref_capture``
     - header copies (candidate, previous, current and first slot)
     - a header in the selected panel's beat stream
   * - ``ref_capture``
     - region entries (3)
     - a commit to the region
   * - ``ref_xbar``
     - bank data and hit, one gate per bank
     - a read of the bank
   * - ``ref_xbar``
     - response data and hit, one gate per partition
     - a pick, the cycle after a response, a reset and the cycle after it
   * - ``ref_store``
     - read tag and found bit, one gate per bank
     - a read, the cycle after one, a reset and the cycle after it
   * - ``coef_bus``
     - tracker and AXI response data
     - a response, the cycle after one, a reset and the cycle after it

A bank of ``ref_xbar`` that is not read keeps a stale word. The select registers pass a bank's word
on only while its ``bank_select`` bits are set, and those bits are loaded at the same edge as the
word, so the stale word is never selected. The response registers need the cycle after a reset as
well, because a reset of one cycle can load them from an unknown select.

In the RTL, ``scan_out`` is driven to zero and ``scan_in`` is unused. The chains are inserted and
stitched by the flow.

Budgets
=======

Throughput
----------

There are 28,000 symbols per second (14 in each 0.5 ms slot), so a symbol lasts
``1,105,920,000 / 28,000``, or 39,497 cycles on average. A panel's symbol holds 8 streams of
3,276 subcarriers, 26,208 subcarriers, so at one subcarrier per cycle the datapath is busy for
26,208 of 39,497 cycles, 66%. The ingress needs at most 957 beats for a stream's 3,276 cycles
of work, so it is not the limit.

The testbench's workload run paces symbols as a radio unit does. Within a symbol a panel's
sections come back to back, and the panel then idles for the rest of the symbol. The panels are
0, 0, 1 and 2 symbols behind the reference panel, each stream has a slot boundary, and
``bf_ready`` stays high. For each panel and symbol the bench takes the output cycles from the first
to the last sample plus one, divides them by the burst's PRB count and prints the worst as
``FIGURE prb_cycles X``. The limit is 12.0. Measuring over the burst matters, because over whole
symbols the idle third of each symbol would give about 17.6 for a correct design. With ``bf_ready``
low one cycle in 24 the figure becomes ``12 * 24/23``, about 12.5, which shows that it responds to
stalls.

Reference fetch
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - request in the partition's pin register, at the port
   * - 1
     - request in the band station
   * - 2
     - region found and request held in the request stage beside the store
   * - 3
     - arbitration won, SRAM clocked
   * - 4
     - read data in the register at the SRAM pins
   * - 5
     - selected for the partition in the crossbar register
   * - 6
     - in the band station
   * - 7
     - in the partition's pin register, at the port

That is 7 cycles against the limit of 9. The worst wait at a bank is 4 cycles, a capture write
and the three other partitions ahead of the request. A capture write to one bank comes at most
once in 14 beats (a PRB is 3.5 beats and every fourth PRB is in the bank), so it cannot come twice
during one wait. A fetch therefore takes at most 11 cycles. It is sent when the previous PRB
starts serializing, 12 cycles before its data is needed. Those 12 cycles cover 10 between the
ports and one register on each side inside the partition, so a wait of up to 3 cycles costs no
bubble. The wait of 4 needs all four partitions on one bank in one cycle and a capture write to
that bank in the same few cycles, and then the partition served last starts its PRB one cycle
late. The workload run, in which the panels are in step, still measures ``prb_cycles`` 12.0.

The capture is also ahead of the reference panel's own partition. A beat accepted at the top port
in cycle ``h`` is in the top station at ``h+1`` and in the partition's pin register at ``h+2``, so
the fetch of a PRB ending with it is at the partition port at ``h+3`` at the earliest and clocks
the SRAM at ``h+6`` at the earliest. The capture takes the beat into its two registers at ``h+2``
and ``h+3`` and presents the write of the PRB in cycle ``h+4``, so the bank takes the write at
least one cycle before that read.

Reference SRAM path
-------------------

A 256x256 read leaves little of the 904 ps period once its data must reach any partition. The
SRAM output therefore goes only into a register at the SRAM pins (240 ps clock-to-output plus the
setup and 30 ps uncertainty leave about 600 ps for the wire in the channel). The tag check is made
there too, against the fetch's tag, which the bank registers beside the SRAM with the read, so
that only the hit bit leaves the bank. The bank select goes into a second register in the
channel, and the third register, in the band station, may be up to 200 um away and drives the
partition pin.

The request takes the same care on its way in. The band station takes the partition's fetch
straight into a register, because the partition's output arrives about 190 ps after the clock,
and holds it until the next fetch. The request stage finds the region in the cycle after, while
the request crosses the band, and forms the word address of each of the three regions from the
PRB alone. Each bank keeps the waiting fetches in registers beside it and arbitrates from them, and
only then picks the region's word address, so no path from a station reaches an SRAM pin in one
cycle.

Tracker
-------

The tracker needs about 1,500 cycles for a stream: 92 accumulator reads, 45 complex lag
products, 46 rotations and two angles on one iterative CORDIC. All 32 streams take about 48,000
cycles. A slot is 552,960 cycles and the panels are at most two symbols (78,994 cycles) apart, so
from the last slot boundary of one slot to the next boundary of the first stream there are about
474,000 cycles, about ten times what the tracker needs. An overrun therefore needs traffic that
changes slot numbers far more often than once per slot.

Group sum width
---------------

An 8-bit by 9-bit product is at most ``(-128) * (-256) = 32,768`` in magnitude, so ``re`` and
``im`` are at most 65,536 in magnitude, 18 signed bits. A group collects at most 72 subcarriers
per symbol over 14 symbols, 1,008 terms, which gives at most 66,060,288. That needs 27 signed
bits, and 28 bits hold 134,217,727, so even a stream that repeats each section once within a
slot (2,016 terms, 132,120,576) does not wrap. Beyond that the sums wrap, as defined above. The
top eight bits of the 64-bit word stay zero.

Size and timing
---------------

We plan 25,000 cells per partition and 16,000 in the top, 116,000 in all. The first synthesis
counts the cells, and ``CORDIC_STAGES`` is then set within 13 to 18 to come nearest. Placed timing
at SS with scan flip-flops, clock gates, 5% OCV and 30 ps uncertainty must be within 5% of the
period before routing starts. The CORDIC adds one stage per cycle, and the read-add-write
registers the SRAM output before its adder. SLVT stays under 25% of the cells at each level.
Cell counts and timing are to be measured.

Late change
===========

The late change skips accumulator groups whose PRBs carry a large exponent. It is built as an ECO
of the closed partition, called the ECO build here, and the build frozen at the RTL freeze is
called the frozen build. The ECO build keeps the partition's outline, pins and macro placement,
adds no port and leaves the top unchanged. Its threshold arrives on the coefficient bus at
partition word 0x40, which the top already forwards from AXI (``0x1100 + 0x400*j``), and the
count of skipped PRBs leaves in bits [63:56] of the accumulator word. In the frozen build word
0x40 stays reserved (it reads zero and ignores writes) and bits [63:56] stay zero. The rest of
this specification holds for both builds, except where it calls word 0x40 reserved or bits
[63:56] zero, which is true of the frozen build only.

Threshold register
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - ``cb_addr``
     - Name
     - Access
     - Content
   * - 0x40
     - ``THRESHOLD``
     - RW
     - [3:0] exponent threshold, reset 15. Bits [31:4] read zero and ignore writes.

A PRB exceeds the threshold when its exponent (bits [3:0] of udCompParam, 0 to 15) is strictly
greater than it, so the reset value 15 skips nothing. With ``THRESHOLD`` at 15 the ECO build
gives the same samples, sums, counters and coefficient words as the frozen build, and only a read
of word 0x40 differs. A threshold of 0 skips every group that holds a PRB with a nonzero
exponent. Like the other partition registers, ``THRESHOLD`` is cleared by the core reset only.

Skipped groups
--------------

A group of a stream in one symbol is the PRBs ``6g`` to ``6g+5`` that the stream sends in that
symbol, and for group 45 the PRBs 270 to 272. The group is skipped when the exponent of at least
one of its accumulated PRBs exceeds the threshold. None of its PRBs is then added to the group
word. The word keeps the sum that it had before the group's first PRB of that symbol, which is
zero when that PRB was the group's first write since its bank opened, and its count grows by every
PRB of the group accumulated in that symbol, those after the one above the threshold included (six
for a whole group, three for group 45). A PRB whose fetch missed is neither judged nor counted. It
is not accumulated anyway and counts in ``MISSES`` as before.

For example, with ``THRESHOLD`` at 6 a stream sends PRBs 0 to 11 in symbol 2, all with exponent 5
except PRB 9 with exponent 7. Group 0 adds the sums of PRBs 0 to 5. Group 1 keeps its word from
symbols 0 and 1, although PRBs 6 to 8 reached the accumulator before PRB 9, and its count grows
by 6 (PRBs 6 to 8, PRB 9 and PRBs 10 and 11).

Each symbol is judged on its own, so one word can hold the sum of some symbols of the slot and
count the PRBs of others. We judge per symbol rather than per slot because a large exponent in one
symbol should not discard the sums of the slot's other symbols, which the tracker needs, while the
count tells software how many PRBs were left out.

Parts of a group
----------------

The accumulator does not see the symbol of a PRB, so it judges parts. A part begins at an
accumulated PRB, and each later accumulated PRB of the partition continues it when all of these
hold:

* it has the part's stream, bank and group,
* its offset in the group (``prb - 6g``, 0 to 5) is higher than that of the part's last PRB,
* it is not the group's first write since its bank opened.

The first accumulated PRB that fails one of them begins a new part. A missed PRB neither continues
nor ends a part. The PRB that carries ``slot_open`` clears its bank's written mask, so it and
every first write of a group in a slot begin a new part, and a part never reaches back into an
earlier slot or the other bank.

Within a part, the PRBs before the first one above the threshold are added as usual. That PRB
writes back the word as it stood before the part's first PRB, with the count grown by the part's
PRBs so far and itself. Every later PRB of the part still makes its read-add-write, with the sum
unchanged and the count grown by one.

A section carries its PRBs in increasing order. A group sent in one section, or split over
consecutive sections of the stream with no other accumulated PRB in between, is therefore one part,
and the group is judged exactly as defined above. The rule judges a group otherwise in these cases
only:

* Another accumulated PRB comes between the group's PRBs of one symbol, from another stream or
  from another group of the same stream (PRBs 0 to 2, 12 to 17, then 3 to 5). Each side is a
  part of its own.
* The group's PRBs of one symbol do not rise, because a later section goes back (PRBs 3 to 5,
  then 0 to 2) or repeats a PRB (a section sent twice). A new part begins at the first PRB that
  does not rise. With ``THRESHOLD`` at 6 and only PRB 0 above it, PRBs 3 to 5 are added and the
  count grows by 3.
* The group's PRBs of two symbols of one slot rise across the symbol boundary with no other
  accumulated PRB in between (PRBs 0 to 2 in symbol ``n``, then 3 to 5 in symbol ``n+1``). They
  are one part, and a PRB above the threshold in either symbol skips both.

Judging these cases by the definition would need the symbol of each PRB and a saved word for
every group rather than one, so the rule is kept as it stands.

Skip count
----------

Bits [63:56] of the accumulator word count the skipped PRBs of the group in the slot. The count
starts from zero with the first write to the group after its bank opened, as the sum does, and an
unwritten group reads zero. It saturates at 255 and then stays there, while sums go on as usual.
A slot holds at most 84 PRBs of a group (six in each of 14 symbols), or 168 if every section is
repeated once, so the limit is reached only by a stream that repeats a group many more times
within one slot.

A skipped group's word is written, so its written bit is set and ``slot_groups`` counts the group
even when every symbol of it was skipped. ``PRBS[s]`` still counts every PRB whose fetch hit,
skipped or not.

When a threshold takes effect
-----------------------------

``THRESHOLD`` holds the pending value, and each stream has an active copy. When the PRB that
carries ``slot_open`` reaches the accumulator, the stream's copy takes the pending value, and
every PRB of that slot is judged with it. Since the slot opens the other bank, each bank of a
stream holds a slot judged with one value, and the two banks can hold slots judged with
different values. A group is therefore never judged with two values.

At the ports, a write is used for a stream's slot when its response (``cb_rvalid``) has left the
partition before the slot's first header reaches the partition port. It is used from the next
slot on when its request reaches the partition port 4 cycles or more after the cycle in which the
last sample of the slot's first PRB is on ``out_data`` with ``out_valid`` high. Between the two
events the order is free for that one slot, as for a ``COEF`` write, and the window is long only
while the output port holds that PRB back. The second bound has three cycles to spare. That
sample is on the port at least 2 cycles after it leaves the CORDIC, the copy is made 4 cycles
after it leaves the CORDIC, and a request changes ``THRESHOLD`` 2 cycles after it reached the
port.

A value written during slot ``n`` of a stream is thus first used for slot ``n+1``. The slot event
of slot ``n+1`` goes out at the start of slot ``n+2``, one to two slots after the write, and the
correction from it is first used in slot ``n+3`` (Slot tracker).

Resets
------

A core reset alone sets ``THRESHOLD`` and every active copy to 15, ends the part in progress and
clears the written masks, so that sums and counts of both banks read zero. The first slot of each
stream after the reset is judged with the value pending at its first PRB, which is 15 unless
software has written the register since the reset.

An AXI reset alone changes nothing in the partitions. ``THRESHOLD``, the active copies and the
counts keep their values and skipping goes on. As with any register, a write accepted just before
an AXI reset may or may not take effect.

An access in the first cycle after either reset completes as the interface describes. A read of
``THRESHOLD`` then returns 15 after a core reset. After an AXI reset it returns the value in
effect, which is the last value written before the reset, or the value of a write accepted just
before it if that write took effect.

What the tracker sees
---------------------

The top and its tracker are unchanged. The tracker takes bits [55:0] of each word and counts a
group as written only when they are nonzero (Slot tracker algorithm, section Estimate), so it
never sees the count. The slot event's group count, taken from the written bits, only decides
whether the tracker reads the bank at all. A group skipped in every symbol of a slot has a zero
sum, because its first write in the slot started from zero, so ``slot_groups`` counts it but the
tracker takes it as unwritten. A group skipped in only some symbols gives the sum of the others,
and enters the estimate with that weight.

The tracker counts each event once:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Counter
   * - ``slot_groups`` below 2, so the bank is not read
     - ``TRK_SKIPS``
   * - Fewer than two adjacent groups with nonzero bits [55:0]
     - ``TRK_SKIPS``
   * - Lag or derotated sum below the minimum magnitude
     - ``TRK_SKIPS``
   * - Otherwise, coefficient word written
     - ``TRK_UPDATES``
   * - A second event of the stream before this one is decided
     - ``TRK_OVERRUNS``

For a stream whose groups were all skipped for a slot, the event carries the number of groups
written, up to 46. The tracker reads them, finds no two adjacent groups with a nonzero sum, gives
no estimate (neither slope nor phase) and counts the event in ``TRK_SKIPS``. The same holds when a
single group, or no two adjacent groups, are left. The stream's coefficient word and loop state
stay as they are, and its next update starts from the loop state of its last update. The count
is seen only through the ``ACC`` window, in bits [31:24] of the upper half.

Implementation
--------------

The change is local to the accumulator and the register decode. ``panel_regs`` holds the 4-bit
``THRESHOLD``, and ``dpa_panel`` wires it to ``accum``. ``accum`` adds a 4-bit active threshold
per stream and the state of the part in progress: its stream, bank and group, the 3-bit offset
of its last PRB, the number of PRBs taken, a skip flag and the 56-bit word as it stood before the
part's first PRB. That word and the count base are taken after the written-bit select, so both
are zero when the group's bit was clear and stale SRAM content is never restored. Keeping the word
lets a late skip restore it without subtracting the PRB sums already added. The offset needs no
wrap, because it stays within 0 to 5. The exponent already rides to the write stage, and the count
takes an 8-bit saturating adder. The read-add-write keeps its three stages and its cycle, so
throughput and the tracker's read port are as in the frozen build. No register of the frozen
build changes its name.
