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

![Routed lane tile](runs/dfe_lane_route.png)

![Routed top level](runs/veranda_dfe_route.png)

The first picture shows the routed tile (87.6 x 87.8 um), coloured by
module. The second shows the routed top (777 x 130 um): the eight tiles, the SRAMs
at the north-east corner of each tile with the output strip around them,
the feeder strip along the south edge and the west block.

## Status

The tile `dfe_lane` is **signed off**: `signoff run signoff/dfe_lane.toml`
gives SIGNOFF PASS on commit `f0a2c0b` (`runs/signoff/dfe_lane.txt`). The top
`veranda_dfe` is **not signed off**: its whole `signoff run` on the tile's
final views gives SIGNOFF FAIL with 22 checks passed and 9 failed
(`runs/signoff/veranda_dfe.txt`, run `top-final-v2`). Each miss stands in
`signoff/pending` with its figure.

RTL freeze is declared at commit `8f935ae`, the last one that changed `rtl/`.
After it, an RTL change needs a reason from a report, a review or a failing
test.

## Targets and measured results

Tile figures come from run `lane-final-r2` and the sign-off run of commit
`f0a2c0b`, at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics. Top
figures come from the run named in each row.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, tile | 903 ps | setup +11.0 ps, hold +27.4 ps (SS) and +13.0 ps (FF), both modes | signoff dfe_lane, `f0a2c0b` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff dfe_lane, `f0a2c0b` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +16.3 ps; hold -20.3 ps at FF and -9.3 ps at TT (scan inputs to output-strip SI pins) | signoff veranda_dfe, top-final-v2 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: structure, crossings, routing (501 markers), drc (841), lvs (7 shorts), ir, slack, electrical, record | signoff veranda_dfe, top-final-v2 |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| bit-exact outputs | every output, every cycle | 9 of 9 bench runs pass, also on the tile's final netlist | signoff dfe_lane |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps | 263.5 to 292.6 ps at SS, 155.7 to 173.2 ps at FF (plan's window 250 to 265 ps missed by 27.6 ps) | lane-final-r2 |
| root to tile pin | 320 ps (plan) | up to 363.1 ps at SS, 293.7 ps at FF (flat, extracted) | check-clocks |
| root to any flop, skew | 600 ps, 100 ps | SS: 673.6 ps at a tile flop, skew 129.1 ps; FF: 489.2 ps, skew 89.6 ps (flat, extracted) | check-clocks |
| tile utilization | 56% | 56.4% at floorplan, 58.6% final | signoff dfe_lane |
| channels between tiles | 12 um or less | 7.9 um | top-final-v2 |
| SLVT share | 25% or less | 0.01% (tile), 0.19% (top) | check-cells |
| hold buffers | under 8% of cell area | 0.81% (tile), 5.77% (top) | check-cells |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | 0.34% (tile); 11.17% VDD and 3.96% VSS at the top's SRAMs | signoff |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 on the final tile netlist and 72 of 72 on the final top netlist | scan-shift |
| east and west chain pins | same layer and track | 32 of 32 in the final LEF | lane-final-r2 views |
| tile Liberty against extracted timing | 10 ps per arc | setup within 5.3 ps, hold within 3.5 ps, clock tree within 5.6 ps; clock-to-output misses by up to 21.7 ps (late) and 41.4 ps (early) at SS | check-view-match |
| flat timing | both modes, SS and FF | func SS setup -11.0 ps at the FFE feeder flops, func FF hold -6.7 ps | check-flat-timing |
| top on models against flat timing | 15 ps per endpoint | 1,125 setup and 2,230 hold endpoints over 15 ps at SS, worst 710.5 ps at the tile scan inputs | check-model-match |
| four-state reset check | no control output unknown | pass, and fails on two planted missing resets | xstate |
| mutants | 85% and 70% | 96.7% and 100% | signoff dfe_lane |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | signoff dfe_lane |
| planned size | about 224,000 cells | 8 x 34,159 + 14,395 = 287,667 placed | signoff |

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
- `flow/README.rst`: the flow's stages, settings and port budgets.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- The top is not signed off (`signoff/pending`). Its routing is capped at
  two detailed-routing passes, which take about 20 minutes each at 14
  threads over the tile abstracts, and 501 markers, 23 shorts and 841 DRC
  violations remain. The power mesh drops 11.17% at the SRAMs, so the M5
  straps over them need more connection to the mesh. Hold misses by 20.3 ps
  at FF on scan inputs into the output strip, 19 pins have broken slew, and
  the AHB's unused bits and the clock-domain crossings still need their
  entries in `signoff/veranda_dfe.toml`.
- Flat timing misses setup by 11.0 ps at the FFE feeder flops and hold by
  6.7 ps at FF, where timing on the tile's models passes setup with +16.3
  ps. The tile's Liberty views miss its extraction on clock-to-output arcs by
  up to 21.7 ps (late) and 41.4 ps (early) at SS, because one arc serves both
  the late and the early path.
- Root to flop over the whole `rx_clk` domain misses at SS (case T1): flat
  and extracted, the tile pins are reached in up to 363.1 ps (placement
  estimate 303.8 ps), tile flops in up to 673.6 ps, and skew is 129.1 ps.
  FF meets all three. The top on the tile's models differs from flat timing
  by up to 710 ps at the tile scan inputs, so the models are not yet fit for
  the top's timing there.
- The tile's latest flop is clocked 292.6 ps after its pin at SS, inside the
  required 250 to 330 ps but 27.6 ps past the plan's window.
- The flow's own stage reports count only hold buffers named `hold` at the
  top of the hierarchy (0.32% in the tile); `make check-cells` counts them at
  every depth (0.81%).
- `tests/scan/scan_shift.py` names its converted netlists by file stem, so
  two databases of the same name overwrite each other; the make targets pass
  netlists instead.
- Two mutants survive, both in the configuration crossing:
  `cfg_cdc.sv:137` (fabric reset term of the request window) shows only with
  a fabric reset shorter than the 40 ns minimum, and `sync_2ff.sv:15`
  (acknowledge synchronizer inverted) gives the same toggle edges. The RTL
  simulation has no synchronizer skew.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile; two
  taps (33,491 cells) come nearest.
