# Zwickau-DPA

Zwickau-DPA is the uplink fronthaul delay-and-phase aligner of an O-RAN distributed-unit
accelerator, in ASAP7 at 1105.92 MHz. It takes the block-floating-point PRB streams of four
8-antenna panels, removes each stream's phase ramp in a pipelined CORDIC, sends 16-bit I/Q to the
beamforming block, and correlates every rotated subcarrier against a reference stream so that a
slot tracker can update the ramp coefficients slot by slot. The top, `dpa_top`, holds the
reference store, the tracker and the AXI4-Lite port; each panel is served by one instance of the
hardened partition `dpa_panel`.

![Routed top: hub band with the reference SRAMs above the four partitions](runs/dpa_top.png)

**Status: both levels are routed and signed off.** `signoff run` ends SIGNOFF PASS on the
partition (runs/make-signoff-1.rst) and on the top (runs/dpa_top-signoff-2.rst). `make signoff`
from a clean checkout rebuilt both levels to GDS with the same layouts and ran every check and the
project's own checks (runs/make-signoff-1.rst). The one open item is the project's own port budget
check, which fails on the partitions' scan ports (below).

**RTL freeze** is declared at commit c9da209: the RTL of both levels is frozen there, and later
commits change the bench, the layout scripts and the records only. The die of the top, from 54%
partition utilization and the hub band, is 471.204 x 295.65 um (139,311 um2, 1.59:1), with the
partition at 103.14 x 180.36 um.

## Targets and results

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| core clock, partition | 904 ps at SS, 0.63 V, 100 C | setup +28.7 ps (SS), hold +6.7 ps (FF) | 041a0b3, runs/make-signoff-1.rst |
| core clock, top | 904 ps | setup +24.5 ps (SS), hold +9.6 ps (FF), views of the partition | e9c3e8d, runs/dpa_top-signoff-2.rst |
| core clock, flat | 904 ps | register paths of both levels: setup +26.5 ps (SS), hold +6.7 ps (FF), both modes | 907b756, runs/make-signoff-1.rst (`make check-flat`) |
| throughput | `prb_cycles` at most 12.0 | 12.000 (workload run) | 907b756, runs/make-signoff-1.rst |
| partition size | about 25,000 cells | 33,545 cells after synthesis at `CORDIC_STAGES` = 13 | 041a0b3, runs/make-signoff-1.rst |
| top size | 16,000 planned, 32,000 locked | 33,786 cells (the size check allows 1.5 times the locked figure) | 907b756, runs/make-signoff-1.rst |
| partition area | 54% utilization | 55.2% (103.14 x 180.36 um) | 041a0b3, runs/make-signoff-1.rst |
| top outline | about 1.6:1 | 471.204 x 295.65 um, 1.59:1, channels 10.04 um (at most 12) | 907b756, runs/make-signoff-1.rst |
| M7 kept free | one third of the tracks | 33.46% | 907b756, runs/make-signoff-1.rst (`make check-floorplan-top`) |
| IR drop | 0.5% in the partition, 2.5% at the top | partition 0.24% (VDD), 0.21% (VSS); top 2.33% on both rails, with the partitions drawing their own runs' power | 041a0b3 and e9c3e8d, runs/make-signoff-1.rst, runs/dpa_top-signoff-2.rst |
| power | | 220.4 mW with the four partitions (38.7 mW each) | 907b756, runs/make-signoff-1.rst |
| SLVT share | at most 25% of cells per level | partition 3.32% (placed), top 0.96% | 907b756, runs/make-signoff-1.rst |
| reference fetch | at most 9 cycles without contention | 7 cycles on every partition and bank, 11 with all four and a capture write | 907b756, runs/make-signoff-1.rst (`make check-fetch`) |
| mutants, partition | bars of the sign-off command | 30 of 30 (all), 19 of 20 (control) | 041a0b3, runs/make-signoff-1.rst |
| mutants, top | bars of the sign-off command | 30 of 30 (all), 20 of 20 (control) | 907b756, runs/make-signoff-1.rst |
| drc, top | no violation | none in 288 of 1,440 windows | e9c3e8d, runs/dpa_top-signoff-2.rst |

Open items (the first is in `signoff/pending`):

* The port budget check (`make check-port-budgets`) fails on the partitions' scan ports beside
  the lockup latches: up to 633.3 ps outside the partition against the func budget of 497.2 ps.
  The latch opens at the falling edge, so these ports cannot meet 55% of the period; every data
  port is within its budget (worst 474.9 ps).
* One partition mutant (`ingress.sv:360`, `prb_valid` stuck at 1, control set) is not
  observable from reset: its only reader also needs a held reference response, which implies a
  non-empty queue. The check's own proof ends undecided, so it stays a survivor.
* The partition is 33,545 cells against the planned 25,000, and the top 33,786 against 16,000.
* The hand-off DEF of the top has no M7 blockages; the reservation is in the database and in the
  placed DEF.

The mutants check reads the RTL with Yosys and simulates its Verilog output in Verilator. A
variable part-select write came back from Yosys as a select with a negative base, which
Verilator read as base 0, so every run of the top failed before any mutant. The RTL now writes
that table through constant selects (`rtl/top/ref_capture.sv`), with the same meaning.

## Building and testing

The test command is `make test` (it runs `scripts/ci_test.sh`): the sign-off function checks of
both levels (lock, design, bench, and the partition's mutants), the partition's synthesis and
placement, its floorplan and scan check, equivalence of the placed netlist against the RTL, and
the early sign-off of both levels.

`make` builds both levels to GDS and their hand-off views (LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC) into `build/`, which should be a link to a folder outside the checkout, and the two
layout pictures. `make signoff` does the same, then runs `signoff run` on the partition and on the
top, the project's own checks (`make own-checks`) and flat timing (`make check-flat`).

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
