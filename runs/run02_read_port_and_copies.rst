==========================================
Run 2: registered read select, kept copies
==========================================

Commit ``3f945d5``, ``make place``. Changes since run 1: the
inverse read port takes a registered one-hot slot select, the register copies made for the
24-load rule survive synthesis, and the quantizer holds one row in a short form.

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
   * - synthesized cells
     - 124,212
     - 122,112
   * - cell area (um2)
     - 16,920
     - 16,734
   * - core (um)
     - 256.014 x 170.640
     - 255.204 x 170.100
   * - scan flops (longest chain)
     - 15,980 (513)
     - 15,904 (510)
   * - WNS after global placement (ps)
     - -66.58
     - -208.54
   * - WNS, TNS after detailed placement (ps)
     - -84.44, -1,750
     - -205.23, -1,127

The read port no longer shows among the failing paths. Three groups failed, from a script that
reads ``3_place.odb`` with placement parasitics and groups the failing endpoints::

    -205.2 ps   8 endpoints   g_lane.u_lane/result -> u_power/queue_weight
     -28.0 ps   6 endpoints   u_inversion/counter -> u_inversion/u_rsqrt
      -6.1 ps  15 endpoints   u_inversion/pass_imag -> u_inversion/writer_data

The worst path runs from a lane result register across the die (94 ps in one buffer, 143 ps
in a NOR2 at the far end) into the 16-bit negation that forms the magnitude, in the cycle that
captures the result::

    g_lane[2].u_lane/result[17]/QN          67.51
    u_power/place13407/Y (BUFx3)           216.31
    u_power/_11910_/Y (NOR2x1)             359.01
    ... negation carry chain ...
    u_power/queue_weight[64]/D            1080.14   slack -216.15 (after repair)

The picture (``run02_placed.png``) shows why: the power unit sits in the north-west beside the
west macro column, while the lanes lie in the centre and south-east. The inversion unit is
split between the south-west and a second patch next to the quantizer.

The kept copies added about 1,200 flops back, so the quantizer's saving did not bring the
chains under 500. That miss stands in ``signoff/pending`` (``floorplan_scan_chains``).

Fix for run 3: the power unit queues the raw results and forms the magnitudes one stage later
(``kerria_power.sv``), so nothing but wire lies between the lanes and its first register.
