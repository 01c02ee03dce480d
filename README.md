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

The picture shows run 3 after detailed placement, cells coloured by unit (lanes in blue shades,
inversion unit red, power unit orange, quantizer violet, sequencer cyan, register file olive,
macros dark grey). It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 12 of 12 runs pass | `signoff --only lock,design,bench`, commit `832885b`; rerun by hand at `e7b2796` |
| iteration time at 4 lanes | at most 2,400 cycles | 2,136 cycles | bench `+test=workload`, commit `e7b2796` |
| subband at the iteration cap | at most 29,513 cycles | 17,760 cycles | bench `+test=workload`, commit `e7b2796` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95% | `signoff --only mutants`, commit `e7b2796` |
| setup slack, SS, func, placed | at least -47 ps at this stage | -30.29 ps (TNS -124 ps) | run 3 |
| utilization at the floorplan | 54% counting macros | 53.95% (core 254.772 x 169.830 um) | run 3 |
| cells | about 50,000 (planning figure) | 121,595 synthesized | run 3 |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 512 (missed) | run 3 |
| routed timing, both corners, both modes | no negative slack | not run yet | |
| clock insertion and skew | 350 ps, 80 ps | not run yet | |
| static IR drop | 3% per rail | not run yet | |
| DRC, LVS, full sign-off | SIGNOFF PASS | not run yet | |

The block is not signed off. It has been placed but not yet routed, and the sign-off checks of
layout, timing with parasitics and the decks have not run. The figures above come from the commits
named in the table, and the runs are recorded in `runs/`.

## Using the repository

The project needs these tools, all on the build machine: OpenROAD and OpenROAD-flow-scripts
(with its ASAP7 platform in `$FLOW_HOME`), Yosys with its SystemVerilog front end, Verilator,
KLayout, Python 3, and `signoff`, the sign-off command, which judges every result.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kerria_prc.toml --only lock,design,bench,mutants`, the flow through
detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the placed database and
`scripts/check_floorplan`, which holds the placed design to the floorplan and scan targets.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final` and `signoff`. Each
flow stage runs again only when the content of its inputs changed. Results go to
`build/kerria_prc`.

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

- Clock tree, routing, GDS and the full `signoff` run have not been run. Only the checks that
  CI runs (lock, design, bench, mutants, the early constraint checks and the floorplan check)
  have passed.
- The scan chains need 512 flops each on the 31 `clk` chains against the limit of 500. The miss
  stands in `signoff/pending`.
- The synthesized design has 121,595 cells against the planning figure of about 50,000. Three
  lanes would come nearest to it but are not built (see the specification, Lane count).
- The worst placed paths (-30 ps) run through the pivot load of the reciprocal square root.
- The lanes and the inversion unit are not yet held to the regions that the plan gives them.
- The project scripts for insertion delay and skew, SLVT share, requirement 9 on the routed
  netlist, clock-gate coverage, the four-state reset simulation and the scan flush are not
  written yet.
- Three mutants survive, though the bars are met: the lane normalizer's saturation range test
  (no bench run drives a lane sum out of 16 bits), a bit of the quantizer's row level, and the
  inversion unit's idle hold. Each needs a better test.
- The block is flat, so no timing across levels is needed.

`runs/README.rst` has the runs table and a record of each run.
