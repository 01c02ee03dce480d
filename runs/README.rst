====
Runs
====

Each run is the flow from a clean build folder at the commit given, on four threads (twelve for
detailed routing and the final stage from run 4 on). Slack is setup at SS in ``func`` with 5% OCV
and 28 ps uncertainty, as the flow reports it at the last stage reached: ideal clocks up to
detailed placement, the built tree after it. Hold is the worst hold slack over both corners, and
is not timed before the clock tree. The macros have a typical view only, so every figure that
passes through them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - core area (um2)
     - record
   * - 1
     - ``db33751``
     - detailed placement
     - -84.44
     - -1,750
     - not timed
     - 0.193 (placement density)
     - not run
     - 43,686
     - ``run01_first_placement.rst``
   * - 2
     - ``3f945d5``
     - detailed placement
     - -205.23
     - -1,127
     - not timed
     - 0.194 (placement density)
     - not run
     - 43,410
     - ``run02_read_port_and_copies.rst``
   * - 3
     - ``e7b2796``
     - detailed placement
     - -30.29
     - -124
     - not timed
     - 0.193 (placement density)
     - not run
     - 43,268
     - ``run03_power_capture.rst``
   * - 4
     - ``run4`` branch, RTL ``608f3da``
     - GDS, full sign-off
     - -62.99
     - -2,984
     - +0.8 (sign-off)
     - 0 (global route)
     - 2 routing, 4 deck (M4.W.3)
     - 42,174
     - ``run04_first_full_pass.rst``
   * - 5
     - ``d8c9e44`` (frozen)
     - detailed placement
     - -1.47
     - -5.12
     - not timed
     - 0.192 (placement density)
     - not run
     - 41,763
     - ``run05_frozen_placement.rst``
   * - 6
     - ``5fdb8ce`` (three lanes)
     - GDS, full sign-off
     - +8.47 (sign-off)
     - 0
     - -2.96 (sign-off, 2 endpoints)
     - 0 (global route)
     - 2 detailed route; 12,368 corner spacing markers after the eco stage
     - 38,591
     - ``run06_three_lanes.rst``
   * - 7
     - ``5a6cf0f`` (two rho copies)
     - GDS, full sign-off
     - +12.34 (sign-off)
     - 0
     - +4.31 (sign-off)
     - 0 (global route)
     - 2 detailed route (M4 spacing at the west SRAM seams); 2 opens after the eco stage
     - 38,591
     - ``run07_baseline.rst``
   * - 8
     - ``acf8111`` (closure fixes)
     - GDS, full sign-off
     - +5.91 (sign-off)
     - 0
     - +3.08 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run08_closure.rst``
   * - 9
     - ``a49622c`` and fences
     - global route
     - +28.3
     - 0
     - +3.4
     - 0 (global route)
     - not routed in detail
     - 38,591
     - ``run09_regions.rst``
   * - 10
     - RTL of ``bf7afed`` with the Gram table change, four tree variants
     - global route
     - +26.6 (first tree)
     - 0
     - not read
     - 0 (global route)
     - not routed in detail
     - 38,591
     - ``run10_tree_trials.rst``
   * - 11
     - ``a6d524a`` (release 1.0)
     - GDS, full sign-off
     - +5.28 (sign-off)
     - 0
     - +3.95 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run11_release.rst``
   * - 12
     - ``c342a2a`` (tag ``v1.0``, release run)
     - GDS, full sign-off, views
     - +5.09 (sign-off)
     - 0
     - +3.26 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run12_release_rerun.rst``
   * - 13
     - ``0754f1c`` (tree nets at double spacing)
     - GDS, full sign-off
     - +5.37 (sign-off)
     - 0
     - +7.32 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run13_tree_spacing.rst``
   * - 14
     - ``1f497ed`` (wide upper clock wires, from run 13's placement)
     - GDS, full sign-off, views
     - +6.34 (sign-off)
     - 0
     - +0.99 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run14_wide_tree.rst``
   * - 15
     - ``66abc8c`` (release 1.1)
     - GDS, full sign-off, ``--release``, views
     - +10.79 (sign-off)
     - 0
     - +1.53 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run15_release_1_1.rst``
   * - 16
     - ``9693193`` (release 1.1's RTL and flow, testbench with the new reset checks)
     - GDS, full sign-off
     - +6.34 (sign-off)
     - 0
     - +0.99 (sign-off)
     - 0 (global route)
     - 0 detailed route; routing, DRC and LVS pass at sign-off
     - 38,591
     - ``run16_reset_bench.rst``

The hand-off views written from the final database of run 6, their reading back and the
comparison of the timing models with the block are recorded in ``views_run06.rst``, and those
of runs 11, 12, 14 and 15 in their records.

The testbench's reset windows and the runs that set the ``axi_rst_n`` minimum to 5,646 ps are
recorded in ``bench_reset_windows.rst``. The runs of the testbenches at the 7,528 ps minimum,
which keeps a period for a late first synchronizer sample, are recorded in
``axi_reset_7528.rst``.

Detailed routing runs on twelve threads and did not repeat exactly between runs 11 and 12 (769,370
and 769,400 um from the same global route). Run 15's synthesis, floorplan, placement and tree stage
repeated run 14's byte for byte, but its global route's guides differ from run 14's in 799 of their
lines (run 14's global route ran from the trial's files), so its detailed route is no repeat of run
14's. A second detailed route of run 15's own global route on twelve threads, at the same checkout
and alone on the machine, gave a ``5_2_route.odb`` byte for byte equal to run 15's (same md5) and
the same log apart from times and memory, so on that global route detailed routing repeated. Why
runs 11 and 12 did not is not known. Run 16, a clean build at ``9693193`` with release 1.1's flow,
repeated run 14 in every figure, so run 15's global route was the one that differed, for a reason
not known.
