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

The picture shows the routed top (777 x 130 um) of run `release-6` (release
2.1), with the eight tiles, the feeder strip along the south edge and the west
block. Each lane's SRAM sits at the north-east corner of its tile with the
output strip around it. Release 2.2 differs from it by eight nets near the
west edge, too short to show at this scale.

## 1 Current release

Release 2.2 is commit `16c3143` (tag `release-2.2`), made by run `release-7`
(`runs/2026-12-26_eco2.rst`). It is release 2.1 with ECO 2 (specification,
section 11), which answers a transfer to an address above 0x7FC that names no
register with the two-cycle ERROR response. The change was made on release
2.1's routed top in metal only, with three spare gates and no cell added,
removed, moved or resized. Run `release-7` was one `make signoff` in a fresh
clone beside the locked limits at twelve threads. It rebuilt release 2.1 with
its checksums, made ECO 2 on its top and gave SIGNOFF PASS on `dfe_lane` (27
checks), `veranda_dfe` (30) and `veranda_dfe_eco2` (31, and 32 in its
`--release` run), with every own check passing.

Since commit `5741a70` the sources hold ECO 2's function, and ECO 2's make
stages have left the tree. The next release, 2.3 (revision D, specification,
section 12), rebuilds the top from these sources with a clock lead on the
FFE input registers, scan chains kept within clock taps and a hold floor for
each path in the eco stage. It is not made yet: its development run
`revd-3` (`9009b73`) reads setup +10.0 ps at SS, hold +1.1 ps at FF and every
port register within 32.2 ps of the mean in sign-off's timing and clock
checks, and fails one `hclk` clock pin slew at TT (74.2 ps against 60 ps)
(`runs/2026-12-27_revision_d.rst`). Until then the figures below stay
release 2.2's, and release 2.2 stays buildable from its own commit beside
the locked limits.

## 2 Targets and measured results

The table gives the main targets of release 2.2 against its measured figures.
Rows of `release-7` come from the sign-off of `veranda_dfe_eco2` and the ECO's
own checks. Rows of `release-6` come from release 2.1's build and hold for
release 2.2 unless a `release-7` row gives another figure. Figures are at SS
(0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says
otherwise, and every target of release 2.1 stands in the record of `release-6`.

| target | requirement | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `release-7` (`16c3143`) |
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release run SIGNOFF PASS, 32 checks | `release-7` (`16c3143`) |
| equivalence with the patched synthesis | proved | `equiv` PASS; the plan proved at 5,264 of 5,264 endpoints by Z3 | `release-7` (`16c3143`) |
| frozen start layout | base layers, clock tree, pins, pin order, outline, ports; masks V3 to M7 | `frozen` PASS, 0 changes | `release-7` (`16c3143`) |
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | `release-7` (`16c3143`) |
| nets rerouted | 8 (the plan's estimate) | 8; 0 nets outside the changed set differ from release 2.1 | `release-7` (`16c3143`) |
| spare cells used by the ECO | plan's cells in use, the rest tied; radius reported | 3 in use in `spare_west_0` as listed; 34 whole sets, every register within 40.0 um | `eco2-check-spares`, `release-7` (`16c3143`) |
| function | the patched bench | 11 of 11 runs pass (new run `unmapped`), also on both netlists; mutants 93.3%, lines 100%, branches 185 of 186 | `release-7` (`16c3143`), gatesim |
| release 2.1 rebuilt by `make` | checksums, GDS and SPEF without dates | all 10 files equal (`eco2-release-match`) | `release-7` (`16c3143`) |
| timing against release 2.1 | sign-off bars, both modes | equal within 0.1 ps: setup +3.3 ps (SS), hold +0.9 ps (FF); paths through the changed nets +491.7 ps setup (SS) and +30.0 ps hold (FF) | `release-7` (`16c3143`) |
| clock pin slew, `hclk` skew | 60 ps at TT; no change | 45.6 ps (unchanged); `hclk` port register skew 7.8 ps at SS (unchanged) | `release-7` (`16c3143`) |
| core clock, tile | 903 ps | setup +14.7 ps, hold +33.2 ps (SS) and +11.1 ps (FF), both modes | `release-6` (`5440156`) |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +3.3 ps at `smp_data[439]_reg` (SS); hold +41.2 ps (SS), +16.7 ps (TT), +0.9 ps (FF), both modes | `release-6` (`5440156`) |
| slew and capacitance | kit limits, 50 ps at tile inputs | no pin over, both levels | `release-6` (`5440156`) |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 264.9 to 280.6 ps from the pin (views); 265.1 to 281.3 ps in place (flat) | `release-6` (`5440156`) |
| root to any flop, skew | 600 ps, 100 ps | SS 589.9 ps, skew 82.0 ps (SRAM clock pin of lane 4 to a tile flop); FF 407.5 ps, skew 56.6 ps (flat) | check-timing, `release-6` (`5440156`) |
| lane slices | every register of `u_outl`, `u_feedl` and lane `l`'s configuration in lane `l`'s slice | 230 in each slice and none outside, placed and final; each lane's marks within 15 to 27 um (lane 7: 720.9 to 741.0 um) | floorplan checks, `release-6` (`5440156`) |
| SLVT share, hold buffers | 25% or less, under 8% of cell area | SLVT 0.00% (tile), 1.93% (top); hold buffers 0.97% (tile), 5.91% (top) | check-cells, `release-6` (`5440156`) |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.34%; top 1.27% VDD, 1.84% VSS (estimates: typical-only SRAM model) | `release-6` (`5440156`) |
| power | none | top 231.81 mW (internal 56.20, switching 4.05, leakage 1.04, clock 4.54 mW; tiles and SRAMs 219.26 mW), tile 18.31 mW (estimates: typical-only SRAM model) | `release-6` (`5440156`) |
| routing, DRC, LVS | clean | 0 router violations, `drc`, `lvs` and `routing` pass, both levels | `release-6` (`5440156`) |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `release-6` (`5440156`), goals |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 (tile) and 72 of 72 (top); scan replay with random scan data passes; capture through the reset bypass clears 5,233 registers, and fails with the bypass cut | `release-6` (`5440156`) |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.1 ps | check-timing, `release-6` (`5440156`) |
| flat timing | both modes, SS and FF | setup +3.5 ps (SS), hold +41.1 ps (SS) and +0.9 ps (FF), both modes | check-timing, `release-6` (`5440156`) |
| top on models against flat timing | 15 ps per endpoint | within 6.0 ps, every endpoint, both modes | check-timing, `release-6` (`5440156`) |
| four-state reset check | no control output unknown | pass from the second reset edge; fails on both planted faults | xstate, `release-6` (`5440156`) |
| mutants, coverage | 85% and 70%, 90% of lines and branches | mutants 96.7% (tile), 93.3% (top), controls 100%; 100% of lines; 100% (tile) and 99.5% (top) of branches | `release-6` (`5440156`) |
| spare cells | about 1% of cell area; every register within 20 um (tile) or 40 um (top) of a set | 29 sets, 1.00%, 17.2 um (tile); 35 sets, 2.46%, 35.2 um (top); check-spares passes | `release-6` (`5440156`) |
| project aims (plan, section 9.4) | top setup +10 ps, hold +5 ps at FF, tile's earliest flop 253 ps, skew 100 ps | missed: setup +3.3 ps (`ffe_sample` inputs) and hold +0.9 ps at FF (scan hop from lane 4's to lane 3's output registers); chain heads +18.1 ps at FF; met: earliest flop 264.9 ps, skew 82.0 ps | `release-6` (`5440156`) |
| planned size | about 224,000 cells | 8 x 34,763 + 17,345 = 295,449 placed | `release-6` (`5440156`) |

The frozen table's `layers` item holds whole masks, whatever the net, so ECO 2
names in it the masks V3 to M7 that the change leaves as they are. On M1 to
M3, where the eight changed nets run, the `nets_rerouted` bound and the route
stage's comparison with release 2.1's DEF hold every other net.

## 3 Tools

The project's sign-off tool is the machine's `signoff` command, and only
SIGNOFF PASS from it is signed off. The project also needs OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The test
command is `make ci`, which `.ci/run` calls. It runs its groups side by
side at pinned thread counts and took 15 min 21 s alone on an idle machine,
13 of 13 steps passing (`e157afd`, `runs/2026-12-27_revision_d.rst`). Build
results go to `build/`, which may be a link to a cache folder.

## 4 Use

The make targets and test scripts of the tree are listed below.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, vector check, exit status of `make signoff` on stubbed tools, RTL sign-off with the bench, mutants and coverage, tile flow through placement and its spare cells with its floorplan check, cell census and spare check, four-state simulation, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, `signoff run` on `dfe_lane` and `veranda_dfe`, and the own checks (floorplans of the tile and of the placed and final top, `check-cells`, `check-spares`, `eco-spares-bad-input`, `eco-rerouted-bad-input`, `scan-shift`, `scan-func`, `scan-capture`, `xstate`, `check-timing`), with each verdict at the end; it exits 0 only when both levels give SIGNOFF PASS and every own check passes |
| `make bench` | the testbench's eleven runs on the RTL |
| `make bench-settle` | the `cdc` run with settling synchronizer models, four seeds |
| `make bench-landing` | the `laneerase` vectors with a monitor that checks every erasure register write the core takes |
| `make model` | regenerates the vectors in `tests/cases/` from the reference model |
| `make lane-views`, `make top-finish top-handoff` | the flow of each level to its GDS and hand-off views |
| `make handoff` | the hand-off in `build/handoff/`: both levels' views, an SDC for each mode and corner and each level's spare table, with a `MANIFEST` of sizes and checksums |
| `make check-handoff-sdc` | reads each hand-off SDC alone with the netlist and SPEF, and matches the sign-off port slacks within 0.1 ps (after `make handoff`) |
| `make check-timing` | flat timing, tile views against extraction, top on models against flat timing, clock report (after both sign-off runs) |
| `make report-tile-slew` | slew at every tile data input at SS with its driver and the edge before it (after the top's sign-off run) |
| `make xstate`, `make scan-shift`, `make check-cells` | four-state reset simulation, scan shift through every chain, SLVT and hold-buffer shares |
| `make scan-func` | replays the `adapt` case on the final netlists with random data at every `scan_in` bit, which must match every output, and a control run with one `scan_en` pulse, which must fail |
| `make scan-capture` | loads the top's chains, gives three capture edges in test mode with `rx_rst_n` low, and requires every register that the core reset clears to unload at its reset value; a copy with the reset bypass cut must fail |
| `make check-spares` | each level's final database against the record of its spare cells (sets complete, inputs tied, outputs open, nothing moved or resized, every register within 20 um in the tile or 40 um at the top of a set) |
| `make spare-tables` | the spare table of each level (instance, cell, location, region, tie cell) |
| `make eco-spares-bad-input` | `check_spares.py --used` on the top's final layout, which must pass with an empty list and fail with an unused spare listed or with an unlisted spare taken off its tie |
| `make eco-rerouted-bad-input` | the rerouted-net stop of an ECO (`rerouted_nets.py --strict`) on the top's final DEF, which must pass against itself, fail on a copy with one net's wiring changed, and pass with that net listed |
| `tests/floorplan/bad_input.sh` | the lane slice check on the placed top, which must pass, and on copies with one register moved into the next slice or the west block, which must fail (after `make top-place`) |
| `tests/timing/model_match_bad_view.sh` | check-model-match on a copy of the views with one setup check 20 ps off, which must fail (after `make check-timing`) |
| `tests/constraints/payload_count.sh` | the top's synthesized netlist with the SDC as the flow and each sign-off mode read it, which must pass, and with one payload register renamed, which must stop the constraints (after `make top-synth`) |
| `tools/record_log.py` | copies a log into `runs/` with the build folder named `build/` |

A release is built in a fresh clone beside the locked limits, with `build/`
empty, by the commands below (releases 2.0 and 2.1 at twelve threads, release
1.1 at the default of four, which gave the same layouts).

    SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff FLOW_THREADS=12
    signoff run signoff/dfe_lane.toml --release -j 6 --out build/signoff/dfe_lane_release
    signoff run signoff/veranda_dfe.toml --release -j 8 --out build/signoff/veranda_dfe_release
    make handoff FLOW_THREADS=12
    make check-handoff-sdc FLOW_THREADS=12

Release 2.2 stays buildable from its own commit `16c3143` (tag
`release-2.2`) beside the locked limits, where `make signoff` rebuilds
release 2.1 and runs ECO 2's stages on its routed top, as in `release-7`.

## 5 Open items

- The top misses the project's margins (specification, section 9.4) with
  setup +3.3 ps at SS and hold +0.9 ps at FF against +10 and +5 ps
  (`release-6`). Revision D's run `revd-1` met both in sign-off (+10.2 and
  +7.0 ps) but put lane 0's feeder slice 47.9 ps ahead of the mean, outside
  the 45.2 ps window. Run `revd-3` keeps the window (32.2 ps) and meets the
  setup aim (+10.0 ps) but reads FF hold +1.1 ps at the FFE inputs of lanes
  6 and 7, because extraction reads the north clock taps, which set the
  mean, up to 38 ps earlier than the tree stage's estimate. Sign-off's bars
  are 0 ps.
- No release has been built from the sources of `5741a70` yet (release 2.3).
- The `hclk` clock pin slew at `request_address[0]_reg` reads 74.2 ps at TT
  in `revd-3` (60 ps limit), because the placer drew that register 153 um
  east of the other registers of its clock leaf.
- The eco stage's undo takes back every swapped cell on a path below its
  floor, delay cells and buffers alike; with delay-cell swaps, release 2.1's
  routed top ended at -12.1 ps (`revd-eco-21`).
- No layout has exercised the rule that an old cone without loads keeps its
  connections behind its root gate.
- The top's branch coverage is 99.5%. The `test_mode` bypass of `reset_sync`
  is covered at gate level by `make scan-capture` only.
- The tile's latest flop (280.6 ps at SS, `release-6`) lies past the plan's
  window of 250 to 265 ps, to keep the earliest flop above 253 ps.
- Tile inputs behind repair buffers on long scan nets read 37.2 ps at most
  (`u_lane3/scan_in[2]`, `release-2`) against the views' 50 ps.
- Two crossing mutants (`sync_2ff.sv:15`, `cfg_cdc.sv:137`) survive every
  bench. They are covered only by the proofs in `tests/cdc/`, the second for
  resets of the specification's length.
- Sign-off draws 203 of the top's 1,014 DRC windows and 36 of the tile's 81
  (`release-2`). Layouts were compared at four, eight and twelve threads only.
- IR drop, power and the SRAM's timing rest on its typical-only view.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile (two
  taps, 33,491 cells after synthesis in `release-7`).

## 6 Releases

Each release was made by the run named, in a fresh clone. The target tables
and lists of closed items of the earlier releases stand in their run records.

| release | commit | tag | run | record | what changed |
|---|---|---|---|---|---|
| 1.0 | `07e3dab` | `release-1.0` | `release-1` | `runs/2026-12-24_release.rst` | first release of both levels |
| 1.1 | `e93d9be` | `release-1.1` | `release-2` | `runs/2026-12-25_release.rst` | each driver of a tile input isolated at the top's placement; `make signoff` exits 1 on any failure |
| 1.2 | `09211b5` | `release-1.2` | `release-3` | `runs/2026-12-25_release12.rst` | ECO 1 on release 1.1's routed top, the `LANEERASE` register at 0x820 |
| 2.0 | `03dbb40` | `release-2.0` | `release-5` | `runs/2026-12-26_release_2_0.rst` | revision B with `LANEERASE` in the sources, core reset fan-out registers, spare cells and timing margins, after the top failed in `release-4` (`runs/2026-12-26_revision_b.rst`) |
| 2.1 | `5440156` | `release-2.1` | `release-6` | `runs/2026-12-26_revision_c.rst` | revision C with each lane's erasure configuration in its own slice, lane slice checks, chain-head hold and scan capture through the reset bypass |
| 2.2 | `16c3143` | `release-2.2` | `release-7` | `runs/2026-12-26_eco2.rst` | ECO 2 on release 2.1's routed top, ERROR for addresses above 0x7FC that name no register |

## 7 Documents

The specification, the interface specification, the design review and the
integration notes are in `doc/`. The ECO scripts and the flow are described in
`eco/README.rst` and `flow/README.rst`, and `runs/` holds the table of runs,
the sign-off logs and the run records.
