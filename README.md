# Kerria-PRC

Kerria-PRC is the per-antenna power-constrained zero-forcing precoder of a 64-antenna radio unit.
For each of the 18 subbands of a slot it takes the 64 x 8 downlink channel, weights it by one dual
variable per antenna, forms and inverts the regularized 8 x 8 Gram matrix by Cholesky
factorization, forms the 64 x 8 weights and steps each dual by its antenna's power excess, for up
to eight iterations. The weights are then scaled so that the worst antenna meets its limit and
sent out as 16-bit I/Q with one exponent per antenna row. The block is one flat ASAP7 level,
`kerria_prc`, with three complex multiply-accumulate lanes and six SRAM macros, clocked at
941 ps (1.0625 GHz) with an AXI4-Lite port at half that rate.

![Routed block](runs/run11_final.png)

The picture shows run 11 after routing, cells coloured by unit (lanes in blue shades, inversion
unit red, power unit orange, quantizer violet, sequencer cyan, register file olive, macros dark
grey). It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

Release 1.0 is the commit tagged `v1.0`. Its figures come from run 11, `make signoff` at commit
`a6d524a` from a clean clone and an empty build folder, whose RTL, constraints and flow are those
of the tagged commit. After the pending list was
brought to its figures (`70138f7`), `signoff run --record` on the same database gave SIGNOFF
PASS. Two project-script targets are missed, the clock tree's insertion and skew, so the block
is not signed off (see What is open).

| target | specification | measured | run |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 16 of 16 runs pass | run 11, sign-off |
| lane count | 3 to 6, nearest 50,000 cells | 3 lanes, 102,908 cells synthesized | run 11 |
| iteration time at 3 lanes | at most 3,066 cycles | 2,881 cycles | bench `+test=workload`, run 11 |
| subband at the iteration cap | at most 29,513 cycles | 23,777 cycles | bench `+test=workload`, run 11 |
| coverage, mutants | as sign-off holds them | pass (two survivors listed below) | run 11, sign-off |
| outline | 3:2 at 54% counting macros | die 244.944 x 164.700 um, 53.88% at the floorplan | run 11, `scripts/check_floorplan` |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 452, all 32 flushed on the final netlist | run 11 |
| routed setup, SS, both modes | no negative slack | +5.28 ps | run 11, sign-off |
| routed hold, FF, both modes | no negative slack | +3.95 ps | run 11, sign-off |
| clock insertion, SS, routed | at most 350 ps | 369.5 ps (missed) | run 11, `scripts/check_clock_tree` |
| clock skew, SS, routed | at most 80 ps | 99.6 ps over the register and SRAM pins (missed) | run 11, `scripts/check_clock_tree` |
| `axi_clk` minus `clk` latency at the boundary | balanced | -31.0 to 35.6 ps, mean 0.4 ps | run 11, `scripts/check_clock_tree` |
| port skew, clock slew, slew and load | as sign-off holds them | pass | run 11, sign-off |
| requirement 9, loads | at most 24 a datapath register | pass, most 24 | run 11, `scripts/check_fanout` |
| requirement 9, copies keep their scan | every copy on a chain | 2,183 copies, all on chains | run 11, `scripts/check_fanout` |
| requirement 9, lane stages | M1, M2, M3 within 94 ps | 76.2, 52.7 and 77.4 ps | run 11, `scripts/check_fanout` |
| SLVT share | at most 35% | 2.92% | run 11, `scripts/check_cells` |
| clock gating | throughout | 92.4% of flops behind a gate | run 11, `scripts/check_clock_gating` |
| reset, four-state | no control output unknown | 4 of 4 runs pass | run 11, `scripts/check_reset_x` |
| IR drop, power | 3% per rail | pass, 62.3 mW on the workload | run 11, sign-off |
| routing, DRC, LVS, parasitics | clean | pass (0 violations after detailed routing) | run 11, sign-off |
| RTL against the netlist (rtl) | every register proved | pass (14 of 44,282 points rest on random cycles) | run 11, sign-off |
| hand-off views | read back, arcs match the block | all read back; setup and hold arcs equal to the block | run 11, `make views-read`, `make views-timing` |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS | run 11, sign-off with `--record` |

The figures above come from the runs named in the table, and the runs are recorded in `runs/`.
Figures that pass through the SRAMs rest on their typical-only views and are estimates. The
block is one flat level, so no timing across levels is needed.

## Using the repository

The project needs these tools, all on the build machine: OpenROAD and OpenROAD-flow-scripts
(with its ASAP7 platform in `$FLOW_HOME`), Yosys with its SystemVerilog front end, Verilator,
KLayout, Python 3, and `signoff`, the sign-off command, which judges every result.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kerria_prc.toml --only lock,design,bench,mutants,coverage` and,
beside it, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that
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
| `doc/` | specification, interface specification, integration notes and plan review |
| `runs/` | the runs table and the record of each run that decided something |
| `scripts/` | the project's own checks |

## What is open

The block is not signed off: `signoff` passes, but two project-script targets are missed. Each
stands in `signoff/pending` with its figure, cause and attempts.

- Clock insertion 369.5 ps and skew 99.6 ps at SS, routed (run 11), against 350 and 80 ps.
  On placement wires the same tree gave 344.1 and 51.4 ps, so routing added 25 ps and 48 ps;
  the cause of that growth is not traced. Run 7 met both (344.5 and 75.9 ps) and run 8 missed
  (360.9 and 98.2 ps). Run 10 tried smaller leaf clusters, BUFx12 leaves, balanced levels,
  and a trunk without its centroid buffer with delay buffers at early leaves, and none gave a
  clearly better tree at global route (`runs/run10_tree_trials.rst`).
- Run 9 fenced the lanes and the inversion unit as the plan had them and lost at global
  route (11% more wire, 10 ps less setup slack), so the specification now describes the
  placer's own placement.
- The tree stage adds 8,965 hold buffers (run 11). In run 8, 4,887 of its 7,658 sat on scan
  shifts within one leaf, where the 15 ps hold margin asks for one buffer more than the shift
  gives.
- Two mutants survive (the normalizer's leading-zero cap and the inversion unit's idle hold);
  by reading of the code neither changes an output, and signoff's proof timed out on both.
- `signoff` reads the fakeram macros as black boxes, taken as their LEF pins, in the deck checks.
- In `shift`, with `scan_en` at 1, OpenROAD finds no capture clock at the scan inputs of the
  registers behind clock gates, because an ICG whose test enable is held at 1 passes no rising
  edge in OpenSTA (the project's `make views-timing` and the flow's own reports). `signoff`
  times those registers.
- The views hold no timing model for `shift`, and the models' clock-to-output arcs are up to
  34.6 ps later than the block's earliest path, which is optimistic for hold at the SoC's
  receiving registers (run 11, `scripts/check_views timing`; see `doc/integration.rst`).

`runs/README.rst` has the runs table and a record of each run. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, mode SDCs, the scan chain order and a Liberty model for each
corner) from the final database. `make views-read` reads each view back (OpenROAD for the
abstract, models, netlist, SPEF and constraints, KLayout for the GDS) and traces the scan chains
on the netlist, and `make views-timing` holds the models' port arcs to the block's own timing at
each corner. `doc/integration.rst` is the note for the SoC team, and `runs/views_run06.rst`
records the views of run 6. Run 11's views are in its record.
