Slot tracker
============

The slot tracker closes the alignment loop of every stream. When a stream crosses a slot
boundary, its partition sends a slot event for the bank that has just closed. The tracker reads
that bank's 46 group sums over the partition's accumulator port, estimates the phase ramp that is
left in them (a start phase and a slope), passes both through a proportional-integral loop filter
and subtracts the result from the stream's COEF word. The partition applies the new word from the
next slot that opens after the write.

The arithmetic is integer throughout and is defined here bit for bit. The Python model of the
tracker (``model/tracker.py``) follows this text and is the reference for the RTL
(``rtl/top/tracker.sv`` and its ``tracker_*`` sub-modules).

Streams are numbered ``index = panel * 8 + stream`` (0 to 31). A group sum is the complex word
``S[g] = I[g] + jQ[g]`` of group ``g`` (0 to 45), with I and Q 28-bit two's complement, as the
accumulator returns it. Angles are in units of 2^-18 turn unless stated otherwise.

Why the residual is subtracted
------------------------------

The partition multiplies subcarrier ``k`` by ``e^{+j*2*pi*phase(k)/65536}`` and the correlator
multiplies the result by the conjugate of the reference. If the panel's data carries a
misalignment ``a + b*k`` (in turns), a group sum therefore shows the angle
``a + b*k + phase(k)/65536`` averaged over its 72 subcarriers. The coefficients are right when
this residual is zero, so the tracker measures the residual ramp and subtracts it from the
coefficients. A positive lag angle means that the residual grows with ``k``, and it lowers the
slope.

Estimate
--------

The estimate takes three read passes over the closed bank. A group is *written* when its word is
nonzero (the accumulator returns zero for a group whose written bit is clear, and a written group
whose sum is exactly zero carries no information either).

Pass 1 finds the common block shift. Over all 46 groups, the tracker ORs the ones' complement
magnitudes of I and Q (``v`` for ``v >= 0``, ``-1 - v`` otherwise) into ``m`` and notes the
written groups. The block shift is ``s = max(0, bitlength(m) - 11)``, so that every scaled part
``I[g] >>> s`` and ``Q[g] >>> s`` fits in 12 bits (``>>>`` is an arithmetic shift, which floors).
If no two adjacent groups are written, the slot is skipped.

Pass 2 forms the lag sum from the scaled parts ``a[g] = I[g] >>> s``, ``b[g] = Q[g] >>> s``. For
every ``g`` from 0 to 44 where groups ``g`` and ``g + 1`` are both written it adds
``S'[g+1] * conj(S'[g])``::

    L_re += a[g+1]*a[g] + b[g+1]*b[g]
    L_im += b[g+1]*a[g] - a[g+1]*b[g]

Each product is exact. The sums fit in 30 bits (45 * 2 * 2^22 is below 2^29). If both parts of
the lag sum lie within [-1024, 1023], the slot is skipped. Otherwise the lag angle
``lag = angle(L)`` is taken by the vectoring CORDIC below. It is the phase advance from one group
to the next, that is over 72 subcarriers.

Pass 3 forms the derotated sum. Each written group is rotated by ``-lag * g`` with the rotation
CORDIC below and without gain correction, and the results are added into ``D`` (26 bits, which
holds the largest possible sum of 46 rotated groups). Unwritten groups add nothing. If both parts
of ``D`` lie within [-2048, 2047], the slot is skipped. Otherwise ``phase = angle(D)`` is the phase
of the band referred to the middle of group 0.

Both minimums reject slots whose sums are only noise of a few units. A slot with real traffic
lands far above them, because the block shift brings its largest group to 11 bits.

CORDIC
^^^^^^

Both angles and every rotation use the same iterations, 16 of them, with ``x`` and ``y`` held as
20-bit and ``z`` as 18-bit two's complement. The arctangent table is the one of the partition's
CORDIC, ``A[i] = round(atan(2^-i) / (2*pi) * 2^18)`` with halves rounded up:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
A[i]   32768  19344  10221  5188   2604   1303   652    326    163    81     41     20     10     5      3      1
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

An iteration turns counterclockwise (``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``, all from
the old values) or clockwise (the signs reversed). The rotation mode turns counterclockwise when
``z >= 0``, the vectoring mode when ``y < 0``.

*Angle of a vector* ``(re, im)``: with ``m`` the OR of the ones' complement magnitudes, the vector
is normalized by ``n = max(0, bitlength(m) - 15)`` and given two fraction bits,
``x = (re >>> n) * 4`` and ``y = (im >>> n) * 4``. If ``x < 0`` both are negated and ``z`` starts
at 2^17 (half a turn), otherwise at 0. After 16 vectoring iterations the angle is ``z`` modulo
2^18, read as a signed 18-bit value.

*Rotation of a group* by ``theta``: the tracker walks ``theta = -lag * g`` group by group in an
18-bit register that carries an offset of 2^15. The two top bits of ``(theta + 2^15) mod 2^18``
give the quarter turn ``q``, and ``r = ((theta + 2^15) mod 2^16) - 2^15`` is the residual angle.
The scaled group is given six fraction bits, ``x = a * 64`` and ``y = b * 64``, and turned by
``q`` quarter turns (``q = 1``: ``(-y, x)``, ``q = 2``: ``(-x, -y)``, ``q = 3``: ``(y, -x)``).
Then 16 rotation iterations run with ``z = r``, and ``x``, ``y`` are the rotated group, larger by
the CORDIC gain of about 1.647.

Loop filter
-----------

The two errors are formed from the angles::

    slope_error = (57 * lag) >>> 6                          (2^-24 turn per subcarrier)
    phase_error = (phase - (lag >>> 1) + (lag >>> 7)) mod 2^18, signed   (2^-18 turn)

The first is ``lag * 64 / 72`` with 57/64 in place of 8/9, which changes only the loop gain (by
0.2%). The second moves the phase from the middle of group 0 (subcarrier 35.5) back to
subcarrier 0, with 1/2 - 1/128 in place of 35.5/72.

Each error then goes through the same proportional-integral step, in units of 2^-7 of the
coefficient's least significant bit. The slope error is shifted left by 7 and the phase error by 5
(it is finer than the phase coefficient by a factor of 4)::

    e           = slope_error << 7        or   phase_error << 5
    integrator' = saturate_23(integrator + (e >>> integral_shift))
    correction  = ((e >>> proportional_shift) + integrator') >>> 7

A shift of 15 switches its term off (the term is zero). The new coefficient word is formed from the
COEF word read just before the write::

    slope' = saturate_16(slope - slope_correction)
    phase' = (phase - phase_correction) mod 2^16

The loop state of a stream is one 46-bit word, the phase integrator in bits 45:23 and the slope
integrator in bits 22:0, both signed.

TRK_GAIN
^^^^^^^^

==========  =====================  ==========================================
bits        field                  meaning
==========  =====================  ==========================================
3:0         slope proportional     gain 2^-value, 15 switches the term off
7:4         slope integral         gain 2^-value, 15 switches the term off
11:8        phase proportional     gain 2^-value, 15 switches the term off
15:12       phase integral         gain 2^-value, 15 switches the term off
31:16       unused                 kept by the register, ignored by the tracker
==========  =====================  ==========================================

The reset value is ``0x0000_F2F2``: a proportional gain of 1/4 on both errors and no integral
terms. The gains must allow for one slot of delay in the loop. An update computed from slot ``n``
is written while slot ``n + 1`` runs with the older coefficients, so it first acts on slot
``n + 2``. With that delay a proportional gain of 1/4 puts both closed-loop poles at 0.5, which
halves the residual every slot without overshoot. The integral terms let the loop follow a steady
drift without a standing error, but they overshoot after a large initial misalignment. Among
power-of-two settings, ``0x5252`` (1/4 and 1/32) gives the fastest decay with them switched on.
TRK_GAIN is sampled when the phase angle is ready, at the start of the filter.

Example: a stream starts with 0.3 turn of phase error and a slope error of -5201 (2^-24 turn
per subcarrier). With the reset gains and noise of about 2% of a group sum, the model leaves a
residual of 2.5 degrees and 106 slope units after eight updates, and 0.7 degrees and 21 units
after twelve.

Coefficient update
------------------

After the filter the tracker raises ``cb_lock`` with a read of COEF of the stream (partition
``panel``, address ``stream``). The lock keeps AXI accesses away from that partition until the
tracker's write of the new word has been accepted, so no AXI write can fall between the read and
the write. A value that software writes at any other time is simply the base of the next update.
The tracker keeps one coefficient-bus request outstanding at a time.

The loop word is written to the stream's word of the loop-state SRAM, and the stream's bit in the
32-bit valid mask is set, in the cycle that commits the coefficient write. The valid mask is
cleared by the core reset, and a stream whose bit is clear starts from a zero loop word, so the
SRAM's power-up contents are never used. A skipped slot writes neither the coefficient nor the
loop state.

Events, scheduling and overruns
-------------------------------

A slot event sets the stream's pending flag and remembers its bank and whether its group count is
at least 2. Several partitions can send events in one cycle. A scan pointer steps through the 32
flags and moves the next pending stream into a staging register, from which the estimation
engine takes it when it is idle. A staged stream counts as pending. A stream whose event carries
fewer than 2 groups is skipped without any read, which gives the same result as pass 1 would.

A second event for a stream whose estimate has not been decided drops the older one and counts one
overrun. This holds both for a stream that is still pending or staged (its bank is replaced) and
for the stream in the engine, up to the cycle before the coefficient write is committed. The engine
then stops issuing reads, lets its outstanding reads return and discards them, releases the lock if
it holds it, and the stream is processed again later with the new bank. An event that arrives once
the write is committed or the skip is decided is an ordinary new event.

Every event taken is therefore counted exactly once, as an update, a skip or an overrun, once the
tracker is idle again. Events that arrive while CTRL bit 0 is clear are ignored and not counted. A
stream already pending or in progress when the enable is cleared is still finished.

============  =========================================================================
register      counts
============  =========================================================================
TRK_UPDATES   coefficient writes committed by the tracker
TRK_SKIPS     events that gave no estimate (fewer than 2 adjacent written groups, or a
              lag or derotated sum below its minimum)
TRK_OVERRUNS  estimates dropped because a second event for the stream came first
============  =========================================================================

The counters are 16 bits wide, wrap, and are cleared by the core reset. STATUS bit 0 (busy) is set
while any stream is pending or the engine is working.

Accumulator reads and the register window
-----------------------------------------

The tracker holds one request register per partition, which takes a new read only when it is empty.
The station allows the next read of a partition only once the previous one has been answered, so by
then the next read is already waiting in the register and is sent in the first cycle in which the
station allows it. Reads of the active stream have priority. An AXI read of the accumulator window
is taken into a holding register and sent on its partition's lane in a cycle in which the engine
has no request for that lane, and its response goes back to the register file. Because the engine
reads its lane almost continuously during its read passes, a window read to the partition under
estimate can wait until the engine's reads are done (up to about 1,600 cycles).

Pass 2 reads only the groups that belong to an adjacent written pair, and pass 3 only the written
groups. The engine keeps at most four reads reserved ahead of its arithmetic, and every response
goes through a four-entry queue, so that the reads of pass 3 go on while the lag angle is taken.

Implementation
--------------

The engine runs on its own clock gate, enabled while a stream is pending or in progress and
during the core reset (so that the engine's synchronous reset takes effect), with ``scan_en`` as
the test enable. The event flags, the read lanes and the counters run on the free clock.

======================  ========================================================================
module                  content
======================  ========================================================================
``tracker``             event registers, scan pointer, staging register, counters, read lanes,
                        window, clock gate
``tracker_engine``      sequencing, read issue, passes 1 to 3, loop-state SRAM and valid mask,
                        coefficient-bus client
``tracker_lag``         radix-4 Booth lag multiplier, carry-save accumulators of the lag and
                        derotated sums
``tracker_lane``        one CORDIC lane, three vectors interleaved (lane 0 also does the vectoring)
``tracker_filter``      errors, gains, integrators, new loop and coefficient words
======================  ========================================================================

Pass 1 scales the groups with the block shift that the stream measured in its previous slot
(kept per stream, zero after the core reset) and forms the lag products as they arrive. When the
measured shift turns out to be the same, these products are exactly those of pass 2, so pass 2 is
left out and pass 3 follows at once. Otherwise the lag sum is cleared and pass 2 runs as described
above. The result is the same either way, and only the read count changes.

Pipelining
^^^^^^^^^^

Synthesis builds every adder as cheaply as its own timing estimate allows, which for a sum with
slack is a ripple-carry chain, and placement then costs 50 to 130 ps more than that estimate. A
stage is therefore only safe when even its cheapest form fits the clock with room to spare. In
placed ASAP7 at the slow corner a ripple carry costs about 70 ps a bit, so no stage of the tracker
carries over more than eleven bits (most over nine or fewer, and the 16-bit counters add in blocks
of five), and the wider sums are split into pieces or held in carry-save form. Signals between the
tracker's top level and the engine go from a register to a register with little logic in between,
because the two are placed far apart.

* Slot events pass two registers. The second holds one bit per stream, so that the checks
  against the pending, staged and active streams are ANDs of 32-bit words. An overrun reaches
  TRK_OVERRUNS two cycles after it is found, and an update or a skip reaches its counter one
  cycle after the engine decides it. STATUS bit 0 stays set until the counters have it.
* The engine checks the event bits against its own stream, from a copy of the stream index,
  and drives one request bit per read lane. The tracker reports a taken read one cycle late.
* Handshakes with the far units go through registers. A read transfer on an accumulator lane is
  noted one cycle late, which the response, several cycles later, does not notice. Response data
  are taken every cycle from the lane of the engine's reads and from the window's lane, so that
  the valid bits from the stations select nothing. A
  coefficient-bus transfer is also noted one cycle late, and the request drops in that cycle, so
  ``cb_lock`` stays high for one cycle after the write is accepted. A window read is taken into
  a holding register at once, with ``win_req_ready`` from a register, and goes to its lane from
  there.
* The lag multiplier forms the Booth digits in its operand register and compresses the seven
  rows to two in the next stage. The accumulators are carry-save, so a product is in the sums
  two cycles after its issue, and resolving a sum takes five steps of six bits before an angle
  is taken.
* A CORDIC micro-rotation takes three stages: shift, then the low seven bits together with each
  upper piece formed with and without a carry in, then the selection of the upper pieces. Three
  vectors share a lane in turn, so 16 iterations take 48 cycles and a vector's result is there
  51 cycles after its load. A negated input (a quarter turn, or the fold of the vectoring) is
  loaded as its inverse with a carry of one into the lane's adder, so a load needs no negation.
  Pass 3 loads up to six groups at a time, three on each lane, and a batch takes 52 cycles,
  about 8.7 cycles a group.
* The walk angle steps in two cycles, the low nine bits first.
* The filter splits each sum into pieces of up to nine bits, one stage each. The corrections are
  ready 13 cycles after the phase angle, and the new coefficient word three cycles after the
  COEF word is read.

Cycle counts
^^^^^^^^^^^^

The estimate of a stream is bound by the read round trip. It takes about ``n * L + 170`` cycles,
where ``n`` is the number of reads and ``L`` is the round trip of one read, from the cycle it is
sent to the cycle the next one can go. A full band needs 92 reads when the block shift is
unchanged and 138 when it has changed. In the unit testbench, whose responder answers after 4 to
14 cycles (``L`` of about 10), a full band took 1,030 to 1,170 cycles with the shift unchanged
and up to 1,630 cycles with it changed. With responses after 3 to 5 cycles the figures were about
940 and 1,310, and pass 3 is then bound by the rotations rather than by the reads. Of the cycles
above the read time, about 100 go to the two vectorings.

Verification
------------

The unit testbench drives the tracker with group sums and expected results written by a script
from the model, through a responder for the accumulator lanes (random latency, one read
outstanding per lane) and one for the coefficient bus (random ready, one request outstanding). It
checks every COEF word and loop word bit for bit, the counters, the lock and the window reads. Its
cases are a closed loop on a ramp with noise, a silent slot, sums of a few units, a single written
group, two written groups that are not adjacent, a partial band, full-scale sums, a software write
to COEF, integral gains that saturate both integrators and the slope, four events in one cycle,
an overrun of the active stream and one of a pending stream, a second event for a stream at every
delay from 0 to 40 cycles after the first and at six positions of the scan pointer before it (so
that the second event meets the stream pending, staged, starting and in the engine), and an event
while the tracker is disabled.
