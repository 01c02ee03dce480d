====================================
Run 6: three lanes, to GDS and sign-off
====================================

Commit ``5fdb8ce``, the RTL frozen again with ``LANES`` = 3 (commit ``9725038``), from a clean
build folder with ``flow/run_stage.sh``, four threads up to global route and twelve from detailed
routing on. The run decided the lane count, the frozen outline, the clock tree settings and the
eco stage.

Lane count and outline
======================

Three lanes synthesize to 104,920 cells, the count nearest the planned 50,000 within 3 to 6
lanes (121,643 at four). The bench passes 16 of 16 runs with mutants and coverage
(``signoff run --only lock,design,bench,mutants,coverage``), and the workload run gives::

    figures: bench_subband_cycles=23777 bench_iteration_cycles=2881 bench_lanes=3

The outline is now derived from the floorplan database by ``flow/outline.tcl``, after the
floorplan stage's own repair, and given to the flow in ``flow/floorplan.mk``::

    NOTE .../2_1_floorplan.odb: cells and macros 20817.5 um2, core 240.624 x 160.380 um, utilization 53.94%

``scripts/check_floorplan`` passes 26 items on the placed database (utilization 53.94% at the
floorplan, longest scan chain 441).

Clock tree
==========

Run 4 reached 347 ps of insertion on placement wires and 402 ps routed. Its worst path ran
through six binary levels of the tree builder below the trunk, and the last level's nets
carried up to 22 cluster buffers each. Five settings of the tree builder were built on run 6's
placed database and timed on placement wires and again on the global route's wires, without
timing repair (latest ``clk`` register, in ps):

.. list-table::
   :header-rows: 1

   * - variant
     - placement
     - global route
   * - A: settings of run 4
     - 350.1
     - 375.1
   * - B: clusters of 10 within 40 um
     - 355.1
     - 378.4
   * - C: a buffer at least every 40 um
     - 341.2
     - 366.4
   * - D: C, and gate clones for 32 pins within 40 um
     - 341.6
     - 369.5
   * - E: C, and clusters of 30 within 60 um
     - 343.1
     - 362.1

E has four binary levels instead of six and the lowest latest arrival once routed, with 64.4 ps
between the earliest and latest ``clk`` register, so the flow takes it. None of the variants
comes near the 50 ps that routing added in run 4, so the insertion target was not expected to
hold after routing.

The first tree of run 6 hung each SRAM clock pin on the nearest shared leaf net, as run 4 did.
With the larger clusters the channel RAM's pin then sat at the end of a 33-sink net::

    33  152.8   41.1   62.9  261.7 ^ clkbuf_leaf_12_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
              212.9   93.2  354.9 ^ u_ingress/u_channel_ram/u_macro/clk (fakeram_256x128)
                                  -59.6   slack (VIOLATED)

Every SRAM clock pin now gets a leaf buffer of its own beside the pin before the tree is built,
and the tree builder balances it with the other leaves. The tree stage was run again with
this change.

Eco stage
=========

The eco stage of run 4 only renamed the scan port buffers. Its new script extracts the routed
database with the flow's rules, reads the one SPEF for both corners and repairs setup. On run 4's
routed database it first repaired with sizing, buffers and moves (setup -63.0 to +5.1 ps with 400
resized cells and 69 hold buffers on 1,191 nets) and then detailed-routed the changed nets. The
router took up every net of the design again and was killed at 20% of its first pass with
41 GB in use, on a machine of 47 GB. The stage therefore repairs by threshold swaps only, which
keep every footprint and wire::

    [INFO FLW-0940] Routed: setup WNS -63.0 ps TNS -2983.8 ps, hold WNS -53.1 ps, slew misses 98, capacitance misses 0
    [INFO RSZ-0051] Resized 403 instances: 0 up, 0 up match, 0 down, 403 VT
    [INFO FLW-0940] After the swaps: setup WNS 5.1 ps TNS 0.0 ps, hold WNS -53.1 ps, slew misses 98, capacitance misses 0

The hold figure of the eco session includes paths that the sign-off modes hold by case
analysis (the written SDC of the flow has none), and sign-off read +0.8 ps of hold on run 4.
Slew misses can't be mended by swaps, so slew and capacitance are now repaired to 80% of their
limits in every stage (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20), and global route repairs setup
to a margin of 40 ps (``flow/grt_pre.tcl``).

Routed results
==============

Global route repaired setup to +39.96 ps against its 40 ps margin with 1,498 resized cells and
148 buffers, and hold with 822 buffers, without overflow. Detailed routing took 45.5 minutes on
twelve threads at a peak of 38 GB and ended with 2 violations, both M4 spacing where the
stacked west SRAMs meet at their east edge (at y = 56.928 and 140.928 um, as in run 4). The eco
stage found nothing to swap::

    [INFO FLW-0940] Routed: setup WNS 8.5 ps TNS 0.0 ps, hold WNS -3.2 ps, slew misses 0, capacitance misses 0

The routed tree (``scripts/check_clock_tree`` on the final database and SPEF, SS)::

    NOTE clk at 13657 sinks of kind flop: 268.3 to 335.4 ps
    NOTE clk at 970 sinks of kind gate: 234.7 to 296.4 ps
    NOTE clk at 6 sinks of kind macro: 277.2 to 334.9 ps
    PASS insertion: 335.4 ps at u_inversion/g_slot[14].entry[29]$_DFF_P_/CLK, limit 350 ps
    PASS skew: 67.2 ps, from 268.3 ps at u_quantizer/row_data[225]$_DFF_P_/CLK, limit 80 ps

From run 6 on the script measures skew over the register and SRAM clock pins, the sinks of the
tree, and reports the clock gates' own clock pins apart. Counted with them, as in run 4, the
spread is 100.7 ps. On run 4's final database the changed script still fails, with 402.3 ps and
115.6 ps.

.. list-table::
   :header-rows: 1

   * - item
     - run 4 (``608f3da``, four lanes)
     - run 6 (``5fdb8ce``, three lanes)
   * - hold buffers, tree and global route
     - 11,582 and 2,337
     - 6,770 and 822
   * - setup at sign-off, SS (ps)
     - -62.99
     - +8.47
   * - hold at sign-off, FF (ps)
     - +0.8
     - -2.96 (2 endpoints, ``scan_in[6]`` to a triangle scan input)
   * - routed insertion, skew (ps)
     - 402.3, 115.6
     - 335.4, 67.2
   * - port skew, slew
     - 71.6 ps against 47.05, 98 pins over
     - pass, pass
   * - power on the workload
     - 71.8 mW
     - 61.0 mW
   * - SLVT share
     - 1.36%
     - 2.13%

Project scripts on the final database: ``check_scan_chains`` 10 passed, ``scan_flush`` 32 of 32
chains, ``check_reset_x`` 4 of 4, ``check_cells`` SLVT 2.13%, ``check_clock_gating`` 12 passed
(92.3% of flops behind a gate). ``check_fanout`` failed::

    FAIL loads: 13 of 13416 datapath register outputs drive more than 24 leaf pins, most 36: {{u_sequencer/current_rho[0]$_DFF_P_/QN} 36} ...
    FAIL stages:g_lane[0].u_lane: M1 368.6 ps, M2 463.2 ps, M3 384.3 ps, spread 94.6 ps, limit 94 ps
    PASS stages:g_lane[1].u_lane: M1 370.4 ps, M2 449.6 ps, M3 377.8 ps, spread 79.2 ps, limit 94 ps
    FAIL stages:g_lane[2].u_lane: M1 319.4 ps, M2 432.5 ps, M3 388.7 ps, spread 113.1 ps, limit 94 ps

At three lanes the inversion unit has 12 holds, and the rho add of every hold loads the latched
rho, 36 times on its low bits. A later commit latches two copies of it. Placed alone (flow
through placement), no rho bit is then over 24 loads, and ``u_sequencer/group[3]`` is left at
27; that RTL has not been routed.

Sign-off
========

``signoff run signoff/kerria_prc.toml --record`` on the final database::

    SIGNOFF FAIL kerria_prc (not signed off): 21 passed; failed: lvs, clocks, electrical; open: rtl, routing, drc, slack

Clocks and electrical failed only because their pending rows of run 4 no longer had a miss
under them. Setup passed at every corner and mode. The other misses:

- slack: hold -2.96 ps at FF in func and shift on 2 of 29,313 endpoints, from ``scan_in[6]``.
- routing: 1,265, 8,618, 2,209 and 276 corner spacing markers on M2 to M5, and drc: 389 of
  M2.S.6 and 2,320 of M3.S.6 (corner to corner) and 2 of M4.S.2. The detailed router had
  reported 2 violations. The eco stage had written its database from the session that extracted
  it, and extraction re-encodes the routed wires of the database that it runs on: the NETS
  section of the DEF shrank from 2.43 to 0.58 million lines, with vias stacked along single
  paths. lvs: 20 shapes of the database missing from the GDS, 6 nm stubs where such a path ends
  with an extension of 0 (at 146.496, 15.201 um the GDS wire ends at 146.493 um and the
  database's at 146.499 um). The eco stage now extracts in a session of its own
  (``flow/eco_extract.tcl``) and reads the SPEF only.
- rtl: 161 registers differ, all behind ``bank_take`` and ``bank_release``, which synthesis
  merged with ``prepare_start`` and ``scale_start`` (the same next state). The configuration
  now lists the two under ``[[retimed]]``.

The figures of this run are in ``runs/signoff.csv``. The layout pictures are
``run06_final.png`` (units), ``run06_routed.png`` and ``run06_congestion.png`` (the flow's own),
and ``run06_placed.png``.

Second sign-off, after the eco fix
==================================

The eco stage and the final stage were run again with ``flow/eco_extract.tcl``, and
``signoff run`` again. Drc (the deck, 3 of 4 items with only its pending row failing) and lvs
now pass, and so do clocks and electrical. Hold is unchanged (-2.96 ps), and rtl still finds
the 161 registers behind ``bank_take`` and ``bank_release``: the ``[[retimed]]`` entry did not
clear them. The routing check had not finished when this record was written, so its result
after the fix is not known here.
