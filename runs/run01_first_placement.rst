===================================
Run 1: first placement at full size
===================================

Commit ``db33751``, ``make place``, four threads. The full design (four lanes, six macros) went
through synthesis, floorplan, scan replacement, power grid, global placement with scan
stitching, repair and detailed placement in about 20 minutes.

Figures
=======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 124,212 (16,920 um2 of cells, 6,644 um2 of macros)
   * - outline
     - core 256.014 x 170.640 um, 53.94% utilization counting macros
   * - scan flops
     - 15,980, 4 synchronizer stages left out
   * - setup at SS, func, ideal clocks
     - WNS -84.44 ps, TNS -1,750 ps after detailed placement (-66.58 ps after global placement)
   * - placement density overflow
     - 0.193 at the last global placement iteration
   * - design area after repair
     - 23,825 um2, 55%

The gate at the end of placement passed (every constraint matches, no illegal macro, both supply
nets connected).

What the reports showed
=======================

Every failing endpoint of the slow corner was a lane operand register in the weights pass, and
every failing path started at the sequencer's binary row and column registers of the inverse
read port::

    u_sequencer/inverse_row[1]$_SDFF_PP0_/QN      60.13
    u_inversion/_26770_/Y (INVx1)                218.34
    ... row and column decode, 36-way AND-OR ...
    u_inversion/_41612_/Y (XOR2x2)               855.80   conjugate
    u_sequencer/_10257_/Y (AO221x1)              973.16   pass mux
    g_lane[1].u_lane/b_operand[31]/D             973.23   slack -84.44

The decode of row and column to a triangle slot and the conjugate of rows below the diagonal
both sat in cycle 1, behind the registers, on top of the 36-way mux. The next worst group was
the quantizer's slot select into its row registers at -0.85 ps.

The synthesized netlist also showed that synthesis had merged the register copies made for the
24-load rule: ``inversion_b_high_q[0]`` was the only surviving copy of the sequencer's per-lane
operand selects, so repair buffered the merged register instead.

The scan stitch found 15,976 clk flops for 31 chains (the 32nd holds the 103 axi_clk flops),
so each chain held 513 flops against the limit of 500. ``scripts/check_floorplan`` failed on
this item only.

The layout picture (``run01_placed.png``) shows the lanes spread over the east and centre,
the inversion unit in the south-west and the quantizer next to the east macros.

Fixes for run 2
===============

- The sequencer registers a one-hot slot select (a copy per part) and drives the lane's
  ``conj_b`` for rows below the diagonal, so the read path is one AND-OR tree (``cd29403``).
- A synthesis hook marks every flop that drives a kept signal, so the copies survive
  (``3f945d5``).
- The quantizer holds one row in a short rounding form, 726 flops instead of 2,061
  (``acb4686``), to bring the clk flops under 31 x 500.
