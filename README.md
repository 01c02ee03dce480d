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

The picture shows run 11 after routing (run 12, the release run, placed every cell in the same
place), cells coloured by unit (lanes in blue shades, inversion unit red, power unit orange,
quantizer violet, sequencer cyan, register file olive, macros dark grey). It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

Release 1.0 is the commit tagged `v1.0` (`c342a2a`). Its release run is run 12: `make signoff`
at the tagged commit from a clean clone and an empty build folder, then `make views`,
`make views-read` and `make views-timing` (`runs/run12_release_rerun.rst`). `signoff` gave
SIGNOFF PASS with its `record` check (29 passed), and every project script passed except the
clock tree's insertion and skew, which are missed, so the block is not signed off (see What is
open). Run 11, made at `a6d524a` with the same RTL, constraints and flow, had given the figures
that the tagged commit's own README carries; detailed routing did not repeat exactly, and run
12's figures differ from them by the amounts in its record.

After the release, the flow gives the clock tree's upper nets double spacing (`0754f1c`).
Run 13 is that flow from a clean clone and an empty build folder (`make grt`, then
`make signoff` in the same folder; `runs/run13_tree_spacing.rst`). Its tree is better but still
misses both targets. The table gives both runs.

| target | specification | release 1.0, run 12 (`c342a2a`) | run 13 (`0754f1c`) |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 16 of 16 runs pass | 16 of 16 runs pass |
| lane count | 3 to 6, nearest 50,000 cells | 3 lanes, 102,908 cells synthesized | the same |
| iteration time at 3 lanes | at most 3,066 cycles | 2,881 cycles (bench `+test=workload`) | the same |
| subband at the iteration cap | at most 29,513 cycles | 23,777 cycles (bench `+test=workload`) | the same |
| coverage, mutants | as sign-off holds them | pass (two survivors listed below) | pass (the same two survivors) |
| outline | 3:2 at 54% counting macros | die 244.944 x 164.700 um, 53.88% at the floorplan | the same |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 452, all 32 flushed on the final netlist | the same, all 32 flushed |
| routed setup, SS, both modes | no negative slack | +5.09 ps | +5.37 ps |
| routed hold, FF, both modes | no negative slack | +3.26 ps | +7.32 ps |
| clock insertion, SS, routed | at most 350 ps | 373.8 ps (missed) | 358.6 ps (missed) |
| clock skew, SS, routed | at most 80 ps | 103.0 ps over the register and SRAM pins (missed) | 93.5 ps (missed) |
| `axi_clk` minus `clk` latency at the boundary | balanced | -32.0 to 33.7 ps, mean -0.2 ps | -33.9 to 32.7 ps, mean -8.9 ps |
| port skew, clock slew, slew and load | as sign-off holds them | pass | pass |
| requirement 9, loads | at most 24 a datapath register | pass, most 24 | pass, most 24 |
| requirement 9, copies keep their scan | every copy on a chain | 2,183 copies, all on chains | 2,183 copies, all on chains |
| requirement 9, lane stages | M1, M2, M3 within 94 ps | spreads 78.4, 57.9 and 78.6 ps | spreads 38.7, 56.8 and 70.6 ps |
| SLVT share | at most 35% | 2.92% | 2.69% |
| clock gating | throughout | 92.4% of flops behind a gate | 92.4% |
| reset, four-state | no control output unknown | 4 of 4 runs pass | 4 of 4 runs pass |
| IR drop, power | 3% per rail | pass, 62.3 mW on the workload | pass, 62.2 mW |
| routing, DRC, LVS, parasitics | clean | pass (0 violations after detailed routing) | pass (0 violations after detailed routing) |
| RTL against the netlist (rtl) | every register proved | pass (14 of 44,282 points rest on random cycles) | pass (14 of 44,282 points rest on random cycles) |
| hand-off views | read back, arcs match the block | all read back; setup and hold arcs equal to the block | not built |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The bench, cycle counts and outline figures come from `signoff`'s own runs of the bench and the
placement check, and the clock, requirement 9, cell, gating, scan and reset figures from the
project scripts of each run (`scripts/check_clock_tree`, `check_fanout`, `check_cells`,
`check_clock_gating`, `check_scan_chains`, `scan_flush`, `check_reset_x`).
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

- Clock insertion and skew at SS, routed, against 350 and 80 ps: 373.8 and 103.0 ps in the
  release run (run 12), 358.6 and 93.5 ps in run 13. On placement wires the tree gives 344.1
  and 51.4 ps (run 11). The growth comes with the routing of the tree nets
  above the clock gates: on run 11's latest register, the net to its leaf buffer took 37 ps
  more than estimated and the net from that buffer to the gate 22 ps more, with as much
  coupling as ground capacitance and a routed path to the leaf buffer of twice the resistance
  that the pins' distance would give. Attempts:
  clusters of 30 gates within 60 um (run 8); smaller clusters, BUFx12 leaves, balanced levels,
  and a trunk without its centroid buffer with delay buffers at early leaves (run 10,
  `runs/run10_tree_trials.rst`); double spacing on the 62 tree nets above the registers
  (run 13), which took 15.2 ps off the insertion and 9.5 ps off the skew against run 12 on the
  same placement.
- Run 9 fenced the lanes and the inversion unit as the plan had them and lost at global
  route (11% more wire, 10 ps less setup slack), so the specification now describes the
  placer's own placement.
- The tree stage adds 8,965 hold buffers (run 12). In run 8, 4,887 of its 7,658 sat on scan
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
  34.7 ps later than the block's earliest path, which is optimistic for hold at the SoC's
  receiving registers (run 12, `scripts/check_views timing`; see `doc/integration.rst`).

`runs/README.rst` has the runs table and a record of each run. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, mode SDCs, the scan chain order and a Liberty model for each
corner) from the final database. `make views-read` reads each view back (OpenROAD for the
abstract, models, netlist, SPEF and constraints, KLayout for the GDS) and traces the scan chains
on the netlist, and `make views-timing` holds the models' port arcs to the block's own timing at
each corner. `doc/integration.rst` is the note for the SoC team, and `runs/views_run06.rst`
records the views of run 6. Run 12's views are in its record.
