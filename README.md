# Zwickau-DPA

Zwickau-DPA is the uplink fronthaul delay-and-phase aligner of an O-RAN distributed-unit
accelerator, in ASAP7 at 1105.92 MHz. It takes the block-floating-point PRB streams of four
8-antenna panels, removes each stream's phase ramp in a pipelined CORDIC, sends 16-bit I/Q to the
beamforming block, and correlates every rotated subcarrier against a reference stream so that a
slot tracker can update the ramp coefficients slot by slot. The top, `dpa_top`, holds the
reference store, the tracker and the AXI4-Lite port; each panel is served by one instance of the
hardened partition `dpa_panel`.

![Placed partition](runs/dpa_panel.png)

**Status: not signed off.** Both levels are synthesized at full size and the partition is placed;
open items are listed in `signoff/pending` and in the table below.

## Targets and results

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| core clock | 904 ps at SS, 0.63 V, 100 C | placed partition WNS -5.1 ps, TNS -9.7 ps (within the 45 ps allowed before routing) | d76d7fd, runs/dpa_panel-place-1.rst |
| throughput | `prb_cycles` at most 12.0 | 12.000 (workload run); 12.525 with `bf_ready` low one cycle in 24 | bench, tb/dpa_tb.sv |
| partition size | about 25,000 cells | 33,549 cells after synthesis at `CORDIC_STAGES` = 13 (34,814 at 16, 35,501 at 18) | d76d7fd, synthesis |
| partition utilization | 54% | 53.3% placed | d76d7fd, floorplan check |
| SLVT share | at most 25% of cells | 3.3% of the placed partition | 13290cf, placement |
| reference fetch | at most 9 cycles without contention | 7 cycles on every partition and bank, 11 with all four partitions and a capture write on one bank | 226602f, `make check-fetch` |
| static IR drop | 3% per rail, 0.5% partition and 2.5% top | not measured | |
| outline, layers, M7 reservation | 1.6:1, M1-M6 / M2-M7, one third of M7 free | partition 103.14 x 180.36 um, M1-M6; top not placed yet | |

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
