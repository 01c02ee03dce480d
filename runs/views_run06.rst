=======================
Hand-off views of run 6
=======================

We wrote the hand-off views from the final database of run 6 (commit ``5fdb8ce``) with
``flow/views.sh``, read each of them back with ``scripts/check_views read`` (``make
views-read``), and held the timing models to the block's own timing with ``scripts/check_views
timing`` (``make views-timing``). The database and its SPEF were read only. The whole
``views.sh`` took 7.4 minutes on four threads, with a peak of 3.2 GB in the session that writes
the netlist, abstract and ``func`` constraints. The reading took 3.5 minutes at a peak of
2.0 GB, and the timing comparison 3.0 minutes for both corners at a peak of 2.2 GB.

Abstract
========

``write_abstract_lef -bloat_occupied_layers`` gave the outline and pins as they should be, but
its obstructions took the bounding box of the drawn shapes on every occupied layer::

    LAYER M1 ;
     RECT  0 0 244.944 162.659 ;
    ...
    LAYER M9 ;
     RECT  0 0 244.944 162.659 ;

This left a 2.04 um band along the north edge open on M1 to M7, closed M8 and M9 over the
whole block, and obstructed the six threshold implant layers. ``flow/views.tcl`` now keeps the
pins of ``write_abstract_lef`` and writes the obstructions from the database: the die area on
M1 to M7, and the special wires of VDD and VSS on M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - before
     - after
   * - M1 to M7
     - 244.944 x 162.659 um
     - 244.944 x 164.700 um, the outline
   * - M8
     - 244.944 x 162.659 um
     - 16 straps, 14.5% of the outline
   * - M9
     - 244.944 x 162.659 um
     - 23 straps (the supply pins), 14.6% of the outline
   * - implant layers
     - six, over the block
     - none

The M9 obstructions lie on the VDD and VSS pins themselves, as the block uses M9 for nothing
else.

Timing models
=============

``write_timing_model`` wrote VDD and VSS as signal inputs with no arcs, and gave the cell the
area of its cells and macros (22,131.930 um2). A post-step in ``flow/views.tcl`` turns the two
into ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage (0.63 V and 0.77 V) and
sets the area to the outline's, 40,342.277 um2. It stops when any of its four edits does not
apply. The models have 236 setup, 234 hold and 340 clock-to-output arcs, and clock tree paths on
both clocks. ``scan_en`` and ``scan_mode`` have none, because ``func`` holds them by case
analysis, and the resets have setup arcs only.

Reading back
============

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - view
     - tool
     - checked
   * - abstract
     - OpenROAD
     - cell, class BLOCK, outline from ``flow/floorplan.mk``, every signal pin on its edge and
       layer, VDD and VSS on M9 only, obstructions as above
   * - timing models
     - OpenROAD
     - cell in each library, signal ports against the abstract, pg pins, area
   * - netlist
     - OpenROAD
     - every instance has a cell model, ports against the abstract; chain trace by
       ``scripts/check_scan_chains`` against ``kerria_prc_scan_chains.txt``
   * - SPEF
     - OpenROAD
     - annotated nets, and no driver with loads left without parasitics
   * - constraints
     - OpenROAD
     - both clocks with period, waveform and source, the crossing timed both ways, case
       analysis on ``scan_en`` and ``scan_mode``, reset max delay, every port delay against
       the interface budgets
   * - GDS
     - KLayout
     - one top cell ``kerria_prc`` at the outline, no empty or undefined cell but the SRAMs,
       a label on every signal pin shape, every M8 and M9 shape on the abstract's straps

Every view read back, and every check passed::

    PASS spef:nets: 120648 of 120648 connected nets annotated, 40 drivers without parasitics, 0 of them with loads
    PASS sdc:func:budgets: 1148 port delays as specified, 0 differ, 12 untimed (0 unexpected)
    NOTE shift: 13134 of 13758 scan inputs (SI) of registers have no capture clock under scan_en = 1
    PASS chain:list: 32 of 32 chains in the order of build/views_test/views/kerria_prc_scan_chains.txt, 0 differ
    PASS gds:cells: 208 cells, 0 empty or undefined besides 3 SRAM cells that the kit gives as abstracts only (...)

The 40 drivers without parasitics are the 10 unread AXI inputs and 30 dummy loads of the
clock tree, none of which drive a load. The 12 untimed ports are the unread AXI bits and the
two tied response bits. The netlist holds 119,548 instances and 32 chains of 441 (chains 0 to
29), 425 (chain 30) and 103 flops (chain 31, ``axi_clk``), each inverting.

The chain trace needed one change to read a netlist: flat names read from Verilog keep the
escape before the divider (``u_core_reset_sync\/stage_first``), which
``scripts/check_scan_chains`` now drops before it compares names.

Shift constraints
-----------------

With ``scan_en`` at 1, OpenROAD finds no capture clock at the scan inputs of registers behind
clock gates, so they are unconstrained in ``shift``::

    max_delay/setup group unconstrained
    u_inversion/g_slot[27].entry[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)     INF 4370.66     INF (MET)

The same endpoint is timed when ``scan_en`` is set to 0 under the shift constraints, and it is
unconstrained in the same way on the routed database with ``flow/kerria_prc_shift.sdc``
(13,134 of 13,758 scan inputs, counted in a separate session on that database). The cause in the clock gate model was not traced. The port delays of the
shift constraints are therefore measured with ``scan_en`` at 0, and the count is printed.

Timing models against the block
================================

``scripts/views_timing.tcl`` loads one corner's libraries, the final database and SPEF, and the
``func`` constraints without ``set_driving_cell``. For the worst port of each kind in the model
it times the same port and data edge in the block, first with the sign-off OCV and
uncertainty, then without them as in the model. Setup and hold are taken against the edge at
the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 12 12 12 12

   * - corner
     - arc
     - port, data edge
     - model (ps)
     - block (ps)
     - difference (ps)
     - block with OCV (ps)
   * - SS
     - ingress setup
     - ``in_data[97]``, fall
     - -10.7
     - -10.7
     - 0.0
     - 43.2
   * - SS
     - ingress hold
     - ``in_valid``, fall
     - 156.6
     - 156.6
     - 0.0
     - 185.9
   * - SS
     - egress clock to output
     - ``out_data[216]``, fall
     - 476.1
     - 466.9
     - +9.2
     - 490.3
   * - SS
     - AXI setup
     - ``s_axi_arvalid``, fall
     - -21.0
     - -21.0
     - 0.0
     - 29.8
   * - SS
     - AXI hold
     - ``s_axi_wvalid``, rise
     - 185.4
     - 185.4
     - 0.0
     - 212.1
   * - SS
     - AXI clock to output
     - ``s_axi_rvalid``, fall
     - 425.4
     - 416.1
     - +9.3
     - 436.9
   * - FF
     - ingress setup
     - ``in_valid``, rise
     - -53.9
     - -53.9
     - 0.0
     - -12.9
   * - FF
     - ingress hold
     - ``in_valid``, fall
     - 141.2
     - 141.2
     - 0.0
     - 163.9
   * - FF
     - egress clock to output
     - ``out_data[216]``, rise
     - 294.0
     - 289.1
     - +4.9
     - 303.5
   * - FF
     - AXI setup
     - ``s_axi_arvalid``, fall
     - -42.9
     - -42.9
     - 0.0
     - -3.3
   * - FF
     - AXI hold
     - ``s_axi_wdata[6]``, fall
     - 120.1
     - 120.1
     - 0.0
     - 141.4
   * - FF
     - AXI clock to output
     - ``s_axi_wready``, rise
     - 244.7
     - 248.3
     - -3.6
     - 260.7

Setup and hold arcs agree to rounding, which shows that the model holds no OCV and no
uncertainty. The script holds them to 0.5 ps. A clock-to-output arc must not be earlier than
the block's latest arrival. Three of four are later by 4.9 to 9.3 ps, and ``s_axi_wready`` at FF
is 3.6 ps early, which stands in ``signoff/pending``. Its cause was not traced. Against the
block's earliest path the model is 33.4 ps late for ``out_data[216]`` and 27.1 ps for
``s_axi_rvalid`` at SS, and 20.1 and 7.3 ps at FF.

The same script gives the insertion delay from an ideal edge at each clock pin, with OCV, over
the register and SRAM clock pins. At SS ``clk`` spans 258.1 to 325.3 ps (skew 67.2 ps), 10.1 ps
below the run 6 record's 335.4 ps, which includes the BUFx4 driving cell of the block's own
constraints. At FF ``clk`` spans 181.6 to 239.5 ps and ``axi_clk`` 168.2 to 185.5 ps. The full
set is in ``doc/integration.rst``.

Checks seen to fail
===================

Each check was run on broken copies of the views in ``build/views_work`` (the unchanged files
linked to the good ones):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - broken copy
     - result
   * - netlist and GDS cut to half their length
     - ``FAIL run: STA-0171`` (syntax error at line 239,221) in both OpenROAD sessions and the
       chain trace, ``FAIL run: RuntimeError: Unexpected end-of-file`` in KLayout
   * - pin ``scan_out[9]`` removed from the abstract, ``in_last`` renamed in the slow model,
       SPEF cut before its first net, top cell renamed
     - ``FAIL liberty:slow:ports``, ``FAIL liberty:fast:ports``, ``FAIL netlist:ports``,
       ``FAIL run: STA-1670`` (the SPEF does not parse), ``FAIL gds:top``
   * - SPEF with its first net only
     - ``FAIL spef:nets: 1 of 120648 connected nets annotated``
   * - obstructions of the original ``write_abstract_lef``, ``in_valid`` moved to M5
     - ``FAIL lef:obstructions``, ``FAIL lef:pins``
   * - GDS with the shapes of DFFHQNx1_ASAP7_75t_L cleared, the ``in_last`` label removed and an
       M8 shape added outside the straps
     - ``FAIL gds:cells``, ``FAIL gds:labels``, ``FAIL gds:straps``
   * - abstract 4.7 um lower and without VDD, VDD a signal pin again and the cell area in the
       fast model, ``axi_clk`` at 1,880 ps, 370 ps on ``in_data[5]`` and no case analysis on
       ``scan_en`` in the ``func`` constraints
     - ``FAIL lef:outline``, ``FAIL lef:power``, ``FAIL lef:obstructions``, ``FAIL
       liberty:fast:ports`` (VDD extra), ``FAIL liberty:fast:supplies``, ``FAIL
       liberty:fast:area``, ``FAIL sdc:func:clocks``, ``FAIL sdc:func:mode_pins``, ``FAIL
       sdc:func:budgets: ... in_data[5] max 370.00 ps on clk, not 376.00 ps on clk``
   * - reset max delay 500 ps and the two clocks in asynchronous groups
     - ``FAIL sdc:func:resets``, ``FAIL sdc:func:crossing: 0 of 2 directions``
   * - macro renamed in the abstract, cell renamed in the slow model, one instance of an
       unknown cell in the netlist
     - ``FAIL lef:cell``, ``FAIL liberty:slow:cell``, ``FAIL run: ORD-2013`` (LEF master
       BUFx2_MISSING_CELL not found)
   * - slow model with the setup of ``in_data[97]`` raised by 5 ps
     - ``FAIL arc:ingress_setup: model -5.7 ps against the block's -10.7 ps``
   * - an already edited model given to the post-step again
     - ``the slow timing model has an unexpected form: 3 of 4 edits made``

Two checks were not seen to fail on their own: the GDS outline, and the netlist's count of
instances without a cell model, because an unknown cell already stops the link. The checks on
the shift constraints share their code with ``func`` and were not run on a broken shift file.

Not checked
===========

* No timing model of ``shift``. Its timing in OpenROAD misses the gated registers (above).
* The SPEF has the kit's one RC corner. No other was extracted.
* The abstract carries no antenna data, and no DRC was run on it against an SoC.
* The SRAM cells of the GDS are empty. The GDS was read, not checked by DRC or LVS here.
* Run 6 itself is not signed off (see ``runs/run06_three_lanes.rst``).
