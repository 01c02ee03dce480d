==============================
Run 14: wide upper clock wires
==============================

Run 14 rebuilt the clock tree four ways from run 13's placement (the placement of runs 11 to
13, byte for byte), took each to global route, and routed the best one in detail. Its aim was
a tree that meets 350 ps of insertion and 80 ps of skew at SS after routing, where run 13's
tree gave 358.6 and 93.5 ps.

Trials at global route
======================

Each trial changed the tree stage and the global route's clock layers only. Figures are from
``scripts/check_clock_tree`` on the global router's own parasitics (``5_1_grt_slow.spef``,
written by ``flow/grt_post.tcl``), at SS with the late derate, and the setup slack from the
same session.

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 13
     - insertion, skew
     - setup WNS
     - hold buffers (tree, global route)
   * - t1
     - tree nets above the registers on M6 and M7 (``set_routing_layers -clock M6-M7``), tree
       estimated on M6
     - 378.8, 104.1 ps
     - +30.4 ps
     - 8,703, 32
   * - t2
     - t1, and the tree nets at three times the width on M6 and M7, estimated at
       4.07 ohm/um and 0.24 fF/um
     - 314.8, 60.0 ps
     - +46.0 ps
     - 8,040, 628
   * - t3
     - t2, and clusters of 16 within 40 um (30 within 60 um before)
     - 302.1, 39.7 ps
     - +35.2 ps
     - 7,969, 324
   * - t4
     - t2, and a buffer at least every 80 um (40 before)
     - 312.3, 64.5 ps
     - +42.1 ps
     - 8,030, 558

Every trial ended global route with no overflow and about 960,000 um of wire (run 13:
954,327 um). With the layer range alone (t1) the tree got worse, since the tree builder
balanced it on M6's estimate and the routed nets kept the default width. The wide rule gave
the gain, and the smaller clusters took the latest register another 12.7 ps earlier and
halved the spread of the gate clones' own arrivals (240.9 to 259.4 ps, against 226.7 to
272.2 ps in t2). In t3 the ``axi_clk`` minus ``clk`` latency at the crossing registers was
-19.3 to 31.7 ps, mean 6.8 ps.

The deck forbids even multiples of the minimum width on M4 to M7, so the rule is three
widths, whose edges stay on the 32 nm grid of M6 and M7. The global router holds the layer
range only for clock nets that drive no register, which are the nets that the rule covers.

Trial t3 became the flow at ``1f497ed``, with a skew step in the eco stage that slows the
earliest branches by threshold swaps of their gate clone or leaf buffer (``FLW-0953``). On
run 13's routed database the step took the skew from 93.5 to 77.4 ps with 163 swaps, and
setup and hold were then mended to +5.4 and +6.4 ps.
