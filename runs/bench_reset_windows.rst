==========================================
Bench: reset windows and axi_rst_n length
==========================================

The testbench now checks the ports from the edges that the interface specification gives after
each reset pin falls (Ports, and Accesses during and after a reset). ``in_ready`` and
``out_valid`` must be 0 from the third ``clk`` edge after ``rst_n`` falls, the AXI readies,
``s_axi_bvalid`` and ``s_axi_rvalid`` from the third ``axi_clk`` edge after ``axi_rst_n`` falls,
and during ``rst_n`` no access may be accepted after the second ``axi_clk`` edge. Every AXI
handshake is counted from the release on, and a master whose response phase was ended by
``axi_rst_n`` leaves its reset with the response ready high. Before, the AXI checks started only
after 8 ``clk`` cycles of reset and every handshake in the 8 cycles after a release was dropped,
so no minimum-length reset was checked. ``kerria_axi_regfile_tb`` got the same windows and
counting.

We ran ``signoff run signoff/kerria_prc.toml --only bench -j 4`` on ``e3cd7f8`` (new checks, cases
unchanged with ``axi_rst_n`` at 3,764 ps) and on ``58e0293`` (cases regenerated at 5,646 ps), and
``tests/unit/periphery.sh`` on ``f504247`` (3,764 ps) and ``fd21044`` (5,646 ps).

At 3,764 ps
===========

The top-level bench fails in ``axi_reset``::

    FAIL  bench        15 of 16 items passed, 20 s
            fail run/test=axi_reset: BENCH FAIL axi_reset: 2 errors, after: ERROR cycle 16176 (15222.1 ns): write response without an open write

and the run's log shows the access that the reset left open::

    write 010,   axi_rst_n 4 cycles after its address: no response
    ERROR cycle 16176 (15222.1 ns): write response without an open write
     read 010,   axi_rst_n 4 cycles after its address: no response
    ERROR cycle 16210 (15254.1 ns): read response without an open read

A copy of the bench that printed the edge counts showed both responses taken on the first
``axi_clk`` edge after the release, which is the third edge after the fall. The slave sees the
pin through its two-flop synchronizer, so its flops first clear on that third edge, and a
3,764 ps pin has already risen before it. A response raised on the second edge is therefore
still up when the master leaves its reset. ``both_resets`` passed at this length in the
top-level bench. The unit testbench failed on seeds 1, 2 and 3 (14, 17 and 15 errors) in the
sweeps of ``axi_rst_n`` alone and of both resets, for example::

    ERROR 10008476: write response without an accepted write, axi_clk edge 1 after axi_rst_n rose
    ERROR 10800798: read response without an accepted read, axi_clk edge 1 after axi_rst_n rose

At 5,646 ps
===========

.. list-table::
   :header-rows: 1

   * - check
     - ``axi_rst_n`` 3,764 ps
     - ``axi_rst_n`` 5,646 ps
   * - top-level bench, 12 runs
     - ``axi_reset`` fails (2 errors), 11 pass
     - 12 pass (16 of 16 items)
   * - unit testbench, minimum-length cases
     - fail on every seed
     - pass on every seed
   * - unit testbench, sweeps one period shorter
     - ``axi_rst_n`` and both resets fail at 1,883 ps
     - ``axi_rst_n`` and both resets fail at 3,765 ps (7, 5 and 5 errors)

At 5,646 ps no access left open by ``axi_rst_n`` is answered, at any of the 12 offsets of
``axi_reset`` and ``both_resets``. ``signoff run signoff/kerria_prc.toml --only
lock,design,bench,mutants,coverage -j 4`` on ``fd21044`` ended::

    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 284 s
            note: survivor 13 (all): rtl/kerria_normalizer.sv:51: 'value[j] != value[j+1]' stuck at 1, in the logic of g_lane[2].u_lane.g_normalize[1].u_normalizer.leading
            note: survivor 106 (control): rtl/kerria_inversion.sv:453: u_inversion.unit_active_hold inverted
    SIGNOFF PARTIAL kerria_prc (not signed off): 5 passed; not run: gatesim, ...

Mutants caught 29 of 30 and 19 of 20, and coverage reached 1,739 of 1,744 lines and 638 of 645
branches. The same run on ``fafca78`` (without ``lock``) gave the same figures, the same two
survivors and the same verdict and catching run for every mutant.

Open and not checked
====================

- The unit testbench still ends with ``UNIT FAIL``. Its short sweeps run one ``axi_clk`` period
  below the minimum to model a first synchronizer sample that resolves late, and at 3,765 ps the
  stale response comes back on the first edge after the release. The 5,646 ps minimum leaves no
  period for a late first sample. With the minimum at 7,528 ps and the short sweeps at 5,647 ps
  a local copy of the unit testbench passed on all three seeds. The minimum is the
  specification's to set, so this stays open.
- Each new window was set one edge earlier in a local copy, and the level and acceptance checks
  then failed in both benches. The committed benches were not run that way.
- During ``rst_n`` the top-level bench checks ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` low from the third ``axi_clk`` edge after the fall (``8d6b15d``, bench 16 of
  16). With that edge set one earlier in a copy, ``core_reset`` and ``both_resets`` failed on a
  ready high at edge 2. The unit testbench checks the readies low while the slave's reset copies
  are asserted, and fails on an access accepted after edge 2.
- The gate-level runs of the bench (``gatesim``) and the full sign-off were not run. The top-level
  bench ran at one seed and at the reset phases of the cases. Metastability is not simulated.
