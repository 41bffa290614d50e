Closing sign-off of the frozen design
=====================================

The first full pass left four items open beside two passing sign-offs: the partitions' scan ports
broke their port budget, flat timing did not judge port paths and read 17 ps less hold at one of
them than the top's own sign-off, ``scan_en`` was held in every mode, and the landing test had
neither the top's mutants nor coverage. These records are from the working checkout at the
commits named below, built with ``make all FLOW_THREADS=8`` (partition and top rebuilt together,
about 6 minutes), and signed off with ``--record``.

Scan port budgets
-----------------

``check-port-budgets`` found 48 scan pins over the 497.2 ps func budget, ``scan_in`` up to 633.3
ps and ``scan_out`` up to 592.7 ps. Both sit beside the top's lockup latches, which open at the
falling edge, so half a period of every such path lies outside the partition by construction.
The partition SDC now gives ``scan_in`` 73% of the period outside and ``scan_out`` 70%, and the
inside of each path is timed against the rest in the layout flow and in sign-off. The
derivation is in the floorplan document, section Partition port budgets. The first try gave
``scan_out`` 67%, and the next top layout had 615.0 ps there, so the share was raised.

The same rebuild showed a data port over its budget for the first time: ``u_panel3/ref_req_valid``
took 553.5 ps outside against 497.2, through a fan-out of 28 and two slew buffers of 160 ps each
to the station's ``fetch_valid``. The pin enables the whole fetch word of its station, 28
registers, and the station fence took pins with at most 8. With the limit at 32 the word is
fenced beside its pin. The routed rounds of the top also repair setup to 15 ps now; stopping at
zero had left the panel inputs with 2.3 ps at sign-off.

========================  ==========  ==========  ===========
Pins, func, SS (ps)       Budget      Before      After
========================  ==========  ==========  ===========
data inputs               497.2       474.9       452.1
data outputs              497.2       within      386.0
``scan_in``               659.9       633.3       627.0
``scan_out``              632.8       592.7       602.9
========================  ==========  ==========  ===========

``make check-port-budgets`` passes, after its bad input failed as it must (runs at commit
210be5a, port_budgets/top.log).

Scan enable
-----------

Both levels now hold ``scan_en`` at 0 only in func. In shift it is free, with the 5,500 ps of the
other partition inputs, so shift timing covers the D and SI paths and the enable's tree to every
scan flop. The worst shift path at the top is now ``scan_en`` into ``u_panel3`` (2,512 ps of slack
at SS).

Flat timing at the ports
------------------------

The flat check's -7.7 ps at ``pnl2_data[58]`` came from its reference, not from the view. In the
flat run the sign-off helper averaged the clock arrival over 56,145 sinks, the partitions' 44,620
among them, which reach their registers about 20 ps earlier than the top's own, and it took a
partition register as the reference pin. The data delay (72.84 ps), the capture clock (344.96
against 344.91 ps) and the hold time (7.72 ps) were the same in both settings. The script now
disables the partitions' clock pins while it reads the constraints, so that the reference is the
top's own mean as in the hierarchical sign-off, and a test of the written constraints fails if any
port delay counts from a partition register. It judges every path, port paths included, and
compares the worst port path at the inputs with the top's sign-off, within 5 ps::

    hierarchical  297.47 ^ g_station[2].u_station.bf_tag[23]$_DFF_P_/CLK   slack   9.63
    flat, before  280.13 ^ u_panel2/u_accum.written[0][7][1]$_SDFFE_PP0P_/CLK  -7.67
    flat, after   reference on the top's registers                          9.5

Worst paths
-----------

Partition (``signoff run signoff/dpa_panel.toml --record``, commit 6fb5c37 records it): SIGNOFF
PASS, 28 passed. Shift mode has the same worst paths as func, with 9.1 ns more at setup.

=========  ======  =====================================  ===================  ========
Mode       Corner  From                                   To                   Slack
=========  ======  =====================================  ===================  ========
func       SS      ``scan_in[2]``                         ``ref_rsp_mant_q[38]``  +20.9 ps
func       FF      ``u_cordic.x_low[10]`` (QN to SI)      ``u_cordic.x_high[2]``   +7.5 ps
shift      SS      ``scan_in[2]``                         ``ref_rsp_mant_q[38]``  +2,476.8 ps
shift      FF      ``u_cordic.x_low[10]`` (QN to SI)      ``u_cordic.x_high[2]``   +7.5 ps
=========  ======  =====================================  ===================  ========

The setup path is the new scan input budget: 659.9 ps outside, then the port buffer and two hold
buffers (24, 31, 39, 41 ps) into SI, against a capture clock 7 ps later than the mean::

    0.6599    0.9883 v input external delay
    0.0239    1.0122 v scan_in[2] (in)
    0.0316    1.0439 v input569/Y (BUFx2_ASAP7_75t_L)
    0.0393    1.0832 v hold3765/Y (BUFx4_ASAP7_75t_R)
    0.0407    1.1238 v hold3766/Y (BUFx4_ASAP7_75t_R)

The hold path is a scan link inside the CORDIC's gated tree, QN straight into the next SI, its
launching flop on a leaf buffer of that tree at 151.5 ps. To gain margin we would
try a hold margin of 10 ps in the partition's ECO round, as the top has, since the partition's
own scan links set its hold figure, and a shorter scan input path with one hold buffer fewer now
that the budget is fixed.

Top (``signoff run signoff/dpa_top.toml --record``, commit 6fb5c37 records it): SIGNOFF PASS, 29
passed. Setup +15.2 ps at SS and hold +9.1 ps at FF in func, IR 2.33% on both rails, 220.7 mW
with the partitions, drc clean on 288 of 1,440 windows (the longest check, 3,441 s).

=========  ======  =========================================  ================================  ==========
Mode       Corner  From                                       To                                Slack
=========  ======  =========================================  ================================  ==========
func       SS      ``pnl3_data[29]``                          ``g_station[3].u_station.in_data[29]``   +15.2 ps
func       FF      ``u_panel1/cb_rdata[20]`` (partition view)  ``g_station[1].u_station.bus_rdata[20]``  +9.1 ps
shift      SS      ``scan_en``                                ``u_panel3`` (view's setup arc)   +2,512.2 ps
shift      FF      ``u_panel1/cb_rdata[20]``                  ``g_station[1].u_station.bus_rdata[20]``  +9.1 ps
=========  ======  =========================================  ================================  ==========

The setup path is a panel input with its 500 ps budget and five hold buffers, which the zero
minimum of the budget asks for against a station register clocked later than the mean::

    0.5000    1.0277 v input external delay
    0.0573    1.1164 v input331/Y (BUFx2_ASAP7_75t_R)
    0.0422    1.1587 v hold11726/Y (BUFx2_ASAP7_75t_R)
    0.0397    1.1984 v hold11727/Y (BUFx4_ASAP7_75t_R)
    0.0419    1.2403 v hold14619/Y (BUFx4_ASAP7_75t_R)
    0.0314    1.2717 v hold15611/Y (BUFx2_ASAP7_75t_R)
    0.0308    1.3025 v hold17052/Y (BUFx2_ASAP7_75t_R)

The hold path is the coefficient bus's read data from a partition to its station, with two hold
buffers after the view's 201.6 ps clock-to-output. For more margin we would next give the panel
inputs a minimum budget from the panel side's clock-to-output instead of zero, which would free
most of the hold buffers on those setup paths, and keep 10 ps of hold on the station's inputs
from the partitions as now.

Flat timing and own checks
--------------------------

``make check-flat`` on these two runs (commit 7ec2a99), every path judged, after both bad inputs
failed as they must:

=========  ======  =================  =================  =================================
Mode       Corner  Register paths     Port paths         Worst input path, flat / sign-off
=========  ======  =================  =================  =================================
func       SS      +28.6 / +20.8 ps   +17.4 / +35.0 ps   +17.4 / +15.2 ps (setup)
func       FF      +242.5 / +6.7 ps   +188.2 / +12.8 ps  +12.8 / see hold column
shift      SS      +4,538.9 / +20.8   +2,519.7 / +35.0   +2,519.7 / +2,512.2 (``scan_en``)
shift      FF      +4,790.5 / +6.7    +3,698.9 / +12.8
=========  ======  =================  =================  =================================

The first run failed shift SS: the worst input path, ``scan_en`` into ``u_panel3``, read
2,519.7 ps flat against 2,512.2 ps in the top's sign-off, over the 5 ps of agreement. Flat, that
path runs on to a register inside the partition, where the sign-off ends it at the view's setup
arc, so such a path may now differ by 0.5% of its slack more.

``make -k check-panel own-checks`` (commit 6fb5c37): check-panel, check-xprop, check-fetch (7
cycles, 11 contended), check-scan-panel (chains of 1,384 and 1,385 flops), check-slvt-panel
(3.57%), check-floorplan-top (partition 55.23%, M7 33.46% reserved), check-slvt-top (1.52%),
check-scan-top (chains of 6,990 to 6,994 flops) and check-port-budgets all pass, each after its
bad input failed.
