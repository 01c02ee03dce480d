====================================
Bench: axi_rst_n minimum at 7,528 ps
====================================

The 5,646 ps minimum of ``axi_rst_n`` counted the three ``axi_clk`` edges before the slave sees
the reset and kept no period for a first synchronizer sample that misses the falling pin. With
such a miss the slave first sees the reset on the fourth edge, so a response raised on the second
edge is still up at the release of a 5,646 ps reset, and a master that leaves its own reset with
its response ready high completes a handshake for an access that the reset ended. The sweeps of
``kerria_axi_regfile_tb`` one ``axi_clk`` period below the minimum stand for this case, and they
failed.

The minimum is now 7,528 ps (8 ``clk`` cycles, 4 ``axi_clk`` cycles) in the interface
specification, the specification and the integration notes. ``tests/gen_cases.py`` applies
7,528 ps and the cases were regenerated (``axi_reset``, ``both_resets``, ``core_reset`` and
``ingress_error`` changed). ``kerria_axi_regfile_tb`` uses 7,528 ps as its minimum and 5,647 ps
for its short sweeps. The RTL, constraints and flow did not change.

Runs
====

- ``tests/unit/periphery.sh`` at ``4fa0b0c`` (before) and at ``a6b8c46`` (after).
- ``tests/unit/periphery.sh`` at ``a6b8c46`` on a copy of the RTL whose AXI reset does not clear
  ``s_axi_rvalid``.
- ``signoff run signoff/kerria_prc.toml --only lock,design,bench,coverage,mutants,gatesim -j 8``
  at ``a6b8c46``, on run 16's build folder. Every flow stage's content hash at ``a6b8c46``
  equals the stamp that run 16 wrote (no file under ``rtl/``, ``flow/``, ``models/`` or
  ``design.json`` changed since ``9693193``), so its ``1_2_yosys.v`` and ``6_final.odb`` are the
  netlists of this commit. The ``6_final.odb`` hash in the report equals run 16's.

Before, at ``4fa0b0c``::

    axi seed 1: UNIT FAIL (7 errors)
    axi seed 2: UNIT FAIL (5 errors)
    axi seed 3: UNIT FAIL (5 errors)

and after, at ``a6b8c46``::

    axi seed 1: UNIT PASS
    stream seed 1: UNIT PASS
    axi seed 2: UNIT PASS
    stream seed 2: UNIT PASS
    axi seed 3: UNIT PASS
    stream seed 3: UNIT PASS

With ``s_axi_rvalid`` left out of the AXI reset, the unit testbench fails on every seed (31, 877
and 27 errors), first with::

    ERROR 10919364: ready or response high from axi_clk edge 3 after axi_rst_n fell

The sign-off checks ended::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  gatesim      24 of 24 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 417 s
    SIGNOFF PARTIAL kerria_prc (not signed off): 6 passed; not run: size, equiv, ...

.. list-table::
   :header-rows: 1

   * - check
     - ``axi_rst_n`` 5,646 ps (``4fa0b0c``, run 16)
     - ``axi_rst_n`` 7,528 ps (``a6b8c46``)
   * - unit testbench, minimum-length cases
     - pass on every seed
     - pass on every seed
   * - unit testbench, sweeps one period shorter
     - 3,765 ps, fail on seeds 1, 2 and 3 (7, 5 and 5 errors)
     - 5,647 ps, pass on every seed
   * - top-level bench, 12 runs
     - 16 of 16 items
     - 16 of 16 items
   * - gate-level bench on both netlists, four start states
     - 24 of 24 items
     - 24 of 24 items
   * - coverage, lines and branches
     - 1,739 of 1,744, 638 of 645
     - 1,739 of 1,744, 638 of 645
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)

Not checked
===========

- No layout run and no full sign-off were made at ``a6b8c46``. The layout checks of run 16 stand
  for these netlists because their inputs are unchanged.
- The top-level bench ran at one seed and at the reset phases of the cases. Metastability is not
  simulated, and the late first sample is modelled only by the unit testbench's short sweeps.
