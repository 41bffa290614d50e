Partition placement, first runs
===============================

The partition was synthesized and placed with the layout flow at the slow corner (SS, 0.63 V,
100 C) with scan flip-flops swapped in, clock gates, 5% OCV and 30 ps uncertainty, on an ideal
clock. The runs below decided the CORDIC depth and the partition outline.

The first placement of the complete RTL (16 CORDIC stages) missed by 33.6 ps over 17 endpoints.
The worst path ran from ``u_cordic.x[16][2]`` into the gain correction (``u_cordic.x_low[22]``),
followed by CORDIC stage adders, correlator and ramp paths. The CORDIC was reworked so that the
pre-rotation and the first 45 degree step share one cycle and the gain multiply is split into two
8-bit halves, which gave +9.3 ps. A later run showed -27 ps from ``scan_en`` into the scan-enable
pins of the ingress pin registers. ``scan_en`` changes only between shift and capture and sign-off
holds it constant in each mode, so it was given an input delay of 0.

Synthesis counted 34,814 cells at 16 stages against the planned 25,000. A trial at 13 and 18
stages (temporary copies of the package, the RTL untouched) gave about 420 cells per stage, so
``CORDIC_STAGES`` was set to 13, which comes nearest. The partition outline was then sized again
for 54% utilization, because the floorplan check failed the old outline at 51.5%::

    utilization: 51.5% (9586 um2 of cells and macros in a core of 18596 um2)   (old outline)
    utilization: 53.3% (9590 um2 of cells and macros in a core of 17995 um2)   (new outline)

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Cells
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - 16
     - 34,814
     - 104.652 x 183.6
     - 52.9%
     - -33.6
     - -233.6
   * - CORDIC reworked
     - 16
     - 34,814
     - 104.652 x 183.6
     - 52.9%
     - +9.3
     - 0
   * - 13 stages, new outline (commit d76d7fd)
     - 13
     - 33,549
     - 103.14 x 180.36
     - 53.3%
     - -5.1
     - -9.7

The worst path of the last run is a CORDIC stage adder, a ripple of full adders from
``u_cordic.z[11][15]`` to ``u_cordic.x[12][16]`` (837.8 ps arrival against 832.6 ps required),
well inside the 45 ps allowed before the clock tree. SLVT is 3.15% of the placed cells. Routing,
hold and IR were not part of these runs.
