# Zwickau-DPA

Zwickau-DPA is the uplink fronthaul delay-and-phase aligner of an O-RAN distributed-unit
accelerator, in ASAP7 at 1105.92 MHz. It takes the block-floating-point PRB streams of four
8-antenna panels, removes each stream's phase ramp in a pipelined CORDIC, sends 16-bit I/Q to the
beamforming block, and correlates every rotated subcarrier against a reference stream so that a
slot tracker can update the ramp coefficients slot by slot. The top, `dpa_top`, holds the
reference store, the tracker and the AXI4-Lite port; each panel is served by one instance of the
hardened partition `dpa_panel`.

![Placed partition](runs/dpa_panel.png)

**Status: the partition is signed off; the top is not.** `signoff run signoff/dpa_panel.toml`
ends SIGNOFF PASS on the routed partition (commit 1825f2d, runs/dpa_panel-signoff-1.rst). The top
is routed with 0 violations and setup met, but a part of its sign-off fails on hold and slew, its
ECO round has not run and its whole sign-off has not ended (runs/dpa_top-route-1.rst). Open items
are listed below the table.

## Targets and results

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| core clock, partition | 904 ps at SS, 0.63 V, 100 C | sign-off setup slack +28.7 ps (SS), hold +6.7 ps (FF), routed | 1825f2d, runs/dpa_panel-signoff-1.rst |
| core clock, top | 904 ps | routed: setup worst +11.0 ps (flow, SS); sign-off hold misses 87 endpoints at FF (worst -13.9 ps), 5 at SS/TT (-4.1 ps) | routing config of this commit, runs/dpa_top-route-1.rst |
| throughput | `prb_cycles` at most 12.0 | 12.000 (workload run); 12.525 with `bf_ready` low one cycle in 24 | 1825f2d, sign-off bench |
| partition size | about 25,000 cells | 33,545 cells after synthesis at `CORDIC_STAGES` = 13 | 1825f2d, runs/dpa_panel-signoff-1.rst |
| partition area | 54% utilization | 103.14 x 180.36 um die, 17,995 um2 core, 55.2% after routing | 1825f2d, runs/runs.rst |
| partition power | | 38.7 mW | 1825f2d, runs/dpa_panel-signoff-1.rst |
| partition checks | SIGNOFF PASS | PASS: routing, drc (42 of 209 windows), lvs, ir, clocks, slack, coverage, mutants, gatesim | 1825f2d, runs/dpa_panel-signoff-1.rst |
| reference fetch | at most 9 cycles without contention | 7 cycles on every partition and bank, 11 with all four partitions and a capture write on one bank | 226602f, `make check-fetch` |
| top outline | about 1.6:1 | 471.2 x 295.7 um, 139,300 um2, 1.59:1 (placed) | 7cbeed1, doc/floorplan.rst |
| top size | | 33,755 cells after synthesis | 1825f2d, synthesis of the landing test |

Open items:

* The top is routed (0 violations) only with the repair after global routing skipped; its ECO
  round has not run, sign-off reads 87 hold misses at FF, 5 at SS and TT and 7 pins over the
  slew limit, and routing, clocks, sdc, drc and the rest were not reached. Flat timing across
  both levels has not run and RTL freeze is not declared.
* The top's mutants step fails before any mutant: with no mutant on, the workload run does not
  pass on the top's RTL as the mutation tool reads it (samples of one PRB slightly off, tags
  right). Unit comparisons of the tracker found no difference; `coef_bus`, `axi_regs` and the
  station logic are not compared yet.
* Three partition mutants survive (runs/dpa_panel-signoff-1.rst) and need better tests.
* The partition is 33,545 cells against the planned 25,000.

## Building and testing

The test command is `make test` (it runs `scripts/ci_test.sh`): the sign-off function checks of
both levels (lock, design, bench), the partition's synthesis and placement, its floorplan and scan
check, equivalence of the placed netlist against the RTL, and the early sign-off of both levels.
`make place-panel` and `make synth-top` build the partition's placed database and the top's
netlist into `build/`, which should be a link to a folder outside the checkout.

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
| `constraints/` | SDC of both levels, both modes |
| `flow/` | layout configuration and scripts, by level |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
