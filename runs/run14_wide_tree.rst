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

Routed result
=============

Trial t3's global route was routed in detail, then the eco and final stages, ``signoff run``
and every project script ran with the checkout at ``1f497ed``. The tree stage and global route
had run from the trial's files, which differ from ``1f497ed`` only in comments and in the
clock wire estimate being sourced from ``flow/clock_wires.tcl``. The run did not start from an
empty build folder, so it is not a release run.

``signoff`` ended::

    SIGNOFF PASS kerria_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``scripts/check_clock_tree`` on the final database and its SPEF::

    PASS insertion: 314.2 ps at u_sequencer/column_q[27]$_DFF_P_/CLK, limit 350 ps
    PASS skew: 53.7 ps, from 260.5 ps at u_power/g_divider[1].u_divider/busy$_SDFF_PP0_/CLK, limit 80 ps
    FIGURE boundary: axi_clk minus clk latency -49.9 to 7.2 ps, mean -21.5 ps, at 1193 clk and 42 axi_clk boundary registers
    FIGURE trunk: wire by layer: M2 0.1 um, M3 1.0 um, M4 1.1 um, M5 0.5 um, M6 124.1 um, M7 87.0 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - detailed route: wire, violations, time on twelve threads
     - 770,499 um, 0, 100 minutes
     - 776,209 um (sign-off), 0, 87 minutes
   * - eco stage in, out (setup, hold)
     - -8.6 / +6.5 to +5.4 / +6.5 ps
     - -3.7 / -9.0 to +6.3 / +0.4 ps (0 skew, 2 setup, 25 hold and 6 lane stage swaps)
   * - sign-off setup (SS), hold (FF)
     - +5.37, +7.32 ps
     - +6.34, +0.99 ps
   * - clock insertion, skew (SS, routed)
     - 358.6, 93.5 ps
     - 314.2, 53.7 ps
   * - gate clone clock pins (SS)
     - not recorded
     - 239.8 to 274.3 ps
   * - SRAM clock pins (SS)
     - not recorded
     - 280.8 to 301.9 ps
   * - ``axi_clk`` minus ``clk`` at the boundary
     - -33.9 to 32.7 ps, mean -8.9 ps
     - -49.9 to 7.2 ps, mean -21.5 ps
   * - hold buffers at the tree, at global route
     - 8,965, 1,275
     - 7,969, 324 (5,636 of the 8,293 drive a scan input directly)
   * - lane stage spreads
     - 38.7, 56.8, 70.6 ps
     - 78.7, 57.4, 78.0 ps
   * - power on the workload (clock part), cell area
     - 62.16 mW (7.23 mW), 15,486 um2
     - 62.05 mW (7.11 mW), 15,371 um2
   * - clock slew at TT (sign-off), SLVT share
     - 47.0 ps, 2.69%
     - 42.6 ps, 3.08%
   * - IR drop
     - pass
     - 1.76%

The latest register's branch, read at SS from the worst setup path through it (ps). The late
column is the launch clock of a register on the same leaf buffer, the early column the capture
clock of ``column_q[27]`` itself, each with its derate::

     late   early
      5.8     4.1  ^ clk (in)
     26.5    22.3  ^ clk_trunk_buffer0/Y (BUFx16f_ASAP7_75t_SL)
     57.3    49.3  ^ clk_trunk_buffer1/Y
     94.7    82.1  ^ clk_trunk_buffer2/Y
    116.7   101.4  ^ clkbuf_0_clk_trunk/Y
    142.4   123.9  ^ clkbuf_1_0_0_clk_trunk/Y
    171.4   149.0  ^ clkbuf_2_0_0_clk_trunk/Y
    202.3   175.4  ^ clkbuf_3_0__f_clk_trunk/Y
    261.7   223.9  ^ clkbuf_leaf_0_clk_trunk/Y
      -     263.1  ^ u_sequencer/u_column_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
    314.2   266.2  ^ u_sequencer/column_q[27]$_DFF_P_/CLK (late from scripts/check_clock_tree)

The trunk takes 94.7 ps to its end, late, against about 118 ps in runs 10 and 11, and the
tree has one more binary level than before, since the clusters are smaller. The leaf level
(``clkbuf_leaf_0``, 59.4 ps late) is the slowest stage.

Worst paths at sign-off::

    setup SS  +6.3 ps  u_inversion/g_slot[35].entry[12] -> g_lane[1].u_lane/a_real[12]
    hold  FF  +1.0 ps  scan_in[3] -> u_sequencer/term_ring[15]
    hold  FF  +2.0 ps  scan_in[15] -> g_lane[2].u_lane/u_multiplier/m1_top_negative[0]

The thin hold slack at sign-off sits on the ``scan_in`` ports' paths to their chains' first
registers, whose budgets count from the mean clock arrival.

Hold before the eco stage
-------------------------

The three hold misses before the eco stage (-9.0, -4.7 and -2.2 ps at FF) were traced after
the run, with OpenROAD and the FF libraries alone loaded, the functional constraints and
``report_checks -path_delay min -format full_clock_expanded``, on the global route's database
with ``5_1_grt_fast.spef`` and on the routed database before the eco stage
(``5_3_fillcell.odb``) with ``5_4_eco.spef``. All three are on the ``axi_clk`` to ``clk``
crossing, from ``u_axi_slave`` to ``u_regfile`` (``combined_reset``, ``acknowledge_toggle``,
``rho[25]``), not on the scan inputs. On the worst one the data path changed by under 1 ps,
and the two trees moved apart (ps, FF, early launch and late capture as timed):

.. list-table::
   :header-rows: 1

   * - point
     - global route
     - routed, before eco
   * - ``axi_clk_delay0/Y`` (last delay buffer; its net 16.3 fF of wire, then 10.1 fF)
     - 24.9 (at 96.0)
     - 16.3 (at 84.3)
   * - launch register clock pin (``u_axi_slave/combined_reset``)
     - 145.9
     - 135.6
   * - ``clk_trunk_buffer2/Y`` (stage with the trunk's long wire before it)
     - 21.6 (at 58.3)
     - 29.3 (at 67.4)
   * - ``clk_leaf9/Y`` (leaf buffer and the wire from ``clkbuf_leaf_71``)
     - 18.3 (at 184.6)
     - 22.4 (at 198.8)
   * - capture register clock pin (``u_regfile/combined_reset``)
     - 184.7
     - 198.9
   * - hold slack
     - +15.7
     - -9.0

The ``axi_clk`` branch got 10.3 ps earlier, mostly at the last delay buffer, whose net the
global router's parasitics had at 16.3 fF of wire and extraction at 10.1 fF; the ``clk``
branch got 14.2 ps later, at the trunk's long wire (its driver saw less capacitance, 17.9
against 21.6 fF, and a longer delay, so the routed wire has more resistance than the estimate)
and at the leaf. The 24.5 ps swing took the crossing from +15.7 to -9.0 ps. The eco stage
mended it by threshold swaps (+4.0 ps on the final database, same session). The balance of
``axi_clk`` against ``clk`` is set at the tree stage and not corrected after routing
(``doc/design_review.rst``, row 18), and this is the path where that shows.

The skew step found no branch more than 75 ps before the latest register and made no swap.
The global router had disabled the wide rule on three tree nets (GRT-0273 on
``clknet_leaf_46``, ``_50`` and ``_65`` of ``clk_trunk``). The three keep the rule in the final
database, and their routed widths were not read. ``runs/run14_final.png`` shows the final
database, whose placement is that of runs 11 to 13.

Views and release bars
======================

With the checkout at ``2bccd23`` (the flow of ``1f497ed`` and the early timing models),
``flow/views.sh`` and ``scripts/check_views read``, ``timing`` and ``shift`` ran on run 14's
final database, each with exit status 0. Every view was read back, both late and both early
models held to the block at SS and FF (936 setup and hold arcs, 680 clock-to-output arcs each
way, worst difference 0.0 ps), and the shift table was written. The views-timing session's own
worst hold slack at FF was -0.5 ps, against +0.99 ps at sign-off, from the views' constraints,
which drive the ports without a driving cell. That figure is not a check.

``signoff run signoff/kerria_prc.toml --release`` on the same build folder also ended with
SIGNOFF PASS (29 passed). Neither run is release 1.1, since the build folder was not empty at
one commit, and ``--record`` was not run.

Not checked: whether detailed routing repeats on twelve threads (run 14 routed once), the
routed width of the tree nets, the clock tree at FF in ``scripts/check_clock_tree`` (it reads
SS only), and the skew step with swaps on a signed-off database.
