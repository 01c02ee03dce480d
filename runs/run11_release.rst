=====================
Run 11: release run
=====================

Run 11 is ``make signoff`` at ``a6d524a`` from a clean clone and an empty build folder. It
carries the four RTL changes after the freeze and the eco stage's lane stage balance. The
pending list was brought to the run's figures in ``70138f7`` (no stage input changed), and the
sign-off was then run again with ``--record`` on the same database, with the project scripts.

RTL check
=========

Run 8 left 1,714 registers and 27 SRAM inputs unproved. ``signoff run --only rtl`` on the
synthesized netlist (2 to 12 minutes a try, no layout needed) traced it to three causes::

    only in the final netlist: u_sequencer.gram_lane[]      (23)
    only in the final netlist: u_sequencer._11210_ .. _11213_, u_power._14981_ .. _14983_
    only in the final netlist: u_egress.exponent[0][5] .. [0][9]

- Yosys turned the Gram table read into a ROM (``memory_bmux2rom``) and ``memory_dff``
  merged the group register into its read port ("merged address FF to cell"), so the
  table's outputs became registers that the RTL does not have. The table entry of the next
  group is now registered in the RTL, and the kept group copy is gone.
- The sequencer and power-unit state machines were recoded to one-hot with unnamed flops
  beside them. Both now carry ``fsm_encoding = "none"``. Their bits drive at most 10 loads in
  the synthesized netlist.
- The 64 egress exponents were merged into a memory of two 160-bit words. The array is now
  packed.

The three tries went from 1,714 to 177, 10 and 0 registers. The bench (16 of 16), coverage
and mutants (the same two survivors) pass on the new RTL.

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 11
   * - global route: wire, used, overflow
     - 946,048 um, 25.20%, 0
     - 954,078 um, 25.42%, 0
   * - global route setup WNS
     - +38.6 ps
     - +20.1 ps
   * - detailed route violations
     - 0
     - 0
   * - eco stage in, out (setup, hold)
     - -0.4 / -7.0 to +5.9 / +3.1 ps
     - -25.4 / -0.3 to +5.3 / +3.9 ps (25 setup, 3 hold and 4 stage swaps)
   * - sign-off setup, hold
     - +5.91, +3.08 ps
     - +5.28, +3.95 ps
   * - rtl
     - 1,714 registers unproved
     - pass (14 of 44,282 points rest on random cycles)
   * - lane stage spreads
     - 79.8, 83.8, 110.7 ps
     - 76.2, 52.7, 77.4 ps
   * - clock insertion, skew (SS, routed)
     - 360.9, 98.2 ps
     - 369.5, 99.6 ps
   * - ``axi_clk`` minus ``clk`` at the boundary
     - -48.9 to 33.6 ps
     - -31.0 to 35.6 ps, mean 0.4 ps
   * - hold buffers at the tree, at global route
     - 7,658, 4
     - 8,965, 778
   * - power on the workload, cell area
     - 62.0 mW, 15,456 um2
     - 62.3 mW, 15,450 um2

The eco stage's balance lines::

    [INFO FLW-0948] g_lane\[2\].u_lane M1 at 263.2 ps, raised toward 283.7 ps
    [INFO FLW-0948] g_lane\[2\].u_lane M3 at 256.3 ps, raised toward 283.7 ps
    [INFO FLW-0949] g_lane\[2\].u_lane stages: M1 294.8 ps, M2 363.8 ps, M3 286.4 ps

With the pending list brought up to date, ``signoff run --record`` on the same database gave::

    SIGNOFF PASS kerria_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project scripts (``make -k check-floorplan check-layout check-scan check-reset``)
ended with status 0, the two clock tree items reported as pending. ``make signoff`` itself
ended in SIGNOFF FAIL, because the rtl row was still pending and nothing failed under it, and
because the recorded figures had moved (excepted endpoints 6,736 against 6,826). The project
scripts pass except the clock tree (insertion 369.5 ps at ``u_inversion/writer_select[185]``,
skew 99.6 ps from ``g_lane[1].u_lane/g_accumulate[0].total_twin[5]`` at 269.9 ps), which stays
pending. On placement wires the same tree gave 344.1 and 51.4 ps, so routing added 25 ps of
insertion and 48 ps of skew, more than in run 8. The cause of that growth is not traced.

The placement differs from run 8's, whose table is in the specification: the inversion unit
lies in two parts, west of the centre and east below the dual RAM, and the lanes fill the
south and south-east. The picture ``run11_final.png`` shows the final database.

Not checked: the clock tree's routed growth net by net, and a second placement seed.

Views
=====

``make views``, ``make views-read`` and ``make views-timing`` ran on run 11's final database.
Every view was read back (abstract, both timing models, netlist, SPEF, both mode SDCs and the
GDS) and every check passed. At each corner the models' setup and hold arcs equal the block's
own timing without OCV, and the clock-to-output arcs are later than the block's:

.. list-table::
   :header-rows: 1

   * - arc
     - slow: model, block
     - fast: model, block
   * - egress clock to output
     - 512.7, 501.6 ps (earliest path 478.1 ps)
     - 309.1, 304.1 ps (earliest path 289.5 ps)
   * - AXI clock to output
     - 440.0, 430.8 ps (earliest path 413.8 ps)
     - 252.4, 247.3 ps (earliest path 239.0 ps)
   * - ``axi_clk`` to ``clk`` crossing
     - setup 37.4 ps, hold 110.4 ps
     - setup 388.1 ps, hold 16.7 ps
   * - model clock tree paths, ``clk``
     - 233.5 to 342.3 ps
     - 163.9 to 265.3 ps
