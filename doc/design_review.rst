=============
Design review
=============

Before design work the architecture was reviewed against the customer's requirements by working
concrete cases through it: traffic, limits, errors and resets, and the area, routing, timing and
power budgets. Each fault below was shown with a failing case, and the design was changed where
a fix is listed. The refined specification was then reviewed again in the same way (R12 to R16).
The last column names the testbench run (``+test=NAME``) or flow run that covers each case.
Results are recorded with the runs, not here.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference is stream 3 of panel 0, and panel 0 sends streams 0 to 7 in order. Streams 0
       to 2 of panel 0, and of all panels level with it, fetch their PRBs thousands of cycles
       before the capture sees stream 3, so all fetches miss and those streams are not
       corrected. Waiting instead would deadlock, because the reference sits behind the waiting
       data.
     - high
     - The reference panel must send the reference stream first in each symbol. The capture
       counts symbols that break this (``REF_ORDER_ERRORS``).
     - ``ref_order``
   * - R2
     - A core reset during an AXI read of a partition window clears the coefficient bus path, so
       ``cb_rvalid`` never comes. The slave, reset only by the AXI reset, waits for ever and
       ``s_axi_arready`` stays low.
     - high
     - The AXI slave sees the synchronized core reset, answers each accepted, unanswered
       transaction with SLVERR (read data zero) and holds its ready outputs low until the core
       reset ends.
     - ``reset_round_trip``
   * - R3
     - A stream sends PRBs 0 to 131 in slot n after all 273 in slot n-2 of the same bank, so
       groups 22 to 45 still hold old sums and the tracker uses them. After power-up the loop
       state and the reference tags are unknown, and four-state simulation shows X on the
       coefficients and on ``ref_rsp_hit``.
     - high
     - Written masks per bank and stream, cleared when the bank opens and at a core reset, with
       zero read for unwritten groups. A valid mask over the loop state. A tag scrub of the
       reference store after a core reset, with the ingress held.
     - ``partial_band``, the four-state reset simulation
   * - R4
     - A core reset in the middle of a 141-beat section. The source keeps sending beat 61, and the
       cleared ingress parses it as a header, with a false slot boundary, PRB 400 addressing
       another stream's words, and on the reference panel a false region that evicts a late
       panel's reference.
     - high
     - After a core reset the ingress and the capture discard beats through the first ``last``.
       Each header is range-checked, and a failing section is discarded and counted.
     - ``core_reset``, ``bad_header``
   * - R5
     - At a slot boundary the coefficients were swapped only after the last old-slot write, 27
       cycles after the last old PRB. That is a 27-cycle bubble per stream and boundary
       (``prb_cycles`` 12.05), or else the first new-slot subcarriers are rotated with the old set.
     - medium
     - Each PRB carries its stream's slot parity. The ramp has one coefficient set and the
       accumulator one bank per parity, and the slot event follows the last old-parity write.
     - ``workload``
   * - R6
     - ``I = Q = 32,640`` rotated by 45 degrees gives ``Q = 46,160``, which wraps to -19,376 in a
       16-bit CORDIC. The beamforming block gets a sign-flipped sample and the correlator sums it
       with the wrong sign.
     - medium
     - Two guard bits through the stages, saturation to 16 bits after the gain correction, and
       truncation to 8 bits from the saturated value.
     - ``full_scale``
   * - R7
     - Software writes a converged stream's phase over AXI. The tracker, forming updates from its
       own loop state only, overwrites it one slot later and then steps by the same amount.
     - medium
     - The tracker reads the partition's coefficient word over the coefficient bus just before
       each update and adds its correction to it. The loop state holds only the filter's state.
     - ``coef_write``
   * - R8
     - At a line through the middle reference SRAMs only M6 crosses over the macros, and M2 and M4
       only in a 12 um strip. About 1,730 wires must cross there, which would take all M4 and M6
       tracks at the line.
     - high
     - Hub band 110 um high with a 26 um strip, die about 406 x 254 um, and one PRB assembler
       beside each SRAM pair, so that only the beat stream runs along the band.
     - ``dpa_top`` placement and routing (global route with the partition abstracts), ``signoff``
       run of ``dpa_top``
   * - R9
     - With one source point per 50 um bump the drop at 1.6 W/mm2 is estimated at 2.7% in this
       kit. The reference SRAMs alone draw about 2.9 W/mm2, so the top would exceed its share and
       near the SRAMs the whole 3%.
     - high
     - Each bump is given as the points on every M9 strap under its 16 um pad. Bump sites over the
       SRAM clusters, with wider M8 and M9 there. The 3% is split into 0.5% in the partition and
       2.5% in the top.
     - ``signoff`` runs of ``dpa_panel`` and ``dpa_top`` (IR)
   * - R10
     - ``prb_cycles`` taken from the first to the last output over paced symbols includes the idle
       third of each symbol, so a correct design prints about 17.6 against the limit of 12.0.
     - medium
     - The figure is taken per panel and symbol over the burst of back-to-back sections, and the
       worst burst is printed. The run stays paced, so it still gives the activity for power.
     - ``workload`` (12.0), ``backpressure`` (about 12.5)
   * - R11
     - After a core reset the first header carries a new slot number, so a slot event closes a
       bank with no write since the reset and the tracker takes the angle of zero sums. A stream
       whose fetches all missed for a slot does the same.
     - medium
     - The slot event carries the number of written groups. The tracker uses written groups
       only, needs two adjacent ones for the slope and one for the phase, and otherwise leaves the
       stream alone. The first header after a core reset opens a bank without a slot event.
     - ``partial_band``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Each parity has its own coefficient set, and a write goes to one of them. The two sets are
       never brought together, so after a few updates alternate slots of a stream rotate
       differently.
     - high
     - Each stream has one pending word, written by AXI and the tracker. The first PRB of a slot
       copies it into the set of its parity as it enters the ramp, so each slot starts from the
       latest word.
     - ``coef_write``
   * - R13
     - A silent slot (all-zero reference, all sums zero) has enough written groups to pass the
       checks. The vectoring CORDIC, fed a zero vector, returns about 99.9 degrees and the
       tracker steps the stream by that.
     - high
     - A lag sum or derotated sum below the minimum magnitude in Slot tracker algorithm gives no
       estimate, and the event counts in ``TRK_SKIPS``.
     - ``silent_slot``
   * - R14
     - An AXI write to a ``COEF`` word that lands between the tracker's read and write of it is
       overwritten by the tracker and lost.
     - medium
     - ``coef_bus`` holds AXI accesses to that partition from the tracker's read until its write,
       so the AXI write follows and stands.
     - ``coef_write``
   * - R15
     - The slave accepts a write address, a core reset comes before the write data, and the slave
       answers the write with SLVERR. The master's write data then pairs with the next address,
       and later writes go to the wrong registers.
     - high
     - The slave accepts the write address and the write data only together, in one cycle.
     - ``reset_round_trip``
   * - R16
     - A reference selection change in traffic starts the capture in the middle of a section and
       of a slot, so the capture misaligns and one slot's sums mix two references.
     - medium
     - The capture stops at the old stream's slot end, aligns to ``last`` on the new panel and
       starts at the new stream's next slot boundary.
     - ``ref_order``

Late change
===========

The late change was reviewed in the same way, from the requirements, the specification and the
change request only (Zwickau-DPA specification, section Late change). Where the accumulator
already behaved as the fix requires, the fix is to the text and the bench case confirms it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A stream ends slot ``n`` with PRBs 0 to 2 of group 0, misses every fetch in slot
       ``n+1``, and reopens the bank in slot ``n+2`` with PRBs 3 to 5, PRB 4 above the
       threshold. As written, the group in progress went on across the slots and PRB 4 restored
       slot ``n``'s sum into slot ``n+2``.
     - high
     - A part ends at the group's first write since its bank opened, which includes every PRB
       that carries ``slot_open`` and every bank change. The accumulator already made this test
       through its first-write select, and the text now states it. The group reads a zero sum
       with a count of 3.
     - ``eco_skip``
   * - L2
     - PRBs 6 to 11 in one symbol with PRB 9 above the threshold. The definition gave a count
       of 6, while "ignores the rest of them" allowed 4.
     - medium
     - Every later PRB of a skipped part makes its read-add-write with the sum unchanged and the
       count grown by one, so the count takes every accumulated PRB of the group in that symbol.
       The accumulator already did this, and the text now says so.
     - ``eco_skip``
   * - L3
     - A bank reopens while its SRAM still holds an earlier slot's sum of group 1, and PRB 9
       skips the group late in the first symbol. Taken from the raw read, the saved word would
       bring that sum back with the written bit set.
     - medium
     - The saved word and the count base are taken after the written-bit select, as built, so
       they are zero for a group whose bit was clear. The specification states it.
     - ``eco_skip``
   * - L4
     - Group 2 (PRBs 12 to 17) with PRB 17 above the threshold. A plain compare of the four low
       PRB bits breaks at PRB 16, and the group would keep PRBs 12 to 15.
     - medium
     - The order test compares the PRB's 3-bit offset in its group (``prb - 6g``), which does
       not wrap. The former 4-bit modulo difference gave the same result, and the offset takes
       one bit fewer in each stage.
     - ``eco_skip``
   * - L5
     - PRBs 3 to 5, then 0 to 2 of one group in one symbol, or PRBs 0 to 2, 12 to 17, then 3
       to 5. Neither was among the patterns listed as judged otherwise.
     - medium
     - The rule that forms parts is stated in full, with every case in which it departs from
       the definition. The rule is kept, because judging these cases by the definition would
       need the symbol of each PRB and a saved word for every group.
     - ``eco_skip`` (a section going back, a section sent again, and its closing case L5: a
       group split by another stream's PRB, above the threshold in the second part only and in
       the first part only, and split by another group of the same stream)
   * - L6
     - Every group of a stream skipped for a slot. One paragraph had the tracker test nonzero
       sums, another implied that zero-sum groups count as written, and the two give different
       coefficient words.
     - medium
     - The tracker tests bits [55:0] for nonzero, and the event's group count only decides
       whether it reads the bank. The counter for each case is listed, and the Slot tracker
       paragraph agrees. Such a slot counts once in ``TRK_SKIPS`` and keeps ``COEF`` and the
       loop state.
     - ``eco_skip`` (``TRK_SKIPS``, ``COEF``, and the stream's next update from its earlier
       loop state)
   * - L7
     - Group 1 has one PRB above the threshold in symbol 5 only. Read as a six-PRB sum over the
       slot, the group would be left out of the slot, while the specification keeps the other
       13 symbols.
     - medium
     - Kept, with reason: a large exponent in one symbol must not discard the other symbols'
       sums, which the tracker needs, and the count tells software how many PRBs were left out.
       The reason is in the specification.
     - ``eco_skip``
   * - L8
     - The output port is held while a slot's first PRB waits, and a ``THRESHOLD`` write is
       answered 5,000 cycles after the slot's header arrived. The free window had no end that
       the ports show.
     - medium
     - The window is bounded by port events. A write answered before the slot's first header
       arrives is used for the slot, one that arrives 4 cycles or more after the last sample of
       the slot's first PRB is used from the next slot, and the order is free between them.
     - ``eco_skip``, closing case L8 (both bounds, and a write between them with and without
       the output port held, either outcome accepted)
   * - L9
     - A write 100 cycles after a slot opened is first seen in the event of the next slot, about
       two slots later, and in the coefficients later still, not one slot after the write.
     - low
     - The text gives the delay by slot: written in slot ``n``, used from slot ``n+1``, whose
       event goes out one to two slots after the write, with its correction used in slot
       ``n+3``.
     - ``eco_skip`` (mid-slot write)
   * - L10
     - A ``THRESHOLD`` write is accepted in the cycle before an AXI reset. One sentence made the
       first read return the last value written, another let the write be lost.
     - low
     - The read returns the value in effect, which is the old or the new one for a write
       accepted just before the reset, as for any register.
     - ``eco_skip`` (AXI reset with no write in flight, and its closing case L10: a write
       accepted in the cycle before the reset, old or new value, and the skips that follow)

Clock gating
============

The clock gates added for power (Zwickau-DPA specification, section Test modes and scan) were
reviewed by working the cases below through the gated RTL. A gate latches its enable while the
clock is low, so an enable that is high in a cycle opens the gate for the edge that ends it. That
is the edge at which the register with an enable loaded before.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A reset of one cycle at the crossbar. At that edge ``bank_select`` still holds its
       power-up value, so a partition's response registers can load a nonzero word while
       ``rsp_valid`` goes low. In the next cycle neither a pick nor ``rsp_valid`` opens the gate,
       and the word stays where the ungated registers load zero. The store's read tags and the
       coefficient bus responses behave the same way.
     - low
     - The gates are also open in the first cycle after a reset (``reset_tail``), so the ports
       equal those of the ungated RTL after a reset of any length. The reset controller holds
       every unit in reset for at least two edges, and the stations read the data only with its
       valid, so the fault would not have been seen in operation.
     - equivalence of ``ref_xbar``, ``ref_store`` and ``coef_bus`` from a one-cycle reset
       (fails with the bad input that drops the term)
   * - G2
     - The zero after a response. The crossbar's response registers load zero in the cycle
       after a pick, and the stations and the partition's pin registers copy it. A gate enabled
       by the pick alone would hold the response word until the next response.
     - low
     - The enable includes the partition's ``rsp_valid``, which is high in exactly the cycle
       after a pick, so the zero is loaded. The store's read tags (``read_select``) and the
       coefficient bus responses (``trk_rsp_valid``, ``axi_rsp_valid``) do the same.
     - equivalence of the three units
   * - G3
     - Reset with the gate shut. A register with a synchronous reset behind a gate keeps its
       old value through reset while its enable is low.
     - none
     - No gated register has a synchronous reset. Registers that must read zero after a reset
       have gates that open while ``rst_n`` is low.
     - four-state reset check
   * - G4
     - Scan shift with the functional enable low. Every gate has ``scan_en`` on its test
       enable, so shift clocks every gated register and the chains pass through them as
       through any other flip-flop. In the capture cycle ``scan_en`` is low and a gated
       register with its enable low keeps the shifted value, which pattern generation sees
       through the gate's enable.
     - none
     - None needed.
     - scan shift checks of both levels
   * - G5
     - A write in the cycle the gate opens. Beat ``k`` is written in the cycle the write pointer
       reaches ``k``. The enable (``beat_valid`` and the pointer compare) comes from registers in
       that cycle and is latched before the edge, so the entry loads at the same edge as
       before. Back-to-back writes go to different entries and open different gates.
     - none
     - None needed.
     - equivalence of ``ingress``, ``workload``, ``backpressure``
   * - G6
     - A read of an ungated neighbour. The ingress section registers were split:
       ``section_prb``, ``section_left``, ``section_open``, ``phase`` and ``beat_index`` change
       with every PRB or beat and stay on the free clock, while the header fields beside them
       load only on an accepted header. The record reads both, and both load at the header's
       edge. The gated clock arrives later than the free one by the gate's delay, so a path from
       a free register into a gated one has less hold margin.
     - low
     - No change to the RTL. The clock tree balances the gate's delay, and hold is checked at
       sign-off on the routed levels.
     - equivalence of ``ingress``, sign-off timing of both levels (hold)
   * - G7
     - The crossbar's don't-care bank data. Bank ``b`` loads only in a cycle in which its
       ``read_select`` bits are nonzero, so a bank that is not read keeps a stale word (unknown
       after power-up). Its ``pick`` bits are the ``bank_select`` bits loaded from the same
       ``read_select`` at the same edge, so whenever a pick of bank ``b`` is set the bank was
       loaded at that edge, and a stale word only meets pick bits that are zero.
     - none
     - None needed.
     - equivalence of ``ref_xbar``, four-state reset check (``ref_rsp_data`` with a hit),
       ``ref_order``, ``partial_band``
   * - G8
     - A completed PRB held in the parser by a full queue. The beat stays in the stage while
       ``queue_full`` is high, ``stage_take`` is low, and neither the word gates nor the stage
       gate open, as the enables of the ungated registers were low.
     - none
     - None needed.
     - equivalence of ``ingress``, ``backpressure``

Outline of release 1.2
======================

The new partition outline (Floorplan and clocking, section Partition outline of release 1.2) was
reviewed from the specification and that section alone, by working the cases below through its
numbers. Cases O1 to O6 held as written. The others changed the section as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Rows and outline. 1,870 sites by 628 rows give a core of 100.98 x 169.56 um and, with
       the 1.08 um margins, a partition of 103.14 x 171.72 um (17,711 um2). Its origin at
       y = 4.05 um and its top at 175.77 um fall on whole rows of the top.
     - holds
     - None needed.
     - floorplan checks of CI and of the top, sign-off die area of both levels
   * - O2
     - Die height. 4.05 + 171.72 + 26 = 201.77 um, 201.792 on the M4 grid, plus the 84 um SRAMs
       ends at row 1,059 (285.93 um), so the die is 287.01 um high and the hub band keeps its
       111.24 um. The same steps give release 1.1's 295.65 um.
     - holds
     - None needed.
     - top floorplan check (die against the derived outline)
   * - O3
     - Ratio. 471.204 / 287.01 = 1.642, within 1.6 +- 0.05, with 5 rows of height to spare
       before 1.65. The narrower partition gives 1.530 and is ruled out by the ratio alone.
     - holds
     - None needed.
     - top floorplan check
   * - O4
     - SRAM cluster. The 20 um north margin stays, and 62.6 um of full rows (232 rows) stay
       below the cluster, against 71.3 um in release 1.1.
     - holds
     - None needed.
     - CI floorplan check (halo and channel), sign-off DRC of the partition
   * - O5
     - Width, channels and grid. 2 x 14.256 + 3 x 113.184 + 103.14 = 471.204 um, origins at 33,
       295, 557 and 819 steps of 0.432 um, channels of 10.044 um under 12 um.
     - holds
     - None needed. The 12 um limit is the channels' between partitions; the ends hold the
       west egress station and keep their width from the first outline (Channels).
     - top floorplan check
   * - O6
     - Routes to the band stations. The south edge stays at y = 4.05 um, so the egress pins and
       station do not move. The north pins, the station strip and the band all move down
       8.64 um, so every station keeps its distance to its pins.
     - holds
     - None needed.
     - port budget check, flat timing of both builds
   * - O7
     - Utilization. 9,256 / 17,122 um2 = 54.06%, just above 54%, and the core misses the
       ``9,256 / 0.54`` of the derivation by 18.5 um2. 629 rows would meet it at 53.97%.
     - low
     - The section now states the rule: an even number of rows, the count nearest to 54%.
     - floorplan checks of CI and of the top (54 +- 2%)
   * - O8
     - Limits. The 54% utilization, the 12 um channels, the 1.6 to 1 outline and the die areas
       are not in the specification, and release 1.1's 139,311 um2 lies over the new
       136,000 um2.
     - medium
     - The section names the limits as the customer's and the sign-off's, and gives release
       1.1's die against the limit of its time.
     - sign-off die area of both levels
   * - O9
     - North pins. An average of 0.183 um (3.8 M5 tracks) is only possible as a mix of three
       and four track spacings, and the strap pairs take tracks between them. A uniform four
       track pitch would not fit the edge.
     - medium
     - The section states the mix. The pins are placed as in release 1.1, where every pin was
       reached by the router.
     - sign-off DRC and LVS of the partition, router markers in the flow
   * - O10
     - South pins. At the stated 0.87 um the 62 pins span 53.1 um, more than the 51.3 um west
       of the cluster.
     - low
     - The pitch is 0.83 um (from 2 um to the cluster's west edge at 53.46 um); the section
       was corrected.
     - CI floorplan check (egress pins west of the cluster)
   * - O11
     - M6 straps. 32 straps at 5.4 um fit in 169.56 um only if the first lies within 2.16 um of
       the core edge; with an offset of 2.7 um there are 31.
     - low
     - The section gives the offset, 0.513 um.
     - sign-off IR drop of the partition
   * - O12
     - Partition IR drop. The section said the current per strap stays and then that the drop
       grows with the area. M5 carries the same current over shorter straps, M6 about 3% more
       a strap, so the estimate is 0.29 to 0.30% against 0.5%, per rail unknown.
     - medium
     - The argument was restated, and the drop is taken from the sign-off's analysis per rail.
     - sign-off IR drop of the partition (VDD and VSS)
   * - O13
     - Top IR drop. The section did not address the top, whose M8 straps over the partitions
       and whose band move down.
     - medium
     - The section now covers the top's grid and bumps. The bump sources were written again from
       the placed top for the sign-off configuration.
     - sign-off IR drop of the top (VDD and VSS)
   * - O14
     - M7 reservation. 154 stripes meet one third of the 7,362 tracks only at 16 tracks each,
       and the section gave neither the width nor how the power vias avoid the stripes.
     - medium
     - The section cites the 16-in-48 pattern and the via stacks that land between the stripes.
     - top floorplan check, hand-off M7 check
   * - O15
     - Crossbar routes. The section said they get 8.64 um shorter, but the reference SRAMs move
       down with the stations, so their length does not change.
     - low
     - The claim was dropped.
     - None needed.
   * - O16
     - The narrower option. Its partitions would move by 0, 4.75, 9.50 and 14.26 um, and with
       the squeezed pins the last north pin by about 19 um, not the 14.6 um given.
     - low
     - Corrected in the section. The option was not taken.
     - None needed.
   * - O17
     - The choice. A shorter path from ingress to egress weighs little, since each of the
       registered stages covers only a few um. The column's vertical tracks carry the 216-bit
       reference mantissas beside the samples, and a shorter partition keeps its 1,068 M5
       tracks against 969 for a narrower one.
     - low
     - The section gives the track count as the reason, beside the ratio.
     - None needed.

Not decided from the section and the specification alone: whether the egress station fits its
10.044 x 84 um, the capacity of the station strip, the port budget values and timing at the new
outline. These rest on the layout runs and the sign-off of release 1.2.

Checked and found sound
=======================

The 28-bit sum width, the 207 words per reference bank, the 184 words per accumulator SRAM, three
regions for a panel two symbols late, the fetch (6 cycles in the plan, 7 once its request stage was
added for timing, 11 under full contention) against the 12-cycle lead, the capture write ahead of the reference panel's own fetch, the 46th group of
three PRBs, the tracker's cycle budget, the partition's pin counts per edge, and the register at
the reference SRAM pins. The derivations are in Zwickau-DPA specification, section Budgets, and
in Floorplan and clocking.

Not adopted
===========

Turning the reference SRAMs by 90 degrees to open M2 and M4 across the band (the other proposal
for R8). The kit's 256x256 abstract has its signal pins on M4 along its 84 um west edge. Turned by
90 degrees they would lie along a horizontal edge on a horizontal layer, with the macro blocking
M1 to M4 behind them, and pin access would rest on vias from M5 into pins at the macro edge, which
no step of our flow is known to handle. The taller band was chosen instead.
