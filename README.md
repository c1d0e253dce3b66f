# Veranda-DFE

Veranda-DFE is the decision-feedback equalizer of an eight-lane 200G PAM8
receiver, between the FFE and the RS-FEC decoder. Each lane takes eight 8-bit
samples per cycle of the 1.1068 GHz (903 ps) core clock, subtracts two
floating taps at positions 32 to 63, resolves the eight symbols with a
speculative one-tap slicer, adapts its taps and thresholds by sign-sign LMS,
flags weak decisions, and hands decisions with erasure marks to the FEC side
in 10-bit symbols. The block is hardened on ASAP7 as eight `dfe_lane` tiles in
one row inside the top level `veranda_dfe`, with one 64x64 SRAM delay line per
lane and an AHB-Lite configuration port.

![Routed top level](runs/veranda_dfe_route.png)

The routed top (777 x 130 um) of run `closure-1`: the eight tiles, each
lane's SRAM at the north-east corner of its tile with the output strip
around it, the feeder strip along the south edge and the west block. The
routed tile is pictured in `runs/dfe_lane_route.png`.

## Status

Both levels were built by `make signoff` in a fresh clone beside the locked
limits (run `closure-1`, `runs/2026-12-24_closure.rst`), and both are
**signed off**: the tile `dfe_lane` gives SIGNOFF PASS with 27 checks and the
top `veranda_dfe` SIGNOFF PASS with 30 checks, both modes
(`runs/signoff/`). The lock compares equal at both levels, and both outlines
meet their goals. The run was resumed three times in the same clone, each
after a fix to a cause found in its own reports, and every stage of the
final layouts ran from commit `afc4c5f`. The own checks pass except one: the
top on the tile's models differs from flat timing by over 15 ps in setup at
99 tile `cfg_in` pins (`signoff/pending`).

Release 1.0 is **not made**. The release runs (`signoff run --release`) give
SIGNOFF PASS at both levels (28 and 31 checks, `runs/signoff/*_release.txt`)
and `make handoff` wrote all 16 views, but one own check fails: the top on
the tile's models misses the specification's 15 ps in setup at 99 `cfg_in`
pins (up to 32.2 ps). The block is therefore not released, though each level
is signed off.

RTL freeze is declared at commit `8f935ae`, the last one that changed `rtl/`.
No change after it touched `rtl/`.

## Targets and measured results

Every figure comes from run `closure-1`, `make signoff` in a fresh clone at
commit `afc4c5f` (section 1 of `runs/2026-12-24_closure.rst`), at SS
(0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says
otherwise. Sign-off figures are those of `runs/signoff.csv`.

| target | requirement | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `closure-1` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes | `closure-1` |
| core clock, tile | 903 ps | setup +24.2 ps, hold +26.6 ps (SS) and +12.6 ps (FF), both modes | `closure-1` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +2.6 ps, hold +2.0 ps (FF), +12.7 ps (TT) and +28.7 ps (SS), both modes | `closure-1` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| bit-exact outputs | every output, every cycle | 9 of 9 bench runs pass, also on both final netlists | `closure-1` (gatesim) |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 250.7 to 266.6 ps (skew 15.9 ps), TT 185.1 to 201.1 ps, FF 147.9 to 163.6 ps, from the pin at 20 ps slew | `closure-1` tile views |
| root to tile pin | 320 ps (plan) | 294.8 ps at SS, 219.8 ps at FF (flat, extracted) | check-clocks, `closure-1` |
| root to any flop, skew | 600 ps (585 ps aimed), 100 ps | SS: 572.0 ps at `fec_symbol[224]_reg`, skew 98.8 ps (SRAM clock pin to top flop); FF: 391.0 ps, skew 59.5 ps (flat, extracted) | check-clocks, `closure-1` |
| SRAM clock lead | 60 ps at SS (plan) | 54.4 to 62.8 ps at SS (clock stage) | `closure-1` |
| port register skew | 5% of the period (45.2 ps) | 31.2 ps at SS, 26.7 ps at TT, 23.9 ps at FF | `closure-1` |
| clock pin slew | 60 ps at TT | 49.6 ps | `closure-1` |
| tile utilization | 56% | 58.9% final | check-cells, `closure-1` |
| channels between tiles | 12 um or less | 7.9 um | check_floorplan |
| SLVT share | 25% or less | 0.00% (tile), 0.29% (top) | check-cells, `closure-1` |
| hold buffers | under 8% of cell area (top aim 6%) | 0.87% (tile), 5.54% (top) | check-cells, `closure-1` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.34%; top 1.29% VDD, 1.68% VSS (estimates: typical-only SRAM model) | `closure-1` |
| routing, DRC, LVS | clean | 0 markers, 0 judged DRC violations, 0 shorts and opens, both levels; two more DRC window draws each clean (`runs/2026-12-24_closure.rst`, section 8) | `closure-1` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `closure-1` (goals) |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 on the tile netlist and 72 of 72 on the top netlist | scan-shift, `closure-1` |
| east and west chain pins | same layer and track | 32 of 32 in the final LEF | `closure-1` tile views |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.3 ps (setup 4.3, hold 2.8, clock to output 2.5 late and 1.7 early, clock tree 2.2) | check-view-match, `closure-1` |
| flat timing | both modes, SS and FF | setup +2.6 ps (SS), hold +28.1 ps (SS) and +2.3 ps (FF), both modes | check-flat-timing, `closure-1` |
| top on models against flat timing | 15 ps per endpoint, setup and hold | hold within 11.4 ps on every endpoint; setup within 3 ps on every endpoint but the tile `cfg_in` pins, where 99 (SS) and 23 (FF) differ by up to 32.2 ps, the models the more pessimistic | check-model-match, `closure-1` |
| four-state reset check | no control output unknown | pass, and fails on two planted missing resets | xstate, `closure-1` |
| mutants | 85% and 70% | 96.7% (tile), 93.3% (top), controls 100% | `closure-1` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | `closure-1` |
| planned size | about 224,000 cells | 8 x 34,342 + 15,428 = 290,164 placed | `closure-1` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, vector check, RTL sign-off with mutants and coverage, tile flow through placement with its cell census, four-state simulation, early sign-off of both levels, floorplan and scan check |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then the own checks, with each level's verdict at the end |
| `make bench` | the testbench's nine runs on the RTL |
| `make lane-views`, `make top-finish top-handoff` | the flow of each level to its GDS and hand-off views |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a `MANIFEST` of sizes and checksums |
| `make bench-settle` | the `cdc` run with settling synchronizer models, four seeds |
| `make check-timing` | flat timing, tile views against extraction, top on models against flat timing, clock report (after both sign-off runs) |
| `make xstate`, `make scan-shift`, `make check-cells` | four-state reset simulation, scan shift through every chain, SLVT and hold-buffer shares |
| `make model` | regenerates the vectors in `tests/cases/` from the reference model |

`.ci/run` runs `make ci`. Build results go to `build/`, which may be a link
to a cache folder.

## Documents

- `doc/plan.rst`: the specification (function, pipeline, clocks and resets,
  floorplan, budgets).
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: outline, pins, clocks, power and scan for the
  chip's integration.
- `flow/README.rst`: the flow's stages, settings and port budgets.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed by `closure-1`

- Root to the latest flop was 601.2 ps at SS. The tile's clock gates now sit
  where their registers' mean meets the free registers', the tile's root
  delay meets its floor with its last two buffers, and each lane's top
  registers hang on taps at their own centre: 572.0 ps (tile skew 29.1 to
  15.9 ps).
- Flat FF hold missed by 6.7 ps at SRAM data pins, and hold buffers took
  7.98% of the top's cell area. Each SRAM is now clocked about 60 ps ahead
  of its lane's registers at SS from a branch of its own: hold +2.3 ps flat,
  hold buffers 5.54%.
- The tile's views missed their extraction by up to 41.4 ps. They now carry
  derated checks, early clock-to-output arcs and input slew limits, and
  every arc is within 4.3 ps at SS, TT and FF.
- The top on the models differed from flat timing by up to 482 ps. Input
  slew limits in the views, views at the top's clock slew and OCV counted
  once bring hold within 15 ps everywhere and setup within 3 ps outside the
  `cfg_in` pins.
- The scan check names its converted netlists by path, the clock report
  names its earliest and latest sink, and the stage reports count hold
  buffers at every depth.

## Open items

- Top on the models against flat timing: setup at 99 `cfg_in` pins at SS
  (23 at FF) differs by up to 32.2 ps, the models the more pessimistic. The
  views match the tile's own extraction within 4.3 ps at those pins, so the
  difference arises in context, and its cause was not found.
- Small margins: the tile's earliest flop is clocked 250.7 ps after its pin
  at SS (requirement 250 to 330 ps; 251.0 ps in place), and the skew over
  the whole `rx_clk` domain is 98.8 ps at SS against 100 ps, set by the SRAM
  clock lead. The tile's latest flop (266.6 ps) lies 1.6 ps past the plan's
  window of 250 to 265 ps. The tile's root delay overshot its placement floor by a
  different amount in each build (18.6 to 26.4 ps to the views).
- A tile input on the 50 ps slew limit of the views is met by the top's
  repair in `closure-1`, but a working build of the same code at six threads
  left one pin at 67 ps (`u_lane2/smp_data[27]`), which sign-off would
  have failed.
- Two mutants survive in the configuration crossing, and no bench can
  catch them: `sync_2ff.sv:15` (acknowledge synchronizer inverted) is equal
  to the original after the first `hclk` edge, proved by induction in
  `tests/cdc/ack_sync_equiv.sh`, and `cfg_cdc.sv:137` (fabric reset term of
  the request window) showed no difference in 16 ms of settling simulation
  with resets of 40 ns or more (`tests/cdc/request_window_diff.sh`), which
  is no proof.
- Sign-off draws a part of each layout's DRC windows (203 of 1,014 at the
  top, 36 of 81 in the tile). Two more draws of each were clean.
- IR drop and the SRAM's timing rest on its typical-only view, and are
  estimates.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile; two
  taps (33,491 cells) come nearest.
