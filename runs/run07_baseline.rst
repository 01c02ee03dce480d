=============================================
Run 7: the routed baseline with two rho copies
=============================================

Commit ``5a6cf0f`` (RTL of commit ``77c3b39``, with two kept copies of the latched rho), from a
clean build folder with ``make signoff``, four threads up to global route and twelve from
detailed routing on. The run gives every class of miss its figures from one run before the
closure fixes.

Results
=======

Global route had no overflow (23.06% of the routing resource, 880,553 um) with setup at
+37.2 ps and hold at +9.2 ps after repair. Detailed routing took 46 minutes, peaked at 37.7 GB
and left two markers::

    violation type: Metal Spacing
        srcs: net:channel_word\[0\] inst:u_sequencer/u_weighted_ram1/u_macro
        bbox = (18.8560, 56.9280) - (18.8800, 56.9760) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_ingress/u_channel_ram/u_macro net:net3617
        bbox = (18.8560, 140.9280) - (18.8800, 140.9760) on Layer M4

The sign-off run gave::

    SIGNOFF FAIL kerria_prc (not signed off): 22 passed; failed: lvs, parasitics, slack,
    electrical, record; open: rtl, routing

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - finding
   * - slack
     - passes: setup +12.34 ps (``u_inversion/select_b[13]`` to ``g_lane[0].u_lane/b_held[6]``),
       hold +4.31 ps at FF (``u_power/head_copy[76]`` to ``u_power/nibble_product[48]``); it
       failed only on its stale pending row
   * - lvs, parasitics, routing
     - two opens, ``inverse_select[146]`` and ``u_inversion/_07292_``, both nets of the
       inverter ``u_inversion/_24696_``
   * - routing
     - the two M4 spacing markers above, where the west SRAMs abut
   * - electrical
     - slew 0.3373 ns against 0.32 ns at ``u_sequencer/_08442_/A2``, in both modes
   * - rtl
     - 193 registers behind ``bank_take`` and ``bank_release``, which synthesis merged
   * - record
     - excepted endpoints 6,582 against 6,606 recorded
   * - power
     - 60.9 mW on the workload; IR, DRC, clocks, gatesim, equiv and crossings pass

The project scripts gave insertion 344.5 ps and skew 75.9 ps at SS over the register and SRAM
clock pins, ``axi_clk`` minus ``clk`` latency -47.5 to 30.7 ps at the boundary registers, SLVT
2.25%, 92.3% of the flops behind a gate, 32 chains of at most 442 registers all flushed, and
4 of 4 reset runs without an unknown. ``scripts/check_fanout`` found ``u_sequencer/group[3]``
at 27 loads and lane stage spreads of 114.9, 117.9 and 97.4 ps, each over 94 ps.

Diagnosis
=========

- Opens. The eco stage ran the resizer's threshold swaps inside an incremental global route.
  One swap turned ``u_inversion/_24696_`` from INVx1 RVT into SLVT, and closing the global
  route took the routed wires off both of its nets (the database before the stage had them,
  the one after did not). The cells' LEF pins are the same in both flavors.
- Slew. The eco stage repaired setup only.
- M4 spacing. A pin at the foot of the upper macro has its wire within M4 spacing of the
  lower macro's outline where the two abut.
- Lane stages. M2 had 90 to 115 ps more slack than M1 and M3 in every lane.
- Hold buffers. The tree stage's database holds 10,293 hold buffers. Counted by the pin that
  each chain of them feeds, 9,459 sit on scan shifts: 6,181 on 7,202 shifts between registers
  of different leaves, 3,256 on 6,555 shifts within a leaf, and 22 at the scan inputs. None
  feeds an SRAM, and 56 feed the AXI slave's data inputs at the boundary between the clocks.
  Global route added 1,177 more.

Fixes, all in run 8
===================

- The west SRAMs stand ten M4 pitches apart (``flow/plan.tcl``).
- The eco stage swaps cell by cell with ``replace_cell`` and no global route, for setup, hold
  and slew, and fails if a net loses its wire. On this run's database it took setup from
  +4.5 to +13.1 ps with one swap and mended the slew miss with one swap.
- ``bank_take`` and ``bank_release`` come from ``prepare_start`` and ``scale_start``; the Gram
  group count has a kept copy; the first 4:2 level is cut between its full adders.
- The tree stage orders each scan chain by leaf.

The layout picture is ``run07_final.png``.
