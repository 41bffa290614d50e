# Zwickau-DPA

Zwickau-DPA is the uplink fronthaul delay-and-phase aligner of an O-RAN distributed-unit
accelerator, in ASAP7 at 1105.92 MHz. It takes the block-floating-point PRB streams of four
8-antenna panels, removes each stream's phase ramp in a pipelined CORDIC, sends 16-bit I/Q to the
beamforming block, and correlates every rotated subcarrier against a reference stream so that a
slot tracker can update the ramp coefficients slot by slot. The top, `dpa_top`, holds the
reference store, the tracker and the AXI4-Lite port; each panel is served by one instance of the
hardened partition `dpa_panel`.

![Routed top: hub band with the reference SRAMs above the four partitions](runs/dpa_top.png)

**Status: release 1.0.1 at commit e68a4df.** `make signoff` from a clean checkout of e68a4df,
laid out as CI lays it with the locked limits beside it, rebuilt all four levels to GDS and views
and gave SIGNOFF PASS with the release bars on the frozen partition and top, the patched
partition and the reassembled top, and every own check and flat timing passed on both builds
(runs/make-signoff-3.rst). It took 107 minutes at 7 sign-off jobs a run, the tops one after the other,
and `make handoff` then wrote the hand-off set of all four levels in the same clone, its M7
check passing after both bad inputs failed. Release 1.0.1 closes what release 1.0 left open: the
late change's review cases L5, L8 and L10 have bench cases, the reassembled top's mutants read
30 of 30 and 20 of 20, the model's tracker counters wrap as specified, `ref_capture.sv` declares
`request_panel` ahead of its use (the only RTL change, proved equal to release 1.0's top RTL),
the partition's port rules bind in their modes, and the product registers that the sign-off's
RTL comparison only simulates are proved by the project's own check. Release 1.0 stays at
commit b67c322 (runs/make-signoff-2.rst). signoff/pending is empty.

**RTL freeze** is declared at commit c9da209: the RTL of both levels is frozen there, and later
commits change the bench, the constraints, the layout scripts and the records only, but for
commit bb2a540 of release 1.0.1, which moves the declaration of `request_panel` in
`ref_capture.sv` ahead of its use and leaves the synthesized top netlist byte for byte as it was
(`make equiv-top-rtl` proves both RTL versions equal to it). The die of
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

Figures are from the release 1.0.1 run of commit e68a4df (runs/make-signoff-3.rst). Every
layout figure equals release 1.0's (runs/make-signoff-2.rst, runs/signoff.csv at commit
40a51d1, runs/signoff-closure.rst and runs/eco-1.rst), and the record check of each level
passed against runs/signoff.csv. Figures that moved since release 1.0 show both values.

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
| mutants | bars of the sign-off command | partition 30/30 all, 19/20 control; top 30/30, 20/20 | partition 29/30, 19/20; top 30/30, 20/20 (release 1.0: 28/30, 20/20) |
| coverage | bars of the sign-off command | partition 100% lines, 99.5% branches; top 97.4%, 96.2% | partition 100%, 99.6%; top 97.5%, 96.3% |
| drc | no violation | none in 42 of 209 partition windows and 288 of 1,440 top windows | none in 42 and 288 windows |

Open and noticed (signoff/pending is empty):

* Two mutants survive, each with its reason in the sign-off runs. In the frozen partition
  `ingress.sv:360` (`prb_valid` stuck at 1) is not observable at the ports: its only reader also
  needs a held reference response, which implies a non-empty queue. In the patched partition
  `accum.sv:85` (the reset of the per-stream threshold copies) is not observable either, since
  after a core reset every stream's first PRB carries `slot_open` and loads its copy before it
  is used.
* The sign-off's RTL comparison of each partition is not a full proof. It leaves 51 register
  bits of the frozen partition and 52 of the patched one to 64 random runs of 20,000 cycles
  (`not a full proof: 51 of 33738 compare points rest on 20000 random cycles`): the middle bits
  of the correlator's four products and the ramp's 16-bit `product`. `make equiv-products`
  proves the cone of each of the 84 product register bits on both final netlists against a
  reference of the RTL's product lines, cut at the registers that feed it, whose own next states
  the sign-off proves, and the whole final netlists against the RTL at their outputs and SRAM
  pins (runs/equiv-products.rst). With `scan_en` low every product register's next state is
  thus proved. The sign-off's note stays, the scan path of these registers rests on the scan
  shift simulation, and the check is not part of `make test` or `make signoff`.
* The late change's review cases L5, L8 and L10 are sections at the end of the run `eco_skip`,
  not runs of their own, because the sign-off allows twelve bench runs and both ECO designs
  have twelve. In L8 the write after the slot's first PRB reaches the partition 13 cycles after
  the last sample, not at the 4-cycle bound, since the bench sees only the chip's ports. In
  L10 the RTL always returns the new value, so only the bad inputs took the old-value branch.
* drc runs on a sample of the windows that the sign-off command draws (42 of 209 in the
  partition, 288 of 1,440 at the top).
* Power and IR drop rest on typical-only SRAM views and are estimates; so are all paths through
  the SRAMs (integration notes).
* Three ordering rules of the interface document have no bench run (an `ACC` read of an open
  bank while it is written, an AXI write and read of one address together, `REF_SEL` written
  again before a change completes).

## Building and testing

The test command is `make test` (it runs `scripts/ci_test.sh`). It runs, side by side, the
sign-off function checks of both levels and of the patched partition (lock, design, bench,
coverage and mutants), the partition's synthesis and placement with its floorplan and scan check,
equivalence of the placed netlist against the RTL, and the early sign-off of both levels. Run as
CI runs it, and the model's counter check, 12 steps in all. In a clean clone of commit 7ca03f0
with no HOME it passed its 12 steps in 9 min 38 s, while `make handoff` shared the machine
(runs/make-signoff-3.rst).

`make` builds both levels to GDS and their views (LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC) into `build/`, which should be a link to a folder outside the checkout, and the two layout
pictures. `make eco` builds the late change on top of them. `make handoff` writes the hand-off
set of all four levels into `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF at
three corners, SDC per mode, and the top's DEF with the M7 reservation), as doc/integration.rst
describes. `make signoff` builds everything, runs `signoff run` on all four levels
(`scripts/signoff_levels.sh`, with `--release` when signoff/pending is empty), and the project's
own checks and flat timing on both builds (`make own-checks check-flat own-checks-eco`), with
7 sign-off jobs a run by default. `make equiv-products` proves the product registers of both
final netlists, and `make equiv-top-rtl` proves the top RTL of release 1.0 and of the checkout
equal (tools/README.rst).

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
