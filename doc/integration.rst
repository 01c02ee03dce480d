============================
Kerria-PRC integration notes
============================

Kerria-PRC is delivered as one hard block, ``kerria_prc``, with an outline of
244.944 x 164.700 um. The radio SoC places two instances, one per 100 MHz carrier. The two
instances share nothing inside the block: each has its own clocks, resets, streams, AXI4-Lite
port, scan ports and supply pins. What is seen at the ports and registers is specified in the
interface specification (``doc/interface.rst``), and the floorplan and clocking in the
specification (``doc/specification.rst``).

The figures in this note come from run 15, the release run of release 1.1 (``make signoff``
at ``66abc8c`` from a clean clone and an empty build folder). Figures marked *views-timing*
were measured by ``scripts/check_views timing`` on the views of run 15's final database and
SPEF, the shift table by ``scripts/check_views shift`` on the same database, and the others are
taken from the run 15 record (``runs/run15_release_1_1.rst``). Where a paragraph names another
run, its figures come from that run.

Views
=====

``make views`` writes the views from the final database into ``build/kerria_prc/views``, and
``make views-read`` reads each of them back with the tool that loads it. The views are built,
not committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``kerria_prc.gds``
     - layout, top cell ``kerria_prc``, with pin labels on the pin layers
   * - ``kerria_prc.lef``
     - abstract: outline, signal pins, VDD and VSS pins, obstructions
   * - ``kerria_prc_slow.lib``, ``kerria_prc_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in ``func``, for max analysis
   * - ``kerria_prc_slow_early.lib``, ``kerria_prc_fast_early.lib``
     - the same models with the block's earliest clock-to-output arcs, for min analysis
   * - ``kerria_prc.v``
     - netlist with the scan chains, without fill, tap and decap cells and without supply pins
   * - ``kerria_prc.spef``
     - parasitics of the routed block, one RC corner
   * - ``kerria_prc_func.sdc``, ``kerria_prc_shift.sdc``
     - block constraints of the two modes
   * - ``kerria_prc_scan_chains.txt``
     - order of every chain, one line per flop (chain, position, instance)

The kit gives the three SRAM macros (fakeram_256x128, fakeram7_128x64, fakeram7_64x256) as LEF
and Liberty only. Their cells in the GDS are therefore empty, and the block's DRC and LVS treat
them as black boxes.

The flow's extraction rules for this kit hold one RC corner, so the SPEF is the same at SS and
FF, and each timing model was written with it. No RC corner beyond the kit's single one was
analysed.

Placement
=========

The abstract states no symmetry, so both instances are placed in R0. Each instance should
have its south-west corner at the end of a branch of the SoC clock spine, because both clock
pins are there.

* M1 to M7 are obstructed over the whole outline. The pins lie on the die edge, and the core
  sits 2.16 um inside it.
* M8 and M9 are obstructed on the power straps only. The SoC can route over the block on M8
  (between the horizontal straps) and on M9 (between the vertical straps).
* The power pins are the M9 straps themselves (see Power), so the SoC grid on M9 and above
  must meet them at their pitch.

Ports
=====

Every input goes to a flop of its own clock through little logic, and every output comes from
one. The budgets are the block's port delays in ``func``. They are counted from the mean
arrival of that clock at the block's registers (the SDC names a register near the mean as the
reference pin), so a budget of 376 ps means the data may reach the pin up to 376 ps after the
clock edge reaches an average register of the block. Every minimum delay is 0. In ``shift``
every port delay is 4,000 ps on a 10 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 7 6 14 9 13

   * - interface
     - ports
     - pins
     - edge
     - layer
     - span (um)
     - clock
     - budget (ps)
   * - channel ingress
     - ``in_valid``, ``in_data[127:0]``, ``in_exponent[4:0]``, ``in_subband[4:0]``,
       ``in_last``, ``in_ready``
     - 141
     - west
     - M6
     - y 59.2 to 138.6
     - ``clk``
     - 376 in and out
   * - weight egress
     - ``out_valid``, ``out_data[255:0]``, ``out_exponent[4:0]``, ``out_subband[4:0]``,
       ``out_last``, ``out_ready``
     - 269
     - east
     - M4
     - y 51.1 to 113.6
     - ``clk``
     - 470 in and out
   * - AXI4-Lite
     - ``s_axi_*``
     - 112
     - south
     - M5
     - x 92.8 to 152.2
     - ``axi_clk``
     - 1,035 in and out
   * - clocks, resets
     - ``axi_clk``, ``axi_rst_n``, ``clk``, ``rst_n``
     - 4
     - south
     - M5
     - x 5.2 to 11.2
     -
     - resets: 470 max delay
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - 66
     - south
     - M5
     - x 22.7 to 87.0
     - ``clk``, chain 31 ``axi_clk``
     - 376.4 (``clk``), 752.8 (``axi_clk``)

The scan budgets are 40% of the clock period in ``func``. ``scan_en`` and ``scan_mode`` are held
at 0 in ``func`` and at 1 in ``shift`` by case analysis, so the timing models have no arcs on
them and the SoC must hold them static in functional operation. The resets are not timed to a
clock (see Resets).

No logic reads ``s_axi_awprot``, ``s_axi_arprot`` or address bits 1 and 0, and
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are tied to 0. These ports have no arcs in the models.

Timing models
=============

Each corner has two models, both written from the final database and SPEF in a session with
only that corner loaded, under the ``func`` constraints without ``set_driving_cell``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - model
     - analysis
   * - ``kerria_prc_slow.lib``, ``kerria_prc_fast.lib``
     - max: setup at the block's inputs and at the SoC registers that the outputs feed
   * - ``kerria_prc_slow_early.lib``, ``kerria_prc_fast_early.lib``
     - min: hold at the block's inputs and at the SoC registers that the outputs feed

In OpenSTA both models of a corner are read for that corner, the first with
``read_liberty -corner slow -max`` and the early one with ``read_liberty -corner slow -min``.
A tool that reads one model for both analyses takes the latest clock-to-output arc into hold
analysis, which is optimistic at the receiving registers. The models hold neither OCV nor clock
uncertainty, so the SoC applies its own to them.

The first model of each corner is written by ``write_timing_model``. The tool builds each
clock-to-output table from the latest path to the output alone, so that one table serves both
analyses. The earliest path is well ahead of the latest even without OCV, largely because the
kit's cell pins have a capacitance range and the min analysis takes its low end on every net. On
``out_data[154]`` at SS the earliest and the latest path reach the pin at 469.8 and 489.3 ps
without OCV (run 15). The tool also
counts the constraints' 4 fF output load twice, because it takes the arrival at that load and
then adds the driver's delay into the table's load. On run 13 these arcs were up to 40.9 ps (SS)
and 24.5 ps (FF) later than the block's earliest path, and at least 8.0 ps (SS) and 4.2 ps (FF)
later than its latest, which is safe for setup; on run 15 again at least 8.0 ps (SS) and 4.2 ps
(FF) later than the latest.

The tool cannot write an early arc, so the early model is made from the written one by
``flow/early_model.tcl`` in the same session. Each clock-to-output table is moved down by a
constant, so that at the pin's capacitance plus the 4 fF load it gives the block's own earliest
arrival at that output and data edge, timed without OCV. The slope over the load stays the one
that the tool wrote, and every other arc is the written model's. The early tables are therefore
set by the project's script from the block's timing, not written by the tool.

Both models carry a setup arc on ``rst_n`` and on ``axi_rst_n``, which is the setup of the first
synchronizer stage. The resets are asynchronous and bounded inside the block by a max delay
(see Resets), so these arcs are not held to the block, and the SoC need not time them.

``scripts/check_views timing`` holds every port arc of both models to the routed block, timed
under the same conditions: one corner loaded, no OCV, no uncertainty and 4 fF on the outputs,
with the tables read at the pin's capacitance plus that load. A setup or hold arc may be at most
0.5 ps looser than the block's, an early clock-to-output arc at most 0.5 ps later than the
block's earliest path and a late one at most 0.5 ps earlier than its latest. The check fails
beyond that. The excess below is the amount by which the worst arc is looser, later or earlier,
so a negative figure is margin.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 30 20

   * - corner
     - arcs held to the block
     - arcs
     - worst port, data edge, model
     - excess (ps)
   * - SS
     - setup, both models
     - 936
     - ``s_axi_wdata[17]``, rise, late
     - 0.0
   * - SS
     - hold, both models
     - 936
     - ``in_data[96]``, fall, late
     - 0.0
   * - SS
     - early clock to output
     - 680
     - ``out_data[106]``, rise
     - 0.0
   * - SS
     - late clock to output
     - 680
     - ``s_axi_wready``, fall
     - -8.0
   * - FF
     - setup, both models
     - 936
     - ``s_axi_araddr[4]``, fall, late
     - 0.0
   * - FF
     - hold, both models
     - 936
     - ``in_data[13]``, fall, late
     - 0.0
   * - FF
     - early clock to output
     - 680
     - ``s_axi_awready``, rise
     - 0.0
   * - FF
     - late clock to output
     - 680
     - ``out_data[230]``, fall
     - -4.2

With the written model in place of the early one, the same check failed at both corners on
run 13's views. Its worst early arcs were ``scan_out[23]`` (rise) at SS, 40.9 ps later than the block's earliest
path, and ``scan_out[26]`` (fall) at FF, 24.5 ps later.

The next table gives, for the worst port of each kind in the late model, the model's arcs, the
block under the conditions above and the block with the sign-off OCV and uncertainty. Setup and
hold are counted against the edge at the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 12 12 14

   * - corner
     - arc
     - port, data edge
     - model (ps)
     - block (ps)
     - block with OCV (ps)
   * - SS
     - ingress setup
     - ``in_valid``, rise
     - -7.0
     - -7.0
     - 40.7
   * - SS
     - ingress hold
     - ``in_data[108]``, fall
     - 166.1
     - 166.1
     - 194.6
   * - SS
     - egress clock to output, late
     - ``out_data[154]``, rise
     - 501.3
     - 489.3
     - 513.7
   * - SS
     - egress clock to output, early
     - ``out_data[154]``, rise
     - 469.8
     - 469.8
     -
   * - SS
     - AXI setup
     - ``s_axi_awvalid``, fall
     - -10.4
     - -10.4
     - 36.4
   * - SS
     - AXI hold
     - ``s_axi_wvalid``, rise
     - 161.5
     - 161.5
     - 186.5
   * - SS
     - AXI clock to output, late
     - ``s_axi_rdata[21]``, fall
     - 414.3
     - 404.5
     - 424.7
   * - SS
     - AXI clock to output, early
     - ``s_axi_rdata[21]``, fall
     - 387.9
     - 387.9
     -
   * - FF
     - ingress setup
     - ``in_valid``, rise
     - -46.9
     - -46.9
     - -6.4
   * - FF
     - ingress hold
     - ``in_data[108]``, fall
     - 142.0
     - 142.0
     - 163.8
   * - FF
     - egress clock to output, late
     - ``out_data[154]``, fall
     - 297.1
     - 291.7
     - 306.3
   * - FF
     - egress clock to output, early
     - ``out_data[154]``, fall
     - 280.2
     - 280.2
     -
   * - FF
     - AXI setup
     - ``s_axi_awvalid``, fall
     - -26.7
     - -26.7
     - 11.8
   * - FF
     - AXI hold
     - ``s_axi_rready``, rise
     - 105.3
     - 105.3
     - 124.9
   * - FF
     - AXI clock to output, late
     - ``s_axi_rdata[21]``, rise
     - 230.5
     - 225.2
     - 236.5
   * - FF
     - AXI clock to output, early
     - ``s_axi_rdata[21]``, rise
     - 218.0
     - 218.0
     -

The two tables above are views-timing on run 15's final database and SPEF. The early rows give the early model and the block's earliest path, and the block
was not timed on its earliest path with OCV here.

The hold arcs are large (up to 166 ps at SS) because the data reaches the port register long
before the block's clock does. The SoC must hold ingress, egress and AXI inputs that long after
the clock edge at the block's clock pin, and its own latency to the launching registers counts
toward it.

Shift timing
============

There is no timing model of ``shift``. Under the shift constraints, ``write_timing_model`` gave
arcs on 4 of the 32 ``scan_in`` ports and 3 of the 32 ``scan_out`` ports at SS (run 13). With
``scan_en`` held at 1, OpenSTA passes no rising edge through an ICG, so the registers behind
clock gates, where most chains start and end, are unclocked for it. The table below takes the
model's place for the test ports.

The table is generated by ``scripts/check_views shift`` (``scripts/views_shift.tcl``) from run
15's final database and SPEF, one corner per session, under the shift constraints without
``set_driving_cell``. The case analysis on ``scan_en`` is removed there, so that the clocks pass
the gates through the same cells as in shift. The paths from the scan ports do not depend on
``scan_en``, and the ``scan_en`` rows cover its paths to every scan enable and clock gate, which
bind where it changes between shift and capture. As in the models, there is no OCV and no
uncertainty, the outputs carry 4 fF, and every figure is counted from the edge at the clock
pin. Each row gives the worst port of its group: the largest setup and hold, the earliest
output and the latest output.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 12 19 19

   * - corner
     - ports
     - clock
     - setup (ps)
     - hold (ps)
     - clock to output, earliest (ps)
     - clock to output, latest (ps)
   * - SS
     - ``scan_in[30:0]``
     - ``clk``
     - -56.2
     - 194.8
     -
     -
   * - SS
     - ``scan_in[31]``
     - ``axi_clk``
     - -91.2
     - 127.1
     -
     -
   * - SS
     - ``scan_en``
     - ``axi_clk``
     - 1283.2
     - -632.4
     -
     -
   * - SS
     - ``scan_en``
     - ``clk``
     - 2189.6
     - 250.9
     -
     -
   * - SS
     - ``scan_out[30:0]``
     - ``clk``
     -
     -
     - 359.5
     - 558.4
   * - SS
     - ``scan_out[31]``
     - ``axi_clk``
     -
     -
     - 379.8
     - 395.4
   * - FF
     - ``scan_in[30:0]``
     - ``clk``
     - -50.1
     - 142.4
     -
     -
   * - FF
     - ``scan_in[31]``
     - ``axi_clk``
     - -71.3
     - 94.2
     -
     -
   * - FF
     - ``scan_en``
     - ``axi_clk``
     - 734.8
     - -374.4
     -
     -
   * - FF
     - ``scan_en``
     - ``clk``
     - 1246.7
     - 175.3
     -
     -
   * - FF
     - ``scan_out[30:0]``
     - ``clk``
     -
     -
     - 231.2
     - 346.8
   * - FF
     - ``scan_out[31]``
     - ``axi_clk``
     -
     -
     - 219.4
     - 227.0

The ``scan_en`` rows are the worst over every scan enable and clock gate on each clock. Its
fan-out is a long buffer chain, which gives the large setup figures. Timed as data with the shift
constraints' minimum input delay of 0 ps, it missed hold by 41.0 ps at SS on the registers
nearest its pin on run 13; that figure was not measured again on run 15. ``scan_en`` is held by case analysis in both signed-off modes, so the SoC must
keep it stable for the hold figure after the clock edge, or change it only while the clocks are
stopped.

Clocks
======

``clk`` (941 ps) and ``axi_clk`` (1,882 ps) come from one source, and ``axi_clk`` is divided by
two from it. Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``, and the
waveform of ``axi_clk`` is {0, 941}. The boundary between them is synchronous and timed, not
synchronized. The block was signed off with ideal edges at both pins and no skew between
them, so the SoC should define ``axi_clk`` as a clock generated from the source of ``clk``
(divide by 2) and keep the skew between the two pins within the crossing slacks below.

Both clocks run at 10 ns (100 MHz) in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 12 12 24

   * - clock
     - corner
     - sinks
     - insertion, earliest to latest (ps)
     - mean (ps)
     - skew (ps)
     - model clock tree paths (ps)
   * - ``clk``
     - SS
     - 13,995
     - 249.8 to 301.5
     - 277.5
     - 51.7
     - 225.7 to 287.1
   * - ``axi_clk``
     - SS
     - 105
     - 245.0 to 266.5
     - 255.5
     - 21.5
     - 225.2 to 253.8
   * - ``clk``
     - FF
     - 13,995
     - 172.9 to 212.6
     - 192.8
     - 39.7
     - 157.2 to 202.5
   * - ``axi_clk``
     - FF
     - 105
     - 149.8 to 163.3
     - 156.0
     - 13.6
     - 138.6 to 155.6

All figures are views-timing, run 15. Insertion is the late arrival with 5% OCV at the
register and SRAM clock pins, from an ideal edge at the clock pin. ``scripts/check_clock_tree``
gives 311.8 ps and 51.7 ps for ``clk`` at SS on run 15, against the targets of 350 ps and 80 ps.
Its insertion is 10.3 ps higher because the block's own constraints drive the clock pin
through a BUFx4 cell. Release 1.0 (run 12) had 260.7 to 363.7 ps for ``clk`` at SS and
182.4 to 283.7 ps at FF, so a SoC tree balanced to release 1.0 must be balanced again.
The models' clock tree paths hold no OCV.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - crossing
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``clk`` to ``axi_clk``
     - SS
     - 404.7
     - 73.9
   * - ``axi_clk`` to ``clk``
     - SS
     - 13.9
     - 77.3
   * - ``clk`` to ``axi_clk``
     - FF
     - 606.6
     - 54.4
   * - ``axi_clk`` to ``clk``
     - FF
     - 370.9
     - 5.2

The crossing slacks are views-timing, run 15, with OCV and uncertainty. A ``clk`` edge that
reaches its pin later than the ``axi_clk`` edge eats into the hold slack from ``axi_clk`` to
``clk``, and an ``axi_clk`` edge that is later eats into the hold slack the other way. At FF
``clk`` may therefore lag ``axi_clk`` at the pins by at most 5.2 ps, and ``axi_clk`` may lag
``clk`` by at most 54.4 ps. Inside the block the ``axi_clk`` registers at the crossing are
clocked 21.1 ps before the ``clk`` registers on average at SS, -48.0 to 8.3 ps
(``scripts/check_clock_tree``, run 15), which is where the small margin for a late ``clk``
comes from.

Resets
======

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and each passes through a two-flop
synchronizer on its own clock, so the SoC need not time them to a clock. Inside the block their
path to the synchronizers is bounded to 470 ps. The interface specification (section Resets)
gives the full behaviour and the outcome of every access that meets a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - low for at least
     - effect when asserted alone
   * - ``rst_n``
     - 2,823 ps (3 ``clk`` cycles)
     - Clears every core unit and the register file, so the configuration is lost. Each open
       AXI access gets one response, OKAY if it acted before the reset, else SLVERR. After
       release every dual is zeroed before the first subband.
   * - ``axi_rst_n``
     - 7,528 ps (4 ``axi_clk`` cycles)
     - Ends the open AXI accesses without a response and clears the crossing. The configuration
       is kept and the datapath runs on.

The specification sets no release order. ``s_axi_awready`` and ``s_axi_arready`` stay low until
both domains are out of reset, and an access is then accepted within 4 ``axi_clk`` cycles of the
release of ``rst_n`` and within 5 of the release of ``axi_rst_n``. ``in_ready`` rises 3 ``clk``
cycles after ``rst_n`` is released. Both resets together act as ``rst_n`` alone, except that
open AXI accesses end without a response.

Scan
====

Every flop except the four synchronizer stages is on one of 32 chains. The chain order is in
``kerria_prc_scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - flops per chain
   * - 0 to 29
     - ``clk``
     - 452
   * - 30
     - ``clk``
     - 427
   * - 31
     - ``axi_clk``
     - 103

These are the lengths of run 15, whose final netlist ``scripts/scan_flush`` flushed, 14,090
flops in all, against a limit of 500. Every chain inverts, so a chain's ``scan_out`` gives the
complement of the values shifted in.

* ``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate.
* ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``axi_rst_n`` act directly in
  test.
* Shift runs with both pins at 1 and both clocks at 100 MHz.

Power
=====

The supply pins are the block's M9 straps: 11 for VDD and 12 for VSS, vertical, 1.6 um wide at
a pitch of 21.6 um, from y = 2.151 to 162.549 um. The M8 straps below them are obstructions.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - item
     - value
     - source
   * - power on the sustained workload, one instance
     - 62.0 mW (clock 7.1 mW)
     - run 15 sign-off
   * - static IR drop limit, per rail, from the block's M9 pins
     - 3%
     - specification
   * - static IR drop, per rail
     - 1.76% (12.3 mV), within the limit
     - run 15 sign-off

The block's 3% is measured from its own M9 pins. The drop of the SoC grid from its supply to
those pins adds to it, so the SoC must budget its share on top of the block's. Two instances
draw about twice the figure above.

Estimates
=========

The SRAM macros have a typical view only, which the block uses at both corners with a doubled
derate (10%). The following rest on it and are therefore estimates:

* every internal path that starts or ends at an SRAM, and the setup and hold margins of the
  block that come from them,
* the arrival at the six SRAM clock pins, which are among the clock sinks above,
* the SRAM share of the 62.0 mW (36.2 mW in run 15), which comes from the typical views' power tables,
* the static IR drop, which takes the assumed 4, 2 and 3 mW of the three macro sizes.

Every port meets a flop, so the port arcs do not pass through an SRAM.

Open points
===========

* Release 1.0 (run 12) passes ``signoff``, but its routed tree has 373.8 ps of insertion and
  103.0 ps of skew at SS against the specification's 350 and 80 ps (see README). Release 1.1
  (run 15) meets both, so a SoC tree balanced to release 1.0 must be balanced again to the
  Clocks table.
* In ``shift``, with ``scan_en`` at 1, OpenROAD finds no capture clock at the scan inputs of the
  registers behind clock gates (13,134 of 13,758 on run 6), because an ICG whose test enable is
  held at 1 passes no rising edge in OpenSTA. ``signoff`` times those registers.
* There is no timing model of ``shift``, only the generated table of its test ports (see
  Shift timing).
* A tool that reads only the first model of a corner, and not the early one, is optimistic
  for hold at the registers that the outputs feed (see Timing models).
* The SPEF has one RC corner, and the abstract has no antenna data.
* The SRAM cells of the GDS are empty.
* Nothing between the two instances (coupling, shared supply drop) was analysed here.
