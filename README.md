# Kerria-PRC

Kerria-PRC is the per-antenna power-constrained zero-forcing precoder of a 64-antenna radio unit.
For each of the 18 subbands of a slot it takes the 64 x 8 downlink channel, weights it by one dual
variable per antenna, forms and inverts the regularized 8 x 8 Gram matrix by Cholesky
factorization, forms the 64 x 8 weights and steps each dual by its antenna's power excess, for up
to eight iterations. The weights are then scaled so that the worst antenna meets its limit and
sent out as 16-bit I/Q with one exponent per antenna row. The block is one flat ASAP7 level,
`kerria_prc`, with three complex multiply-accumulate lanes and six SRAM macros, clocked at
941 ps (1.0625 GHz) with an AXI4-Lite port at half that rate.

![Routed block](runs/run06_final.png)

The picture shows run 6 after routing, cells coloured by unit (lanes in blue shades, inversion
unit red, power unit orange, quantizer violet, sequencer cyan, register file olive, macros dark
grey). It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_image.py`.

## Targets and results

The RTL is frozen at commit `9725038` with three lanes, and run 6 (commit `5fdb8ce`) takes it
to GDS and full sign-off. Later commits carry the fixes that run 6 called for and have not been
routed yet (see What is open).

| target | specification | measured | run |
|---|---|---|---|
| bench against the model, bit for bit | every beat | 16 of 16 runs pass | run 6, sign-off |
| lane count | 3 to 6, nearest 50,000 cells | 3 lanes, 104,920 cells synthesized | run 6 |
| iteration time at 3 lanes | at most 3,066 cycles | 2,881 cycles | bench `+test=workload`, run 6 |
| subband at the iteration cap | at most 29,513 cycles | 23,777 cycles | bench `+test=workload`, run 6 |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | pass | run 6, sign-off |
| outline | 3:2 at 54% counting macros | die 244.944 x 164.700 um, 53.94% at the floorplan | run 6 |
| scan chains | 32, at most 500 flops, one clock each | 32, longest 441, all 32 flushed on the final netlist | run 6 |
| routed setup, SS, both modes | no negative slack | +8.47 ps | run 6, sign-off |
| routed hold, FF, both modes | no negative slack | -2.96 ps at 2 scan-in endpoints (missed) | run 6, sign-off |
| clock insertion and skew, SS, routed | 350 ps, 80 ps | 335.4 ps, 67.2 ps at the registers and SRAMs | run 6, `scripts/check_clock_tree` |
| port skew, clock slew, slew and load | as sign-off holds them | pass | run 6, sign-off |
| requirement 9, loads | at most 24 a datapath register | 13 over, most 36 (`current_rho`, missed) | run 6, `scripts/check_fanout` |
| requirement 9, lane stages | M1, M2, M3 within 94 ps | 79.2, 94.6 and 113.1 ps (missed in two lanes) | run 6, `scripts/check_fanout` |
| SLVT share | at most 35% | 2.13% | run 6, `scripts/check_cells` |
| clock gating | throughout | 92.3% of flops behind a gate | run 6, `scripts/check_clock_gating` |
| reset, four-state | no control output unknown | 4 of 4 runs pass | run 6, `scripts/check_reset_x` |
| IR drop, power | 3% per rail | pass, 61.0 mW on the workload | run 6, sign-off |
| routing, DRC, LVS | clean | DRC and LVS pass after the eco fix; routing check of that run not finished (12,368 corner spacing markers before the fix) | run 6, second sign-off |
| full sign-off | SIGNOFF PASS | not passed: slack (hold) and rtl miss, routing not known after the fix | run 6, second sign-off |

The block is not signed off. The figures above come from the runs named in the table, and the
runs are recorded in `runs/`. The block is one flat level, so no timing across levels is needed.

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
| `doc/` | specification, interface specification, integration notes and plan review |
| `runs/` | the runs table and the record of each run that decided something |
| `scripts/` | the project's own checks |

## What is open

- Run 6 is not signed off (see `runs/run06_three_lanes.rst`; every miss stands in
  `signoff/pending`). The eco stage first wrote the routed database from the session that had
  extracted it, and extraction re-encodes the wires of its database: sign-off then found
  12,368 corner spacing markers and 20 shapes missing from the GDS. The stage now extracts in a
  session of its own; with that, drc and lvs pass, and the routing check had not finished.
- Hold misses by 2.96 ps at two endpoints behind `scan_in[6]` at FF.
- Two M4 spacing violations remain where the stacked west SRAMs meet, at their east edge.
- The `rtl` proof finds 161 registers behind `bank_take` and `bank_release`, which synthesis
  merged with `prepare_start` and `scale_start`; listing them under `[[retimed]]` did not clear it.
- Requirement 9: the latched `rho` drove up to 36 loads at three lanes. The RTL now keeps two
  copies of it (commit after run 6; bench passes, placed alone it leaves one register,
  `u_sequencer/group[3]`, at 27 loads). The lane stages lie 94.6 and 113.1 ps apart in two lanes
  against 94 ps; five other cuts placed alone missed as well (run 5).
- The skew target is measured over register and SRAM clock pins. Counted at the clock gates'
  clock pins too, as before run 6, the routed spread is 100.7 ps.
- The lanes and the inversion unit are not held to the regions that the plan gives them, and
  the inversion unit's south-west patch is the most congested area.
- Two mutants survive (the normalizer's leading-zero cap and the inversion unit's idle hold);
  by reading of the code neither changes an output, and signoff's proof timed out on both.
- The trunk nets are not held to M6 and M7; the router offers no layer range for single nets.
- `signoff` reads the fakeram macros as black boxes, taken as their LEF pins, in the deck checks.
- In `shift`, with `scan_en` at 1, OpenROAD finds no capture clock at the 13,134 scan inputs of
  the registers behind clock gates (run 6, on the views and on the routed database), so their
  shift timing rests on `func`, where the same scan inputs are timed at 941 ps.
- The fast timing model gives `s_axi_wready` 3.6 ps earlier than the block's own latest arrival
  (run 6, `make views-timing`), and no model is written for `shift`.

`runs/README.rst` has the runs table and a record of each run. `make views` writes the hand-off
views (GDS, LEF, netlist, SPEF, mode SDCs, the scan chain order and a Liberty model for each
corner) from the final database. `make views-read` reads each view back (OpenROAD for the
abstract, models, netlist, SPEF and constraints, KLayout for the GDS) and traces the scan chains
on the netlist, and `make views-timing` holds the models' port arcs to the block's own timing at
each corner. `doc/integration.rst` is the note for the SoC team, and `runs/views_run06.rst`
records the views of run 6.
