Power and cell breakdown of release 1.0.1
=========================================

The aligner's top ``dpa_top`` holds four instances of the hardened partition ``dpa_panel``,
and the late change gives the builds ``dpa_panel_eco`` and ``dpa_top_eco``. This record
splits the sign-off power of the four release 1.0.1 layouts by component, unit and cell
class. It also counts the cells that the layout adds, the threshold-voltage mix and how much
of each unit is clock gated. The tables come from ``scripts/power_breakdown.py`` and, for the hold
buffers, ``scripts/hold_classes.tcl`` with ``scripts/hold_classes.py``.

What the figures rest on
------------------------

Every power figure is the sign-off power run at the TT corner, with the activity of the
release 1.0.1 workload (test ``workload``, mode func, ``clk`` at 0.905 ns in the simulation
against 0.904 ns signed off). The activity comes from a simulation without cell delays, so
glitch power is left out. The SRAMs have typical views only, and their power is what their
Liberty gives plus a fixed macro power from the sign-off limits. So the figures are
estimates. The top was run with ``--only``, which adds no partition power, so its macro
figure is not the chip's. The power outside the macros is the same as in a full run. Areas
are the LEF sizes of the masters.

The script reads ``report.json``, ``power/instances.tsv`` and ``activity/activity.tcl`` of the
run, the DEF of the layout and the synthesized netlist. It fails unless the instances add up
to the report's internal, switching and leakage power and to the power outside the macros
(within 0.2 % or 5 uW). The clock tree and clock gates must also give the clock group, the
registers and spare registers the sequential group, and the LEF sizes the cell area. A
name without hierarchy that fits no known rule fails the run, and so does a master without
a LEF size. The four runs took 31 s together on one core:

::

  B=build                # of a clean clone of release 1.0.1 (e68a4df), after make and
                         # signoff run --only power,placement --out build/pw/LEVEL
  O=scratch
  for l in dpa_panel dpa_panel_eco; do
    python3 scripts/power_breakdown.py --run $B/pw/$l --def $B/$l/final/dpa_panel.def \
      --synth $B/$l/synth/dpa_panel.v --out $O/$l > $O/$l.log
  done
  for l in dpa_top dpa_top_eco; do
    python3 scripts/power_breakdown.py --run $B/pw/$l --def $B/$l/final/dpa_top.def \
      --synth $B/dpa_top/synth/dpa_top.v --lef $B/$l/panel/dpa_panel.lef --out $O/$l > $O/$l.log
  done

``dpa_top_eco`` has no synthesis of its own. Its run lists ``build/dpa_top/synth/dpa_top.v``,
and its DEF is the same file as the top's.

Power by component
------------------

On top of their Liberty power the sign-off limits give each ``fakeram_256x64`` 3.0 mW, each
``fakeram7_256x256`` 8.0 mW and the ``fakeram_32x46`` 1.0 mW. That is 12 mW in the partition
and 33 mW at the top, and it appears in the total and the macro figure but in none of the
three components.

==============================  =========  =============  =======  ===========
figure (mW)                     dpa_panel  dpa_panel_eco  dpa_top  dpa_top_eco
==============================  =========  =============  =======  ===========
total                           38.725     39.066         65.810   65.810
internal                        22.998     23.240         27.812   27.812
switching                       3.183      3.281          4.326    4.327
leakage                         0.544      0.544          0.672    0.672
clock group                     4.468      4.556          6.208    6.209
sequential group                9.476      9.719          11.578   11.578
combinational group             0.372      0.379          0.627    0.627
macros                          24.409     24.411         47.397   47.397
outside the macros              14.316     14.655         18.413   18.414
stated beyond Liberty           12.000     12.000         33.000   33.000
==============================  =========  =============  =======  ===========

Power by cell class
-------------------

Outside the macros the power is almost all registers and clock tree, and the registers'
power is nearly all internal power of the clock pin (9.30 of 9.38 mW in the partition).
The 22,000 logic cells draw about 0.3 mW under this workload. The top and its ECO build
have the same cells.

===================  ===========  ========  ===========  ========  =========  ======  ==========
class                panel cells  panel mW  ECO cells    ECO mW    top cells  top mW  top ECO mW
===================  ===========  ========  ===========  ========  =========  ======  ==========
registers            11079        9.383     11316        9.626     11662      11.578  11.578
clock gates          58           0.023     58           0.023     37         0.017   0.017
clock tree           520          4.445     520          4.533     618        6.191   6.191
hold buffers         2462         0.036     2503         0.037     6169       0.053   0.053
repair buffers       1936         0.059     1948         0.059     4865       0.172   0.172
port buffers         558          0.013     558          0.013     536        0.043   0.043
spares               792          0.094     792          0.094     0          0       0
logic                22377        0.264     22859        0.271     22233      0.360   0.360
macros (Liberty)     4            12.409    4            12.411    9          14.397  14.397
===================  ===========  ========  ===========  ========  =========  ======  ==========

Registers take 65.5 % and the clock tree 31.1 % of the partition's power outside the macros,
and 62.9 % and 33.6 % at the top. No reset delay buffers were found. The repair buffers are
``rebufferN`` and ``load_slewN``, plus ``max_lengthN`` at the top. The clock tree is
``clkbuf_*``, ``sram_clock_buffer_N`` and, at the top, ``axi_clock_delay_N``. No other buffer
or inverter sits on a clock net. The full list of name prefixes per class is in each level's
``prefixes.tsv``.

Power by unit
-------------

Synthesis flattens the design and names its logic ``_N_``, so only registers, clock gates
and tie cells carry a unit in their names. The unit figures are therefore almost all register
power, and the logic is listed under its class. ``(registers)`` holds the partition's own
port registers and, at the top, the 32 scan lockup latches.

===============  =========  =============  ==============  ===================
unit (mW)        dpa_panel  dpa_panel_eco  unit (mW)       dpa_top
===============  =========  =============  ==============  ===================
u_ingress        3.813      3.813          u_ref_xbar      2.812
u_accum          1.875      2.065          u_tracker       2.772
u_decomp         0.762      0.767          u_ref_capture   1.585
u_refbuf         0.561      0.561          g_station[0-3]  0.842 to 0.846 each
u_ramp           0.470      0.486          u_ref_store     0.405
u_panel_regs     0.404      0.410          u_coef_bus      0.328
u_cordic         0.388      0.398          u_axi_regs      0.268
u_correlator     0.312      0.329          u_reset_ctrl    0.020
u_egress         0.095      0.095          (registers)     0.029
(registers)      0.726      0.726
===============  =========  =============  ==============  ===================

``dpa_top_eco`` matches ``dpa_top`` in every unit, and its clock tree draws 0.8 uW more.

Cells that the layout adds
--------------------------

These are the instances of the DEF whose names are not in the synthesized netlist.

================  ===========  =========  ============  =========
class             panel cells  ECO cells  top cells     top um2
================  ===========  =========  ============  =========
clock tree        520          520        618           107.9
hold buffers      2462         2503       6169          490.0
repair buffers    1936         1948       4865          428.6
port buffers      558          558        536           42.5
spares            792          792        0             0
registers         0            0          32            7.0
logic             35           1618       167           11.9
fill and taps     58031        58344      175104        41143.9
================  ===========  =========  ============  =========

The top's ECO build adds the same cells as the top. In the partition the hold buffers take
202.0 um2, the repair buffers 187.6 um2 and the clock tree 123.3 um2. The added logic is tie
cells, at the SRAM pins and in the units, and at the top also 32 ties at the partitions' pins
and 70 remapped gates. The patched partition was placed from the base layout, so 883 of its ``_N_`` cells are
named after the base synthesis and not after its own. Together with the 732 ``eco_cell_N``
cells they make up its 1618 added logic cells.

Threshold-voltage mix
---------------------

Fill, taps and macros are left out. The partition's clock cells are all RVT, while at the top
605 of the 655 clock cells are SLVT and draw 6.18 mW.

===========  =======  ===============  =============
group        flavour  panel cells, mW  top cells, mW
===========  =======  ===============  =============
registers    L        142, 0.108       34, 0.041
registers    R        10802, 9.173     11621, 11.528
registers    SL       135, 0.103       7, 0.010
clock cells  R        578, 4.468       50, 0.027
clock cells  SL       0                605, 6.181
other cells  L        2249, 0.071      314, 0.005
other cells  R        24453, 0.329     33402, 0.620
other cells  SL       1423, 0.065      87, 0.002
===========  =======  ===============  =============

Clock gating
------------

A register counts as gated when its clock pin, traced back through buffers and inverters in
the DEF, reaches an ICG. Every other register traces back to the ``clk`` or ``s_axi_aclk`` port.
A quiet register is ungated, and its Q or QN toggles in under 1 % of its clock's cycles. Cycles
are half the toggle rate of its own clock pin, which is 1.105e9 per second on ``clk``. The quiet
registers' power is an upper bound of what gating could save, because new gates and their
enables would draw some of it back. The estimate does not include the clock tree.

================  =========  =====  =====  ======  ================  =========  =====  =====  ======
panel unit        registers  gated  quiet  mW      top unit          registers  gated  quiet  mW
================  =========  =====  =====  ======  ================  =========  =====  =====  ======
u_ingress         2980       0      2904   3.710   u_ref_xbar        2076       0      1884   2.550
u_accum           1412       0      1172   1.548   u_ref_capture     1215       0      1019   1.323
u_refbuf          439        0      436    0.557   g_station[N]      1139       540    424    0.567
u_panel_regs      305        0      305    0.404   u_tracker         2957       2496   439    0.573
u_ramp            1106       768    194    0.255   u_ref_store       309        0      309    0.405
u_decomp          551        0      105    0.139   u_coef_bus        246        0      242    0.323
u_correlator      228        0      97     0.126   u_axi_regs        255        0      241    0.253
u_cordic          1513       1498   15     0.019   u_reset_ctrl      16         0      16     0.020
u_egress          2004       1980   10     0.013   (registers)       32         0      32     0.029
(registers)       541        0      393    0.526
total             11079      4246   5631   7.298   total             11662      4656   5878   7.745
================  =========  =====  =====  ======  ================  =========  =====  =====  ======

The station row holds for each of the four stations. The patched partition gates 4306 of 11316
registers and has 5797 quiet ones (7.515 mW). Its ``u_accum`` has 1306 quiet registers
(1.722 mW). The top's ECO build is the same as the top.

The gates and their enable duty (share of time ENA is high):

=================================================  =====  ================  ================
gate                                               gates  ENA duty          registers behind
=================================================  =====  ================  ================
``u_cordic.u_pipe_gate``                           1      0.113             1498
``u_egress.gen_entry[N].u_gate``                   33     0.0034            60 each
``u_ramp.g_stream[N].u_{pending,set0,set1}_gate``  24     0.0005 to 0.0006  32 each
``g_station[N].u_station.g_entry[N].u_gate``       32     0.014             60 each
``g_station[N].u_station.u_output_gate``           4      0.112             60 each
``u_tracker.u_engine_gate``                        1      0.621             2496
=================================================  =====  ================  ================

The patched partition's gates are the same, with 1558 registers behind the CORDIC's.

Hold buffers
------------

The router's hold repair in release 1.0.1 added 2,462 hold buffers (instances
hold*, BUFx2 and BUFx4) to dpa_panel and 6,169 to dpa_top. That is 202 um2 in
the partition and 490 um2 at the top. We group them into chains of hold buffers
that drive each other. The start of a chain is the pin that drives its first
buffer, and its ends are the loads after its buffers. Every chain is placed in a
class by where it sits and why it was needed. The worst hold path through the
head of the chain names the register units on both sides. A chain further down
a path that starts at an input port or at a partition pin is counted with that
port or pin. A scan link is inside one subtree when the launching and the
capturing register hang on the same clock gate output, or both on the free tree.
Otherwise it crosses subtrees.

For each class we give the hold slack at FF at the end pins of its chains,
measured in three ways. "Extracted" is with the buffers and the sign-off
extraction. "Estimated" is with the buffers and parasitics estimated from the
placement. "Without" is the same estimate after the class's own buffers were
removed. The two estimated figures come from one session, so their difference
is the delay the buffers add. The last column adds that difference to the
extracted slack of each pin. It is derived, not timed. A pin misses when its
slack is below the layout flow's hold margin (6 ps in the partition, 8 ps at
the top). With the buffers, no end pin misses with the extracted parasitics at
either level.

Partition
~~~~~~~~~

The margin is 6 ps. Slack is in ps, given as worst / median, with the number of
end pins below the margin in parentheses.

============  =======  =====  ==========  ===================  ===================  ===================  ===================
Class         Buffers  Area   End pins    Extracted            Estimated            Without              Extracted less
              (um2)                                                                                      buffers
============  =======  =====  ==========  ===================  ===================  ===================  ===================
Inputs        780      73.5   360         11.7 / 21.9 (0)      8.3 / 24.6 (0)       -17.6 / -9.0 (357)   -20.5 / -11.6 (351)
Scan, inside  220      16.9   216         15.7 / 22.4 (0)      14.5 / 22.0 (0)      -0.7 / 7.9 (63)      -3.0 / 8.5 (48)
Scan, across  1,215    92.7   1,164       9.5 / 21.6 (0)       10.9 / 21.5 (0)      -8.2 / 7.9 (341)     -8.0 / 8.1 (349)
SRAM pins     189      14.0   222         19.7 / 29.0 (0)      18.9 / 29.7 (0)      -3.5 / 7.8 (79)      -8.1 / 5.9 (113)
Registers     58       4.8    51          17.6 / 30.2 (0)      18.2 / 26.0 (0)      -2.0 / 11.6 (7)      -3.0 / 16.9 (5)
============  =======  =====  ==========  ===================  ===================  ===================  ===================

The inputs carry a third of the buffers. Their minimum input delay is 0 against
the mean register arrival, and the capturing registers sit late in the tree, so
almost every input misses without its chain (ref_rsp_data alone takes 466
buffers). Of the scan links, 1,215 buffers sit on links across subtrees. Most of
these run between the clock gates of u_egress (597 buffers), from the
u_cordic gate to the free tree (184) and back (130), and between the gates of
u_ramp (151). The 220 buffers inside one subtree are almost all on the free
tree. The SRAM chains all end at the write data pins of the four u_accum
macros. The register class is small (u_ramp to u_cordic and u_accum to u_accum
take 41 of its 58 buffers).

Top
~~~

The margin is 8 ps. Apart from scan links, the crossbar (u_ref_xbar) is at one
end of six chains only, with eight buffers, and a station register is at the
other end. These
are counted as station paths, so the crossbar class is empty.

=================  =======  =====  ==========  ===================  ===================  ===================  ===================
Class              Buffers  Area   End pins    Extracted            Estimated            Without              Extracted less
                   (um2)                                                                                      buffers
=================  =======  =====  ==========  ===================  ===================  ===================  ===================
Panel inputs       891      70.9   294         12.8 / 37.9 (0)      12.6 / 35.2 (0)      -15.3 / -1.8 (243)   -19.2 / 5.7 (171)
Other inputs       53       4.2    34          20.9 / 44.8 (0)      -6.6 / 26.0 (7)      -55.0 / 9.7 (17)     -35.0 / 27.7 (6)
Scan, inside       1,182    91.5   675         11.1 / 36.7 (0)      12.0 / 31.7 (0)      -36.5 / 11.0 (261)   -42.4 / 14.0 (196)
Scan, across       846      62.8   762         20.4 / 29.1 (0)      11.5 / 29.1 (0)      -16.2 / 15.6 (65)    -8.8 / 15.6 (38)
Scan, partition    37       3.1    13          15.2 / 32.6 (0)      8.4 / 15.1 (0)       -23.4 / -5.7 (10)    -13.1 / 11.0 (5)
SRAM pins          558      43.8   301         16.7 / 30.7 (0)      20.6 / 33.2 (0)      -34.9 / -3.3 (166)   -43.3 / -1.9 (179)
Partition inputs   1        0.1    1           37.3                 17.2                 13.1                 33.2
Partition outputs  1,288    107.2  631         9.1 / 30.7 (0)       -10.5 / 10.1 (286)   -34.3 / -11.6 (562)  -21.8 / 8.8 (298)
Station paths      17       1.3    13          24.7 / 34.6 (0)      26.8 / 33.7 (0)      14.7 / 18.2 (0)      11.5 / 19.0 (0)
Crossbar paths     0
Other registers    1,296    105.2  501         18.2 / 31.0 (0)      -16.6 / 25.9 (50)    -88.3 / -1.5 (370)   -44.1 / 3.5 (308)
=================  =======  =====  ==========  ===================  ===================  ===================  ===================

The partition outputs take the most buffers. Their chains run from the
partition pins (acc_rsp_data, cb_rdata, out_tag, out_data) to the station
registers. The panel inputs follow, mostly on pnl*_data. The scan links inside
one subtree are nearly all on the free tree of clk (1,152 buffers). Among the
other registers, u_ref_capture to u_ref_store takes 983 buffers, and the SRAM
chains end at the four u_ref_store macros (550 buffers). At the top the estimate
reads the partition outputs about 20 ps worse than the extraction, and the
worst of the other registers 35 ps worse. There the estimated figures tell the
buffers' share and little else.

Partition input budgets
~~~~~~~~~~~~~~~~~~~~~~~

The least outside delay that a partition input can be given is the earliest
data arrival at its pin less the mean clock arrival at the partition's
registers. The mean register arrival is the clock arrival at the instance's clk
pin at the top (mean of early and late) plus the partition's own mean insertion
delay. That internal delay is 166.1 ps at FF, the mean arrival at the
partition's registers less the arrival at its clk port, taken in the
partition's own timing. The mean register arrival comes to 316.2 ps (u_panel0),
317.0 ps (u_panel1), 319.3 ps (u_panel2) and 323.9 ps (u_panel3). The table
gives the least figure of each port group over the four instances, with the pin
that sets it. The arrival is split into the early clock arrival at the sending
register, its clock-to-output delay, the cells after it and the wires.

=========  ====  =======  ======  ==============================  ======  =======  ========  =====  =====  =====
Group      Pins  Least    Median  Set by (sending register)       Cell    Arrival  Clock at  Clock  Cells  Wires
                 outside                                                           register  to Q
=========  ====  =======  ======  ==============================  ======  =======  ========  =====  =====  =====
in_*       264   27.0     44.2    g_station[0] in_data[5]         SDFHx1  343.2    289.2     40.2   13.0   0.9
out_ready  4     41.8     54.5    g_station[0] out_ready          SDFHx1  358.0    296.1     39.5   20.5   2.0
ref_rsp_*  872   25.5     45.1    g_station[0] ref_rsp_data[155]  SDFHx1  341.7    287.9     39.0   13.4   1.4
acc_req_*  44    31.9     65.9    g_station[0] acc_req_stream[1]  SDFHx1  348.1    292.2     40.1   14.3   1.5
cb_*       168   28.6     42.7    g_station[0] cb_wdata[13]       SDFHx1  344.8    291.0     38.6   13.2   1.9
rst_n      4     82.7     95.6    u_reset_ctrl panel_rst_n[1]     SDFHx1  399.7    298.2     68.8   23.1   9.6
scan_*     32    461.7    476.1   scan_lockup_5_u_panel1          DLLx1   778.7    747.0     30.8   0.0    1.0
=========  ====  =======  ======  ==============================  ======  =======  ========  =====  =====  =====

Every data group is set by a station register of g_station[0] with an SDFHx1,
and no hold buffer is on those paths. About 40 ps of the figure is the
register's clock-to-output delay, 13 to 20 ps is cells and at most 2 ps is wire.
The rest is the sending register's clock, which comes 20 to 28 ps before the
partition's mean. The scan inputs are sent by the lockup latches, which open at
the falling edge, so their hold figure is close to half a period. The scan
lockup latches of u_panel0 are reached by axi_clk, and their scan_in pins read
905 to 912 ps. The 160 pins ref_rsp_data[216] to [255] and the four scan_en pins
have no hold path in func (scan_en is held at 0) and are left out.

How it was measured
~~~~~~~~~~~~~~~~~~~

Every figure is from OpenROAD at the FF corner in func mode, with the FF
libraries of all three threshold voltages and the macros' own views. The
layouts are those that sign-off exported for release 1.0.1. The constraints are
the project's SDC of each level, with the clock tree taken as built and the
clocks propagated. The top times each partition with its FF timing view. The
extracted figures read the FF parasitics of the sign-off extraction. The
estimated ones use the kit's layer resistance and capacitance with clock wires
on M5, as the layout flow does, and estimate_parasitics -placement before and
after remove_buffers in a session of its own per class.

The layout flow repaired hold without a mode, at its slow and fast corners, on
estimated parasitics. These tables are func at FF only. A pin that meets the
margin here without its buffers may have needed them for another corner or for
shift, which was not timed.

Checks and what was not run
---------------------------

``scripts/hold_classes.tcl`` was seen to fail on a layout with every hold buffer renamed
(``tests/cases/hold_classes_renamed.sed``: "CHECK FAIL hold classes: no hold buffer (hold*) in
dpa_panel") and on a missing parasitics file. Shift mode and the slow and typical corners were
not timed for the hold classes.

The script was seen to fail on three bad inputs, each one a sed applied to a scratch copy:
``tests/cases/breakdown_master_without_lef.sed`` (a hold buffer with the master
``BUFx2_ASAP7_75t_XR``, "has no SIZE in the LEFs"), ``tests/cases/breakdown_unknown_name.sed``
(a buffer renamed ``mystery3231``, "has a name of no known origin") and
``tests/cases/breakdown_report_without_clock_power.sed`` (a report.json without
``clock_power_mw``, "no figure clock_power_mw"). Each exited 1.

The logic was not given to units by its fan-out. The quiet registers include the 32 scan
lockup latches at the top, which only matter in shift mode, and the partition's own port
registers. No gating change was simulated, and the layouts' databases (``final.odb``) were not
read.
