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

The routed top (777 x 130 um) of run `release-1`: the eight tiles, each
lane's SRAM at the north-east corner of its tile with the output strip
around it, the feeder strip along the south edge and the west block. The
picture was drawn from `closure-1`, whose layout `release-1` repeats: the
same final databases byte for byte, the GDS apart from its dates. The
routed tile is pictured in `runs/dfe_lane_route.png`.

## Status

**Release 1.0** is commit `07e3dab` (tag `release-1.0`). Run `release-1` built it by
`make signoff` in a fresh clone beside the locked limits, with `build/`
empty, then ran `signoff run --release` on both levels and `make handoff`
(`runs/2026-12-24_release.rst`):

- tile `dfe_lane`: SIGNOFF PASS, 27 checks; release run SIGNOFF PASS,
  28 checks;
- top `veranda_dfe`: SIGNOFF PASS, 30 checks, both modes; release run
  SIGNOFF PASS, 31 checks;
- every own check passes: floorplan, cell census, scan shift, four-state
  reset, and the timing checks (flat timing, views against extraction, top
  on the views against flat timing, clock report);
- `make handoff` wrote all 16 views with their `MANIFEST`.

The lock compares equal at both levels, both outlines meet their goals, and
no item stands in `signoff/pending`, which is removed. Only SIGNOFF PASS
counts as signed off.

RTL freeze is declared at commit `8f935ae`, the last one that changed `rtl/`.
No change after it touched `rtl/`.

## Targets and measured results

Every figure comes from run `release-1`, `make signoff` in a fresh clone at
commit `07e3dab` (`runs/2026-12-24_release.rst`), at SS (0.63 V, 100 C)
with 5% OCV and extracted parasitics unless a row says otherwise. Sign-off
figures are those of `runs/signoff.csv`. `release-1` repeats the layouts of
`closure-1` (the same final databases byte for byte), so figures measured
only in `closure-1` (the extra DRC draws) hold for it.

| target | requirement | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `release-1` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes | `release-1` |
| core clock, tile | 903 ps | setup +24.2 ps, hold +26.6 ps (SS) and +12.6 ps (FF), both modes | `release-1` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +2.6 ps, hold +2.0 ps (FF), +12.7 ps (TT) and +28.7 ps (SS), both modes | `release-1` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| bit-exact outputs | every output, every cycle | 9 of 9 bench runs pass, also on both final netlists | `release-1` (gatesim) |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 250.7 to 266.6 ps (skew 15.9 ps), TT 185.1 to 201.1 ps, FF 147.9 to 163.6 ps, from the pin at 20 ps slew | `release-1` tile views |
| root to tile pin | 320 ps (plan) | 294.8 ps at SS, 219.8 ps at FF (flat, extracted) | check-clocks, `release-1` |
| root to any flop, skew | 600 ps (585 ps aimed), 100 ps | SS: 572.0 ps at `fec_symbol[224]_reg`, skew 98.8 ps (SRAM clock pin to top flop); FF: 391.0 ps, skew 59.5 ps (flat, extracted) | check-clocks, `release-1` |
| SRAM clock lead | 60 ps at SS (plan) | 54.4 to 62.8 ps at SS (clock stage) | `release-1` |
| port register skew | 5% of the period (45.2 ps) | 31.2 ps at SS, 26.7 ps at TT, 23.9 ps at FF | `release-1` |
| clock pin slew | 60 ps at TT | 49.6 ps | `release-1` |
| tile utilization | 56% | 58.9% final | check-cells, `release-1` |
| channels between tiles | 12 um or less | 7.9 um | check_floorplan |
| SLVT share | 25% or less | 0.00% (tile), 0.29% (top) | check-cells, `release-1` |
| hold buffers | under 8% of cell area (top aim 6%) | 0.87% (tile), 5.54% (top) | check-cells, `release-1` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.34%; top 1.29% VDD, 1.68% VSS (estimates: typical-only SRAM model) | `release-1` |
| routing, DRC, LVS | clean | 0 markers, 0 judged DRC violations, 0 shorts and opens, both levels; two more DRC window draws each clean (`closure-1`, `runs/2026-12-24_closure.rst`, section 8) | `release-1` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `release-1` (goals) |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 on the tile netlist and 72 of 72 on the top netlist | scan-shift, `release-1` |
| east and west chain pins | same layer and track | 32 of 32 in the final LEF | `release-1` tile views |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.3 ps (setup 4.3, hold 2.8, clock to output 2.5 late and 1.7 early, clock tree 2.2) | check-view-match, `release-1` |
| flat timing | both modes, SS and FF | setup +2.6 ps (SS), hold +28.1 ps (SS) and +2.3 ps (FF), both modes | check-flat-timing, `release-1` |
| top on models against flat timing | 15 ps per endpoint, setup and hold | setup within 6.8 ps (SS) and 4.4 ps (FF), hold within 6.0 ps (SS) and 5.2 ps (FF), every endpoint, both modes; fails on a view 20 ps off (`tests/timing/`) | check-model-match, `release-1` |
| four-state reset check | no control output unknown | pass, and fails on two planted missing resets | xstate, `release-1` |
| mutants | 85% and 70% | 96.7% (tile), 93.3% (top), controls 100% | `release-1` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | `release-1` |
| planned size | about 224,000 cells | 8 x 34,342 + 15,428 = 290,164 placed | `release-1` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, vector check, exit status of `make signoff` on stubbed tools, RTL sign-off with mutants and coverage, tile flow through placement with its cell census, four-state simulation, early sign-off of both levels, floorplan and scan check |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then the own checks, with each level's verdict at the end; it exits 0 only when both levels give SIGNOFF PASS and every own check passes |
| `make bench` | the testbench's nine runs on the RTL |
| `make lane-views`, `make top-finish top-handoff` | the flow of each level to its GDS and hand-off views |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a `MANIFEST` of sizes and checksums |
| `make bench-settle` | the `cdc` run with settling synchronizer models, four seeds |
| `make check-timing` | flat timing, tile views against extraction, top on models against flat timing, clock report (after both sign-off runs) |
| `tests/timing/model_match_bad_view.sh` | runs check-model-match on a copy of the views with one setup check 20 ps off, which it must fail (after `make check-timing`) |
| `make xstate`, `make scan-shift`, `make check-cells` | four-state reset simulation, scan shift through every chain, SLVT and hold-buffer shares |
| `make model` | regenerates the vectors in `tests/cases/` from the reference model |

`.ci/run` runs `make ci`. Build results go to `build/`, which may be a link
to a cache folder.

Release 1.0 was built in a fresh clone beside `../shared`, with `build/`
empty, by these commands; the thread counts are those that give its
layouts:

    make lane-gplace FLOW_THREADS=8
    FLOW_THREADS=12 SIGNOFF_ARGS=--record make signoff
    signoff run signoff/dfe_lane.toml --release -j 4 --out build/signoff/dfe_lane_release
    signoff run signoff/veranda_dfe.toml --release -j 4 --out build/signoff/veranda_dfe_release
    make handoff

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

## Closed by `release-1`

- The top on the tile's models missed flat timing by up to 32.2 ps in setup
  at 99 `cfg_in` pins. The miss lay in the check: flat timing took a tile
  pin's slack from its inner leaf pins, whose required time carries the
  clock reconvergence credit of a path inside the tile (53.6 ps), not that
  of the path from the neighbouring tile (22.7 ps). The check now takes the
  worst path through each pin, and the models match within 6.8 ps.
- Release 1.0 is made (section Status).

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

- Small margins: the tile's earliest flop is clocked 250.7 ps after its pin
  at SS (requirement 250 to 330 ps; 251.0 ps in place), and the skew over
  the whole `rx_clk` domain is 98.8 ps at SS against 100 ps, set by the SRAM
  clock lead. The tile's latest flop (266.6 ps) lies 1.6 ps past the plan's
  window of 250 to 265 ps. The tile's root delay overshot its placement
  floor by a different amount in each build (18.6 to 26.4 ps to the views).
- A tile input on the 50 ps slew limit of the views is met by the top's
  repair in `closure-1` and `release-1`, but a working build of the same
  code at six threads left one pin at 67 ps (`u_lane2/smp_data[27]`), which
  sign-off would have failed. The layouts repeat exactly only at the thread
  counts of `release-1` (eight threads to the tile's global placement,
  twelve after); other counts give other layouts, whose small margins were
  not measured.
- Two mutants survive in the configuration crossing, and no bench can
  catch them. `sync_2ff.sv:15` (acknowledge synchronizer inverted) is equal
  to the original after the first `hclk` edge, proved by induction in
  `tests/cdc/ack_sync_equiv.sh`. `cfg_cdc.sv:137` (fabric reset term of the
  request window) is proved to change no request with resets of the
  specification's length, by `tests/cdc/request_window_equiv.sh`. That
  proof assumes two or three `rx_clk` rises per `hclk` period, settling
  synchronizers and free inputs; shorter resets (12 `rx_clk` or 2 `hclk`
  edges) give a difference there. The mutant run itself still lists both
  as survivors.
- Sign-off draws a part of each layout's DRC windows (203 of 1,014 at the
  top, 36 of 81 in the tile). Two more draws of each were clean.
- IR drop and the SRAM's timing rest on its typical-only view, and are
  estimates.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile; two
  taps (33,491 cells) come nearest.
