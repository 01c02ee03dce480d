=============================
Run 12: release run at v1.0
=============================

Run 12 is ``make signoff`` at ``c342a2a``, the commit tagged ``v1.0``, from a clean clone and an
empty build folder, followed by ``make views``, ``make views-read`` and ``make views-timing`` in
the same build folder. Run 11 had been made at ``a6d524a``, whose RTL, constraints and flow are
those of the tagged commit; run 12 is the release run at the tagged commit itself.

Result
======

``make signoff`` ended with status 0::

    SIGNOFF PASS kerria_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check passed (22 of 22), so every recorded figure in ``runs/signoff.csv`` lies
within its tolerance. Every project script passed, except the two clock tree items, which
stand in ``signoff/pending`` and are reported as pending.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (``a6d524a``)
     - run 12 (``v1.0``)
   * - synthesized cells, standard cells after routing
     - 102,908, 115,475
     - 102,908, 115,475
   * - global route: wire, used, overflow, setup WNS
     - 954,078 um, 25.42%, 0, +20.1 ps
     - the same
   * - hold buffers at the tree, at global route
     - 8,965, 778
     - 8,965, 778
   * - detailed route: wire, violations
     - 769,370 um, 0
     - 769,400 um, 0
   * - eco stage in, out (setup, hold)
     - -25.4 / -0.3 to +5.3 / +3.9 ps (25 setup, 3 hold, 4 stage swaps)
     - -38.7 / -0.9 to +5.1 / +3.2 ps (25 setup, 2 hold, 4 stage swaps)
   * - sign-off setup (SS), hold (FF)
     - +5.28, +3.95 ps
     - +5.09, +3.26 ps
   * - power on the workload, cell area
     - 62.27 mW, 15,450 um2
     - 62.28 mW, 15,450 um2
   * - clock insertion, skew (SS, routed)
     - 369.5, 99.6 ps
     - 373.8, 103.0 ps
   * - ``axi_clk`` minus ``clk`` at the boundary
     - -31.0 to 35.6 ps, mean 0.4 ps
     - -32.0 to 33.7 ps, mean -0.2 ps
   * - lane stage spreads
     - 76.2, 52.7, 77.4 ps
     - 78.4, 57.9, 78.6 ps
   * - trunk wire, M4 and M5
     - 118.5, 83.9 um
     - 118.9, 83.8 um
   * - floorplan, cells, gating, loads, scan, reset scripts
     - pass
     - pass (26, 1, 12, 5, 10 items; scan flush and 4 of 4 reset runs)

Synthesis, placement, the tree and global routing repeated exactly: the global route's wire
and the unit extents of the final database are the same, and the layout picture drawn from it
is byte for byte that of run 11 (``run11_final.png``). Detailed routing on twelve threads did
not repeat exactly (30 um more wire), and the figures after it moved by the amounts above. The
worst setup path at sign-off runs from ``u_sequencer/g_inverse[2].g_slot[25].g_read.g_part[1].select``
to ``g_lane[2].u_lane/a_imag[7]`` (run 11: ``u_inversion/select_a[89]`` to
``g_lane[1].u_lane/a_real[5]``), both lane operand paths, and the worst hold path at FF from
``scan_in[19]`` to the scan input of ``g_lane[2].u_lane/a_real[11]`` (run 11: a scan shift
from ``u_regfile/rho[6]`` into lane 1).

Views
=====

``make views views-read views-timing`` ran in the same build folder and ended with status 0.
Every view was read back (abstract, both timing models, netlist, SPEF, both mode SDCs, the
scan chain list and the GDS: 21, 6, 10 and 5 items passed) and the arc checks passed at both
corners (6 and 6). The models' setup and hold arcs equal the block's own timing without OCV,
and the clock-to-output arcs are later than the block's:

.. list-table::
   :header-rows: 1

   * - arc
     - slow: model, block
     - fast: model, block
   * - egress clock to output
     - 515.0, 503.9 ps (earliest path 480.4 ps)
     - 310.7, 305.7 ps (earliest path 291.1 ps)
   * - AXI clock to output
     - 440.1, 430.8 ps (earliest path 413.8 ps)
     - 252.3, 247.3 ps (earliest path 239.0 ps)
   * - ``axi_clk`` to ``clk`` crossing
     - setup 40.0 ps, hold 109.3 ps
     - setup 392.3 ps, hold 15.9 ps
   * - ``clk`` to ``axi_clk`` crossing
     - setup 410.8 ps, hold 51.1 ps
     - setup 601.8 ps, hold 44.1 ps
   * - ``clk`` sinks, late arrival with OCV
     - 260.7 to 363.7 ps
     - 182.4 to 283.7 ps
   * - model clock tree paths, ``clk``
     - 234.4 to 346.4 ps
     - 164.8 to 270.2 ps

``doc/integration.rst`` carries these figures. Not checked: a second placement seed, and the
views of a shift-mode timing model, which is not written.
