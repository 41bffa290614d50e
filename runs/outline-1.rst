Partition outline of release 1.2: layout trials
===============================================

Release 1.2 makes the partition 8.64 um shorter (103.14 x 171.72 um, 628 rows) so that it fills
54% of its core again (floorplan document, Partition outline of release 1.2). These trials took
the four levels through the flow at ``FLOW_THREADS=8`` in development builds and signed them off
with ``--record`` to renew runs/signoff.csv. Flow slack is the flow's on extracted parasitics
(setup at SS, hold at FF, after the ECO round), sign-off slack the sign-off command's.

First trial: the top's SRAM clocks
----------------------------------

The shorter partition placed at 53.0% (9,081 um2 in a core of 17,122 um2) and routed with
+16.5 ps of setup and +4.5 ps of hold, two global-route overflow edges and no router marker. The
top stopped after its tree was built::

  Error: cts.tcl, 90 no register leaf net on the tree of clk for u_ref_store.g_bank\[0\].u_sram.u_macro

In the shorter die the tree builder took SLVT clock inverters besides the LVT buffers
(``CTS-0934 ... the families of BUFx10_ASAP7_75t_L and CKINVDCx10_ASAP7_75t_SL``, and
``CTS-0946 These families add 21 % to the latency of the tree``). The script that hangs the SRAM
clock pins on the register tree follows buffers and cells named ``INV*`` only, so it found no
leaf behind the ``CKINVDC`` cells. The top's tree is now given the LVT buffers alone, as release
1.1's tree was built (``CTS_BUF_LIST``), and the script follows clock inverters as well. The
tree's latency came back to 253 to 545 ps (246 to 549 ps in release 1.1).

Second trial: clock power over the goal
---------------------------------------

All four levels then built. The partition's sign-off passed every check but its goals::

  error logic_power_mw: logic_power_mw is already a figure; give the formula another name
  figures: ... cell_area_um2=6402.9 ... power_mw=33.008 ... setup_slack_ns=0.022885 hold_slack_ns=0.002809 ... logic_power_mw=8.5982

The formula got a name of its own (``logic_power_kept_mw``), but the power outside the macros,
8.598 mW in the partition and 9.009 mW in the patched one, was 4.0% and 3.3% over release 1.1's
and over the 2% goals (8.433 and 8.894 mW). The sign-off's power per instance puts all of the
0.33 mW in the clock tree: 2.98 mW on 893 clock cells against 2.65 mW on 534 in release 1.1.
The builder had made 889 clock buffers with 702 leaves of 16 sinks on average, where release 1.1
had 530 with 423 leaves of 26. At the top it made 981 buffers and 729 leaves (633 and 469).

We rebuilt the partition's tree from the placed database with bounds on the leaf clusters and
read the clock power of each tree with the flow's timer (placement parasitics, slow corner, the
same input activity for all, so only the differences count):

======================  =======  ======  =================  =========  =========  =========
Partition tree          Buffers  Leaves  Latency (ps)       Skew (ps)  Slew (ps)  Clock (mW)
======================  =======  ======  =================  =========  =========  =========
release 1.1             530      423     319 to 334         14.9       45.3       2.61
no bound                889      702     322 to 330         7.9        37.6       2.95
bigger leaf cells       906      706     339 to 350         10.6       37.7       not read
slew aim x 1.25         847      692     360 to 370         9.5        47.0       not read
up to 26 sinks          968      754     339 to 351         12.0       37.6       2.93
up to 32 sinks          661      520     321 to 334         12.9       45.1       2.69
up to 40 sinks          913      707     352 to 365         12.3       37.8       not read
up to 48 sinks          851      688     325 to 339         14.7       37.7       not read
up to 64 sinks          623      501     352 to 370         17.7       50.9       2.52
======================  =======  ======  =================  =========  =========  =========

At the top, on the same placed database, no bound gave 981 buffers (4.93 mW against release
1.1's 4.49 mW), up to 32 sinks 1,105, and up to 64 sinks 740 buffers and 608 leaves (4.30 mW).
The builder's answer is not monotonic in the bound, and we did not find why. We took 64 at both
levels first, the most that a leaf of this builder drives.

Third trial: the late change's leaves
-------------------------------------

With clusters of up to 64 the partition's tree had 623 buffers, and the flow closed every level
(partition +29.4 ps setup and +4.1 ps hold, top +16.5 and +10.1 ps). The patched partition's
sign-off then failed its clock slew::

  fail slew/func/TT: 63.405 ps (at most 60), u_accum.run_base_q[0]$_DFFE_PP_/CLK; 7 of 11378 pins over

The late change hangs each new register on the leaf of its nearest frozen register, at most four
to a leaf, a rule set when the leaves drove 26 sinks. On the fuller leaves the four new loads
took the slew over the limit. The run was stopped, and the partition's bound set to 32 sinks,
whose tree matches release 1.1's in leaves, slew and latency; the top keeps 64.

Fourth trial: the late change's scan peers
------------------------------------------

With clusters of up to 32 in the partition and 64 at the top, the frozen partition closed at
+18.2 ps of setup and +4.1 ps of hold in the flow, the top at +31.2 and +10.1 ps, with 661 and
620 clock buffers. The patched partition missed setup by 9.5 ps on a frozen path::

  Startpoint: u_accum.d_im[0]$_DFF_P_
  Endpoint: u_accum.w_sum_q[27]$_DFF_P_
       3    5.4   21.5   31.9  481.6 v rebuffer3065/Y (BUFx3_ASAP7_75t_SL)
                              -9.5   slack (VIOLATED)

The same path had +25.4 ps in the frozen partition. The late change had taken ``d_im[0]`` as the
scan and clock peer of a new register 4.9 um away, and the scan load on its output, with the
buffer that repair then put there, cost 32 ps that the round could not win back on the held
frozen nets. The late change now passes over a peer whose output starts a path with less than
50 ps of setup slack. The patched partition then closed at +7.9 ps in the flow (release 1.1:
+9.8 ps), on the same path from ``d_base_q[0]``.

Fifth trial: the top's port buffers
-----------------------------------

The fourth trial's top passed every check of its sign-off but one (``SIGNOFF FAIL dpa_top:
27 passed; failed: electrical``)::

  fail port_buffers: 7 ports meet logic with no buffer or pad between: s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2], s_axi_araddr[3], s_axi_araddr[6] and 2 more

The placed top had a buffer on each of these ports. The setup repair after the tree, which took
out 3,994 buffers, also took out buffers that a port drove, so that the port net met the logic
behind it. The top's buffers on its ports are now held (``setDoNotTouch``) before that repair,
639 of them. The top then closed at +27.2 ps of setup and +10.2 ps of hold in the flow, with
``s_axi_araddr[10]`` driving only its buffer.
