=======================================
Run 9: lanes and inversion unit fenced
=======================================

Run 8's commit ``a49622c`` with the fences of ``run09_regions.tcl`` (kept beside this record)
sourced before global placement, to global route only. The run decided whether the lanes
and the inversion unit should be held to the places that the plan gave them.

Setup
=====

``flow/regions.tcl`` fenced each lane to a stripe 90 x 30 um just east of the west SRAM
column, the three stacked from 10 um above the core's foot, and the inversion unit to the
75 x 76 um east of them below the dual RAM::

    [INFO FLW-0952] Region lane0: 10104 cells in 90.0 x 30.0 um at (22.9, 12.2).
    [INFO FLW-0952] Region lane1: 9971 cells in 90.0 x 30.0 um at (22.9, 42.2).
    [INFO FLW-0952] Region lane2: 10131 cells in 90.0 x 30.0 um at (22.9, 72.2).
    [INFO FLW-0952] Region inversion: 26751 cells in 75.3 x 76.4 um at (112.9, 2.2).

With the fences kept, detailed placement failed (``DPL-0036``) on cells that timing-driven
placement had added inside the lane stripes, since new cells join no group. The fences were
then released after global placement, so that they shape the placement and the legalizer and
later repairs work as in run 8.

Result at global route
======================

.. list-table::
   :header-rows: 1

   * - at global route
     - run 8
     - run 9
   * - wire length
     - 946,048 um
     - 1,048,654 um
   * - routing resource used, overflow
     - 25.20%, 0
     - 28.25%, 0
   * - setup WNS, TNS after repair
     - +38.6 ps, 0
     - +28.3 ps, 0
   * - hold WNS after repair
     - +6.5 ps
     - +3.4 ps
   * - lane M1/M2/M3 spreads (placement wires)
     - 35.4, 51.5, 82.8 ps
     - 36.8, 94.2, 52.0 ps
   * - insertion, skew (placement wires)
     - 347.1 ps, 62.4 ps
     - 346.2 ps, 58.0 ps

Before its repair, run 9's global route stage started from -52.6 ps of setup (TNS -20,698 ps,
927 endpoints, the worst at the quantizer's offsets). The fences did not give the three lanes
alike spreads either. Run 8's placement is kept, and the specification's placement table now
describes it. The picture ``run09_regions.png`` shows run 9 at global route.

Run 9 was not routed in detail, and no sign-off was run on it.
