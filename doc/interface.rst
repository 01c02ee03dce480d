==================================
Kerria-PRC interface specification
==================================

Kerria-PRC takes the channel of one subband at a time on a 128-bit valid/ready stream, computes
its precoder weights and sends them out on a 256-bit valid/ready stream, one antenna row a beat.
An AXI4-Lite slave gives access to the limits, the regularization, the step, the iteration cap
and the status. The streams run on ``clk``, the AXI4-Lite port on ``axi_clk``. This note gives
what is seen at the ports and registers, and the outcome wherever two requests meet on one
address or resource.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     -
     - AXI clock, 1,882 ps, rising edge on every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - AXI reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk``
     - channel beat handshake
   * - ``in_data[127:0]``
     - in
     - ``clk``
     - four complex samples, sample k in bits [32k+31:32k], {im[15:0], re[15:0]}
   * - ``in_exponent[4:0]``
     - in
     - ``clk``
     - block exponent e of the subband, taken from the first beat
   * - ``in_subband[4:0]``
     - in
     - ``clk``
     - subband index 0 to 17, taken from the first beat
   * - ``in_last``
     - in
     - ``clk``
     - last beat of a subband
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk``
     - weight row handshake
   * - ``out_data[255:0]``
     - out
     - ``clk``
     - eight complex mantissas of one antenna row, layer j in bits [32j+31:32j]
   * - ``out_exponent[4:0]``
     - out
     - ``clk``
     - row exponent x(a)
   * - ``out_subband[4:0]``
     - out
     - ``clk``
     - subband index of the row
   * - ``out_last``
     - out
     - ``clk``
     - row 63, the last of a subband
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit byte address (bits 1:0 ignored, so a byte address selects its word),
       32-bit data, ``awprot`` and ``arprot`` ignored
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - shift enable (clock gate test enable), reset synchronizer bypass
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     -
     - scan chains, stitched in the flow

Every output port comes from a flop of its own clock, and every input port goes to a flop of its
own clock through little logic. The outside budgets are 376 ps on ingress, 470 ps on egress
(``in_ready`` and ``out_ready`` included) and 1,035 ps both ways on AXI4-Lite. ``in_ready`` and
``out_valid`` are 0 from the third ``clk`` edge after ``rst_n`` falls until the reset has ended,
and the AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` from the third ``axi_clk`` edge after
``axi_rst_n`` falls. During ``rst_n`` alone the slave still answers the open accesses (see
Resets).

Channel ingress
===============

Beat b = 2a + q of a subband carries H(a, 4q..4q+3) of antenna a = 0..63 and layer half q, sample
k being layer 4q + k. A subband is exactly 128 beats and ``in_last`` comes with beat 127.
``in_exponent`` and ``in_subband`` are read from the first beat only.

Beats enter a two-entry skid buffer, so ``in_ready`` can come from a flop and the stream runs at
one beat a cycle while a bank is free and the channel RAM is idle. The buffer writes the head beat
into the channel RAM (``u_channel_ram``, address bank x 128 + b), whose two banks are filled
alternately. A bank that holds 128 good beats is handed to the sequencer, which takes it at the
start of a subband and releases it when it no longer reads it. Banks are filled, taken and
released in the same order (0, 1, 0, ...).

Framing and discards
--------------------

``in_last`` always ends a subband, and the beat count restarts at 0 with the next beat. The
subband is discarded and ``STATUS.INGRESS_ERROR`` is set once when:

* ``in_last`` comes on any beat other than beat 127 (early or late), or
* the subband index of the first beat is 18 or more.

``INGRESS_ERROR`` is set when the subband's ``in_last`` beat leaves the skid buffer.
A discarded subband never reaches the sequencer, and its bank is filled again by the next
subband. Beats after beat 127 without ``in_last`` are dropped until ``in_last``. A source that
goes on sending the rest of a subband after a core reset is resynchronized in the same way: its
remaining beats are counted from 0, end with ``in_last`` before beat 127 and are discarded with
one ``INGRESS_ERROR``.

Conflicts on the channel RAM
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests that meet
     - outcome
   * - sequencer read (weighting and Gram passes) and an ingress write in the same cycle
     - the read goes first; the beat stays in the skid buffer and ``in_ready`` falls when both
       entries are full
   * - next subband while both banks hold subbands (one full, one taken)
     - the beats wait in the skid buffer, ``in_ready`` stays low until the taken bank is
       released; no bank in use is ever written; a subband whose index is 18 or more drains even
       while both banks are full
   * - discarded beats while the RAM is busy
     - they are dropped without a RAM cycle, so they drain even during a long read burst

The weighting and Gram passes read the channel RAM in every cycle, so ingress proceeds in the
cycles between and in the whole inversion and weights passes.

Weight egress
=============

A subband leaves as 64 beats in antenna order a = 0..63, ``out_last`` on row 63. The quantizer
writes the rows into the outgoing RAM (``u_out_ram``) and the 64 row exponents into flops, and
egress then reads the rows out into one output register. The RAM read data is valid for one
cycle, so a row that the output register cannot take because ``out_ready`` is low is read
again from the RAM in the same cycle. The stream runs at one row a cycle with ``out_ready``
high and holds ``out_data``, ``out_exponent``, ``out_subband`` and ``out_last`` unchanged for as
long as ``out_ready`` stays low.

``empty`` tells the sequencer that no subband is held in the RAM: it falls when the quantizer
signals that the 64 rows are written and rises once row 63 has been read and no fetched row
waits to be read again. Row 63 may still wait in the output register when ``empty`` rises.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests that meet
     - outcome
   * - next scaling pass and a subband still held by egress under back-pressure
     - the scaling pass starts only when ``empty`` is 1, so a stalled egress stalls the next
       subband's scaling and, through the banks, ingress
   * - quantizer write and egress read of ``u_out_ram``
     - never in the same cycle, because rows are written only while ``empty`` is 1 and read only
       while it is 0

AXI4-Lite port
==============

Transfers
---------

The slave holds at most one write (address and data together) and one read. It raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle after it has seen both
``s_axi_awvalid`` and ``s_axi_wvalid``, and ``s_axi_arready`` for one cycle after it has seen
``s_axi_arvalid``, so every ready depends only on flops. A new write is accepted after the
previous write response has been taken, and a new read after the previous read data has been
taken. Address bits [1:0] are ignored.

Each accepted access is passed to the register file on ``clk`` and acts there exactly once.
Accesses cross one at a time. With the response channel ready, the response follows the accepting
edge by two ``axi_clk`` cycles, or, while an access of the other channel is crossing, by two
``axi_clk`` cycles after that access's response.

Write and read together
-----------------------

Accesses act in the order in which they were accepted. A write and a read accepted on the same
edge act write first, so a read of the address just written returns the new value. A read
accepted earlier than a write acts first, even if the write is accepted while the read is still
open. The write and read responses are independent, and either may be taken first.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - access
     - response
   * - read or write of a mapped register
     - OKAY
   * - write to a read-only register (``ID``, ``SUBBAND_COUNT``)
     - OKAY, no effect
   * - read or write of an unmapped address
     - SLVERR, read data 0, no effect
   * - access open when the core reset is seen
     - OKAY if it acted before the reset, else SLVERR with read data 0 (see Resets)

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 44 16

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 32'h4B50_5243
     - 32'h4B50_5243
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``CLEAR_DUALS``: a write of 1 zeroes every dual before the next subband; reads 1
       until the clear is done; a write of 0 has no effect
     - 1
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - * bit 0 ``BUSY``: 1 while the sequencer works on a subband (from its start until its rows
         are handed to egress) or clears the duals
       * bit 1 ``DUALS_READY``: 0 from a core reset, and from the start of a clear, until the
         clear is done; a clear written to ``CONTROL`` starts once the sequencer is idle
       * bit 2 ``INGRESS_ERROR`` (sticky, write 1 to clear), bit 3 ``LAST_CONVERGED``, bits [7:4]
         ``LAST_ITERATIONS``, bits [12:8] ``LAST_SUBBAND``
     - ``INGRESS_ERROR`` 0, others from the sequencer
   * - 0x00C
     - ``ITERATION_CAP``
     - RW
     - [3:0]; a written value of 0 is stored as 1 and values above 8 as 8
     - 8
   * - 0x010
     - ``RHO``
     - RW
     - [31:0]
     - 0
   * - 0x014
     - ``STEP``
     - RW
     - [15:0]
     - 0
   * - 0x018
     - ``LIMIT_EXPONENT``
     - RW
     - [5:0]
     - 32
   * - 0x01C
     - ``SUBBAND_COUNT``
     - RO
     - [15:0] subbands handed to egress since ``rst_n``, counted when the 64 rows are quantized
       and before they leave, together with the ``LAST_*`` fields; wraps from 65,535 to 0
     - 0
   * - 0x100 + 4a
     - ``LIMIT[a]``, a = 0..63
     - RW
     - [15:0]; a written value of 0 is stored as 1
     - 16'hFFFF

Bits outside the fields read 0 and are ignored on write. Writes honour ``s_axi_wstrb``: the new
value is the old one with the enabled byte lanes replaced, and the clamp of ``ITERATION_CAP`` and
the 0-to-1 rule of ``LIMIT`` apply to that value. ``CLEAR_DUALS`` and the W1C bit act only when
byte lane 0 is enabled. The clear request comes out of ``rst_n`` set, so every dual is zeroed
before the first subband after a core reset.

An ``ingress_error`` pulse and a W1C write of ``INGRESS_ERROR`` in the same cycle leave the bit
set. A write of 1 to ``CLEAR_DUALS`` in the cycle that the clear finishes leaves the request set,
so a second clear follows.

Configuration during a subband
------------------------------

``ITERATION_CAP``, ``RHO``, ``STEP`` and ``LIMIT_EXPONENT`` are latched by the sequencer at the
start of each subband, so a write during a subband takes effect from the next one. A write whose
response has been received before the subband's last beat is sent acts on that subband, and one
accepted after the subband's first row has left acts from the next subband on. In between either
is possible. The 64 limits are copied into the working copy in the dual RAM one group of eight a
cycle in the eight cycles after the start. A limit write that acts while that copy runs reaches
the current subband if it acts before its group of eight is read, and the next subband otherwise.
The order is free, and a test must accept either.

Clock crossing
==============

``kerria_axi_slave`` on ``axi_clk`` holds the address, the write data and strobes, the read data
and the response, and flips a request toggle when it passes an access on. ``kerria_regfile`` on
``clk`` executes the access in the ``clk`` cycle in which the toggle differs from its acknowledge
toggle, stores the read data and the response, and flips the acknowledge. The slave answers when
the two toggles are equal again. The boundary is synchronous, so these paths are timed in one
``clk`` cycle and need no synchronizer.

Each clock has one copy of the combined reset (core or AXI reset asserted). The ``axi_clk`` copy
is a flop in the slave that samples both synchronized resets. The ``clk`` copy is a flop in the
register file that samples the core reset and the ``axi_clk`` copy, so it stays asserted one
``clk`` cycle longer. The ``axi_clk`` copy clears the request toggle and the ``clk`` copy clears
the acknowledge toggle. Because the ``clk`` copy rises no later than the ``axi_clk`` copy and
falls after it, the register file never sees one toggle cleared and the other not, and no
phantom or repeated access can follow a reset of either side. The register file also executes
nothing while the core reset is asserted.

The crossing and reset-state flops are not clock gated. Every gated register group has the reset
that clears it ORed into the gate's enable, and groups without a reset have none.

Resets
======

Each reset passes through a two-flop synchronizer on its own clock, so it asserts and releases
on a clock edge. ``scan_mode`` bypasses the synchronizers. No flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect when asserted alone
   * - ``rst_n``
     - Clears every core unit. Ingress drops the beats in its buffer and any partial subband and
       frees both banks. Egress drops a held or draining subband, ``out_valid`` falls and
       ``empty`` is 1. The registers return to their reset values (``STATUS.INGRESS_ERROR`` and
       ``SUBBAND_COUNT`` included). Every access open when ``rst_n`` falls gets exactly one
       response: OKAY, with its read data, if the register file executed it before the reset,
       else SLVERR with read data 0. An OKAY always stands for an access that acted.
   * - ``axi_rst_n``
     - Ends the open AXI accesses without a response and clears the crossing. The
       configuration is kept and the datapath runs on undisturbed. A write that was accepted
       before the reset may or may not have acted, and it acted at most once.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - reset
     - low for at least
     - ``clk`` cycles
     - ``axi_clk`` cycles
     - reason
   * - ``rst_n``
     - 2,823 ps
     - 3
     - 1.5
     - the synchronized core reset must span an ``axi_clk`` edge, so that the slave sees it and
       the request toggle is cleared, plus one cycle for a late first sample
   * - ``axi_rst_n``
     - 7,528 ps
     - 8
     - 4
     - the slave first sees the reset on the third ``axi_clk`` edge after the pin falls, or the
       fourth after a late first sample, and a response raised on the second edge must be
       cleared there before the release

Both synchronized resets must last at least two ``clk`` cycles for the crossing. Every periphery
pipeline and handshake (skid buffer, bank states, egress read pipeline and output register,
crossing toggles, AXI channel state) clears on the first edge of its synchronized reset, and
every clock gate opens for that edge. A core reset of one ``clk`` period gives false OKAY
responses in the unit testbench, so the minimum is not conservative by more than one period.

Accesses during and after a reset
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - situation
     - outcome
   * - AXI access open when ``rst_n`` asserts
     - one response each (see Resets above), accesses accepted before the readies fell included
   * - AXI access presented while either reset is asserted
     - An access presented before ``rst_n`` falls may still be accepted up to the second
       ``axi_clk`` edge after the fall, and is answered as above. After that no access is
       accepted until both resets have ended (an AXI master holds its valids low during
       ``axi_rst_n``).
   * - AXI access presented in the first cycle after the reset ends
     - accepted once both domains are out of reset, within 4 ``axi_clk`` cycles of the release
       of ``rst_n`` and 5 of ``axi_rst_n``, and acts exactly once
   * - ingress beat presented during ``rst_n``
     - not accepted; ``in_ready`` falls on the first ``clk`` edge that samples the synchronized
       reset and rises 3 ``clk`` cycles after release; a beat taken on that first edge is
       dropped
   * - egress under ``rst_n``
     - ``out_valid`` falls on the first edge of the synchronized reset and the held rows are
       lost

Both resets together act as ``rst_n`` alone, except that open AXI accesses end without a
response.

Verification
============

The unit testbenches in ``tests/unit`` cover this note. ``tests/unit/periphery.sh`` builds them
with Verilator (``--binary --timing``), runs each from a random start state with seeds 1, 2 and 3,
and passes only when every run ends with ``UNIT PASS``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - testbench
     - cases
   * - ``kerria_axi_regfile_tb``
     - reset values, strobes, clamps, read-only and unmapped addresses, W1C, ``CLEAR_DUALS``,
       limit word port; write and read together (write first), read accepted ahead of a write;
       200 random accesses with held responses, each executed once; each reset alone after 1 to
       12 accesses, then an access in the first cycle after the reset; each reset and both
       together at the minimum length and one period of its clock shorter, starting in each of
       16 ``clk`` cycles of a write and of a read, with one response per access counted from the
       release, no OKAY without an execution, the readies and responses 0 from the third
       ``axi_clk`` edge after ``axi_rst_n`` falls, and no access accepted after the second edge
       after ``rst_n`` falls
   * - ``kerria_stream_tb``
     - four subbands read back in bursts while ingress waits for a bank in use; early and late
       ``in_last``, subband 18 and 31, one-beat and 127-beat subbands, six discards and one
       ``INGRESS_ERROR`` each; core reset in mid-subband with the source finishing the old
       subband; egress at full rate, random and 1-in-200 back-pressure with held data checked;
       core reset while draining

Results of ``tests/unit/periphery.sh`` on the RTL of this note:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - testbench
     - seed 1
     - seed 2
     - seed 3
   * - ``kerria_axi_regfile_tb``
     - pass
     - pass
     - pass
   * - ``kerria_stream_tb``
     - pass
     - pass
     - pass

Each check was also seen to fail on a deliberately broken copy of the RTL: acknowledge not
cleared by the AXI reset, read response not cleared by the AXI reset, execution during the core
reset, no SLVERR on the core reset, the slave's combined reset without the core reset, read
before write, cap clamped at 9, an early ``in_last`` kept, an ingress write over a sequencer
read, an egress read without room for its row, and a bank in use written. Metastability is not simulated. Both minimums keep one period
of their clock for a late first sample of the synchronizer, and the sweeps one period below the
minimum stand for that case.
