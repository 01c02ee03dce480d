=====================================
Run 13: tree nets at double spacing
=====================================

Run 13 is the flow at ``0754f1c`` from a clean clone and an empty build folder: ``make grt``,
then ``make signoff`` in the same build folder once the sign-off of the release run had ended,
so that the two runs' detailed routing and sign-off (39 GB and about 20 GB) did not share the
machine's 47 GB. Its only change from release 1.0 is the spacing rule on the tree nets below.

Cause of the routed growth
==========================

Run 11's routed tree was 25 ps later and 48 ps wider than the same tree on placement wires
(369.5 and 99.6 ps against 344.1 and 51.4 ps at SS). Its latest register, read net by net with
the flow's extracted parasitics of the final database against placement wires at the M5 value
(falling edge, ps)::

    net or cell                                   placement   routed
    trunk, clk to clkbuf_0_clk_trunk                  123.2    108.1
    clkbuf_0/A to clkbuf_2_0_0_clk_trunk/Y             94.1     98.6
    wire to clkbuf_leaf_3_clk_trunk/A                  14.4     51.8   (slew 69.9 -> 158.7)
    clkbuf_leaf_3_clk_trunk                            48.4     57.3
    wire to u_cell_clone455/CLK                        12.9     34.9   (slew 69.9 -> 119.7)
    u_cell_clone455 and its register net               39.0     47.3
    total (from the clk port)                         332.1    397.9

The growth is on the two tree nets above the gate, not on the registers' own nets and not on
the trunk. ``clknet_2_0_0_clk_trunk`` (14 leaf buffers over about 80 by 60 um, 286 um of wire
on M4 to M7) has 24.9 fF to ground and 23.7 fF of coupling in its extracted parasitics, and
its routed path to ``clkbuf_leaf_3`` has 2.2 kOhm, twice what the 52 um between the pins would
give. The nets that reach the registers route mostly on M2 and M3 (the global router gives the
clock layers M4 to M7 only to clock nets that reach no register), but they are short.

The same database was timed again with the coupling capacitance of chosen clock nets halved in
a copy of its parasitics (``SPEF`` edited, nothing else changed):

.. list-table::
   :header-rows: 1

   * - coupling halved on
     - insertion
     - skew
   * - no net (run 11 as routed)
     - 369.5 ps
     - 99.6 ps
   * - the 67 clock nets that reach no register
     - 346.8 ps
     - 88.3 ps
   * - every clock net (1,213)
     - 346.2 ps
     - 87.7 ps

The latest registers gain more than the earliest, which sit on short tree nets. Double spacing
is the rule that the trunk already has, and it was given to the 62 tree nets that had no rule
(``flow/cts_post.tcl``, FLW-0950). The registers' own nets keep the default rule.

Result
======

``make signoff`` ended with status 0::

    SIGNOFF PASS kerria_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project script passed except the two clock tree items, which stay pending. The tree
stage logged ``[INFO FLW-0950] 62 tree nets at double spacing.``

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (release 1.0)
     - run 13
   * - global route: wire, used, overflow, setup WNS
     - 954,078 um, 25.42%, 0, +20.1 ps
     - 954,327 um, 25.63%, 0, +22.3 ps
   * - hold buffers at the tree, at global route
     - 8,965, 778
     - 8,965, 1,275
   * - detailed route: wire, violations, time on twelve threads
     - 769,400 um, 0, 58 minutes
     - 770,499 um, 0, 100 minutes (22 violations held through the guide iterations)
   * - eco stage in, out (setup, hold)
     - -38.7 / -0.9 to +5.1 / +3.2 ps
     - -8.6 / +6.5 to +5.4 / +6.5 ps (8 setup and 2 stage swaps)
   * - sign-off setup (SS), hold (FF)
     - +5.09, +3.26 ps
     - +5.37, +7.32 ps
   * - clock insertion, skew (SS, routed)
     - 373.8, 103.0 ps
     - 358.6, 93.5 ps
   * - latest and earliest register
     - ``u_inversion/writer_select[185]``, ``g_lane[1]`` ``total_twin[5]`` at 270.9 ps
     - ``u_inversion/writer_select[191]``, the same register at 265.1 ps
   * - ``axi_clk`` minus ``clk`` at the boundary
     - -32.0 to 33.7 ps, mean -0.2 ps
     - -33.9 to 32.7 ps, mean -8.9 ps
   * - lane stage spreads
     - 78.4, 57.9, 78.6 ps
     - 38.7, 56.8, 70.6 ps
   * - power on the workload (clock part), cell area
     - 62.28 mW (7.34 mW), 15,450 um2
     - 62.16 mW (7.23 mW), 15,486 um2
   * - SLVT share
     - 2.92%
     - 2.69%

The rule took 15.2 ps off the insertion and 9.5 ps off the skew, about two thirds of what the
halved coupling had given on run 11's parasitics (22.7 and 11.3 ps). Both targets stay missed.
Placement is that of runs 11 and 12, and ``run13_final.png`` shows the final database.

The tree's hold repair at global route added 497 more buffers than in run 12 and detailed
routing took 42 minutes more; neither cause was traced. The ``routing`` check of ``signoff``
notes that nets with a non-default rule were held to the LEF's spacing, not to the rule's, so
the double spacing itself is not checked by sign-off.

Not checked: the routed tree net by net after the change, the layers of the spaced nets, and
the views of this run (``make views`` was not run on it).
