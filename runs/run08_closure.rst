==========================================
Run 8: the closure fixes, to GDS and sign-off
==========================================

Commit ``a49622c``, with the eco stage's script and settings of commit ``acf8111`` in place
before that stage ran (the landing commit has the same RTL, constraints and flow as
``acf8111``), from a clean build folder with ``make signoff``, four threads up to global route and twelve from
detailed routing on. It carries every fix that run 7 called for:

- RTL: ``bank_take`` and ``bank_release`` driven by ``prepare_start`` and ``scale_start``, a kept
  copy of the Gram group count, and the first 4:2 level cut between its full adders;
- floorplan: ten M4 pitches between the stacked west SRAMs;
- tree stage: each scan chain stitched again by leaf;
- eco stage: port budgets set again from the routed clocks, and threshold swaps made cell by
  cell for setup, hold and slew, without an incremental global route.

Detailed routing was first killed by the kernel's out-of-memory handler at 30 GB, while run 7's
sign-off ran beside it. It was started again alone and finished.

Stage by stage
==============

.. list-table::
   :header-rows: 1

   * - stage
     - run 7
     - run 8
   * - synthesis
     - 104,914 cells
     - 103,030 cells
   * - detailed placement, setup WNS (ideal clocks)
     - -13.60 ps
     - -4.61 ps
   * - hold buffers in the tree stage's database
     - 10,293
     - 7,658
   * - global route: resource used, overflow, wire
     - 23.06%, 0, 880,553 um
     - 25.20%, 0, 946,048 um
   * - global route: setup, hold after repair
     - +37.2 ps, +9.2 ps
     - +38.6 ps, +6.5 ps
   * - hold buffers added at global route
     - 1,177
     - 4
   * - detailed route: markers, time, peak memory
     - 2, 46 min, 37.7 GB
     - 0, 45 min, 38.5 GB
   * - eco stage, routed (constraints read again)
     - setup +4.5 ps, hold +4.3 ps (old budgets)
     - setup -0.4 ps, hold -7.0 ps
   * - eco stage, after the swaps
     - setup +12.3 ps
     - setup +5.9 ps (2 swaps), hold +3.1 ps (35 swaps)

With the constraints read again on the extracted wires, the eco stage saw a hold miss of
7.0 ps that the flow's earlier stages, timing against the reference register that the tree
stage had chosen, did not see. Its swaps closed it, and sign-off agrees::

    FLW-0940 Routed: setup WNS -0.4 ps TNS -0.4 ps, hold WNS -7.0 ps, slew misses 0
    FLW-0943 Setup: 2 threshold swaps, 0 endpoints still below 0 ps
    FLW-0943 Hold: 35 threshold swaps, 0 endpoints still below 0 ps
    FLW-0940 After the swaps: setup WNS 5.9 ps TNS 0.0 ps, hold WNS 3.1 ps

Sign-off
========

Every check passes except two. Setup is +5.91 ps at SS (``u_inversion/g_slot[1].entry[13]``
to ``g_lane[2].u_lane/a_real[13]``, the triangle to a lane operand), and hold +3.08 ps at FF in
both modes (``g_lane[1].u_lane/result[6]`` to the weighted RAM 1). Routing (0 markers, no
open), DRC, LVS, parasitics, electrical (slew, capacitance), clocks, IR, power (62.0 mW on the
workload), gatesim, equiv, crossings, structure, coverage and mutants pass.

- rtl fails: 1,714 of 14,336 registers and 27 SRAM inputs are not proved against the RTL.
  The merged pulse pairs of run 7 are gone, but the check now finds no partner for the
  sequencer's 5-bit state (17 recoded flops in the netlist), some bits of ``base``, ``term``,
  ``pending_row`` and ``base_copy``, and 23 ``gram_lane`` registers that synthesis formed at
  the Gram table, and every register fed from them stays unmatched. Run 7's netlist had the
  same 17 state flops and the check paired them there. The cause was not traced in this run,
  and the row stands in ``signoff/pending``. Equivalence (``equiv``) and the gate-level bench
  (``gatesim``) pass on the same netlist.
- record failed because the figures moved (excepted endpoints 6,826 against 6,606 recorded,
  timed endpoints 61,060 against 59,312, wire 762,600 um against 692,430 um). A second sign-off
  run with ``--record`` wrote run 8's figures to ``runs/signoff.csv``.

Project scripts
===============

The figures of the project scripts on run 8's final database are in the README's targets
table and in ``runs/README.rst``. ``scripts/check_fanout`` finds no datapath register over 24
loads and lane stage spreads within 94 ps.

Hand-off views
==============

``flow/views.sh`` wrote the views from run 8's final database, and ``scripts/check_views``
read them back (42 items pass: abstract, both timing models, netlist with its 32 chains
traced, SPEF, both mode constraints and the GDS) and held the models to the block at each
corner, one corner a session. Every setup and hold arc agrees with the block to rounding, and
the clock-to-output arcs are 5.0 to 11.1 ps later than the block's latest arrival. The
``s_axi_wready`` arc that was 3.6 ps early on run 6 is no longer the worst, and its pending row
is removed. The views were made with the scripts directly, not through ``make views``, whose
stage chain would have run the flow again after the eco stage's settings changed in
``flow/route.mk``.

The layout picture is ``run08_final.png``.
