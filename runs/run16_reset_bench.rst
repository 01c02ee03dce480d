======================================
Run 16: sign-off with the reset checks
======================================

Run 16 is ``make signoff`` at ``9693193`` from a clean clone and an empty build folder, with the
locked limits copied in, from 13:58 to 16:35 on four threads (twelve for detailed routing, the
eco stage and the final stage). Its RTL, constraints and flow are those of release 1.1
(``66abc8c``). Since then the documents, the top-level testbench, its cases (``axi_rst_n`` at
the 5,646 ps minimum) and the unit testbench changed (``bench_reset_windows.rst``). The run
shows that the bench with the new reset checks passes on the netlists too.

Result
======

``make signoff`` ended without an error from make. ``signoff`` gave::

    PASS  bench        16 of 16 items passed, 81 s
    PASS  gatesim      24 of 24 items passed, 677 s
    SIGNOFF PASS kerria_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``gatesim`` ran the twelve bench runs on the synthesized and the final netlist, each from four
start states, ``axi_reset``, ``core_reset`` and ``both_resets`` included. Every project script
passed: ``check_floorplan`` 26 items, ``check_clock_tree`` 5, ``check_cells`` 1,
``check_clock_gating`` 12, ``check_fanout`` 5, ``check_scan_chains`` 10 with ``scan_flush`` on
all 32 chains, and ``check_reset_x`` 4 of 4 runs. ``signoff/pending`` holds one row of the
project's own (``unit_axi_regfile``, the unit testbench's sweeps below the ``axi_rst_n``
minimum), which ``tests/unit/periphery.sh`` measures and ``make signoff`` does not run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (``1f497ed``)
     - run 15 (``66abc8c``, release 1.1)
     - run 16 (``9693193``)
   * - detailed route: violations by iteration
     - 41,951, 10,016, 9,110, 907, 131, 42, 23, 17, 17, 0
     - 41,541, 9,681, 9,271, 781, 199, 82, 35, 19, 18, 18, 15, 15, 0
     - the same as run 14 (84 minutes)
   * - routed wire (sign-off)
     - 776,209 um
     - 775,972 um
     - 776,209 um
   * - sign-off setup (SS), hold (FF)
     - +6.34, +0.99 ps
     - +10.79, +1.53 ps
     - +6.34, +0.99 ps
   * - clock insertion, skew (SS, routed)
     - 314.2, 53.7 ps
     - 311.8, 51.7 ps
     - 314.2, 53.7 ps
   * - lane stage spreads
     - 78.7, 57.4, 78.0 ps
     - 77.9, 56.3, 79.4 ps
     - 78.7, 57.4, 78.0 ps
   * - power (clock), IR drop
     - 62.05 mW (7.11 mW)
     - 62.04 mW (7.10 mW), 1.76%
     - 62.05 mW (7.11 mW), 1.76%

The worst hold path at FF is again ``scan_in[3]`` to ``u_sequencer/term_ring[15]`` (+0.99 ps),
and the worst setup path at SS ``u_inversion/g_slot[35].entry[12]`` to
``g_lane[1].u_lane/a_real[12]`` (+6.34 ps). The eco stage made 0 skew swaps and 2 setup swaps.

Repeatability
=============

Run 16 repeats run 14 in every figure above, from the first detailed routing iteration on.
Run 15 was also a clean build of this flow, and it differs from both from global route on
(799 guide lines against run 14). The flow files of run 14's global route differed from
``66abc8c`` in comments and in where the clock wire estimate is read from, and that was taken
as the reason. Run 16 ran the flow files of ``66abc8c`` and still gave run 14's result, so that
reason does not hold, and why run 15's global route differed is not known. Run 15's databases
were not kept on this machine, so they could not be compared with run 16's.

Not run
=======

``signoff run --release``, ``--record``, ``make views`` and the view checks were not run on
run 16, since its RTL and layout flow are release 1.1's, and ``runs/signoff.csv`` still holds
run 15's recorded figures. The layout picture (``run16_final.png``, from the final database by
``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``) is byte for byte that of runs 14
and 15.
