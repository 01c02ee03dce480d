========================
Kerria-PRC specification
========================

Kerria-PRC computes per-antenna power-constrained zero-forcing precoder weights for 64 antennas
and up to 8 layers, one subband at a time and 18 subbands a slot. For each subband it weights the
channel by one dual variable per antenna, forms the regularized Gram matrix, inverts it by
Cholesky factorization, forms the weights, and steps each dual by its antenna's power excess.
The loop ends when every antenna meets its limit or the iteration cap is reached. The weights are
then scaled so that the worst antenna meets its limit exactly, quantized to 16-bit I/Q with one
5-bit exponent per antenna row and sent out, and the duals are kept as the warm start of the same
subband in the next slot.

The block is one flat level, ``kerria_prc``, in ASAP7 at 941 ps, with six single-port SRAM
macros and ``LANES`` complex multiply-accumulate lanes (planned 4, accepted 3 to 6, built with
3). Every
arithmetic result is fixed bit for bit by the reference model ``model/kerria_model.py``, and the
rules below are exactly the model's. The ports, registers and the behaviour seen at them are
specified in the interface specification (``doc/interface.rst``).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``kerria_ingress``
     - accepts 128 beats a subband into the idle bank of ``u_channel_ram``
   * - ``kerria_sequencer``
     - pass state machine and subband loop, per-lane operand muxes, weighted and work RAMs
   * - ``kerria_lane`` (x ``LANES``)
     - complex multiplier, 40-bit accumulator with clear, normalizer N
   * - ``kerria_inversion``, ``kerria_rsqrt``
     - Hermitian triangle in flops, Gram capture, Cholesky, inverse, reciprocal square root
   * - ``kerria_power``
     - dual RAM, limit working copy, d(a), row power, dual update, scale factor
   * - ``kerria_quantizer``
     - row exponent, rounding and saturation of the scaled weights
   * - ``kerria_egress``
     - outgoing RAM, 64 row exponents, egress stream
   * - ``kerria_axi_slave``, ``kerria_regfile``
     - AXI4-Lite slave on ``axi_clk``, register file on ``clk``
   * - ``kerria_reset_sync``, ``kerria_clock_gate``, ``kerria_sram_*``
     - synchronizer, clock gate and macro wrappers

Numerics
========

Every quantity is an exact integer. Complex products and sums are exact, and rounding happens only
where the normalizer N is applied. N(x, s) divides x by 2^s, rounds half to even and saturates to
[-32768, 32767]. For s = 0 it only saturates. Applied to a complex value, N acts on each part. The
order of terms inside a sum is free, because the sum is exact. No 40-bit sum below can overflow,
and the model raises an error if one does.

Per subband s the inputs are the channel H(a, k) (16-bit I/Q, antenna a = 0..63, layer
k = 0..7) with block exponent e = ``in_exponent`` (the true channel is H x 2^e), the duals mu(a)
of subband s, and the values latched at subband start: cap, rho, step, LE (``LIMIT_EXPONENT``)
and the working copy of the limits P(a).

Weighting
---------

* d(a) = floor((2^23 - 1) / (256 + mu(a))), so d is 1 / (1 + mu/256) in Q1.15 with range 127 to
  32767. A dual is therefore Q8.8.
* Hw(a, k) = N(H(a, k) x d(a), 15), 16-bit I/Q on the scale of H.

Gram matrix
-----------

* Aacc(i, j) = sum over a of conj(H(a, i)) x Hw(a, j) for i <= j, at most 2^37 in magnitude.
* D(i) = Re Aacc(i, i) + rho, with rho unsigned 32-bit in units of the squared integer sample.
  rho does not scale with e.
* g is the smallest g >= 0 with max D(i) < 2^(14 + g). Because A is Hermitian and positive
  semidefinite, no off-diagonal part exceeds the largest diagonal, so g taken from the diagonal
  suits every entry.
* A(i, i) = (N(D(i), g), 0) and A(i, j) = N(Aacc(i, j), g). A is Q2.14 (real value A / 2^14), the
  largest diagonal lies in [8192, 16384] whenever g > 0, and A(i, j) for i > j is
  conj(A(j, i)). g is at most 24.

Cholesky factor
---------------

With ONE = 16384, for j = 0..7:

* pacc(j) = A(j, j) x ONE - sum over k < j of abs(L(j, k))^2.
* pivot(j) = max(Re N(pacc(j), 14), PMIN) with PMIN = 256.
* r(j) = the largest r with r^2 x pivot(j) <= 2^36, which is isqrt(floor(2^36 / pivot(j))).
  r is Q4.11 (1 / sqrt of the pivot) with range 1448 to 16384.
* For i > j: t(i, j) = N(conj(A(j, i)) x ONE - sum over k < j of L(i, k) x conj(L(j, k)), 14) and
  L(i, j) = N(t(i, j) x r(j), 11), Q2.14. The diagonal of L is never formed.

Inverse of the factor
---------------------

* M(i, i) = r(i), Q4.11.
* For i > j: u(i, j) = N(sum for k = j..i-1 of L(i, k) x M(k, j), 14) and
  M(i, j) = N(-(r(i) x u(i, j)), 11), Q4.11.

Inverse
-------

* Iacc(i, j) = sum for k = j..7 of conj(M(k, i)) x M(k, j) for i <= j, Q.22.
* f is the smallest f >= 0 with max Re Iacc(j, j) < 2^(14 + f).
* Ainv(i, j) = N(Iacc(i, j), f), diagonal imaginary part 0, and Ainv(i, j) for i > j is
  conj(Ainv(j, i)).

Weights
-------

* Wacc(a, j) = sum over i of Hw(a, i) x Ainv(i, j) and W16(a, j) = N(Wacc(a, j), 15). W16 goes to
  word a of the work RAM.
* The weight exponent is Ew = f - g - 21 (-45 to 0), so the weight in units of 1 / H is
  W16 x 2^Ew and in units of 1 / H_true it is W16 x 2^(Ew - e).

Power and dual update
---------------------

* p16(a) = sum over j of the squares of both parts of W16(a, j), at most 2^34.
* k = 2 Ew - 2 e + LE + 16, which ranges from -136 to 79.
* pcmp(a) = min(2^32 - 1, floor(p16(a) x 2^k)). A limit P(a) of the register file therefore means
  a true power of P(a) x 2^-(LE + 16).
* ok(a) is pcmp(a) <= P(a).
* mu'(a) = min(65535, max(0, mu(a) + floor(step x (pcmp(a) - P(a)) / 4096))). floor rounds toward
  minus infinity, and the saturation applies to the whole sum.
* d'(a) is formed from mu'(a) by the weighting rule above. mu' goes to the dual RAM and d' to the
  working d words.

Iteration loop
--------------

Iteration n = 1, 2, ... runs weighting, Gram, inversion and weights with the duals left by the
previous iteration (the stored duals in iteration 1). The loop stops after the iteration in which
every ok(a) holds, or after iteration cap. The duals written back are that last iteration's mu',
so they are stepped once more even in an iteration that converged. ``LAST_CONVERGED`` reports
whether every ok(a) held in the last iteration and ``LAST_ITERATIONS`` its number n.

Scaling and quantization
------------------------

* a* is the first antenna that maximizes pcmp(a) / P(a), compared exactly: antenna a beats b when
  pcmp(a) x P(b) > pcmp(b) x P(a).
* If pcmp(a*) = 0, cint = 65536. Otherwise q = floor(P(a*) x 2^32 / pcmp(a*)) and
  cint = floor(sqrt(q)), so cint is c x 2^16 with c = sqrt(P(a*) / pcmp(a*)). c may exceed 1, and
  cint is below 2^24.
* cs = max(0, bit length of cint - 15), at most 9, and c16 = cint >> cs, at most 15 bits.
* prod(a, j) = W16(a, j) x c16, exact, 31 bits signed per part.
* B = 1 + e - cs - Ew, which ranges from -8 to 77.
* m(a) is the largest magnitude of any part of prod(a, j) over j, Rmin = max(0, bit length of
  m(a) - 15), the row exponent is x(a) = min(31, max(0, B - Rmin)) and R = B - x(a).
* The mantissa is N(prod, R) for R >= 0 and prod x 2^-R saturated to 16 bits for R < 0. R can
  exceed 40 when x(a) is held at 31, which N handles like any other shift.
* The true weight is mantissa x 2^-(15 + x(a)) in units of 1 / H_true.

Accuracy
--------

The model's self test (``python3 model/kerria_model.py --self-test``, seed 1) compares every
iteration's W16 and pcmp and the quantized output against a double-precision regularized
zero-forcing solution with the same duals. On random 64 x 8 channels whose layer powers lie within
12 dB of each other, the largest relative error is 3.5e-3 against a tolerance of 5e-3. Most of it
comes from M, whose Q4.11 format holds 1 / sqrt(pivot) with 11 to 12 significant bits for a pivot
near the largest diagonal. The figure holds for channels that the block exponent normalizes so
that the largest part of H is at least 2^14 in magnitude, and for duals of the first iterations of
a subband. Smaller channels lose precision in Hw and W16, and so does the row of an antenna whose
dual nears 65,535 (d = 127).

A layer whose diagonal is below 1/32 to 1/64 of the strongest one (15 to 18 dB weaker after
weighting) has a pivot under PMIN, so the clamp acts on it as extra regularization and its weights
depart from zero forcing. In the self test's channel with layers 4 to 7 24 dB stronger, the
output differs from the floating-point weights by 0.14 relative and the row powers by 0.65. The
result is still exact against the model, and no entry overflows, but the channel source should
keep the layer powers of one subband within 15 dB.

Pivot floor
-----------

A 16-bit Gram matrix can lose rho entirely. For two equal layers the exact pivot of the second
layer is about 2 rho / 2^g units of A, and when that is below one unit the rounded pivot is zero,
a few units or negative. Without a floor, r would need up to 18 bits (pivot 2 gives 185,363) or would
not exist. PMIN = 256 (1/64 in Q2.14) keeps r at or below 16384, so M and every later entry stay
in 16 bits. We ran ``python3 model/kerria_model.py --pivot-cases`` with duals 0 and cap 1:

.. list-table::
   :header-rows: 1

   * - channel
     - rho
     - g
     - A(0,0)
     - raw pivots 1..7
     - r(1)
     - M(1,0)
     - f
   * - every sample 16384+0j
     - 0
     - 21
     - 8192
     - 2
     - 16384
     - -16384
     - 17
   * - every sample 16384+0j
     - 2^24
     - 21
     - 8200
     - 21 down to 18
     - 16384
     - -16360
     - 17
   * - every sample 16454+0j
     - 0
     - 21
     - 8262
     - -1
     - 16384
     - -16384
     - 17
   * - layers 0 and 1 equal, others random
     - 0
     - 17
     - 9447
     - 0, others 7107 to 9226
     - 16384
     - -16384
     - 15
   * - layer 1 = layer 0 + 1 LSB, others random
     - 0
     - 17
     - 9447
     - 0, others 7107 to 9226
     - 16384
     - -16384
     - 15

In every case the pivot is clamped to 256, no entry of L or M saturates, and the output rows use
their full mantissa range. With equal layers, Ainv gives the second layer a weight column of zero
and the first layer carries both, which is what a regularized inverse does for a repeated layer.
rho lifts the second layer's pivot above PMIN only when 2 rho / 2^g exceeds 256, that is rho
above 2^28 at g = 21. The directed testbench run
(``+test=directed``) carries equal and nearly equal layers with rho 0 and small rho.

Subband and pass schedule
=========================

Subband start
-------------

A subband starts when ``kerria_ingress`` holds a full bank and the sequencer is idle, that is, once
the previous subband has been handed to egress and any requested clear is done. The sequencer takes
the bank and latches cap, rho, step, LE and the subband's exponent and index, and the power unit
copies the 64 limits into words 152 to 159 of the dual RAM (prepare). All of them hold until the
subband has been handed to egress, so register writes during a subband act from the next subband
on. Prepare then reads the 8 dual words of the subband and writes d for all 64 antennas to words
144 to 151.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - pass
     - schedule
   * - weighting
     - one channel word a cycle for ``LANES`` >= 4 (two cycles a word at 3), Hw to the weighted RAMs
   * - Gram
     - groups of one channel half qc and one weighted half qw, 64 cycles a group, diagonal groups
       first; 2 x ceil(10/L) + ceil(16/L) groups
   * - inversion
     - static schedule on the lanes from the triangle, at most 400 cycles
   * - weights
     - output n = 8a + j, lane l computes n = rL + l in round r, 8 cycles a round, ceil(512/L)
       rounds; rows to the work RAM and to the power unit in antenna order
   * - scaling
     - once a subband, after the c computation: one work RAM row per ceil(8/L) cycles through the
       lanes (W16 x c16) into the quantizer

In the Gram pass the first 2 x ceil(4/L) groups hold the eight diagonal entries and come first
(two groups at 4 to 6 lanes, four at three lanes). Their sums, and any sum that completes before
g is known, are held at full width in the inversion unit, which adds rho, finds g once all
2L x ceil(4/L) held sums are in and normalizes them itself. At three lanes the held groups also
contain (0,1), (0,2), (4,5) and (4,6), whose imaginary parts are kept. The last term of any other group is issued only
after g is known.

Cycle counts
------------

The iteration budget of the requirements is 8000 / L + 400 cycles. The pass sums below leave the
rest for turnarounds, in which the lane pipeline drains (7 cycles from address to normalized
result) and the power unit finishes its last update. We estimate about 35 turnaround cycles an
iteration, which fits at every lane count. At the built count of three lanes the workload
testbench run (``+test=workload``) measures 2,881 cycles an iteration against 3,066 and 23,777
cycles a subband at cap 8 against 29,513. At 4, 5 and 6 lanes the same run measures 2,136,
1,807 and 1,605 cycles an iteration (commit ``3354733``, ``LANES`` set in a copy of the
package), and the inversion takes 287 cycles at four lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - weighting
     - Gram
     - inversion
     - weights
     - sum of passes
     - iteration budget
     - left for turnarounds
   * - 3
     - 256
     - 896
     - 400
     - 1,368
     - 2,920
     - 3,066
     - 146
   * - 4
     - 128
     - 640
     - 400
     - 1,024
     - 2,192
     - 2,400
     - 208
   * - 5
     - 128
     - 512
     - 400
     - 824
     - 1,864
     - 2,000
     - 136
   * - 6
     - 128
     - 448
     - 400
     - 688
     - 1,664
     - 1,733
     - 69

A subband at cap 8 takes 8 iterations plus prepare (378 cycles from the bank take to the
weighting pass, for the limit copy and the 64 divisions for d), the c computation (148 cycles)
and the scaling pass (64 x ceil(8/L) + 8 cycles). With every iteration at its full budget this is
about 25,254 cycles at L = 3, 19,862 at 4, 16,662 at 5 and 14,526 at 6, against 29,513
cycles a subband (500 us / 18 at 941 ps). With the pass sums and 35 turnaround cycles, it is
about 18,500 cycles at L = 4.

Shared resources
----------------

Every macro is single-port, so each conflict is settled by the schedule:

* ``u_channel_ram`` is read in every cycle of the weighting and Gram passes, and ``in_ready`` is
  low then. Ingress writes the idle bank in the other cycles, which include the whole weights
  pass (688 cycles or more), so a subband of 128 beats always fits in one iteration.
* The weighted RAMs are written by the weighting pass and read by the Gram and weights passes,
  never in the same pass.
* ``u_dual_ram`` belongs to the power unit. It never uses the RAM while the sequencer may fetch d
  (from ``prepare_done`` or ``update_done`` to ``update_start``).
* ``u_work_ram`` is written by the weights pass and read by the scaling pass of the same subband.
* ``u_out_ram`` is written by the quantizer and read by egress. The scaling pass starts only when
  egress is empty, so a stalled egress stalls the next subband's scaling, and then ingress.

Ingress framing
---------------

A subband is exactly 128 beats and ``in_last`` always ends it. When ``in_last`` comes on any other
beat, or the subband index is 18 or more, the whole subband is discarded, ``INGRESS_ERROR`` is set
and counting restarts at beat 0 with the next beat. This also resynchronizes a source that goes on
sending the rest of a subband after a core reset: its remaining beats end with ``in_last`` before
beat 128 and are dropped.

Lane pipeline
=============

Each lane is a 16 x 16-bit complex multiplier with Booth recoding shared by both products of each
output part and one 4:2 compressor tree per part, after the ASIC macro-cell complex number
multiplier among the reference documents (sections Architecture and The Different Trees). A 40-bit accumulator per part and the normalizer follow it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - address and lane controls registered by the sequencer or the inversion unit
   * - 1
     - RAM read data (218 ps) or triangle select drive the operands, registered in the lane
   * - 2
     - M1: Booth recoding, partial products, first full adder of each first-level 4:2 compressor
   * - 3
     - M2: second full adder of the first level, second and third 4:2 levels
   * - 4
     - M3: carry-save row of the last digit's negation bits, final adder of each part
   * - 5
     - accumulate, 40 bits with clear, one cycle (``sum`` valid when ``last``)
   * - 6
     - normalizer N(sum, shift) registered (``result``)

The path from operand address to accumulator update is 6 cycles, inside the requirements' 7, and
the inversion schedule relies on it. A term is p = (-1 if negate) x A x B with A and B conjugated
on request. ``first`` starts a new sum with the term and ``last`` ends it. The cut between M1, M2
and M3 is set so that their worst setup slacks lie within 94 ps of one another. In run 6 the
first 4:2 level sat whole in M1, and M2 had 80 to 110 ps more slack than M1 and M3, so the level
is now cut between its two full adders. M1 holds the first adder's sum, its lateral carry and
the fourth row, 130 flops a lane more than before.

Every datapath register drives at most 24 loads counted through buffers and inverters to leaf
pins. Broadcast operands, accumulator clears, triangle selects and normalizer controls are
duplicated to meet this, the copies keep a keep attribute, and their area is counted before the
outline is derived. The count is taken by ``scripts/check_fanout``, which treats every flop and
SRAM read port as a datapath register except in the AXI slave, the register file and the reset
synchronizers, whose registers act only on register accesses and resets.

Some cases are met by structure rather than by plain copies. The limit group reaches the
register file as six registered one-hot copies, and the register file forms the limit word as
an AND-OR of its copy's slice. The quantizer reads the sign of a scaled product from sum bits 31
to 39 in turn, which all equal bit 30 because the product is below 2^30 in magnitude. The
inversion unit decodes a lane's result slot once, through kept one-hot group and offset fields.

Memory maps
===========

.. list-table::
   :header-rows: 1
   :widths: 20 20 24 36

   * - instance
     - macro
     - address
     - word
   * - ``u_channel_ram``
     - fakeram_256x128
     - bank x 128 + 2a + q
     - H(a, 4q + k) in bits [32k+31:32k], two banks ping-pong
   * - ``u_weighted_ram0``
     - fakeram7_128x64
     - 2a + q
     - {Hw(a, 4q+1), Hw(a, 4q)}
   * - ``u_weighted_ram1``
     - fakeram7_128x64
     - 2a + q
     - {Hw(a, 4q+3), Hw(a, 4q+2)}
   * - ``u_dual_ram``
     - fakeram_256x128
     - 8s + g (0 to 143)
     - mu of antenna 8g + k of subband s in bits [16k+15:16k]
   * - ``u_dual_ram``
     - fakeram_256x128
     - 144 + g
     - working d of antennas 8g..8g+7, same packing
   * - ``u_dual_ram``
     - fakeram_256x128
     - 152 + g
     - working copy of limits P(8g..8g+7), same packing
   * - ``u_work_ram``
     - fakeram7_64x256
     - a
     - W16(a, j) in bits [32j+31:32j]
   * - ``u_out_ram``
     - fakeram7_64x256
     - a
     - quantized row, same packing; the row exponents are flops in egress

Complex samples are packed {im[15:0], re[15:0]}. Every macro has one port with registered read
data and a read latency of one cycle. The kit's behavioural model of fakeram ORs write data into
the old word, so the project's own models of fakeram7_128x64 and fakeram7_64x256 write plainly
and the RTL never relies on the OR. The register map is in the interface specification.

Clocks and resets
=================

Clocks
------

``clk`` (941 ps) and ``axi_clk`` (1,882 ps) come from one source, and every rising edge of
``axi_clk`` coincides with a rising edge of ``clk``. The boundary is synchronous and timed, not
synchronized. Every ``s_axi_*`` port is driven or captured by an ``axi_clk`` flop in
``kerria_axi_slave``, because a ``clk`` flop would leave 941 ps against the 847 ps that the
1,035 ps port budget allows on the 1,882 ps cycle. Requests cross to ``kerria_regfile`` on ``clk``
by toggle and acknowledge, so each access acts exactly once whatever the phase.

Resets
------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and each passes through
``kerria_reset_sync`` on its own clock (two flops), so the domain reset asserts and releases on
a clock edge. No flop has an asynchronous reset. Each clock also gets one synchronized copy of the
combined reset (either reset asserted), which clears the toggle and acknowledge flops on both
sides. ``s_axi_awready`` and ``s_axi_arready`` stay low until both domains are out of reset.
``in_ready`` and ``out_valid`` are 0 from the first edge of the synchronized reset until it has
ended, and a beat taken on that edge is dropped with the partial subband.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect when asserted alone
   * - ``rst_n``
     - Clears every core unit: ingress (a partial subband is dropped), sequencer, lanes, power
       unit, quantizer and egress (a held or draining subband is dropped). The register file
       returns to its reset values, so the configuration is lost, and ``SUBBAND_COUNT`` and
       ``STATUS`` clear. After release every dual is zeroed before the first subband
       (``DUALS_READY`` 0 until done). Every open AXI access gets exactly one response, OKAY if
       it acted before the reset and SLVERR otherwise.
   * - ``axi_rst_n``
     - Ends the open AXI transaction without a response and clears the crossing. The register
       file keeps the configuration and the datapath runs on undisturbed.

The minimum length of each reset covers the synchronizer latency of both clocks and the slowest
handshake that it must clear, counted in edges of the gated clocks as well.

The minimum low time is 2,823 ps for ``rst_n`` (3 ``clk`` cycles) and 7,528 ps for ``axi_rst_n``
(4 ``axi_clk`` cycles), each with one period for a late first synchronizer sample. Every
pipeline, handshake and gated register clears on the first edge of its synchronized reset. A
write whose response is lost to ``axi_rst_n`` may or may not have acted, and acted at most once.
The interface specification gives the derivation and the outcome of each access that meets a
reset.

Clock gates
-----------

Every clock gate is an ICG cell behind ``kerria_clock_gate``. Its enable is the functional enable
ORed with every reset that clears a flop behind it, including the other domain's reset where it
clears the crossing flops, so no gate can keep a reset from taking effect. Its test enable is
``scan_en``, so every flop sees shift clocks. Each unit has a gate for its idle time, and register
groups with a load enable (limits, configuration, triangle entries) have their own.

Scan
====

Scan replacement and stitching are done in the flow. Every flop except the synchronizer stages is
on one of 32 chains of at most 500 flops, and each chain holds flops of one clock only, so the
``axi_clk`` flops get chains of their own. In ``shift`` both clock ports run at 10 ns with
``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` bypasses the reset synchronizers, so the reset
pins act directly during test. In RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread.

With F_clk flops on ``clk`` and F_axi on ``axi_clk``, the ``axi_clk`` flops take
ceil(F_axi / 500) chains and the ``clk`` flops share the rest evenly. Run 1 had 15,976 ``clk``
flops, which would need 513 a chain on 31 chains. The quantizer's row buffer was then cut from
2,061 to 726 flops, and commit ``608f3da`` removed 834 more: the imaginary part of every hold that takes
only diagonal sums (all holds at four lanes), the row assembly registers of layers that arrive in the round
that writes their row, and the egress spare row. Run 4 has 15,064 scan flops, 483 a chain on
chains 0 to 29, 471 on chain 30 and 103 on the ``axi_clk`` chain. The runs table gives the count
of the latest run.

Chains are cut after global placement as vertical stripes of equal count, and each climbs the
west half of its stripe and comes back down the east half. Once the clock gates are cloned and
the free registers get their leaf buffers, the tree stage stitches each chain again with the
registers of one leaf next to each other, the leaves in the order of their mean place on the
first path. A shift between two registers of one leaf sees almost no skew, while one between
leaves can see tens of picoseconds. The hold buffers in the tree stage's database were counted
by the shift that they delay:

.. list-table::
   :header-rows: 1

   * - chain order
     - hold buffers
     - on shifts between leaves
     - on shifts within a leaf
   * - by placement (run 7)
     - 10,293
     - 6,181 on 7,202 shifts
     - 3,256 on 6,555 shifts
   * - by leaf (run 8)
     - 7,658
     - 1,628 on 2,215 shifts
     - 4,887 on 11,771 shifts

In run 8, 4,646 shifts within a leaf got a buffer, nearly all of them one, where the shift's own
delay falls just short of the repair's 15 ps hold margin. The rest of the buffers sit on the input ports and on nets that feed both a
scan input and logic.

Floorplan
=========

Outline
-------

The core is a 3:2 rectangle at 54% utilization, counting cells and macros over the core as the
flow does. The macro areas come from the kit's LEFs:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - 2,808.96
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722.30
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3,112.20
   * - total
     -
     - 6
     - 6,643.46

With the planning estimate of 9,000 um2 of cells after scan, the core area is
(9,000 + 6,643.46) / 0.54 = 28,969 um2, and a 3:2 rectangle of that area is about
208.5 x 139.0 um, snapped by the floorplan script to the 0.054 um site and the 0.270 um row. The
outline is fixed at RTL freeze from the synthesized cell area by the same formula, width
sqrt(1.5 x area) and height sqrt(area / 1.5).

Lane count
----------

The first synthesis at full size (run 1, four lanes) gave 124,212 cells and 16,920 um2 of cells,
far above the planning figures of 50,000 cells and 9,000 um2. Per unit, after placement:

.. list-table::
   :header-rows: 1

   * - unit
     - placed cells, run 1
   * - four lanes
     - 43,801 (10,950 each)
   * - inversion unit
     - 29,723
   * - power unit
     - 15,271
   * - quantizer (before its row buffer was cut)
     - 12,773
   * - register file
     - 8,860
   * - sequencer
     - 6,370
   * - egress, ingress, AXI slave, other
     - 6,079

Three lanes were then built and measured against four on the same RTL (commit ``a10a8a7``
with the three-lane changes on a copy, ``flow/run_stage.sh synth``, standard cells only):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell area (um2)
     - flops
     - subband cycles
     - iteration cycles (goal)
   * - 3
     - 108,198
     - 13,786
     - 14,690
     - 23,777
     - 2,881 (3,066)
   * - 4
     - 121,643
     - 15,534
     - 16,043
     - 17,760
     - 2,136 (2,400)

Three lanes save 11% of the cells, because the inversion unit needs 12 holds instead of 8 and
shrinks by only about 1,100 cells. Neither count is near 50,000 cells: the excess lies in the
inversion unit, the power unit and the quantizer, not in the lanes. The requirements plan four
lanes and accept 3 to 6 after trial synthesis, and the lane count is chosen as the one whose
cell count comes nearest the planned 50,000. That is three lanes, so ``LANES`` = 3. The
iteration then takes 2,881 cycles against 3,066, which leaves 185 cycles, against 264 at four
lanes. The RTL works for 3 to 6 lanes, and the testbench passes at each.

The outline follows the synthesized area by the formula above. Run 1 gave a core of
256.014 x 170.640 um.

RTL freeze
----------

The RTL was first frozen at commit ``d8c9e44`` with four lanes, and frozen again at commit
``9725038`` with ``LANES`` = 3, once the lane count was set from the cell count. The changes that the first full
pass called for are in (scan fit, the pivot select, requirement 9 fan-out and the three-lane
support), and later RTL changes need a failing test or a sign-off miss that no physical fix can
close. The frozen netlist has 104,920 cells and 14,375.9 um2 of cells with the scan flops
counted, and 6,643.5 um2 of macros. The floorplan stage's own repair then unbuffers and resizes,
which leaves 14,174.0 um2, so the outline is derived from the floorplan database
(``flow/outline.tcl``) and given to the flow in ``flow/floorplan.mk``:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 240.624
     - 160.380
     - 38,591.3
   * - die (2.16 um margin)
     - 244.944
     - 164.700
     - 40,342.3

The utilization at the floorplan is 53.94%. The die area is one of the sign-off limits
(``die_area_um2`` at most 40,343 um2).

Four RTL changes came after the freeze, each called for by a miss that no physical fix could
close. The outline stays as frozen.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - commit
     - change
     - miss
   * - ``77c3b39``
     - two kept copies of the latched rho, each serving half of the inversion holds
     - ``current_rho`` drove 36 loads (requirement 9)
   * - ``d885c3f``
     - ``bank_take`` and ``bank_release`` driven by ``prepare_start`` and ``scale_start``, which
       were loaded from the same terms; a kept copy of the Gram group count for lanes 1 and up
     - synthesis merged each pair, and the rtl check left 161 registers unproved; the group
       count drove 27 loads placed
   * - ``eba63ea``
     - the first 4:2 level of the multiplier cut between its full adders
     - lane stage spreads of 94.6 and 113.1 ps against 94 ps (requirement 9)
   * - ``09cc31d``
     - the Gram table entry of the next group registered in place of the table read from the
       group count (the kept group copy removed), ``fsm_encoding`` none on the sequencer and
       power-unit state machines, and the egress exponents as a packed array
     - synthesis moved the group register to the table's outputs, recoded both state machines
       with unnamed flops and merged the exponents into two wide words, so that the rtl check of
       run 8 left 1,714 registers unproved

Placement
---------

Data flows west to east. The macros and pins are placed by the project's scripts, and the
cells by the global placer, which weighs wire length and timing. The table gives the layout as
built in run 11, the release run: the middle 80% of each unit's cells in x and in y, from
``scripts/layout_boxes.tcl`` and ``scripts/unit_extents.py`` (the inversion unit split at
x = 140 um) on its final database. The placer does not repeat it exactly from one netlist to
the next (in run 8 the inversion unit filled the south-west quarter and the lanes the south
half east of the centre).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - unit
     - place
     - reason
   * - channel RAM, both weighted RAMs
     - west edge column, MY so that pins face east, 0.48 um apart
     - ingress writes them and the lanes read them every cycle
   * - ingress pins, skid buffer
     - pins on M6 over the channel RAM, skid buffer just east of the column
       (x 22 to 32 um, y 98 to 128 um)
     - the column blocks 127.2 um of the 160 um west edge on M1 to M4
   * - power unit
     - north-west, x 43 to 134 um, y 92 to 151 um
     - reads the limits in the register file and the channel operands
   * - register file
     - north, x 72 to 119 um, y 117 to 144 um
     - limits to the power unit, parameters to the sequencer
   * - inversion unit and triangle
     - two parts: west of the centre (18,488 cells, x 34 to 123 um, y 44 to 84 um) and east
       below the dual RAM (8,047 cells, x 159 to 208 um, y 72 to 100 um)
     - its triangle feeds every lane and the rsqrt sits beside the diagonal
   * - sequencer
     - under and among the inversion unit and the lanes, x 64 to 201 um, y 26 to 88 um
     - drives the RAM addresses and every lane's issue
   * - lanes
     - south half: lane 0 south-east (x 164 to 227 um, y 8 to 73 um), lane 1 east of the
       centre (x 131 to 196 um, y 26 to 108 um), lane 2 south of the centre (x 78 to 173 um,
       y 11 to 62 um)
     - write the working RAM in the south-east corner
   * - power unit's dual RAM
     - north edge at 60% of the width
     - warm start of the duals for the power unit
   * - work and outgoing RAMs
     - east edge column, R0 so that pins face west
     - lanes write, quantizer reads
   * - quantizer
     - north-east, x 165 to 207 um, y 81 to 148 um
     - reads the working RAM rows and writes the outgoing RAM
   * - egress, egress pins
     - east, between the two east RAMs (x 206 to 240 um, y 91 to 138 um), pins on M4 in the
       45.4 um the RAMs leave
     - shortest path to the east pins
   * - AXI slave, AXI pins
     - south edge, centre
     - AXI on the south edge
   * - clock, reset and test pins
     - south-west corner and south edge west of the AXI pins
     - the clock spine ends there

The plan first put the lanes centre-west in one stripe each with their operand registers at
the west end, and the inversion unit at the centre beside them. Run 9 held the lanes and the
inversion unit to such fences during global placement and was compared with run 8 at global
route, on the same RTL and flow otherwise:

.. list-table::
   :header-rows: 1

   * - at global route
     - run 8, placer's own
     - run 9, fences
   * - wire length
     - 946,048 um
     - 1,048,654 um
   * - routing resource used, overflow
     - 25.20%, 0
     - 28.25%, 0
   * - setup WNS after repair
     - +38.6 ps
     - +28.3 ps
   * - hold WNS after repair
     - +6.5 ps
     - +3.4 ps
   * - worst lane stage spread
     - 82.8 ps
     - 94.2 ps (over 94)
   * - insertion, skew (placement wires)
     - 347.1 ps, 62.4 ps
     - 346.2 ps, 58.0 ps

The fences lengthened the wires by 11%, used more of the routing, left 10 ps less setup slack
and a lane over the stage spread limit. The lanes write the working RAM in the east column, so
the fences moved them away from their results' destination to shorten the operand wires from
the west. The flow keeps the placer's own placement, and the table above describes it.

The macros keep R0 or MY, so their pins lie on a vertical edge on M4 and their supply rails run
horizontally on M4. Each macro sits flush with the core edge, because rows narrower than 14 um
get no taps. The three west macros stand ten M4 pitches (0.48 um) apart. Where they abutted in
run 6, the wire to a pin at the foot of the upper macro came within M4 spacing of the lower
macro's outline. Channels between macros carry pins and taps, and placement density and soft
blockages keep logic out of them. The pin counts are 141 ingress, 269 egress, 112 AXI and 70
clock, reset and test.

Power grid
==========

The grid has M1 rails along the rows, M5 and M6 straps over the core (M5 straps over every RAM to
reach its M4 rails), M7 straps 0.544 um wide at a 21.6 um pitch over the core, and M8 and M9 straps
with the block's power pins on M9. Signals route on M1 to M7. The static IR drop must stay within
3% per rail at the workload's activity, with 4 mW per 256x128 macro, 2 mW per 128x64 and 3 mW per
64x256 (18 mW for the six). The block is one level, so the whole 3% is measured from the M9 pins,
and the drop outside the block is the SoC's own budget. Strap widths and pitches are set by the
static drop analysis of the flow.

Clock plan
==========

``clk`` enters at the south-west corner, and the farthest sinks are about 347 um away (the
north-east corner). The targets are 350 ps insertion delay and 80 ps skew at SS for every
``clk`` sink, RAM clock pins included. The tree is built in six parts:

- Gate clones. The unit gates drive up to 2,000 registers each, spread over their unit, and
  the tree builder's own trees behind them made the gated registers up to 190 ps later than
  the free ones. Every ICG is cloned next to each group of at most 24 clock pins within a
  span of 30 um, so that a gated register sits one gate below the tree. Registers
  without a gate get a leaf buffer for each such group, and every RAM clock pin gets a leaf
  buffer of its own beside the pin.
- Trunk. Three BUFx16f buffers, about 90 um apart, carry the clock from the pin to the
  centroid of the gates and leaf buffers.
- Tree. The tree builder balances the trunk's end against the gates and leaf buffers, in
  clusters of up to 16 within 40 um and with a buffer at least every 40 um. The whole clock
  network is SLVT, which is about 15% faster than LVT.
- Wide upper wires. The trunk and every tree net that reaches no register or RAM clock pin
  route on M6 and M7 at three times the minimum width and twice the spacing (rule
  ``clock_trunk``), and the tree is built and repaired on that wire's estimate
  (4.07 ohm/um and 0.24 fF/um, ``flow/clock_wires.tcl``). The nets that reach the registers
  keep the default rule and route mostly on M2 and M3, within the 30 um of their cluster.
- Skew step. On the routed and extracted design, the cell that drives a branch's registers
  (a gate clone or a leaf buffer) is made one threshold slower at a time while the branch's
  earliest register lies more than 75 ps before the latest register. A swap stands only where
  the branch gets later, none of its registers passes the latest one and no clock pin's
  transition exceeds the slowest one before the step. Setup and hold are mended after it.
- ``axi_clk``. The small ``axi_clk`` tree gets delay buffers at its root until its mean
  arrival at the AXI slave is within 10 ps of the ``clk`` arrival at the register file, so
  that the timed crossing sees no extra skew.

Insertion delay and skew are measured at SS by ``scripts/check_clock_tree`` over the clock
pins of the registers and the SRAMs, which are the sinks that the targets are for. The clock
pins of the gates are reported apart, since a gate is a branch of the tree and not a sink.
The same script reports the ``axi_clk`` latency minus the ``clk`` latency at the registers on
both sides of the timed crossing, and the trunk's wire by layer. It reads the routed design's
parasitics, and before detailed routing the global router's (``5_1_grt_slow.spef``).

The wide rule follows the deck. M4 to M7 forbid a width at an even multiple of the minimum
(M6.W.3, M7.W.3, and M4.W.3, which double width broke in run 4), and a wire of three minimum
widths keeps its edges on the 32 nm grid of M6 and M7. The global router gives layer ranges
by class of net (``set_routing_layers -clock``), and that range holds only for clock nets
that drive no register, which is the set that the rule covers.

Up to run 13 the upper tree nets ran on M4 to M7 at default width, and the routed tree
missed both targets (358.6 ps of insertion and 93.5 ps of skew in run 13). Their routed
paths had up to twice the resistance that the pins' distance gave, and as much coupling as
ground capacitance. On run 13's placement, the plan above gave 302.1 ps and 39.7 ps at SS on
global-route parasitics, against 378.8 and 104.1 ps with the M6 and M7 range alone at default
width (run 14 trials, ``runs/run14_wide_tree.rst``). Routed, the plan gave 314.2 ps of
insertion and 53.7 ps of skew (run 14), and the skew step had nothing to do. The release run
of release 1.1 gave 311.8 ps and 51.7 ps routed, again with no swap in the skew step (run 15,
``runs/run15_release_1_1.rst``).
