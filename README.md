# Kerria-PRC

Kerria-PRC is the per-antenna power-constrained zero-forcing precoder of a 64-antenna radio unit.
For each of the 18 subbands of a slot it takes the 64 x 8 downlink channel, weights it by one dual
variable per antenna, forms and inverts the regularized 8 x 8 Gram matrix by Cholesky
factorization, forms the 64 x 8 weights and steps each dual by its antenna's power excess, for up
to eight iterations. The weights are then scaled so that the worst antenna meets its limit and
sent out as 16-bit I/Q with one exponent per antenna row. The block is one flat ASAP7 level,
`kerria_prc`, with three complex multiply-accumulate lanes and six SRAM macros, clocked at
941 ps (1.0625 GHz) with an AXI4-Lite port at half that rate.

![Routed block](runs/run08_final.png)

The picture shows run 8 after routing, cells coloured by unit (lanes in blue shades, inversion
unit red, power unit orange, quantizer violet, sequencer cyan, register file olive, macros dark
grey). It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

Run 8 (commit `acf8111`, whose RTL, constraints and flow are those of this commit) takes the
design from a clean build folder to GDS, the sign-off command and every project script. The
block is not signed off: `signoff` gives SIGNOFF OPEN with the rtl check open, and three
project-script targets are missed (see What is open).

| target | specification | measured | run |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 16 of 16 runs pass | run 8, sign-off |
| lane count | 3 to 6, nearest 50,000 cells | 3 lanes, 103,030 cells synthesized | run 8 |
| iteration time at 3 lanes | at most 3,066 cycles | 2,881 cycles | bench `+test=workload`, run 8 |
| subband at the iteration cap | at most 29,513 cycles | 23,777 cycles | bench `+test=workload`, run 8 |
| coverage, mutants | as sign-off holds them | pass (two survivors listed below) | run 8, sign-off |
| outline | 3:2 at 54% counting macros | die 244.944 x 164.700 um, 53.69% at placement | run 8, `scripts/check_floorplan` |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 452, all 32 flushed on the final netlist | run 8 |
| routed setup, SS, both modes | no negative slack | +5.91 ps | run 8, sign-off |
| routed hold, FF, both modes | no negative slack | +3.08 ps | run 8, sign-off |
| clock insertion, SS, routed | at most 350 ps | 360.9 ps (missed) | run 8, `scripts/check_clock_tree` |
| clock skew, SS, routed | at most 80 ps | 98.2 ps over the register and SRAM pins (missed) | run 8, `scripts/check_clock_tree` |
| `axi_clk` minus `clk` latency at the boundary | balanced | -48.9 to 33.6 ps, mean -1.6 ps | run 8, `scripts/check_clock_tree` |
| port skew, clock slew, slew and load | as sign-off holds them | pass | run 8, sign-off |
| requirement 9, loads | at most 24 a datapath register | pass, most 24 | run 8, `scripts/check_fanout` |
| requirement 9, copies keep their scan | every copy on a chain | 2,183 copies, all on chains | run 8, `scripts/check_fanout` |
| requirement 9, lane stages | M1, M2, M3 within 94 ps | 79.8, 83.8 and 110.7 ps (missed in lane 2) | run 8, `scripts/check_fanout` |
| SLVT share | at most 35% | 2.07% | run 8, `scripts/check_cells` |
| clock gating | throughout | 92.3% of flops behind a gate | run 8, `scripts/check_clock_gating` |
| reset, four-state | no control output unknown | 4 of 4 runs pass | run 8, `scripts/check_reset_x` |
| IR drop, power | 3% per rail | pass, 62.0 mW on the workload | run 8, sign-off |
| routing, DRC, LVS, parasitics | clean | pass (0 markers after detailed routing) | run 8, sign-off |
| RTL against the netlist (rtl) | every register proved | 1,714 registers and 27 SRAM inputs not proved (open) | run 8, sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF OPEN (rtl) | run 8, sign-off with `--record` |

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

The block is not signed off. Each miss stands in `signoff/pending` with its figure.

- rtl: 1,714 of 14,336 registers and 27 SRAM inputs are not proved against the RTL in run 8.
  The pair of merged pulse registers of runs 6 and 7 is gone, but the check now finds no
  partner for the sequencer's 5-bit state (17 recoded flops in the netlist), some bits of
  `base`, `term`, `pending_row` and `base_copy`, and 23 `gram_lane` registers that synthesis
  formed at the Gram table. Run 7's netlist had the same 17 state flops and the check paired
  them. The cause is not traced yet; `equiv` and `gatesim` pass on the same netlist.
- Clock insertion 360.9 ps and skew 98.2 ps at SS, routed (run 8), against 350 and 80 ps.
  The tree's leaf level drives clusters of up to 30 gates within 60 um, and its routed
  buffers took 84 to 103 ps. Run 7 met both (344.5 and 75.9 ps), and run 8 met them at
  global route on placement wires (347.1 and 62.4 ps). The next run should take smaller
  leaf clusters and judge them on global-route wires.
- Requirement 9, lane 2: M1, M2 and M3 lie 110.7 ps apart routed (82.8 ps at global route);
  lanes 0 and 1 pass. The first 4:2 level is now cut between its full adders (run 8), after
  the cut of run 6 and five cuts placed alone in run 5.
- Run 9 fenced the lanes and the inversion unit as the plan had them and lost at global
  route (11% more wire, 10 ps less setup slack), so the specification now describes the
  placer's own placement.
- 4,887 of the 7,658 hold buffers at the tree stage sit on scan shifts within one leaf, where
  the 15 ps hold margin asks for one buffer more than the shift gives (run 8).
- Two mutants survive (the normalizer's leading-zero cap and the inversion unit's idle hold);
  by reading of the code neither changes an output, and signoff's proof timed out on both.
- `signoff` reads the fakeram macros as black boxes, taken as their LEF pins, in the deck checks.
- In `shift`, with `scan_en` at 1, OpenROAD finds no capture clock at the scan inputs of the
  registers behind clock gates, because an ICG whose test enable is held at 1 passes no rising
  edge in OpenSTA (the project's `make views-timing` and the flow's own reports). `signoff`
  times those registers.
- The views hold no timing model for `shift`, and the models' clock-to-output arcs are up to
  34.3 ps later than the block's earliest path, which is optimistic for hold at the SoC's
  receiving registers (run 8, `scripts/check_views timing`; see `doc/integration.rst`).

`runs/README.rst` has the runs table and a record of each run. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, mode SDCs, the scan chain order and a Liberty model for each
corner) from the final database. `make views-read` reads each view back (OpenROAD for the
abstract, models, netlist, SPEF and constraints, KLayout for the GDS) and traces the scan chains
on the netlist, and `make views-timing` holds the models' port arcs to the block's own timing at
each corner. `doc/integration.rst` is the note for the SoC team, and `runs/views_run06.rst`
records the views of run 6.
