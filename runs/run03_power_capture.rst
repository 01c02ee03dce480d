=============================================
Run 3: power unit capture moved off the lanes
=============================================

Commit ``e7b2796``, ``make place``. The only change since run 2 is the power unit's capture:
the raw lane results are queued first and their magnitudes formed one stage later.

.. list-table::
   :header-rows: 1

   * - item
     - run 2
     - run 3
   * - synthesized cells
     - 122,112
     - 121,595
   * - core (um)
     - 255.204 x 170.100
     - 254.772 x 169.830
   * - scan flops (longest chain)
     - 15,904 (510)
     - 15,946 (512)
   * - WNS after global placement (ps)
     - -208.54
     - -14.45
   * - WNS, TNS after detailed placement (ps)
     - -205.23, -1,127
     - -30.29, -124
   * - placed utilization
     - 54%
     - 54%

The power unit's paths are gone from the failing list. One group is left, seven endpoints of the
reciprocal square root's pivot load, from the inversion unit's schedule counter through the
pivot select into the adder that forms 5 x pivot::

    u_inversion/counter[1]/QN                   71.09
    u_inversion/_29336_/Y (AND4x1)             315.12   counter decode
    u_inversion/_29424_/Y (OA22x2)             562.66   pivot select
    u_inversion/u_rsqrt/_1950_/Y (MAJx2)       758.80   5 x pivot
    u_inversion/u_rsqrt/pivot5[16]/D           919.70   slack -30.29

This is inside the 5% of the period (-47 ps) set for the placed trial netlist. The fix is to
register the pivot select a cycle ahead, so that the load cycle holds only the adder. The
floorplan check passes every item but the scan chain length (512 against 500, listed in
``signoff/pending``).

The picture (``run03_placed.png``) is unchanged in its arrangement from run 2: the lanes do not
sit next to the west column as the plan places them, and the inversion unit is split in two.
Placement regions for the lanes and the inversion unit are the next floorplan step, once the
clock tree and routing show what they cost.
