Make signoff from a clean checkout, release 1.3
===============================================

Release 1.3 lays the top out again in both builds, with the AXI slave cleared straight from the
AXI reset's synchronizer and the reference path narrowed to the word's bits 215:0 and the hit.
The partition's RTL, constraints and settings are unchanged (only two comments of its flow
configuration changed), and both partitions' DEFs came out byte-equal in every run below.

Runs
----

Each run was ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7`` in a fresh clone beside a copy of the
locked limits, with ``build`` a link to an empty folder.

=================  ======================  =====================================================
Commit             Time                    Outcome
=================  ======================  =====================================================
b93b4c3            09:51 to 12:20 (8,903   candidate: both partitions SIGNOFF PASS; both tops
                   s), exit 2              failed only ``record``, since the new layout moved
                                           their main figures by more than 2% of the record;
                                           every own check, flat timing, the product proofs,
                                           the mutant proof and the phase report passed
c20708f            11:46 to 14:01 (8,056   release: SIGNOFF PASS with --release on dpa_panel
                   s), exit 0              (29 checks), dpa_panel_eco (30), dpa_top (30) and
                                           dpa_top_eco (31); every own check, flat timing, the
                                           product proofs, the mutant proof and the phase
                                           report passed
=================  ======================  =====================================================

Between the two, the tops' figures were recorded by ``signoff run --record`` with ``--only`` the
checks that give them (bench, placement, size, design, routing, power, slack, exceptions, goals,
constrained), on the candidate's layouts, and committed as c20708f. Those partial runs end with
an error in ``goals``, because a goal's figure from a check left out is missing, which is
expected of a partial run. All four DEFs of the release run are byte-equal to the candidate's.

=================  ======================  ==========================  ===========================
Figure             Release 1.2             Release 1.3                 Change
=================  ======================  ==========================  ===========================
top cells          33,931 after synthesis  32,501                      -1,430
top cell area      7,073.4 um2             6,787.0 um2                 -4.0%
top logic power    13.70 mW                13.25 mW                    -3.3%
top power          192.07 mW               191.61 mW (193.36 patched)
top wire length    775,931 um              700,250 um                  -9.8%
top setup (SS)     +41.0 ps                +17.3 ps                    -23.7 ps
top hold (FF)      +7.0 ps (SS +18.8)      +6.0 ps (SS +12.5)
top hold buffers   1,543                   1,689 / 1,690               +146
timed endpoints    63,870                  61,466                      -2,404
SLVT share, top    1.45%                   1.81%
port budgets       data in 375.9, out      data in 449.6, out 311.3;
                   354.5; scan in 621.9,   scan in 659.1, out 524.3
                   out 588.1 ps            ps (frozen build)
=================  ======================  ==========================  ===========================

Logic power is the power outside the macros. The fall in cells, area, power and wire length is the 480 flip-flops and their selects that no
longer carry bits 255:216, and 160 fewer wires from the band to the partitions. Setup at SS fell
to +17.3 ps and the scan input budget is nearly used up (659.1 of 659.9 ps, 657.6 in the patched
build). We did not trace the cause of either; the paths moved with a new placement of the top.
The patched top adds one cell to the frozen top (two in release 1.2), with nothing moved.

AXI reset and reference bits in the bench
-----------------------------------------

The sign-off's bench run of ``axi_reset`` on the top printed::

  SECTION axi_reset_edge PASS trials=87 accepted=78 finished=12 answered=23 unowed=0
  SECTION axi_reset_outputs PASS trials=6 held=6 samples=39

and ``make check-bench-rules`` failed both sections on the old reset stage, as it must::

  PASS  check-bench-rules, bad input bench_axi_reset_stage.patch (frozen run axi_reset) (1 s): failed as it must, with "SECTION axi_reset_edge FAIL"
  PASS  check-bench-rules, bad input bench_axi_reset_stage.patch (frozen run axi_reset) (1 s): failed as it must, with "SECTION axi_reset_outputs FAIL"

On the RTL of 65cbfec the first section reads ``unowed=6`` (the stale response handed to the next
access in two trials of each kind) and the second sees ``bvalid``, ``rvalid``, ``rdata``
(0x44504131) and ``bresp`` high after the first ``s_axi_aclk`` edge inside the reset. The fetch
check compares the words at the partition pins::

  PASS  check-fetch, bad input fetch_station_upper_pins.patch (0 s): failed as it must, with "ref_rsp_data[255:216] not 0"
  FIGURE fetch_words 96 compared, 0 different, ref_rsp_data[255:216] not 0 in 0 of 5612 partition cycles

On the RTL of 141fa47 (before the reference path was narrowed) the same bench counts the pins
not 0 in 108 of 5,612 partition cycles.

Register paths between the two clocks
-------------------------------------

``make report-axi-phase`` read the final top at one corner a session, in the functional mode,
with parasitics extracted from the layout. Worst slack of the register paths between ``clk``
and ``axi_clk`` (both runs gave the same lines)::

  slow clk to axi_clk setup 318.5 ps from u_axi_regs.read_result[16]$_DFFE_PP_/QN to u_axi_regs.s_axi_rdata[16]$_SDFFE_PP0P_/D
  slow clk to axi_clk hold 21.0 ps from u_axi_regs.read_result[13]$_DFFE_PP_/QN to u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D
  slow axi_clk to clk setup 129.7 ps from u_axi_regs.write_request$_SDFFE_PP0P_/QN to u_axi_regs.win_valid$_DFF_P_/D
  slow axi_clk to clk hold 121.8 ps from u_axi_regs.write_wdata[29]$_DFFE_PP_/QN to u_axi_regs.cb_wdata[29]$_DFFE_PP_/D
  slow offset of s_axi_aclk against clk allowed from -121.8 to 21.0 ps
  fast clk to axi_clk setup 580.3 ps from u_axi_regs.read_result[16]$_DFFE_PP_/QN to u_axi_regs.s_axi_rdata[16]$_SDFFE_PP0P_/D
  fast clk to axi_clk hold 34.0 ps from u_axi_regs.read_result[13]$_DFFE_PP_/QN to u_axi_regs.s_axi_rdata[13]$_SDFFE_PP0P_/D
  fast axi_clk to clk setup 525.4 ps from u_axi_regs.write_request$_SDFFE_PP0P_/QN to u_axi_regs.win_valid$_DFF_P_/D
  fast axi_clk to clk hold 16.9 ps from u_axi_regs.write_wdata[13]$_DFFE_PP_/QN to u_axi_regs.trk_gain[13]$_DFFE_PP_/D
  fast offset of s_axi_aclk against clk allowed from -16.9 to 34.0 ps

The slacks keep the 30 ps setup and 8 ps hold uncertainty. The AXI tree was balanced by 19 delay
buffers at its root against the core's register mean at the slow corner. The routed top's clock
report gives the registers' mean arrivals::

  Clock clk      slow mean 589.4 ps   fast mean 344.0 ps
  Clock axi_clk  slow mean 597.2 ps   fast mean 317.3 ps

so the AXI registers are clocked 7.8 ps after the core's mean at SS and 26.7 ps before it at FF.
The integration notes give the offsets, and the floorplan document the two means.

Own checks and proofs
---------------------

The release run printed 91 PASS lines from the own checks of both builds, flat timing, the hold
cells' check, the product proofs and the mutant proof, and no FAIL but those of bad inputs that
must fail. Release 1.2.1 had 86: the new ones are the two bad inputs of the AXI reset sections
and the run ``axi_reset`` in ``check-bench-rules``, and the fetch check's new bad input in both
builds. Flat timing of the frozen build: register paths setup +23.9 ps (SS) and hold +3.7 ps
(FF), port paths hold +12.4 ps (SS) and +9.4 ps (FF); of the patched build setup +13.1 ps and
hold +4.2 ps. SLVT share 3.81% and 4.19% of the final partition netlists and 1.81% of the top.
Hold buffers 546 and 547 in the partitions, 1,689 and 1,690 in the tops (limits 1,231 and
3,084). The hold cells' check routed 536 pins with no marker. The product proofs settled the
cones and whole netlists of both partitions, and the mutant proof passed in 291 s::

  PASS  check-hold-buffers top (.../build/dpa_top/final/dpa_top.def) (1 s)
        FIGURE hold_buffers 1689
  PASS  check-port-budgets (5 s)
        FIGURE port_budget_data_input_ps 449.6
        FIGURE port_budget_scan_input_ps 659.1
        FIGURE port_budget_data_output_ps 311.3
        FIGURE port_budget_scan_output_ps 524.3
  PASS  start mutant_ingress_prb_valid_high in 291 s: DONE (PASS, rc=0)

Hand-off and landing test
-------------------------

``make handoff FLOW_THREADS=4`` ran in the candidate's clone (b93b4c3), whose four DEFs are
byte-equal to the release run's, and exited 0 in 798 s. The M7 reservation check failed both of
its bad inputs as it must and passed both tops (154 M7 blockages over the full height, 2,464 of
7,363 tracks reserved, 33.46%).

The landing test (``bash .ci/run`` with CI=true, no standard input and an environment of PATH
alone) ran in a clean clone of c20708f beside a copy of the locked limits, while the release run
signed off the tops. It passed its 12 steps in 808 s::

  PASS  function_panel (595 s)
  PASS  function_panel_eco (710 s)
  PASS  mutants_top (807 s)
  12 passed, 0 failed

Not run or not checked
----------------------

The sign-off notes that the patched partition's bench runs took 40 s in all in the release run,
at its advice of 40 s. drc ran on 279 of the top's 1,392 windows (the sign-off's sample). The gating
proofs and ``make equiv-top-rtl`` compare with RTL from before this release and were not run;
they run at commit 995b64c.
