# Zwickau-DPA

Zwickau-DPA is the uplink fronthaul delay-and-phase aligner of an O-RAN distributed-unit
accelerator, in ASAP7 at 1105.92 MHz. It takes the block-floating-point PRB streams of four
8-antenna panels, removes each stream's phase ramp in a pipelined CORDIC, sends 16-bit I/Q to the
beamforming block, and correlates every rotated subcarrier against a reference stream so that a
slot tracker can update the ramp coefficients slot by slot. The top, `dpa_top`, holds the
reference store, the tracker and the AXI4-Lite port; each panel is served by one instance of the
hardened partition `dpa_panel`.

![Routed top: hub band with the reference SRAMs above the four partitions](runs/dpa_top.png)

**Status: release 1.0 at commit b67c322.** `make signoff` from a clean checkout of b67c322,
laid out as CI lays it with the locked limits beside it, rebuilt all four levels to GDS and views
(the frozen DEFs byte for byte those of the working build) and gave SIGNOFF PASS with the release
bars on the frozen partition and top, the patched partition and the reassembled top, and every
own check and flat timing passed on both builds (runs/make-signoff-2.rst). The frozen top's run
in it was killed by the kernel for memory while both tops ran side by side, and was run again in
the same clone with the same configuration; the tops are now signed off one after the other.
signoff/pending is empty.

**RTL freeze** is declared at commit c9da209: the RTL of both levels is frozen there, and later
commits change the bench, the constraints, the layout scripts and the records only. The die of
the top, from 54% partition utilization and the hub band, is 471.204 x 295.65 um (139,311 um2,
1.59:1), with the partition at 103.14 x 180.36 um.

**Late change.** The accumulator skips any group in which a PRB exponent exceeds a programmable
threshold (coefficient-bus word 0x40) and counts the skipped PRBs in bits 63:56 of each SRAM
word (specification, section Late change; review in doc/design_review.rst). It is built as an
ECO on the closed partition: the RTL, model and bench changes are patches in `eco/` that make
applies to a copy under `build/eco/src`, and `flow/eco/` patches the changed cones into the
frozen routed partition and reassembles the top with four patched instances. The frozen design
is rebuilt unchanged by `make`.

## Targets and results

Figures are from the sign-off runs recorded in runs/signoff.csv at commit 40a51d1
(runs/signoff-closure.rst for the frozen levels, runs/eco-1.rst for the late change). The
release run of runs/make-signoff-2.rst gave the same figures.

| target | specification | frozen design | late change (ECO) |
| --- | --- | --- | --- |
| core clock, partition | 904 ps at SS, 0.63 V, 100 C; hold at FF | setup +20.9 ps (func SS), +2,476.8 ps (shift SS); hold +7.5 ps (FF, both modes) | setup +20.4 ps, +2,476.3 ps; hold +5.5 ps |
| core clock, top | 904 ps | setup +15.2 ps (func SS), +2,512.2 ps (shift SS); hold +9.1 ps (FF, both modes), with the partition's views | setup +15.2 ps, +2,477.3 ps; hold +10.4 ps, with the patched views; the top unchanged (0 cells added, removed, resized or moved, 0 nets rerouted) |
| core clock, flat | 904 ps, every path | register paths setup +28.6 ps (func SS), hold +6.7 ps (FF); port paths +17.4 and +12.8 ps | register paths setup +28.6 ps, hold +5.5 ps (FF); port paths +17.4 and +12.8 ps |
| port budgets | 55% outside (scan ports 73% in, 70% out) | data in 452.1 of 497.2 ps, out 386.0; scan in 627.0 of 659.9, out 602.9 of 632.8 | data in 448.8, out 389.1; scan in 623.7, out 606.1 |
| throughput | `prb_cycles` at most 12.0 | 12.0 (workload run) | 12.0 |
| partition size | about 33,500 cells (corrected plan, floorplan document) | 33,545 cells after synthesis | 34,431 after synthesis; 1,027 cells added, 255 removed, 0 moved, 0 resized, 2,621 nets rerouted |
| top size | about 33,800 cells (corrected plan), 32,000 locked | 33,802 cells after synthesis (the size check allows 1.5 times the locked figure) | 33,802 (the top netlist is the frozen one) |
| partition area | 18,610 um2 (103.14 x 180.36 um) | 18,602 um2, 55.2% utilization | 18,602 um2, 56.0% |
| top outline | 139,320 um2, about 1.6:1 | 139,311 um2, 1.59:1, channels 10.04 um | unchanged |
| M7 kept free | one third of the tracks | 33.46% | 33.46% |
| IR drop | 0.5% in the partition, 2.5% at the top | partition 0.21%, top 2.33% on both rails | partition 0.24%, top 2.35% |
| power | | partition 38.7 mW, top 220.7 mW with the partitions | partition 39.1 mW, top 222.1 mW |
| SLVT share | at most 25% of cells per level | partition 3.57% (placed), top 1.52% | partition 3.88% (final netlist), top 1.52% |
| reference fetch | at most 9 cycles without contention | 7 cycles, 11 with all four and a capture write | 7 and 11 (top RTL unchanged) |
| mutants | bars of the sign-off command | partition 30/30 all, 19/20 control; top 30/30, 20/20 | partition 29/30, 19/20; top 28/30, 20/20 |
| coverage | bars of the sign-off command | partition 100% lines, 99.5% branches; top 97.4%, 96.2% | partition 100%, 99.6%; top 97.5%, 96.3% |
| drc | no violation | none in 42 of 209 partition windows and 288 of 1,440 top windows | none in 42 and 288 windows |

Open and noticed (signoff/pending is empty):

* Two mutants survive, each with its reason in the sign-off runs. In the frozen partition
  `ingress.sv:360` (`prb_valid` stuck at 1) is not observable at the ports: its only reader also
  needs a held reference response, which implies a non-empty queue. In the patched partition
  `accum.sv:85` (the reset of the per-stream threshold copies) is not observable either, since
  after a core reset every stream's first PRB carries `slot_open` and loads its copy before it
  is used.
* Two mutants of the reassembled top survived in the patched accumulators of `u_panel3`
  (`r_prb_offset[0]` stuck at 1) and `u_panel2` (`l_same` stuck at 1 in the term's clear), because
  the run `eco_skip` skipped groups on one partition only. After the closing run, `eco_skip` skips
  on all four partitions (commit 0daeceb), and each of the two mutants, applied by hand to its
  instance, now fails that run. The mutants check of the reassembled top has not been run again
  with it, so its figure stays 28 of 30.
* Three cases of the late change's review are covered by no bench run: a group split by another
  stream's PRB, a threshold write at the slot boundary, and a write accepted just before an AXI
  reset (doc/design_review.rst, L5, L8 and L10).
* drc runs on a sample of the windows that the sign-off command draws (42 of 209 in the
  partition, 288 of 1,440 at the top).
* Power and IR drop rest on typical-only SRAM views and are estimates; so are all paths through
  the SRAMs (integration notes).
* The model saturates `TRK_SKIPS` and `TRK_OVERRUNS` where the tracker document says they wrap;
  `rtl/top/ref_capture.sv` uses `request_panel` before its declaration. Both are left as they
  are at RTL freeze.

## Building and testing

The test command is `make test` (it runs `scripts/ci_test.sh`). It runs, side by side, the
sign-off function checks of both levels and of the patched partition (lock, design, bench,
coverage and mutants), the partition's synthesis and placement with its floorplan and scan check,
equivalence of the placed netlist against the RTL, and the early sign-off of both levels. Run as
CI runs it, in a clean clone of commit e1f775b with an empty HOME, it passed its 11 steps in
11 min 20 s, the top's mutants taking 680 s of it, while a sign-off run shared the machine.

`make` builds both levels to GDS and their views (LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC) into `build/`, which should be a link to a folder outside the checkout, and the two layout
pictures. `make eco` builds the late change on top of them. `make handoff` writes the hand-off
set of all four levels into `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF at
three corners, SDC per mode, and the top's DEF with the M7 reservation), as doc/integration.rst
describes. `make signoff` builds everything, runs `signoff run` on all four levels
(`scripts/signoff_levels.sh`, with `--release` when signoff/pending is empty), and the project's
own checks and flat timing on both builds (`make own-checks check-flat own-checks-eco`).

The project needs these installed tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Python 3.11, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | specification, interface, floorplan and clocking, slot tracker, integration notes, review table |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `panel/` (partition), `top/`, `models/` (macro simulation models) |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `eco/` | the late change: patches of the RTL, the model and the bench, and the rule that applies them |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | layout configuration and scripts, by level; `flow/eco/` holds the late change's layout stage |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations of the four levels, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
