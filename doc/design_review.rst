==================
Kerria-PRC review
==================

The plan was reviewed before design work in two rounds, by working concrete cases through it. The
table keeps each fault that held, the fix now in the specification, and the run that covers it.
Testbench runs are named by their plusargs (``+test=NAME``). Rows 1 to 12 are the first round and
rows 13 to 17 the second. Rows 18 to 21 come from a review of the clock plan with wide upper
clock wires and the skew step (run 14), which worked the latest and earliest sink, hold at FF
across scan shifts, the ``axi_clk`` crossing, the RAM clock pins and shift mode through it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The Gram pass read the channel word and the weighted word from opposite 4-layer halves. A(0,0)
       needs H(a,0) and Hw(a,0) from the same half, so the two diagonal blocks were never formed and
       20 of the 36 entries were missing.
     - high
     - Each group chooses its channel half and its weighted half independently. The pass takes
       2 x ceil(10/L) + ceil(16/L) groups of 64 cycles, 640 cycles at 4 lanes.
     - ``+test=directed`` (layers of different power), ``+test=random``, every output against the
       model
   * - 2
     - The Gram block exponent was known only after the last group (cycle 644), but group 0 left
       the accumulators at cycle 69. With layers 4 to 7 16 times stronger than 0 to 3, A(7,7)
       saturated by a factor of 256.
     - high
     - The diagonal groups run first and their real sums are held at full width. g comes from the
       largest diagonal plus rho, which bounds every entry of a Hermitian positive definite
       matrix.
     - ``+test=directed`` (layers 4 to 7 16 times stronger), model self test row "layer spread
       24 dB"
   * - 3
     - One broadcast row gave 8 outputs an antenna, so 5 or 6 lanes still took 16 cycles an antenna.
       An iteration came to 2,064 cycles against 2,000 at 5 lanes and 2,000 against 1,733 at 6.
     - medium
     - Outputs are numbered n = 8a + j across antennas and two Hw rows are held. The pass takes
       ceil(512/L) x 8 cycles, 688 at 6 lanes.
     - ``+test=workload`` (iteration cycles against 8000/L + 400 at the chosen lane count)
   * - 4
     - After an odd number of accesses, ``axi_rst_n`` alone returned the slave toggle to 0 while the
       register file's stayed at 1, so a phantom write of 0 to offset 0 followed. ``rst_n`` alone
       replayed the last access.
     - high
     - Toggle and acknowledge flops on both sides are cleared while either reset is asserted, with
       one copy of the combined reset per clock. awready and arready stay low until both domains
       are out of reset.
     - ``+test=axi_reset``, ``+test=core_reset``, ``+test=both_resets`` (odd and even access
       counts, an access in the first cycle after release)
   * - 5
     - The limit registers sit behind a write-enable clock gate, saw no clock edge during reset and
       kept their power-up values.
     - high
     - The clock-gate wrapper ORs the resets into its enable. Reset lengths are counted in edges of
       the gated clocks.
     - ``+test=core_reset``; ``scripts/check_reset_x``, a four-state simulation of the
       elaborated RTL in which no control output or register field stays unknown after
       reset (4 of 4 runs pass in run 6)
   * - 6
     - ``rst_n`` falling 100 ps before an edge dropped ``out_valid`` inside the neighbour's setup
       window, and could split a dual RAM write into the old enable and a new address.
     - medium
     - Reset synchronizers assert and release on a clock edge. No flop has an asynchronous reset,
       and ready and valid outputs come from flops.
     - ``+test=core_reset`` (reset in mid-traffic and in a dual RAM write), signoff timing
   * - 7
     - A cap of 13 took 29,900 cycles against 29,513, a cap of 0 scaled the previous subband's
       weights, and a cap lowered from 8 to 4 in iteration 6 never matched an equality test.
     - medium
     - Writes clamp the cap to 1..8. Cap, rho and step are latched at subband start, and the loop
       ends when the count reaches the cap.
     - ``+test=cap`` (writes of 0, 9 and 15, a cap change in mid-subband)
   * - 8
     - mu(12) = 64,000 with an excess step of 3,000 wrapped to 1,464. d(12) grew 44-fold and the warm
       start was corrupted, and a model with the same formula agreed with it.
     - medium
     - The product and the sum saturate to 0..65,535 in the RTL and in the model.
     - ``+test=duals`` (mu at 65,535 with a positive excess)
   * - 9
     - The west macro column blocks 84 + 21.6 + 21.6 = 127.2 um of M1 to M4 on a 133 um edge, while
       the 141 ingress pins need 7 to 14 um of M4.
     - high
     - Ingress pins go on M6 over the channel RAM and the skid buffer sits just east of the column.
     - ``scripts/check_floorplan`` in CI (pin sides and layers), placed pin report
   * - 10
     - The outline was not at 54%: (9,000 + 6,644) / (200 x 133) = 58.8%.
     - medium
     - Utilization counts cells and macros. 28,970 um2 gives about 208.5 x 139 um, recomputed at
       RTL freeze from the synthesized area.
     - ``scripts/check_floorplan`` in CI (utilization)
   * - 11
     - An AXI port fed by a ``clk`` flop launching between two ``axi_clk`` edges has 941 ps, while
       the budget leaves 1,882 - 1,035 = 847 ps less uncertainty, a slack of -122 ps.
     - high
     - Every ``s_axi_*`` port is driven or captured by an ``axi_clk`` flop. The slave holds its
       payload and a copy of the core reset state.
     - signoff timing in ``func`` (AXI port paths), ``+test=axi``
   * - 12
     - Duplication per lane alone left registers over 24 loads. An accumulator clear reaches 40 leaf
       pins per part and a binary triangle select reaches 576.
     - medium
     - The 24-load rule applies to every datapath register, including clears, selects and
       normalizer controls. Copies are sized from the leaf count and their area is counted before
       the outline.
     - ``scripts/check_fanout`` on the routed netlist: no datapath register over 24 loads and
       every copy on a scan chain in runs 8 and 11 (13 registers over 24 in run 6)
   * - 13
     - ``rst_n`` asserted while the slave held an accepted write left it without a response,
       because the register file never acknowledged it. An access accepted in the cycle ready fell
       was lost the same way, and the master waited for ever.
     - high
     - On a core reset every accepted, unanswered access, one accepted before ready fell included,
       gets exactly one response, OKAY if the register file executed it before the reset and
       SLVERR otherwise.
     - ``+test=core_reset`` (reset in each cycle of a write and a read), ``+test=axi``
   * - 14
     - After ``rst_n`` in mid-subband the source went on with the rest of the subband. Ingress
       counted those beats as the start of a new subband, and every later subband was out of step.
     - medium
     - ``in_last`` always ends a subband. A subband whose ``in_last`` is not on beat 128, or whose
       index is 18 or more, is dropped, ``INGRESS_ERROR`` is set and the count restarts at beat 0.
     - ``+test=ingress_error``, ``+test=core_reset`` with the source kept running
   * - 15
     - Two equal layers, every sample 16384+0j, duals 0 and rho 0 give A = 8192 in every entry, and
       the second pivot rounds to 2 (to -1 for samples of 16454). Its reciprocal square root needs
       18 bits or does not exist.
     - high
     - The pivot is raised to PMIN = 256, which keeps r at or below 16384 and every later entry in
       16 bits. The model's pivot cases are worked in the specification.
     - ``+test=directed`` (equal and nearly equal layers, rho 0 and small rho),
       ``model/kerria_model.py --pivot-cases``
   * - 16
     - A limit written during a subband acted on ok(a) in some iterations and not in others, and the
       scale factor used yet another value, so the result depended on the write's timing.
     - medium
     - The 64 limits are copied to a working copy (dual RAM words 152 to 159) at the same subband
       start that latches cap, rho and step.
     - ``+test=limits_latch``
   * - 17
     - A clock gate whose enable took only its own domain's reset stayed closed during
       ``axi_rst_n`` alone, so the core-side crossing flops behind it kept their state and the
       lost step of row 4 came back.
     - high
     - Each gate's enable ORs every reset that clears a flop behind it, whatever its domain.
     - ``+test=axi_reset``, ``+test=both_resets``; ``scripts/check_reset_x`` with each reset
       alone (4 of 4 runs pass in run 6)
   * - 18
     - The ``axi_clk`` delay buffers are set once at the tree stage, on placement wires at SS.
       Nothing corrects the balance after routing, at FF or after the skew step. The routed mean
       was -19.2 ps in run 4, and at FF in run 12 the ``axi_clk`` registers led by up to 32.1 ps
       against 5.8 ps at SS.
     - low
     - Not fixed. The crossing is timed as a synchronous path at every corner and in both modes,
       so a misbalance shows as setup or hold slack there. The balance itself is reported by
       ``scripts/check_clock_tree`` and is not a limit.
     - ``signoff`` slack and crossings in runs 14 and 15 (pass), boundary figures of runs 14 and
       15 (see their records); the routed hold misses on the crossing before the eco stage were
       traced in run 14's record; a correction after routing is open
   * - 19
     - The global router disabled the ``clock_trunk`` rule on three tree nets that drive gate
       clones (GRT-0273 on ``clknet_leaf_46``, ``clknet_leaf_50`` and ``clknet_leaf_65`` of
       ``clk_trunk``) to relieve congestion, and its parasitics still gave them the wide wire.
       A tree net at default width would be slower than the plan's estimate.
     - medium
     - Not fixed in the flow. The three nets keep the rule in the routed database of run 14,
       and the routed tree is judged on the extracted wires, which show whatever width was
       drawn. Nothing fails the tree stage on GRT-0273.
     - ``scripts/check_clock_tree`` on the routed trees of runs 14 and 15 (pass, the same three
       nets in both); a check on GRT-0273 is open
   * - 20
     - The skew step slows a branch with no hold guard, and hold on the shift paths that enter
       that branch from another leaf then loses 8 to 13 ps at FF. Only threshold swaps mend it
       afterwards, to a 3 ps margin.
     - medium
     - The eco stage mends hold after the skew step, and sign-off times hold at FF in both
       modes. In runs 14 and 15 the step made no swap.
     - ``signoff`` slack in runs 14 and 15 (pass); the step with swaps was run on run 13's database only
       (163 swaps, hold +6.4 ps after mending, not signed off)
   * - 21
     - The skew step guards the clock pins' transition at SS only, while sign-off holds it to
       60 ps at TT. A gate clone swapped to the slowest threshold could stay under the SS guard
       and pass 60 ps at TT.
     - low
     - The guard is the slowest SS transition before the step (60.3 ps on run 13's database,
       56.0 ps in run 14, 56.3 ps in run 15), and TT transitions of these cells are 0.62 to
       0.70 of their SS ones, so the guard keeps TT under about 42 ps.
     - ``signoff`` clocks in runs 14 and 15 (pass)
