============================
Kerria-PRC integration notes
============================

Kerria-PRC is delivered as one hard block, ``kerria_prc``, with an outline of
244.944 x 164.700 um. The radio SoC places two instances, one per 100 MHz carrier. The two
instances share nothing inside the block: each has its own clocks, resets, streams, AXI4-Lite
port, scan ports and supply pins. What is seen at the ports and registers is specified in the
interface specification (``doc/interface.rst``), and the floorplan and clocking in the
specification (``doc/specification.rst``).

The figures in this note come from run 12, the release run of release 1.0 (``make signoff`` at
the commit tagged ``v1.0``, ``c342a2a``), whose clock tree misses two targets (see Open
points). Figures marked *views-timing* were measured by ``scripts/check_views timing`` on the
views of run 12's final database and SPEF, and the others are taken from the run 12 record
(``runs/run12_release_rerun.rst``).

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
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in ``func``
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

Each model was written in its own session with only its corner loaded, from the ``func``
constraints without ``set_driving_cell``. The models hold neither OCV nor clock uncertainty,
so the SoC applies its own to them. Note that a clock-to-output arc holds one delay, which the
SoC uses for setup and for hold alike.

The table gives, for the worst port of each kind in the model, the model's arc, the routed
block's own timing under the same conditions (one corner loaded, no OCV, no uncertainty, 4 fF
on the outputs) and the block's timing with the sign-off OCV and uncertainty. Setup and hold
are counted against the edge at the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 8 20 22 12 12 14 12

   * - corner
     - arc
     - port, data edge
     - model (ps)
     - block (ps)
     - block with OCV (ps)
     - block earliest (ps)
   * - SS
     - ingress setup
     - ``in_valid``, rise
     - 5.9
     - 5.9
     - 54.8
     -
   * - SS
     - ingress hold
     - ``in_data[0]``, fall
     - 155.5
     - 155.5
     - 187.5
     -
   * - SS
     - egress clock to output
     - ``out_data[154]``, rise
     - 515.0
     - 503.9
     - 529.1
     - 480.4
   * - SS
     - AXI setup
     - ``s_axi_arvalid``, fall
     - -35.5
     - -35.5
     - 15.4
     -
   * - SS
     - AXI hold
     - ``s_axi_wvalid``, rise
     - 195.5
     - 195.5
     - 222.4
     -
   * - SS
     - AXI clock to output
     - ``s_axi_rdata[21]``, fall
     - 440.1
     - 430.8
     - 452.3
     - 413.8
   * - FF
     - ingress setup
     - ``in_valid``, rise
     - -47.4
     - -47.4
     - -5.8
     -
   * - FF
     - ingress hold
     - ``in_data[3]``, fall
     - 147.7
     - 147.7
     - 171.8
     -
   * - FF
     - egress clock to output
     - ``out_data[154]``, fall
     - 310.7
     - 305.7
     - 321.0
     - 291.1
   * - FF
     - AXI setup
     - ``s_axi_awvalid``, fall
     - -48.7
     - -48.7
     - -9.0
     -
   * - FF
     - AXI hold
     - ``s_axi_wvalid``, fall
     - 126.8
     - 126.8
     - 147.5
     -
   * - FF
     - AXI clock to output
     - ``s_axi_rvalid``, rise
     - 252.3
     - 247.3
     - 259.6
     - 239.0

All figures are views-timing, run 12. Setup and hold arcs agree with the block to rounding. The
clock-to-output arcs are later than the block's latest arrival by 5.0 to 11.1 ps. Against the
block's earliest path they are up to 34.7 ps late, which is optimistic for hold at the SoC registers that the outputs feed. For
hold at those registers the SoC should time the netlist with the SPEF, or keep that margin.

The hold arcs are large (up to 185 ps at SS) because the data reaches the port register long
before the block's clock does. The SoC must hold ingress, egress and AXI inputs that long after
the clock edge at the block's clock pin, and its own latency to the launching registers counts
toward it.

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
     - 260.7 to 363.7
     - 298.3
     - 103.0
     - 234.4 to 346.4
   * - ``axi_clk``
     - SS
     - 105
     - 281.3 to 304.6
     - 292.5
     - 23.3
     - 259.1 to 290.1
   * - ``clk``
     - FF
     - 13,995
     - 182.4 to 283.7
     - 213.0
     - 101.4
     - 164.8 to 270.2
   * - ``axi_clk``
     - FF
     - 105
     - 174.2 to 189.2
     - 180.9
     - 14.9
     - 161.4 to 180.2

All figures are views-timing, run 12. Insertion is the late arrival with 5% OCV at the
register and SRAM clock pins, from an ideal edge at the clock pin. ``scripts/check_clock_tree``
gives 373.8 ps and 103.0 ps for ``clk`` at SS on run 12, against the targets of 350 ps and 80 ps,
both missed. Its insertion is 10.1 ps higher because the block's own constraints drive the
clock pin through a BUFx4 cell.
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
     - 410.8
     - 51.1
   * - ``axi_clk`` to ``clk``
     - SS
     - 40.0
     - 109.3
   * - ``clk`` to ``axi_clk``
     - FF
     - 601.8
     - 44.1
   * - ``axi_clk`` to ``clk``
     - FF
     - 392.3
     - 15.9

The crossing slacks are views-timing, run 12, with OCV and uncertainty. A ``clk`` edge that
reaches its pin later than the ``axi_clk`` edge eats into the hold slack from ``axi_clk`` to
``clk``, and an ``axi_clk`` edge that is later eats into the hold slack the other way. At FF
``clk`` may therefore lag ``axi_clk`` at the pins by at most 15.9 ps, and ``axi_clk`` may lag
``clk`` by at most 44.1 ps.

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
     - Clears every core unit and the register file, so the configuration is lost. Open AXI
       accesses end with one SLVERR each. After release every dual is zeroed before the first
       subband.
   * - ``axi_rst_n``
     - 3,764 ps (2 ``axi_clk`` cycles)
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

These are the lengths of run 12, whose final netlist ``scripts/scan_flush`` flushed, 14,090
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
     - 62.3 mW
     - run 12 sign-off
   * - static IR drop limit, per rail, from the block's M9 pins
     - 3%
     - specification
   * - static IR drop, per rail
     - within the limit
     - run 12 sign-off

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
* the SRAM share of the 62.3 mW, which comes from the typical views' power tables,
* the static IR drop, which takes the assumed 4, 2 and 3 mW of the three macro sizes.

Every port meets a flop, so the port arcs do not pass through an SRAM.

Open points
===========

* Run 12 passes ``signoff``, but its routed tree has 373.8 ps of insertion and 103.0 ps of
  skew at SS against the specification's 350 and 80 ps (see README). The insertion delay that
  the SoC balances against is the one in the table above, as built.
* In ``shift``, with ``scan_en`` at 1, OpenROAD finds no capture clock at the scan inputs of the
  registers behind clock gates (13,134 of 13,758 on run 6), because an ICG whose test enable is
  held at 1 passes no rising edge in OpenSTA. ``signoff`` times those registers.
* There is no timing model of ``shift``.
* The models' clock-to-output arcs are optimistic for hold at the receiving registers (see
  Timing models).
* The SPEF has one RC corner, and the abstract has no antenna data.
* The SRAM cells of the GDS are empty.
* Nothing between the two instances (coupling, shared supply drop) was analysed here.
