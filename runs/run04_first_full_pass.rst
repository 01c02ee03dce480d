====================================
Run 4: first full pass to GDS
====================================

Branch ``run4``: the RTL of commit ``608f3da`` (before the requirement 9 changes and the
freeze) with the flow of ``main``. Synthesis to detailed placement and the tree ran on four
threads, detailed routing and the final stage on twelve. The run reached GDS, and the full
``signoff run`` was made on it.

Clock tree
==========

The stock tree had 392 to 583 ps of latency and 191 ps of skew at SS on run 3's placement,
because the unit gates' deep trees were balanced by delay buffers at the root. The project's
tree (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, the specification's clock plan) has 215 gates
cloned into 952 more next to their registers, 129 leaf buffers for free registers, a trunk of
three BUFx16f over 176 um, and 10 delay buffers at the ``axi_clk`` root.

.. list-table::
   :header-rows: 1

   * - ``scripts/check_clock_tree``, SS
     - after the tree, wires estimated
     - routed, flow SPEF
     - limit
   * - insertion
     - 347.0 ps
     - 402.3 ps
     - 350 ps
   * - skew over flops, gates and SRAMs
     - 80.4 ps
     - 138.8 ps
     - 80 ps
   * - ``axi_clk`` minus ``clk`` at the boundary, mean
     - -2.5 ps
     - -19.2 ps
     - no extra skew

The routed latencies are 55 ps later than the estimate at the late end and unchanged at the
early end, so the tree's balance was judged on estimated wires that favour the long branches.
The trunk had double width, which broke the deck's M4.W.3 at four places; ``main`` now gives
it double spacing only.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - WNS -4.44 ps, TNS -8.83 ps; 15,064 scan flops, 483 a chain at most
   * - tree and repair
     - setup +0.014 ps; hold -22 ps after 11,582 hold buffers (scan inputs, AXI inputs and the
       channel RAM's write data, whose budgets count from the mean clock arrival)
   * - global route
     - no overflow (M2 43.7%, M3 35.5%, M4 30.8% used); hold +3.7 ps after 2,337 more hold
       buffers; WNS -11.68 ps in the stage report
   * - detailed route
     - 61 minutes, 42.7 GB; 2 M4 spacing violations left at the pins of the channel RAM and a
       weighted RAM; no antenna violation
   * - final
     - WNS -62.99 ps, TNS -2,984 ps at SS with the flow's SPEF; utilization 58.17%

``runs/run04_congestion.png`` is the flow's congestion picture: the hot area is the inversion
unit's south-west patch. ``runs/run04_final.png`` shows the routed block coloured by unit.

Sign-off
========

``signoff run signoff/kerria_prc.toml --record`` on the GDS gave SIGNOFF FAIL with 17 checks
passed (lock, placement, size, grid, bench, design, equiv, coverage, macros, mutants, lvs,
corners, gatesim, exceptions, constrained, sdc, goals). The failures:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - finding
     - cause and action
   * - structure
     - ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant; address bits 1:0 and the protection
       inputs unread
     - as specified; listed under ``[[allow]]`` with reasons
   * - crossings
     - 6,810 ``axi_clk`` to ``clk`` paths with no entry
     - the clocks are related and timed together; ``related_clocks`` added
   * - parasitics, power, ir
     - 128 nets without parasitics; power and drop could not run
     - scan port buffers named ``scan_in[3]_buffer``; renamed by the new eco stage, and the
       stitch names them without the index
   * - routing
     - 2 M4 spacing violations at RAM pins
     - open
   * - drc
     - 4 markers of M4.W.3 on the trunk
     - double-width rule; ``main`` uses double spacing only
   * - slack
     - setup -63.0 ps (115 endpoints, lane operand loads from the triangle); hold -48.6 ps
       (8 to 16 endpoints, scan inputs to their first flops)
     - hold passes once the port nets are extracted (second run); setup open
   * - clocks
     - port skew 71.6 ps against 47.05 ps at 17 of 631 port registers
     - open; the tree's spread above
   * - electrical
     - slew over 320 ps at 98 pins in the sequencer
     - open
   * - rtl
     - 1,282 of 15,200 registers and 14 RAM inputs differ from the RTL; 186 RTL registers
       without a partner (among them ``u_sequencer.state``)
     - not yet analysed; ``equiv`` (final against synthesized) and ``gatesim`` on both
       netlists pass

The project's scripts on the same database: ``check_floorplan`` 26 passed,
``check_scan_chains`` 10 passed, ``scan_flush`` 32 of 32 chains, ``check_reset_x`` 4 of 4
scenarios, ``check_cells`` SLVT 1.36%, ``check_clock_gating`` 92.3% of flops behind a gate
(every unit passes). ``check_fanout`` fails as expected on this RTL: 64 register outputs over
24 loads (the limit group at 1,029) and lane stage spreads of 169 to 272 ps. Run 5 shows the
frozen RTL's figures.

Second sign-off run
===================

After the eco stage renamed the port buffers and their nets (96 names, no wire moved) and the
configuration gained ``related_clocks`` and the two ``[[allow]]`` entries, the full run
(``--record``, ``runs/signoff.csv`` of branch ``run4``) gave SIGNOFF FAIL with 22 checks passed
and 6 failed. Structure, crossings, parasitics, power (71.8 mW on the workload) and IR drop now
pass, and with every net extracted hold passes too (+0.8 ps). Left:

- slack: setup -62.99 ps at SS in ``func``, 115 of 31,300 endpoints, the worst from a triangle
  entry to a lane operand (``u_inversion/g_slot[0].entry[25]`` to
  ``g_lane[2].u_lane/imag_a_for_imag[9]``);
- clocks: port skew 71.6 ps against 47.05 ps at 17 of 631 port registers;
- electrical: slew up to 357 ps against 320 ps at 98 sequencer pins;
- drc: the four M4.W.3 markers on the trunk;
- routing: the two M4 spacing violations at RAM pins;
- rtl: the 1,282 registers that differ from the RTL.

Each stands in ``signoff/pending`` with its figure. The tree and the lane operand paths are the
first work on the frozen RTL.
