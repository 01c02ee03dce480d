=============================
Run 15: release run of 1.1
=============================

Run 15 is ``make signoff`` at ``66abc8c`` from a clean clone and an empty build folder, with the
locked limits copied in, followed in the same build folder by
``signoff run signoff/kerria_prc.toml --release`` (with its own ``--out``),
``make views views-read views-timing`` and ``scripts/check_views shift``. ``make signoff``
started at 17:36 and ended at 20:32 (2 h 56 min) on four threads, twelve for detailed routing,
the eco stage and the final stage. This is release 1.1.

Result
======

``make signoff`` ended without an error from make. ``signoff`` gave::

    SIGNOFF PASS kerria_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its ``record`` check passing (22 of 22), and every project script passed:
``check_floorplan`` 26 items, ``check_clock_tree`` 5, ``check_cells`` 1, ``check_clock_gating``
12, ``check_fanout`` 5, ``check_scan_chains`` 10 with ``scan_flush`` on all 32 chains, and
``check_reset_x`` 4 of 4 runs, with no item pending. ``signoff/pending`` is empty and there is
no ``tb/pending``. ``scripts/check_clock_tree`` on the final database and its SPEF::

    PASS insertion: 311.8 ps at u_sequencer/column_q[27]$_DFF_P_/CLK, limit 350 ps
    PASS skew: 51.7 ps, from 260.1 ps at u_sequencer/slot_lane_low_q[9]$_SDFFE_PP0P_/CLK, limit 80 ps
    FIGURE boundary: axi_clk minus clk latency -48.0 to 8.3 ps, mean -21.1 ps, at 1193 clk and 42 axi_clk boundary registers
    FIGURE trunk: wire by layer: M2 0.1 um, M3 0.9 um, M4 0.8 um, M5 0.6 um, M6 124.1 um, M7 87.0 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (``1f497ed``, from run 13's placement)
     - run 15 (``66abc8c``, release 1.1)
   * - synthesis, floorplan, placement, tree stage
     - (run 13's placement)
     - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` byte for byte
       those of run 14
   * - hold buffers at the tree, at global route
     - 7,969, 324
     - 7,969, 324
   * - global route: wire, overflow, disabled wide rule (GRT-0273)
     - 962,102 um, 0, ``clknet_leaf_46``, ``_50``, ``_65``
     - the same
   * - detailed route: violations by iteration, time on twelve threads
     - 41,951, 10,016, 9,110, 907, 131, 42, 23, 17, 17, 0; 87 minutes
     - 41,541, 9,681, 9,271, 781, 199, 82, 35, 19, 18, 18, 15, 15, 0; 77 minutes
   * - routed wire, vias (sign-off)
     - 776,209 um, 1,225,691
     - 775,972 um, 1,224,716
   * - eco stage in, out (setup, hold)
     - -3.7 / -9.0 to +6.3 / +0.4 ps (0 skew, 2 setup, 25 hold and 6 lane stage swaps)
     - -9.9 / -7.8 to +10.8 / +1.8 ps (0 skew, 2 setup, 20 hold and 6 lane stage swaps)
   * - sign-off setup (SS), hold (FF)
     - +6.34, +0.99 ps
     - +10.79, +1.53 ps
   * - clock insertion, skew (SS, routed, ``check_clock_tree``)
     - 314.2, 53.7 ps
     - 311.8, 51.7 ps
   * - gate clone, SRAM clock pins (SS)
     - 239.8 to 274.3, 280.8 to 301.9 ps
     - 238.8 to 271.9, 280.5 to 298.9 ps
   * - ``axi_clk`` minus ``clk`` at the boundary
     - -49.9 to 7.2 ps, mean -21.5 ps
     - -48.0 to 8.3 ps, mean -21.1 ps
   * - ``signoff`` clock figures at SS: mean ``clk`` arrival, skew, port skew; clock slew at TT
     - 266.7, 48.5, 23.5 ps; 42.6 ps
     - 266.0, 46.8, 21.9 ps; 42.8 ps
   * - lane stage spreads
     - 78.7, 57.4, 78.0 ps
     - 77.9, 56.3, 79.4 ps
   * - power on the workload (clock part), cell area
     - 62.05 mW (7.11 mW), 15,371 um2
     - 62.04 mW (7.10 mW), 15,371 um2
   * - IR drop, SLVT share, clock gating
     - 1.76%, 3.08%, 92.4%
     - 1.76% (12.3 mV), 3.08%, 92.4%

The placement is that of runs 11 to 14, so ``runs/run15_final.png``, drawn from the final
database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``, is byte for byte
``run14_final.png``. The three tree nets on which the global router disabled the wide rule are
the same as in run 14; their routed widths were not read.

Worst paths
===========

From ``signoff``'s slack check, the same paths read again in OpenROAD with one corner loaded
(the final database, its SPEF and the functional constraints)::

    setup SS  +10.79 ps  u_inversion/g_slot[11].entry[11] -> g_lane[1].u_lane/a_real[11]
    hold  FF  +1.53 ps   scan_in[15] -> g_lane[2].u_lane/u_multiplier/m1_top_negative[0] (SI)
    hold  SS  +18.28 ps  scan_in[24] -> g_lane[0].u_lane/negate_ai_bi[1] (SI)
    hold  TT  +14.64 ps  scan_in[19] -> g_lane[2].u_lane/a_real[11] (SI)

The worst hold path's budget counts from the register at the mean clock arrival
(``g_lane[0].u_lane/g_accumulate[1].total_twin[33]``, 168.6 ps early at FF), and its capture
register sits on ``clkbuf_leaf_71_clk_trunk`` and a lane 2 multiplier gate at 207.5 ps late,
so the port's path, two hold buffers and the port buffer (55.8 ps), leaves 1.5 ps after the
10 ps hold uncertainty and 5.4 ps of hold time. The worst setup path is a lane operand read
from the inversion unit through the sequencer's select (828.3 ps of data).

The latest register's clock path at SS, late with the derate, as it launches
(``u_sequencer/column_q[27]`` to ``g_lane[1].u_lane/a_imag[11]``), in ps::

     delay   time
      5.8     5.8  ^ clk (in)
     20.7    26.5  ^ clk_trunk_buffer0/Y (BUFx16f_ASAP7_75t_SL)
     30.8    57.3  ^ clk_trunk_buffer1/Y
     37.4    94.7  ^ clk_trunk_buffer2/Y
     21.9   116.6  ^ clkbuf_0_clk_trunk/Y
     25.6   142.1  ^ clkbuf_1_0_0_clk_trunk/Y
     28.7   170.8  ^ clkbuf_2_0_0_clk_trunk/Y
     32.6   203.4  ^ clkbuf_3_0__f_clk_trunk/Y
     55.8   259.3  ^ clkbuf_leaf_0_clk_trunk/Y
     48.5   307.7  ^ u_sequencer/u_column_gate/u_cell/GCLK (ICGx4_ASAP7_75t_SL)
      4.1   311.8  ^ u_sequencer/column_q[27]$_DFF_P_/CLK

Repeatability
=============

Synthesis, floorplan, placement and the tree stage repeated run 14 byte for byte. Global
route gave the same figures in every line of its log (wire, hold buffers, the GRT-0273 nets,
repair), but 799 lines of its 33.9 MB guide file differ from run 14's and so does its
database; run 14's global route ran from the trial's files, which differ from ``66abc8c`` in
comments and in where the clock wire estimate is read from, so this is not a clean repeat of
global route. Detailed routing therefore started from guides that differ slightly from run
14's, and its iterations differ (above).

After the release run, ``do-5_2_route`` ran again on a copy of run 15's ``5_1_grt.odb`` and
``5_1_grt.sdc``, at the same checkout on twelve threads, with nothing else on the machine
(21:15 to 23:09, slower than run 15's 77 minutes). Its ``5_2_route.odb`` has the same md5 as
run 15's, and its log equals run 15's in every line but times and memory (violations by
iteration, wire, vias). On this global route detailed routing repeated exactly. A first
attempt beside run 15's sign-off was ended by the kernel's out-of-memory killer and is not
counted.

Views and release bars
======================

``signoff run signoff/kerria_prc.toml --release --out build/signoff-release`` on the same build
folder ended with exit status 0 and::

    SIGNOFF PASS kerria_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views views-read views-timing`` then ran in the same build folder and ended with status
0, and ``scripts/check_views shift`` after it with status 0. Every view was read back
(abstract, the four timing models, netlist, SPEF, both mode SDCs, the scan chains and the GDS:
29, 6, 10 and 5 items passed), every port arc of both models was held to the block at SS and
FF (936 setup and hold arcs and 680 clock-to-output arcs each way, 4 of 4 items passed at each
corner), and the shift table was written (6 rows a corner, no port untimed). The models'
setup, hold and early clock-to-output arcs equal the block's; the late clock-to-output arcs
are at least 8.0 ps (SS) and 4.2 ps (FF) later than the block's latest path, up to 12.1 ps on
``out_data[154]`` at SS.

.. list-table::
   :header-rows: 1

   * - figure (views-timing)
     - SS
     - FF
   * - ``clk`` sinks, late arrival with OCV
     - 249.8 to 301.5 ps, mean 277.5 ps
     - 172.9 to 212.6 ps, mean 192.8 ps
   * - ``axi_clk`` sinks, late arrival with OCV
     - 245.0 to 266.5 ps, mean 255.5 ps
     - 149.8 to 163.3 ps, mean 156.0 ps
   * - model clock tree paths, ``clk``, ``axi_clk``
     - 225.7 to 287.1, 225.2 to 253.8 ps
     - 157.2 to 202.5, 138.6 to 155.6 ps
   * - ``clk`` to ``axi_clk`` crossing, setup and hold slack
     - 404.7, 73.9 ps
     - 606.6, 54.4 ps
   * - ``axi_clk`` to ``clk`` crossing, setup and hold slack
     - 13.9, 77.3 ps
     - 370.9, 5.2 ps
   * - egress clock to output, late model, block, earliest
     - 501.3, 489.3, 469.8 ps
     - 297.1, 291.7, 280.2 ps
   * - AXI clock to output, late model, block, earliest
     - 414.3, 404.5, 387.9 ps
     - 230.5, 225.2, 218.0 ps

The views-timing session's own worst hold slack at FF was 0.1 ps, against +1.53 ps at
sign-off, from the views' constraints, which drive the ports without a driving cell; that
figure is not a check. ``doc/integration.rst`` carries these figures.

``signoff run signoff/kerria_prc.toml --record --out build/signoff-record`` then renewed
``runs/signoff.csv`` (exit status 0, ``SIGNOFF PASS kerria_prc: 28 passed``, with ``record``
not applicable on a recording run). Of its 20 figures five moved from the file's earlier
values, which were run 11's: setup slack 5.28 to 10.79 ps, hold slack 3.95 to 1.53 ps, cell
area 15,449.7 to 15,371.4 um2, power 62.27 to 62.04 mW and wire 769,371 to 775,972 um. In
``make signoff`` the ``record`` check had passed against run 11's figures, each within its
tolerance.

Not checked: the routed widths of the three tree nets with the wide rule disabled, the clock
tree at FF in ``scripts/check_clock_tree`` (it reads SS only), the skew step with swaps on a
signed-off database, and a second placement seed.
