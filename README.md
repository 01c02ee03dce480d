# Kerria-PRC

Kerria-PRC is the per-antenna power-constrained zero-forcing precoder of a 64-antenna radio unit.
For each of the 18 subbands of a slot it takes the 64 x 8 downlink channel, weights it by one dual
variable per antenna, forms and inverts the regularized 8 x 8 Gram matrix by Cholesky
factorization, forms the 64 x 8 weights and steps each dual by its antenna's power excess, for up
to eight iterations. The weights are then scaled so that the worst antenna meets its limit and
sent out as 16-bit I/Q with one exponent per antenna row. The block is one flat ASAP7 level,
`kerria_prc`, with three complex multiply-accumulate lanes and six SRAM macros, clocked at
941 ps (1.0625 GHz) with an AXI4-Lite port at half that rate.

![Routed block](runs/run15_final.png)

The picture shows release 1.1 (run 15) after routing (runs 11 to 15 placed every cell in the same place), cells coloured by unit (lanes in blue shades, inversion unit red, power unit orange,
quantizer violet, sequencer cyan, register file olive, macros dark grey). It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

Release 1.1 is commit `66abc8c` (tagged `v1.1` where the tag was kept). Its release run is
run 15: `make signoff` at that commit from a clean clone and an empty build folder, then
`signoff run signoff/kerria_prc.toml --release`, `make views`, `make views-read`,
`make views-timing` and `scripts/check_views shift` in the same build folder, and
`signoff run --record` (`runs/run15_release_1_1.rst`). `signoff` gave SIGNOFF PASS (29 passed)
in `make signoff` and with `--release`, every project script passed, and `signoff/pending` is
empty, so release 1.1 is signed off. It meets both clock targets routed: 311.8 ps of insertion
and 51.7 ps of skew at SS.

Release 1.0 is commit `c342a2a` (tagged `v1.0` where the tag was kept). Its release run is
run 12 (`runs/run12_release_rerun.rst`). `signoff` gave SIGNOFF PASS, but the clock tree's
insertion and skew were missed, so release 1.0 is not signed off. Its commit stands unchanged
in the history, and run 12 built it from there with `make signoff`; it was not rebuilt for
release 1.1.

| target | specification | release 1.0, run 12 (`c342a2a`) | release 1.1, run 15 (`66abc8c`) |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 16 of 16 runs pass | 16 of 16 runs pass |
| lane count | 3 to 6, nearest 50,000 cells | 3 lanes, 102,908 cells synthesized | 3 lanes, 102,902 cells synthesized |
| iteration time at 3 lanes | at most 3,066 cycles | 2,881 cycles (bench `+test=workload`) | the same |
| subband at the iteration cap | at most 29,513 cycles | 23,777 cycles (bench `+test=workload`) | the same |
| coverage, mutants | as sign-off holds them | pass (two survivors listed below) | pass (the same two survivors) |
| outline | 3:2 at 54% counting macros | die 244.944 x 164.700 um, 53.88% at the floorplan | the same |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 452, all 32 flushed on the final netlist | 32, longest 452, all 32 flushed on the final netlist |
| routed setup, SS, both modes | no negative slack | +5.09 ps | +10.79 ps |
| routed hold, FF, both modes | no negative slack | +3.26 ps | +1.53 ps |
| clock insertion, SS, routed | at most 350 ps | 373.8 ps (missed) | 311.8 ps |
| clock skew, SS, routed | at most 80 ps | 103.0 ps over the register and SRAM pins (missed) | 51.7 ps |
| `axi_clk` minus `clk` latency at the boundary | balanced | -32.0 to 33.7 ps, mean -0.2 ps | -48.0 to 8.3 ps, mean -21.1 ps |
| port skew, clock slew, slew and load | as sign-off holds them | pass | pass (port skew 21.9 ps at SS, clock slew 42.8 ps at TT) |
| requirement 9, loads | at most 24 a datapath register | pass, most 24 | pass, most 24 |
| requirement 9, copies keep their scan | every copy on a chain | 2,183 copies, all on chains | 2,183 copies, all on chains |
| requirement 9, lane stages | M1, M2, M3 within 94 ps | spreads 78.4, 57.9 and 78.6 ps | spreads 77.9, 56.3 and 79.4 ps |
| SLVT share | at most 35% | 2.92% | 3.08% |
| clock gating | throughout | 92.4% of flops behind a gate | 92.4% |
| reset, four-state | no control output unknown | 4 of 4 runs pass | 4 of 4 runs pass |
| IR drop, power | 3% per rail | pass, 62.3 mW on the workload | pass, 1.76% drop, 62.0 mW (clock 7.1 mW) |
| routing, DRC, LVS, parasitics | clean | pass (0 violations after detailed routing) | pass (0 violations after detailed routing) |
| RTL against the netlist (rtl) | every register proved | pass (14 of 44,282 points rest on random cycles) | pass (the same 14 points on random cycles) |
| hand-off views | read back, arcs match the block | all read back; setup and hold arcs equal to the block | all read back; setup, hold and early clock-to-output arcs equal to the block, late ones 4.2 to 12.1 ps later |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, and with `--release` |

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

Release 1.1 meets every target of the table, and `signoff/pending` is empty. What follows is
not a failed check but a weakness or a figure that was not measured.

- Detailed routing on twelve threads did not repeat exactly between runs 11 and 12. Run 15
  routed from a global route whose guides differ slightly from run 14's, so its detailed
  routing is no repeat of run 14's; a second detailed route of run 15's own global route on
  twelve threads, at the same checkout, gave a `5_2_route.odb` byte for byte equal to run 15's (same md5), with the same
  log apart from times and memory. Runs 11 and 12 had not repeated; why they differed is not
  known. Run 16, a clean build with release 1.1's flow after the testbench change, repeated
  run 14 in every figure (setup +6.34 ps, hold +0.99 ps), so run 15's global route was the one
  that differed, for a reason not known (`runs/run16_reset_bench.rst`).
- Hold at FF is +1.53 ps (run 15), on a `scan_in` port's path to its chain's first register,
  whose budget counts from the register at the mean clock arrival while the capture register
  sits on a late branch. Before the eco stage the routed design missed hold by 7.8 ps (run 15)
  and 9.0 ps (run 14); in run 14 the misses were traced to the `axi_clk` to `clk` crossing,
  where routing took the `axi_clk` branch 10.3 ps earlier and the `clk` branch 14.2 ps later
  than global route's parasitics had them (`runs/run14_wide_tree.rst`). The eco stage mends
  them by threshold swaps.
- The `axi_clk` registers lead the `clk` registers at the crossing by 21.1 ps on average
  (run 15). The balance is set at the tree stage and not corrected after routing
  (`doc/design_review.rst`, row 18).
- The global router disabled the wide rule on three tree nets to relieve congestion
  (GRT-0273, the same nets in runs 14 and 15). They keep the rule in the database, but their
  routed widths were not read, and nothing fails the flow on that warning (row 19). `signoff`
  holds nets with a non-default rule to the LEF's spacing, so the wide rule itself is not
  checked by sign-off.
- The skew step made no swap in runs 14 and 15. With swaps it was run on run 13's routed
  database only (163 swaps, skew 93.5 to 77.4 ps), and that database was not signed off.
- The tree stage and global route added 7,969 and 324 hold buffers (runs 14 and 15), and
  5,636 of the 8,293 drive a scan input directly (run 14). In run 8, 4,887 of the tree
  stage's 7,658 sat on scan shifts within one leaf, where the 15 ps hold margin asks for one
  buffer more than the shift gives.
- Run 9 fenced the lanes and the inversion unit as the plan had them and lost at global
  route (11% more wire, 10 ps less setup slack), so the specification now describes the
  placer's own placement.
- Two mutants survive (the normalizer's leading-zero cap and the inversion unit's idle hold).
  By reading of the code neither changes an output, and signoff's proof timed out on both.
- `signoff` reads the fakeram macros as black boxes, taken as their LEF pins, in the deck checks.
- In `shift`, with `scan_en` at 1, OpenROAD finds no capture clock at the scan inputs of the
  registers behind clock gates, because an ICG whose test enable is held at 1 passes no rising
  edge in OpenSTA. `signoff` times those registers. For the same reason the views give the
  shift-mode port timing as a generated table in `doc/integration.rst`, not as a model.
- The early timing models are the written models with each clock-to-output table moved onto
  the block's earliest arrival at the pin's capacitance plus the constraints' 4 fF. Their arcs
  were checked at that load only. The late models keep 4.2 to 12.1 ps of pessimism (run 15),
  since the writer counts the load twice.
- The unit testbenches in `tests/unit` are run by hand, and `make ci` and `make signoff` run
  none of them. `periphery.sh` and `lane.sh` build and run theirs. The inversion, power,
  quantizer and reciprocal square root testbenches have no script, and no result of theirs is
  recorded in `runs/` or `doc/`.

`runs/README.rst` has the runs table and a record of each run. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, mode SDCs, the scan chain order, and a late and an early
Liberty model for each corner) from the final database. `make views-read` reads each view back (OpenROAD for the
abstract, models, netlist, SPEF and constraints, KLayout for the GDS) and traces the scan chains
on the netlist, and `make views-timing` holds every port arc of both models to the block's own
timing at each corner and fails where an early arc is later than the block's earliest path. `doc/integration.rst` is the note for the SoC team, and `runs/views_run06.rst`
records the views of run 6. The views of runs 12, 14 and 15 are in their records.
