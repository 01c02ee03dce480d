=====================================
Run 5: placement of the frozen RTL
=====================================

Commit ``d8c9e44`` (RTL freeze), ``flow/run_stage.sh synth``, ``floorplan`` and ``place`` in a
build folder of its own, on four threads, with the flow of run 4. The run gives the frozen
outline and shows what the requirement 9 changes did at placement.

.. list-table::
   :header-rows: 1

   * - item
     - run 4 (``608f3da``)
     - run 5 (``d8c9e44``)
   * - synthesized cells
     - 117,221
     - 115,850
   * - core (um)
     - 251.532 x 167.670
     - 250.290 x 166.860
   * - utilization at the floorplan
     - 54.18%
     - 53.30%
   * - scan flops (longest chain)
     - 15,064 (483)
     - 14,540 (466)
   * - WNS, TNS after detailed placement (ps)
     - -4.44, -8.83
     - -1.47, -5.12
   * - datapath registers over 24 loads
     - not measured
     - 0 (most 24)
   * - lane M1/M2/M3 spread, worst lane (ps)
     - not measured
     - 133.9 (limit 94)

``scripts/check_fanout`` on the placed database, wires estimated from placement, ideal clocks::

    PASS loads: 0 of 14198 datapath register outputs drive more than 24 leaf pins, most 24
    PASS copies: 2411 kept copies in the layout, 0 not scan flops on a chain
    FAIL stages:g_lane[0].u_lane: M1 377.8 ps, M2 500.7 ps, M3 385.6 ps, spread 122.9 ps
    FAIL stages:g_lane[1].u_lane: M1 380.1 ps, M2 482.7 ps, M3 400.8 ps, spread 102.6 ps
    FAIL stages:g_lane[2].u_lane: M1 310.8 ps, M2 418.6 ps, M3 309.3 ps, spread 109.3 ps
    FAIL stages:g_lane[3].u_lane: M1 380.6 ps, M2 514.5 ps, M3 435.5 ps, spread 133.9 ps

The lane stages are closer than at run 3 (spread 166 to 241 ps), but M2 still has about 100 ps
more slack than M1 and M3. Five further cuts of the lane were placed alone and none held the
spread under 94 ps within the flop budget; the best (one copy of the multiplicand per output
part, +112 flops) gave 97 to 102 ps. The miss stays open.

``scripts/check_floorplan`` passes 25 items. Utilization at the floorplan is 53.30% against
54% +- 0.5: the outline formula gives 53.96% from the synthesized area, and the floorplan stage's
own timing repair then unbuffers and resizes 275 um2 of cells. The item stands in
``signoff/pending`` until the floorplan takes the frozen outline as given.

The AXI slave's request strobes drive 532 and 523 loads. The check counts the AXI slave as
control logic, so they are noted and not judged.

The picture (``run05_placed.png``) keeps run 3's arrangement: the power unit (orange) lies
north-west, away from the dual RAM at the north edge, and the inversion unit (red) is split
between the south-west and the east. Placement regions are not set yet.
