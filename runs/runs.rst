Runs
====

Each layout run that decided something, with its records beside this file.
Slack is the flow's on extracted parasitics (setup at SS, hold at FF) unless
the row says sign-off, and area is the cell area with taps and fill over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - place-1, first placement
     - dpa_panel
     - placement
     - -33.6
     - -233.6
     - not run
     - not run
     - not run
     - 52.9%
   * - place-1, CORDIC reworked
     - dpa_panel
     - placement
     - +9.3
     - 0
     - not run
     - not run
     - not run
     - 52.9%
   * - place-1, 13 stages, new outline
     - dpa_panel
     - placement
     - -5.1
     - -9.7
     - not run
     - not run
     - not run
     - 53.3%
   * - route-1, SRAM pins off tracks
     - dpa_panel
     - clock tree (global route stopped: no access to the SRAM pins)
     - +16.1 (placed)
     - 0
     - +6.1 (placed)
     - not run
     - not run
     - 54%
   * - route-1, SRAMs on leaf nets
     - dpa_panel
     - detailed route
     - +16.8 (global route)
     - 0
     - +6.3 (global route)
     - 0
     - 0
     - 9,916 um2, 55%
   * - route-1, SRAM clock buffers
     - dpa_panel
     - GDS, sign-off timing
     - +19.6, sign-off +23.5
     - 0
     - +6.2, sign-off +5.0
     - 1
     - 0
     - 9,897 um2, 55%
   * - route-2, M5 2.7 um, channel capped
     - dpa_panel
     - GDS
     - +29.0
     - 0
     - +6.1
     - 368
     - 0
     - 9,989 um2, 56%
   * - route-2, M5 2.7 um
     - dpa_panel
     - GDS
     - +31.9
     - 0
     - +6.0
     - 7
     - 0
     - 9,971 um2, 55%
   * - route-2, channel 14.04 um
     - dpa_panel
     - GDS
     - +21.0
     - 0
     - +4.5
     - 1
     - 0
     - 9,933 um2, 55%
   * - route-2, channel 15.12 um
     - dpa_panel
     - GDS
     - +21.3
     - 0
     - +7.0
     - 0
     - 0
     - 9,949 um2, 55%
   * - route-2, row-end straps at every halo
     - dpa_panel
     - GDS
     - +20.5
     - 0
     - +6.8
     - 1
     - 0
     - 9,949 um2, 55%
   * - route-2, row-end straps west of the cluster
     - dpa_panel
     - GDS, views
     - +19.7
     - 0
     - +6.0
     - 0
     - 0
     - 9,933 um2, 55%
   * - route-3, full sign-off of the same layout
     - dpa_panel
     - sign-off
     - +28.7 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 7,038 um2 of cells, 55.2%
   * - route-1, repair after global route skipped
     - dpa_top
     - GDS, no ECO round
     - +11.0
     - 0
     - +13.0 (saved constraints)
     - 2,470
     - 0
     - 68%
   * - route-2, ECO on re-read constraints, limit nets only
     - dpa_top
     - GDS, sign-off setup +20.2, hold +2.4
     - +10.0
     - 0
     - +4.2
     - 2,470
     - 0
     - 68%
   * - route-2, SRAM on its own tree, M5 pair, M9 1.92 um, hold margin 10
     - dpa_top
     - GDS, sign-off ir 2.62% and one slew miss
     - +3.9
     - 0
     - +9.5
     - 2,105
     - 0
     - 68%
   * - route-2, two ECO rounds, loop-state SRAM on the middle bump row
     - dpa_top
     - GDS, sign-off setup +24.5, hold +9.6
     - +18.7
     - 0
     - +10.2
     - 2,414
     - 0
     - 68%
   * - signoff-2, whole sign-off of the final layout
     - dpa_top
     - SIGNOFF PASS
     - +24.5 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 2,414
     - 0
     - 7,323 um2 of cells, 68%
   * - closure, scan port budgets, scan_en free in shift, fetch word fenced, setup repaired to 15 ps
     - dpa_panel
     - GDS, SIGNOFF PASS (signoff-closure)
     - +20.9 (sign-off)
     - 0
     - +7.5 (sign-off)
     - frozen
     - 0
     - 7,043 um2 of cells, 55.2%
   * - closure, same build
     - dpa_top
     - GDS, SIGNOFF PASS (signoff-closure)
     - +15.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - frozen
     - 0
     - 7,433 um2 of cells, 68%
   * - eco-1, first patch (structural cone comparison, 21,001 cells)
     - dpa_panel_eco
     - patch only, not placed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco-1, skip multiplexer in front of the adder
     - dpa_panel_eco
     - GDS
     - -87.7
     - -913.2
     - +4.3
     - 1
     - 0
     - not run
   * - eco-1, new cells packed, no padding
     - dpa_panel_eco
     - stopped, RCX-0577 after 866 router markers
     - not run
     - not run
     - not run
     - 1,018
     - 866
     - not run
   * - eco-1, term cleared a stage early, layout simulated for reuse
     - dpa_panel_eco
     - GDS, SIGNOFF PASS (eco-1)
     - +20.4 (sign-off)
     - 0
     - +5.5 (sign-off)
     - frozen
     - 0
     - 7,179 um2 of cells, 56.0%
   * - eco-1, top reassembled with the patched views
     - dpa_top_eco
     - GDS
     - +15.5
     - 0
     - +12.1
     - frozen
     - 0
     - unchanged
   * - make-signoff-2, release run in a clean clone of b67c322
     - all four levels
     - SIGNOFF PASS with --release on each (the frozen top's run repeated after a memory kill)
     - as recorded
     - 0
     - as recorded
     - frozen
     - 0
     - as recorded
   * - make-signoff-3, release 1.0.1 run in a clean clone of e68a4df
     - all four levels
     - SIGNOFF PASS with --release on each
     - as recorded
     - 0
     - as recorded
     - frozen
     - 0
     - as recorded
   * - recovery-1 A, the kit's hold cells in hold repair
     - dpa_panel
     - GDS
     - +22.8
     - 0
     - +7.9
     - 2
     - 0
     - 2,456 hold buffers (2,462 before)
   * - recovery-1 B, scan chains by clock leaf
     - dpa_panel, dpa_top
     - GDS
     - +21.7, +15.8
     - 0
     - +8.1, +10.0
     - 2 (panel)
     - 0
     - 1,121 and 3,191 hold buffers
   * - recovery-1 2, clock-gated RTL
     - dpa_panel, dpa_top
     - top ECO round stopped (468 router violations)
     - top -108.1 before the round
     - not read
     - top -10.7 before the round
     - top 4,284 at global route
     - 468
     - partition synthesized to 29,221 cells, 7,874 um2
   * - recovery-1 3, input budgets, margin stop
     - dpa_panel, dpa_top
     - GDS; partition sign-off failed equiv (scan reorder fault)
     - +28.2, +15.3
     - 0
     - +4.6, +10.0
     - not read
     - 0
     - 538 and 2,878 hold buffers
   * - recovery-1 4, signed-off build
     - all four levels
     - GDS; dpa_panel SIGNOFF PASS (setup +26.2, hold +3.4 ps sign-off)
     - +16.7 (top)
     - 0
     - +10.1 (top)
     - not read
     - 0
     - 532, 542, 1,162, 1,162 hold buffers; partition 6,361 um2 of cells, 51.4%
   * - make-signoff-4, release 1.1 candidate in a clean clone of 4918c39
     - all four levels
     - SIGNOFF PASS with --release on each; the product proof's bad input did not build
     - sign-off +26.2, +14.7, +32.6, +32.6
     - 0
     - sign-off +3.4, +3.6, +5.3, +5.3
     - frozen
     - 0
     - 51.4% and 52.3% in the partitions
   * - make-signoff-5, first run in a clean clone of bc39d5a
     - all four levels
     - dpa_top_eco failed: the mutants check's RTL read stalled for 45 minutes
     - as make-signoff-4
     - 0
     - as make-signoff-4
     - frozen
     - 0
     - as make-signoff-4
   * - make-signoff-5, release 1.1 run in a clean clone of bc39d5a
     - all four levels
     - SIGNOFF PASS with --release on each; own checks, flat timing and product proofs passed
     - sign-off +26.2, +14.7, +32.6, +32.6
     - 0
     - sign-off +3.4, +3.6, +5.3, +5.3
     - frozen
     - 0
     - 51.4% and 52.3% in the partitions
   * - outline-1 1, shorter partition
     - dpa_panel, dpa_top
     - partition GDS; top stopped after its tree (SRAM clock hookup)
     - +16.5 (partition)
     - 0
     - +4.5 (partition)
     - 2 (panel)
     - 0
     - partition placed at 53.0%, 54.3% routed
   * - outline-1 2, top tree on LVT buffers
     - all four levels
     - GDS; partition sign-off failed its power goal (8.598 mW against 8.433)
     - +16.5, +14.8 (top)
     - 0
     - +4.5, +10.1 (top)
     - 2 (panel)
     - 0
     - 889 and 981 clock buffers; 645 and 1,834 hold buffers
   * - outline-1 3, clusters of up to 64 sinks
     - all four levels
     - GDS; patched partition's sign-off failed clock slew (63.4 ps at TT)
     - +29.4, +13.5, +16.5
     - 0
     - +4.1, +4.2, +10.1
     - 1 (panel)
     - 0
     - 623 and 665 clock buffers
   * - outline-1 4, partition clusters of up to 32 sinks, ECO peers by slack
     - all four levels
     - GDS; dpa_panel and dpa_panel_eco SIGNOFF PASS (setup +24.8 and +13.3, hold +4.1 and +4.2 ps sign-off)
     - +18.2, +7.9, +31.2
     - 0
     - +4.1, +4.2, +10.1
     - 1 (panel)
     - 0
     - 661 and 620 clock buffers; 546 and 1,573 hold buffers; partition 54.1% and 55.0%
   * - outline-1 5, port buffers held at the top
     - dpa_top, dpa_top_eco
     - GDS; layout checks, power and goals of both tops passed
     - +27.2 (top)
     - 0
     - +10.2 (top)
     - not read
     - 0
     - 639 port buffers held
   * - make-signoff-6, release 1.2 candidate in a clean clone of 38d271f
     - all four levels
     - SIGNOFF PASS with --release on each; make signoff failed one bad input of the patched build's floorplan check
     - sign-off +24.8, +13.3, +41.0, +41.0
     - 0
     - sign-off +4.1, +4.2, +7.0, +7.0
     - frozen
     - 0
     - 54.1% and 55.0% in the partitions
   * - make-signoff-7, release 1.2 run in a clean clone of e5c7e74
     - all four levels
     - SIGNOFF PASS with --release on each; own checks of both builds, flat timing and product proofs passed (72 PASS lines); make handoff passed; landing test passed in a clean clone of d8c65ea (12 steps, 11 min 27 s)
     - sign-off +24.8, +13.3, +41.0, +41.0
     - 0
     - sign-off +4.1, +4.2, +7.0, +7.0
     - frozen
     - 0
     - 54.1% and 55.0% in the partitions; DEFs byte-equal to make-signoff-6
   * - make-signoff-8, release 1.2.1 run in a clean clone of fca083b
     - all four levels
     - SIGNOFF PASS with --release on each; own checks of both builds, flat timing, product proofs and the mutant proof passed (86 PASS lines); make handoff not rerun, layouts unchanged; landing test passed in a clean clone of 5cb4e01 (12 steps, 11 min 8 s)
     - sign-off +24.8, +13.3, +41.0, +41.0
     - 0
     - sign-off +4.1, +4.2, +7.0, +7.0
     - frozen
     - 0
     - DEFs byte-equal to make-signoff-7; mutants 30/30 on all four levels
   * - make-signoff-9, release 1.3 candidate in a clean clone of b93b4c3
     - all four levels
     - SIGNOFF PASS with --release on both partitions; both tops failed only record, their figures having moved with the new layout; own checks of both builds, flat timing, product proofs, mutant proof and phase report passed
     - sign-off +24.8, +13.3, +17.3, +17.3
     - 0
     - sign-off +4.1, +4.2, +6.0, +6.0
     - 1,442 at the top's global route
     - 0
     - top cell area 6,787.0 um2 (7,073.4); 1,689 and 1,690 top hold buffers
   * - make-signoff-9, release 1.3 run in a clean clone of c20708f
     - all four levels
     - SIGNOFF PASS with --release on each; own checks of both builds, flat timing, product proofs, mutant proof and phase report passed (91 PASS lines); make handoff passed on the candidate's byte-equal layouts; landing test passed in a clean clone of c20708f (12 steps, 13 min 28 s)
     - sign-off +24.8, +13.3, +17.3, +17.3
     - 0
     - sign-off +4.1, +4.2, +6.0, +6.0
     - 1,442 at the top's global route
     - 0
     - DEFs byte-equal to the candidate's
   * - make-signoff-10, release 1.3.1 run in a clean clone of 96e00ea
     - all four levels
     - SIGNOFF PASS with --release on each; own checks of both builds, flat timing, product proofs, mutant proof and phase report passed (91 PASS lines); make handoff not rerun, layouts unchanged; landing test passed in a clean clone of 96e00ea (12 steps, 11 min 7 s)
     - sign-off +24.8, +13.3, +17.3, +17.3
     - 0
     - sign-off +4.1, +4.2, +6.0, +6.0
     - 1,442 at the top's global route, the same layouts
     - 0
     - DEFs byte-equal to make-signoff-9's release run
   * - make-signoff-11, release 1.3.2 run in a clean clone of 3b4836d
     - all four levels
     - SIGNOFF PASS with --release on each, the tops' faults check 2 of 2; own checks of both builds, flat timing, product proofs, mutant proof and phase report passed (91 PASS lines); make handoff not rerun, layout inputs unchanged; landing test passed in a clean clone of 3b4836d (12 steps, longest 710 s)
     - sign-off +24.8, +13.3, +17.3, +17.3
     - 0
     - sign-off +4.1, +4.2, +6.0, +6.0
     - 1,442 at the top's global route, the same layout inputs
     - 0
     - DEFs not compared with make-signoff-10's, whose build was not kept; every recorded figure equal but the tops' power (+0.0018 mW)
