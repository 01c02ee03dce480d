# Kerria-PRC

Kerria-PRC is the per-antenna power-constrained zero-forcing precoder of a 64-antenna radio unit.
For each of the 18 subbands of a slot it takes the 64 x 8 downlink channel, weights it by one dual
variable per antenna, forms and inverts the regularized 8 x 8 Gram matrix by Cholesky
factorization, forms the 64 x 8 weights and steps each dual by its antenna's power excess, for up
to eight iterations. The weights are then scaled so that the worst antenna meets its limit and
sent out as 16-bit I/Q with one exponent per antenna row. The block is one flat ASAP7 level,
`kerria_prc`, with four complex multiply-accumulate lanes and six SRAM macros, clocked at
941 ps (1.0625 GHz) with an AXI4-Lite port at half that rate.

![Placed block](runs/placed.png)

The picture shows run 5, the frozen RTL after detailed placement, cells coloured by unit (lanes in
blue shades, inversion unit red, power unit orange, quantizer violet, sequencer cyan, register
file olive, macros dark grey). It is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_image.py`.

## Targets and results

The RTL is frozen at commit `d8c9e44`. Run 4 is the first full pass to GDS, on the RTL of commit
`608f3da` (branch `run4`, which adds the flow of `main` to that RTL); run 5 places the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 12 of 12 runs pass | `signoff --only lock,design,bench`, commit `d8c9e44` |
| iteration time at 4 lanes | at most 2,400 cycles | 2,136 cycles | bench `+test=workload`, commit `d8c9e44` |
| subband at the iteration cap | at most 29,513 cycles | 17,760 cycles | bench `+test=workload`, commit `d8c9e44` |
| coverage | 90% of lines and branches | 99.7% and 98.4% | `signoff --only coverage`, commit `608f3da` with the bench of `b61bb04` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95% | `signoff --only mutants`, same |
| cells | about 50,000 (planning figure), at most 150,000 synthesized | 115,850 synthesized | run 5 |
| outline | 54% utilization counting macros | die 254.610 x 171.180 um, 53.96% by the formula, 53.30% after the floorplan stage (missed) | run 5 |
| setup slack, SS, func, placed | at least -47 ps at this stage | -1.47 ps (TNS -5.12 ps) | run 5 |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 466 | run 5 |
| requirement 9, loads | at most 24 a datapath register | at most 24 (placed) | run 5 |
| requirement 9, lane stages | M1, M2, M3 within 94 ps | 103 to 134 ps (placed, missed) | run 5 |
| clock insertion and skew, SS | 350 ps, 80 ps | 347.0 ps, 80.4 ps (after the tree, wires estimated) | run 4 |
| axi_clk against clk at the boundary | no extra skew | -2.5 ps mean | run 4 |
| SLVT share | at most 35% | 1.2% | run 4 |
| routed timing, both corners, both modes | no negative slack | setup -63.0 ps at SS in func (115 endpoints), hold +0.8 ps | run 4, sign-off |
| clock insertion and skew, SS, routed | 350 ps, 80 ps | 402.3 ps, 138.8 ps (missed) | run 4 |
| routing and DRC | clean | 2 M4 spacing violations at RAM pins, 4 M4.W.3 markers on the trunk | run 4, sign-off |
| LVS, equivalence, gate-level bench, power, IR drop | pass | pass (71.8 mW on the workload) | run 4, sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed; rtl, routing, drc, slack, clocks and electrical failed | run 4, second run |
The block is not signed off. The figures above come from the commits and runs named in the
table, and the runs are recorded in `runs/`. The block is one flat level, so no timing across
levels is needed.

## Using the repository

The project needs these tools, all on the build machine: OpenROAD and OpenROAD-flow-scripts
(with its ASAP7 platform in `$FLOW_HOME`), Yosys with its SystemVerilog front end, Verilator,
KLayout, Python 3, and `signoff`, the sign-off command, which judges every result.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kerria_prc.toml --only lock,design,bench,mutants,coverage`, the
flow through detailed placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database and `scripts/check_floorplan`, which holds the placed design to the floorplan and scan
targets.

`make signoff` builds everything to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final`), runs `signoff run signoff/kerria_prc.toml` and then every project script,
whatever the others gave: `check-floorplan`, `check-layout` (clock tree, cells, clock gating,
requirement 9), `check-scan` (chain trace and a flush of the final netlist) and `check-reset`
(four-state reset simulation). The project's scripts measure only what `signoff` does not. Each
flow stage runs again only when the content of its inputs or of an earlier stage changed.
Results go to `build/kerria_prc`.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level testbench, its generated cases and the unit testbenches |
| `flow/` | constraints by mode, flow settings and the project's Tcl for every stage |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface specification and plan review |
| `runs/` | the runs table and the record of each run that decided something |
| `scripts/` | the project's own checks |

## What is open

- Run 4 is not signed off (see `runs/run04_first_full_pass.rst`): setup -63 ps at sign-off,
  clock insertion 402 ps and skew 139 ps after routing against 350 and 80, port skew 72 ps at
  17 registers, slew at 98 pins, 2 M4 spacing violations at RAM pins, 4 M4.W.3 markers on the
  double-width trunk (now double spacing only), and the `rtl` check's 1,282 registers that
  differ from the RTL, whose cause is not analysed yet. Each stands in `signoff/pending`.
  Structure, crossings and parasitics were mended in the configuration and by the eco stage.
- The frozen RTL has not been routed. Its placement (run 5) meets the register fan-out of
  requirement 9, but the lane multiplier stages' slacks lie 103 to 134 ps apart against 94 ps.
- Utilization at the floorplan of the frozen RTL is 53.30% against 54% +- 0.5 (listed in
  `signoff/pending`): the floorplan should take the frozen outline as given.
- `LANES` stays 4 although three lanes come nearer the 50,000 cells of the plan (108,198
  against 121,643 synthesized), because the requirements name four lanes. The RTL works at 3
  to 6 lanes.
- The lanes and the inversion unit are not held to the regions that the plan gives them, and
  the inversion unit's south-west patch is the most congested area.
- Two mutants survive (the normalizer's leading-zero cap and the inversion unit's idle hold);
  by reading of the code neither changes an output, and signoff's proof timed out on both.
- The trunk nets are not held to M6 and M7; the router offers no layer range for single nets.
- `signoff` reads the fakeram macros as black boxes, taken as their LEF pins, in the deck checks.

`runs/README.rst` has the runs table and a record of each run.
