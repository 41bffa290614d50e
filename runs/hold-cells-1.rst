Hold cell pin access test in the layout tool
============================================

``make check-hold-cells`` places the kit's hold cells in both row orientations in a small block
and checks their access points, orientations and routing. It ran in the working tree of 4f9dc76,
two threads a run, in the layout tool (``HOLD_CELLS_LAYOUT`` in ``tools/checks.mk``), which ran
it without a fault, so OpenROAD is no longer needed for it.

Two of its verdicts had never been seen to fail. In the layout tool ``pin_access`` stops
with an error on the first pin without an access point and then keeps none at all,
so the old script would have ended there before any verdict. The test now catches
that error and reads the count and the pin names from the report it printed. The
orientation and access verdicts are printed before detailed routing, routing is
caught as well, and every failing verdict is printed before the exit with status 1.

An M1 obstruction over the pin shapes of ``hold_HB1xp67_R_0/A``, as well as M1 over
the whole cell, M1 with ``-inst`` or ``-min_spacing``, and V1 or M1+V1+M2 over the
pin, left every access point in place in the layout tool (the M1 cases even passed with
0 markers). The access bad input therefore takes the M2 signal tracks out of the
row of ``hold_HB1xp67_R_0``. Turning a variant's FS instances to N stopped the
script at ``check_placement``, so the orientation bad input
swaps the FS instances of HB3xp67 LVT to the RVT master instead.

Results
-------

================================ ======= =========================================================== ==============
Run                              Time    Verdict                                                     Markers
================================ ======= =========================================================== ==============
hold_cells_pin_blocked.tcl       0.9 s   ``2 DRC markers after detailed routing``                    2
hold_cells_row_without_tracks    2.4 s   ``24 pins without an access point, pin access stopped       0
                                         (17 of 536 signal pins named)``
hold_cells_one_orientation.tcl   0.7 s   ``1 of 12 hold cell variants not placed in both             0
                                         orientations``
design                           0.6 s   ``CHECK PASS ... every one of 536 signal pins has an        0
                                         access point, 0 DRC markers``
================================ ======= =========================================================== ==============

The whole target took 4.8 s. In the bad input without tracks the tool's report
counts 24 pins without access (four of them clock pins, which the test does not
count) and names 20, of which 17 are signal pins, among them both pins of
``hold_HB1xp67_R_0`` and ``hold_HB1xp67_R_1``. Pin access reported 748 access
points on the design and on the blocked-pin input, 732 on the other two. The
router reached the unaccessed pins anyway and left 0 markers there.

Comparison with OpenROAD 26Q2
-----------------------------

OpenROAD ran the design and the blocked-pin input with the script before this
change (the design path is the same as now).

=========================== ================== ====================
Figure                      layout tool        OpenROAD
=========================== ================== ====================
design, run time            0.6 s              26 s
design, pins without access 0 of 536           0 of 536
design, DRC markers         0                  0
blocked pin, run time       0.9 s              628 s
blocked pin, DRC markers    2                  2
hold cell delays (72 rows)  e.g. 18.5/20.2 ps  19.4/21.0 ps
=========================== ================== ====================

The delays in ``delays.tsv`` of the two tools differ by at most 1.7 ps rise and
1.5 ps fall over the 72 hold cells (``chain0_HB1xp67_R`` above), the layout tool's being the
lower. The new bad inputs and the changed script were not run in OpenROAD, so
whether OpenROAD stops, and with which message, on the row without tracks is
unchecked.
