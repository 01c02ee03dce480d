=========================
Run 10: clock tree trials
=========================

Run 10 placed the RTL of ``bf7afed`` with the registered Gram table entry of ``09cc31d`` (the
state machine and exponent changes of that commit came later) and built the clock tree four
ways from the one placement, to global route. It was to show whether the tree misses of run 8
(360.9 ps of insertion and 98.2 ps of skew, routed) could be closed in the tree stage. None of
the trials was routed in detail.

Tree as built
=============

The latest register of the first tree is reached through the port, three trunk buffers, four
levels of the tree and a gate clone (placement wires, SS, late derate)::

     6.1    6.1 ^ clk (in)
    22.0   28.1 ^ clk_trunk_buffer0/Y (BUFx16f_ASAP7_75t_SL)
    40.8   68.9 ^ clk_trunk_buffer1/Y (BUFx16f_ASAP7_75t_SL)
    49.3  118.2 ^ clk_trunk_buffer2/Y (BUFx16f_ASAP7_75t_SL)
    22.2  140.4 ^ clkbuf_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
    27.6  168.0 ^ clkbuf_1_0_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
    43.1  211.1 ^ clkbuf_2_0_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
    77.9  289.0 ^ clkbuf_leaf_1_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
    40.6  329.6 ^ u_inversion/u_unit_gate/u_cell_clone475/GCLK (ICGx4_ASAP7_75t_SL)

The leaf level drives 30 gates over 60 um (78 fF), and its delay is mostly wire. The tree's
path depth is 3 to 4 buffers. The gate clones add 23 to 49 ps (mean 37.2 ps) and the leaf
buffers of the free registers 17 to 36 ps (mean 30.6 ps), so the free registers are not the
cause of the skew.

Trials
======

Each trial changed ``CTS_ARGS`` or the tree scripts alone. Figures are from
``scripts/check_clock_tree`` on placement wires after the tree stage, and the latest latency
from the flow's own ``report_clock_skew`` on global-route parasitics (late derate included).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion, skew (placement wires)
     - at global route
   * - c0
     - none (clusters of 30 within 60 um, BUFx16f leaves)
     - 343.2, 51.3 ps
     - 367.9 ps latest; WNS +26.6 ps, 24.96% used, 0 overflow
   * - c1
     - clusters of 20 within 40 um (64 leaves, depth 4 to 5)
     - 341.9, 46.9 ps
     - setup repair stopped at -1.8 ps (RSZ-0062); not judged further
   * - c2
     - BUFx12 leaf buffers
     - 348.1, 48.4 ps
     - 373.3 ps latest; WNS +26.3 ps
   * - c3
     - ``-balance_levels``
     - 343.2, 51.3 ps (the same tree as c0)
     - stopped
   * - c0 with trunk and leaf changes
     - no trunk buffer at the centroid, and delay buffers at the clock input of every gate
       or leaf buffer whose registers were more than 20 ps ahead of the latest (three rounds)
     - 345.0, 74.2 ps
     - not run

Without the trunk buffer at the centroid, repair put a BUFx12f on the first trunk net and
the tree builder placed its root buffer beside the last trunk buffer, so the latest register
came only 2.8 ps earlier. The delay buffers (1,684 of them) moved the latest register later in
each round, and after the stage's repair the earliest register came 21 ps earlier (270.8 ps
at ``u_egress/drain_subband[0]``, cause not traced), so the skew grew. Both changes were
dropped.

Result
======

No trial gave a tree that is clearly better than the one of run 8. The tree stage keeps its
settings, and the tree misses stay listed with these trials among the attempts.
