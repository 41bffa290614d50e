# Zwickau-DPA

Zwickau-DPA is the uplink fronthaul delay-and-phase aligner of an O-RAN distributed-unit
accelerator, in ASAP7 at 1105.92 MHz. It takes the block-floating-point PRB streams of four
8-antenna panels, removes each stream's phase ramp in a pipelined CORDIC, sends 16-bit I/Q to the
beamforming block, and correlates every rotated subcarrier against a reference stream so that a
slot tracker can update the ramp coefficients slot by slot. The top, `dpa_top`, holds the
reference store, the tracker and the AXI4-Lite port; each panel is served by one instance of the
hardened partition `dpa_panel`.

![Routed top: hub band with the reference SRAMs above the four partitions](runs/dpa_top.png)

**Status: release 1.3.2 at commit 3b4836d.** Release 1.3.2 changes the bench and the sign-off
configurations of the tops, and nothing of the design: the bench's AXI master drives a new value
of a 32-bit xorshift sequence onto a channel's address, data and strobes each time it drops that
channel's valid, as AXI4-Lite allows, so that a slave that loads its address or data registers at
any cycle but that of the handshake fails the bench. Both tops' sign-off plants two such faults of
the AXI slave, in its read address register and in its write address and data registers, and
its faults check requires the bench to fail on each (tb/README.rst). `make signoff` from a clean
checkout of 3b4836d, laid out as CI lays it with the locked limits beside it, gave SIGNOFF PASS
with the release bars on all four levels, the faults check of both tops included, and passed
every own check of both builds, flat timing on both builds, the product proofs, the mutant proof
and the phase report (runs/make-signoff-11.rst). No input of the layouts changed since release
1.3, and every recorded figure is release 1.3's but the tops' power, 0.0018 mW higher with the
idle AXI inputs toggling. The landing test passed in a clean clone of 3b4836d. Later commits
change the README and the records only.

Release 1.3.1 stays at commit 96e00ea (runs/make-signoff-10.rst), with the layouts of release
1.3. It corrected two statements of the documents that the design contradicts: the
specification's CORDIC example gives the outputs of the design's 13 stages, and the interface
says that a write to a read-only top register or to the accumulator window, which the slave
answers at once, may get OKAY while a core reset starts.

Release 1.3 stays at commit c20708f (runs/make-signoff-9.rst). It laid the top out again in
both builds, with two mends of the top's RTL. The AXI slave is cleared straight from the AXI
reset's synchronizer, so every AXI output is low from the first rising edge of `s_axi_aclk`
inside an AXI reset (sections `axi_reset_edge` and `axi_reset_outputs` of bench run `axi_reset`).
The reference crossbar and the panel stations carry only the word's bits 215:0 and the hit, and
partition pins `ref_rsp_data[255:216]` are tied low (`make check-fetch`). The written reasons of
the partition's `CLOCK_SKEW_LIMIT` and `ECO_HOLD_MARGIN` and of the top's false path on the setup
of `scan_en` agree with their values, and `make report-axi-phase` reports the paths between `clk`
and `axi_clk`, from which the integration notes give the allowed offset of `s_axi_aclk`. `make
handoff` passed on its layouts.

Release 1.2.1 stays at commit fca083b (runs/make-signoff-8.rst), with the layouts of release 1.2.
It closed release 1.2's verification holes: bench sections for three ordering rules, the proof
of the surviving mutant `ingress.sv:428`, the section `stream_thresholds` that catches
`accum.sv:85`, and bounded gating proofs (runs/bench-rules-1.rst, runs/mutant-proofs-1.rst,
runs/equiv-gating-3.rst).

Release 1.2 stays at commit e5c7e74 (runs/make-signoff-7.rst), with the same layouts. Release
1.2 sized the partition outline again at the specified 54% utilization of release 1.1's
recovered design: 103.14 x 171.72 um (17,711 um2, 54.1% as routed), and the die 471.204 x
287.01 um (135,240 um2, 1.64:1, channels of 10.044 um), with the floorplan document's Partition
outline of release 1.2 and review cases O1 to O17 (runs/outline-1.rst).

Release 1.1 stays at commit bc39d5a (runs/make-signoff-5.rst), release 1.0.1 at e68a4df
(runs/make-signoff-3.rst) and release 1.0 at b67c322. Each is rebuilt by `make signoff` in a clean
checkout of its commit, with `build/` a link to an empty folder outside the checkout. Its sign-off
reads the limits files of that commit, which for release 1.1 and earlier allow a partition of
18,610 um2 and a top of 139,320 um2, so its lock comparison passes only beside the limits as they
were locked for that release. Open items would stand in tb/pending, which is empty.

**RTL freeze** is declared at commit c9da209: the RTL of both levels is frozen there, and later
commits change the bench, the constraints, the layout scripts and the records only, but for commit
bb2a540 of release 1.0.1, which moves the declaration of `request_panel` in `ref_capture.sv` ahead
of its use and leaves the synthesized top netlist byte for byte as it was (`make equiv-top-rtl`
proves both RTL versions equal to it), and commit 92d3a30 of release 1.1, which puts clock gates in
front of storage registers (review cases G1 to G8) and keeps every port's function: the sign-off's
equivalence and the locked bench pass, and each changed unit is proved equal to its release 1.0.1
RTL (`tools/equiv_gating.sh`, `tests/equiv/gating.sh`), and the commits of release 1.3 to the top's
RTL: the AXI slave's reset from the synchronizer (141fa47) and the narrower reference path
(4e3ebed). The partition's RTL has not changed since release 1.1. `make equiv-top-rtl` compares
release 1.0's top RTL with the top as synthesized, and the crossbar's gating proof compares it with
the crossbar of release 1.0.1, so both are run at commit 995b64c, before the top's RTL changed;
neither was run on the checkout's top. The die of the top, from 54% partition utilization and the
hub band, is 471.204 x 287.01 um (135,240 um2, 1.64:1) since release 1.2, with the partition at
103.14 x 171.72 um.

**Late change.** The accumulator skips any group in which a PRB exponent exceeds a programmable
threshold (coefficient-bus word 0x40) and counts the skipped PRBs in bits 63:56 of each SRAM
word (specification, section Late change; review in doc/design_review.rst). It is built as an
ECO on the closed partition: the RTL, model and bench changes are patches in `eco/` that make
applies to a copy under `build/eco/src`, and `flow/eco/` patches the changed cones into the
frozen routed partition and reassembles the top with four patched instances. The frozen design
is rebuilt unchanged by `make`.

## Targets and results

Release 1.3 figures are from the release run of commit c20708f (runs/make-signoff-9.rst); the
release run of 1.3.1 (96e00ea, runs/make-signoff-10.rst) gave byte-equal layouts and every figure
of its four reports the same, but for the bench's simulation time, and that of 1.3.2 (3b4836d,
runs/make-signoff-11.rst) every figure the same to the rounding of this table.
Release 1.2 figures are from the release run of commit e5c7e74 (runs/make-signoff-7.rst); the
release run of 1.2.1 (fca083b, runs/make-signoff-8.rst) gave byte-equal layouts and every figure
of its four reports the same, but for the mutants, the branch coverage of the tops and the
bench's simulation time. Release 1.1 figures, the base of the power and area goals, are in
runs/make-signoff-5.rst, and a percentage in a goal's row is against them. Where a cell gives
two values, the first is the frozen design and the second the late change (ECO). Power is the
sign-off's at TT on the bench's workload, an estimate on typical-only SRAM views.

| target | specification | release 1.2 (e5c7e74) and 1.2.1 (fca083b) | release 1.3 (c20708f), 1.3.1 (96e00ea) and 1.3.2 (3b4836d) |
| --- | --- | --- | --- |
| core clock, partition | 904 ps at SS, 0.63 V, 100 C; hold at FF | setup +24.8 / +13.3 ps; hold +4.1 / +4.2 ps | setup +24.8 / +13.3 ps; hold +4.1 / +4.2 ps |
| core clock, partition, shift | 10 ns | setup +2,537.3 / +2,536.0 ps | setup +2,537.3 / +2,536.0 ps |
| core clock, top | 904 ps, with the partition's views | setup +41.0 / +41.0 ps; hold +7.0 / +7.0 ps (FF; SS +18.8) | setup +17.3 / +17.3 ps; hold +6.0 / +6.0 ps (FF; SS +12.5) |
| core clock, flat | 904 ps, every path | register paths setup +23.9 ps, hold +3.7 ps (FF); port paths hold +18.7 ps (SS), +11.6 ps (FF), frozen build; patched build setup +13.1 ps, hold +4.2 ps | register paths setup +23.9 ps, hold +3.7 ps (FF); port paths hold +12.4 ps (SS), +9.4 ps (FF), frozen build; patched build setup +13.1 ps, hold +4.2 ps |
| phase of `s_axi_aclk` at the pins | stated for integration (integration notes) | not stated | -121.8 to +21.0 ps at SS, -16.9 to +34.0 ps at FF |
| port budgets | 55% outside (scan ports 73% in, 70% out) | data in 375.9 of 497.2 ps, out 354.5; scan in 621.9 of 659.9, out 588.1 of 632.8 (frozen build) | data in 449.6 of 497.2 ps, out 311.3; scan in 659.1 of 659.9, out 524.3 of 632.8 (frozen build) |
| partition input minimum | derived (floorplan document) | unchanged, since the stations keep their distance to the pins | unchanged |
| throughput | `prb_cycles` at most 12.0 | 12.0 | 12.0 |
| power outside the macros (goal: at most 2% above release 1.1) |  | partition 8.33 / 8.77 mW (+0.8% / +0.6%), top 13.70 / 13.70 mW (-1.7%) | partition 8.33 / 8.77 mW (+0.8% / +0.6%), top 13.25 / 13.25 mW (-5.0%) |
| power |  | partition 32.7 / 33.2 mW, top 192.1 / 193.8 mW | partition 32.7 / 33.2 mW, top 191.6 / 193.4 mW |
| cell area (goal: at most 2% above release 1.1) |  | partition 6,377.9 / 6,522.5 um2 (+0.3% / +0.2%), top 7,073.4 / 7,073.5 um2 (+0.6%) | partition 6,377.9 / 6,522.5 um2 (+0.3% / +0.2%), top 6,787.0 / 6,787.0 um2 (-3.4%) |
| hold buffers (goal: at most half of release 1.0.1) | `make check-hold-buffers` | partition 546 / 547, top 1,543 / 1,543 | partition 546 / 547, top 1,689 / 1,690 |
| partition size | about 33,500 cells (corrected plan) | 29,217 / 29,779 cells after synthesis | 29,217 / 29,779 cells after synthesis |
| late change | `[frozen]` goals | 1,137 cells added, 261 removed, 0 moved; top 2 cells added, 0 changed | 1,137 cells added, 261 removed, 0 moved; top 1 cell added, 0 changed |
| top size | about 33,800 cells, 32,000 locked | 33,931 cells after synthesis, bound to the new partition views | 32,501 cells after synthesis |
| partition area | 17,850 um2 at most, utilization 54% | 17,711 um2 (103.14 x 171.72 um), 54.1% / 55.0% | 17,711 um2 (103.14 x 171.72 um), 54.1% / 55.0% |
| top outline | 136,000 um2 at most (139,320 until release 1.1), about 1.6:1 | 135,240 um2 (471.204 x 287.01 um), 1.64:1, channels 10.04 um | 135,240 um2 (471.204 x 287.01 um), 1.64:1, channels 10.04 um |
| M7 kept free | one third of the tracks | 33.46% (both builds) | 33.46% (both builds) |
| IR drop | 0.5% in the partition, 2.5% at the top | partition 0.21% / 0.21%, top 2.14% / 2.14% | partition 0.21% / 0.21%, top 2.14% / 2.14% |
| SLVT share | at most 25% of cells per level | partition 3.81% / 4.19% (final netlists), top 1.45% | partition 3.81% / 4.19% (final netlists), top 1.81% |
| reference fetch | at most 9 cycles without contention | 7 cycles, 11 with all four and a capture write | 7 cycles, 11 with all four and a capture write |
| mutants | bars of the sign-off command | release 1.2: partition 30/30, 19/20 / 29/30, 19/20; top 30/30, 20/20 / 30/30, 20/20. Release 1.2.1: partition 30/30, 19/20 / 30/30, 19/20 (the survivor proved unobservable); top 30/30, 20/20 / 30/30, 20/20 | partition 30/30, 19/20 / 30/30, 19/20; top 30/30, 20/20 / 30/30, 20/20 |
| coverage | bars of the sign-off command | partition 100%, 99.5% / 100%, 99.5%; top 97.4%, 96.1% / 97.5%, 96.3%; release 1.2.1 top branches 96.2% / 96.4% | partition 100%, 99.5% / 100%, 99.5%; top 97.4%, 96.6% / 97.5%, 96.7% |
| drc | no violation | drc passed on all four levels | drc passed on all four levels |

Open and noticed (tb/pending is empty):

* The new layout of the top has less setup slack than release 1.2's (+17.3 ps against +41.0 ps
  at SS) and 146 more hold buffers (1,689), and its scan input budget is nearly used up: 659.1
  of 659.9 ps in the frozen build and 657.6 in the patched one. All are within their limits,
  and we did not look for the cause.
* The AXI reset sections rest on timing measured without a reset. `axi_reset_edge` infers that
  a dropped access's clk side had finished from a latency taken on a quiet bus (tracker off, no
  traffic), with one address pair per kind, and its master takes the first response as its
  own, as in the fault case. `axi_reset_outputs` checks the outputs inside the 8-cycle reset
  only; the two edges for which the synchronizer holds the slave after the release are watched
  by the port monitor alone, and the ready outputs are sampled but never provoked. Resets are
  asserted only at falling edges of `clk`, never during a core reset, and the bad input runs on
  the frozen build only. The older check of AXI outputs during an AXI reset still starts at the
  fourth AXI cycle of a reset.
* Beyond the sign-off's mutant draws over the whole top (30, and 20 in control logic) and the two
  planted faults of the AXI slave's address and data registers, no one-line fault of the slave
  was searched. The master's idle payload comes from one fixed seed.
* The fetch check compares bits 215:0 at the partition pins but has a bad input only for pins
  255:216, samples once a cycle, sets no region (so the hit bit is always 0), and runs on the
  RTL only. Its zero check catches a pass-through only of bits set in the 29 words fetched.
* The core reset keeps its stations behind the synchronizer (the root, one station a unit, the
  AXI copy and the egress station), by design: their latency to the ports is what the interface
  states. Only the AXI reset's extra register was taken out.

* One mutant survives in the control draw of both partitions, `ingress.sv:428` (`prb_valid`
  stuck at 1). `make equiv-mutants` proves it unobservable at the partition's ports by
  k-induction on a miter of the start cluster (ingress, reference buffer, start logic) with the
  invariant that every held reference response has its queue entry, and the same proof fails
  with a trace on `prb_valid` stuck at 0 (runs/mutant-proofs-1.rst). The proof assumes at
  power-up that a held response implies a queued PRB, as the sign-off's start of zeros does.
  Before any reset the mutant can differ from another power-up state, which the interface
  leaves undefined. Release 1.2's other survivor, `accum.sv:85` in the patched partition, was
  not a lost reset but stream 5's threshold copy never loaded, which is observable. The late
  change's `eco_skip` now ends with section `stream_thresholds`, which catches it.
* The sign-off's RTL comparison of each partition is not a full proof. It leaves 50 register
  bits of the frozen partition and 53 of the patched one to 64 random runs of 20,000 cycles
  (`not a full proof: 50 of 33738 compare points rest on 20000 random cycles`): the middle bits
  of the correlator's four products and the ramp's 16-bit `product`. `make equiv-products`
  proves the cone of each of the 84 product register bits on both final netlists against a
  reference of the RTL's product lines, cut at the registers that feed it, whose own next states
  the sign-off proves, and the whole final netlists against the RTL at their outputs and SRAM
  pins (runs/equiv-products.rst). With `scan_en` low every product register's next state is
  thus proved. The sign-off's note stays, the scan path of these registers rests on the scan
  shift simulation, and the check runs in `make signoff` but not in `make test`.
* The floorplan margins are small. The die's ratio of 1.642 is 0.008 under the 1.65 that the
  top's floorplan check allows. The floorplan checks' below-band bad input is now one outline of
  103.14 x 191.16 um, sized at 50% for the patched partition at its cell area goal, which gives
  48.6% and 49.3% on the release 1.2 layouts and 47.6% placed, in place of release 1.1's outline
  that failed by 0.35 points. The partition's global route leaves one overflow edge (none in
  release 1.1); the router ends with no marker.
* The tree builder's response to the bound on its leaf clusters is not monotonic, and we did not
  find why: in the partition 26, 40 and 48 sinks gave 690 to 750 leaves and 32 and 64 gave about
  500, and at the top 32 gave 826 leaves. The bounds of 32 and 64 were taken from those trials
  (runs/outline-1.rst).
* Hold at sign-off is thinner than in release 1.0.1: +4.1 ps in the partition (7.5) and +6.0 ps at
  the top (9.1), since hold repair stops where each end meets the flow's margin. The margins
  themselves are unchanged. The top's hold buffers rose from 1,162 to 1,543 in release 1.2's shorter
  die, at FF: 156 more on the reference store's SRAM write data, whose 50 ps library hold follows an
  SRAM clock about 45 ps behind the capture's write registers, with fewer setup repair buffers on
  those wires than in release 1.1, and 81, 69 and 65 more on partition outputs, partition inputs and
  the AXI register file. Nothing was changed for it (runs/hold-buffers-1.rst).
* The gating proofs (`tests/equiv/gating.sh`) now run a bounded check from an all-zero
  power-up beside each induction: 460 steps for `ref_store`, past its 207-cycle scrub, 32 for
  `ingress`, to the second section's first PRB, and 8 for `ref_xbar`. Two new bad inputs fail
  there with traces at steps 420 and 20, where the induction alone ended undecided
  (runs/equiv-gating-3.rst). The bounded check starts from one power-up state and watches SRAM
  word 0 only, so a late fault that needs another start or another word, or a parser fault that
  first shows after 16 cycles, still ends undecided. Two changes to the script, the crossbar's
  depth and a race between its two tasks, came after the release commit. The SRAM model's clock
  pin is not compared as a signal, and the equivalence checker leaves these units undecided
  (runs/equiv-gating-2.rst). make signoff does not run these proofs.
* The first release run of bc39d5a failed because an RTL read inside the sign-off command's
  mutants check of `dpa_top_eco` stalled for 45 minutes; the same read took under a minute
  alone and in every other run, and the cause is not known (runs/make-signoff-5.rst).
* The hold cells' pin access check (`make check-hold-cells`) runs in `make signoff`, now in the
  team's layout tool, with a bad input for each verdict: blocked pins (router markers), a row
  without M2 tracks (no access point) and an LVT variant placed N only (runs/hold-cells-1.rst).
  Obstructions over a pin did not remove its access points in that tool, hence the row without
  tracks. The new bad inputs were not run in OpenROAD.
* The breakdown gives logic no unit, because synthesis flattens it, and its power figures rest
  on the workload of release 1.0.1 at TT.
* The late change's review cases L5, L8 and L10 are sections at the end of the run `eco_skip`,
  not runs of their own, because the sign-off allows twelve bench runs and both ECO designs
  have twelve. In L8 the write after the slot's first PRB reaches the partition 13 cycles after
  the last sample, not at the 4-cycle bound, since the bench sees only the chip's ports. In
  L10 the RTL always returns the new value, so only the bad inputs took the old-value branch.
* drc runs on a sample of the windows that the sign-off command draws (40 of 198 in the
  partition, 279 of 1,392 at the top, runs/make-signoff-7.rst).
* Power and IR drop rest on typical-only SRAM views and are estimates; so are all paths through
  the SRAMs (integration notes).
* The three ordering rules of the interface document that had no bench run are sections of existing
  runs: `acc_open_bank` in `full_scale`, `axi_same_address` in `reset_round_trip` (`eco_round_trip`
  in the late change, with the threshold word) and `ref_sel_rewrite` in `ref_order`. Each counts the
  collisions it made, fails without one, and fails on an RTL bad input in `make check-bench-rules`
  (runs/bench-rules-1.rst). Release 1.3 adds `axi_reset_edge` and `axi_reset_outputs` in
  `axi_reset`, with a bad input each. The `REF_SEL` rewrites are made with the sources idle, not
  while beats pass, `MISSES` and `PRBS` are not read in that section, and the same-address reads run
  with the tracker off. The sign-off command notes that the patched partition's bench runs took 49 s
  and the patched top's 40 s in the release run, beside other jobs, and that over 40 s makes its
  gate-level and mutant checks slow.
* The hold classes' script (`scripts/hold_classes.tcl`) counted only BUF hold buffers and now
  counts the HB ones too. Its partition step stops at an undefined procedure after writing its
  chains, before the partition's clock figure that only its budgets step reads
  (runs/hold-buffers-1.rst).

## Building and testing

The test command is `make test` (it runs `scripts/ci_test.sh`). It runs, side by side, the
sign-off function checks of both levels and of the patched partition (lock, design, bench,
coverage and mutants), the partition's synthesis and placement with its floorplan and scan check,
equivalence of the placed netlist against the RTL, and the early sign-off of both levels. Run as
CI runs it, and the model's counter check, 12 steps in all. In a clean clone of commit 3b4836d
with no HOME it passed its 12 steps, the longest in 710 s, beside the release run
(runs/make-signoff-11.rst).

`make` builds both levels to GDS and their views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
into `build/`, which should be a link to a folder outside the checkout, and the two layout pictures.
`make eco` builds the late change on top of them. `make handoff` writes the hand-off set of all four
levels into `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC
per mode, and the top's DEF with the M7 reservation), as doc/integration.rst describes. `make
signoff` builds everything, runs `signoff run` on all four levels (`scripts/signoff_levels.sh`, with
`--release` when tb/pending is empty), and the project's own checks and flat timing on both builds
(`make own-checks check-flat own-checks-eco`, the frozen partition's scan and SLVT checks on its
final netlist), the hold cells' pin access (`make check-hold-cells`), the product proof (`make
equiv-products`), the proof of the surviving mutant (`make equiv-mutants`) and the report of the
paths between the two clocks (`make report-axi-phase`), with 7 sign-off jobs a run by default. The
own checks include `make check-bench-rules`, which runs the bench sections' bad inputs. `make
equiv-products` proves the product registers of both final netlists, and `make equiv-top-rtl` proves
the top RTL of release 1.0 and of commit 995b64c equal (tools/README.rst).

The project needs these installed tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Python 3.11, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | specification, interface, floorplan and clocking, slot tracker, integration notes, review table |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `panel/` (partition), `top/`, `models/` (macro simulation models) |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench (locked) and the list of open items |
| `eco/` | the late change: patches of the RTL, the model and the bench, and the rule that applies them |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | layout configuration and scripts, by level; `flow/eco/` holds the late change's layout stage |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations of the four levels, locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
