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

The routed top (777 x 130 um) of run `release-6` (release 2.1): the eight tiles, each
lane's SRAM at the north-east corner of its tile with the output strip
around it, the feeder strip along the south edge and the west block. The
routed tile is pictured in `runs/dfe_lane_route.png`. Release 2.2 differs
from it by eight nets near the west edge, too short to show at this scale.

## Status

**Release 2.2** is commit `16c3143` (tag `release-2.2`), run `release-7`
(`runs/2026-12-26_eco2.rst`): one `make signoff` in a fresh clone beside
the locked limits, `build/` empty, at twelve threads. It rebuilt release
2.1, whose netlists, LEF and Liberty carry release 2.1's checksums and
whose GDS and SPEF equal release 2.1's without their dates
(`eco2-release-match`), and made ECO 2 on its routed top. `dfe_lane` gives
**SIGNOFF PASS** (27 checks), `veranda_dfe` **SIGNOFF PASS** (30 checks) and
`veranda_dfe_eco2` **SIGNOFF PASS** (31 checks). Every own check of release 2.1's rebuilt top and of the ECO's top passes
(floorplans with the lane slices, cell census, spare checks with the ECO's
used list and both bad-input tests, scan shift of all 72 chains, scan
replay, scan capture, four-state check, `check-timing`, paths through the
changed nets), and `make signoff` exited 0 after 4 h 49 min. The ECO's
`--release` run gives SIGNOFF PASS (32 checks), `make handoff` of the ECO's
top beside the tile's views wrote 20 views, both spare tables (the three
used cells marked `used`) and the `MANIFEST`, and `make check-handoff-sdc`
matches sign-off's port slacks (0.0000 ps). Those three ran beside the own
checks, once both tops were signed off.

Release 2.2 is ECO 2 (`doc/plan.rst`, section 11). A transfer to an
address above 0x7FC that names no register (0x824 to 0xBFC and 0xC04 to
0xFFC) gets the two-cycle ERROR response with no access, where release 2.1
gave a zero-wait OKAY that read 0. The change is made on release 2.1's
routed top in metal only, with three spare gates of set `spare_west_0`. No
cell is added, removed, moved or resized, and the base layers, the clock
tree, the pins, the outline and the tile are release 2.1's. Only the eight
changed nets are routed, on M1 to M3, and no other net's wiring changed.
Timing and clocks equal release 2.1's within 0.1 ps. Release 2.1's sources
stay as they are, so `make` still builds release 2.1, and the patches in
`eco/patches` carry the RTL, model, vector and bench changes. Commits
`b5a6758` and `019d549` change only make dependency edges and CI (section
Open items).

**Release 2.1** is commit `5440156` (tag `release-2.1`), run `release-6`
(`runs/2026-12-26_revision_c.rst`): one `make signoff` in a fresh clone
beside the locked limits, `build/` empty, at twelve threads. `dfe_lane`
gives **SIGNOFF PASS** (27 checks) and `veranda_dfe` **SIGNOFF PASS** (30
checks), every own check passes (floorplans of the tile and of the placed
and final top with the lane slices, cell census, spare check, scan shift of
all 72 chains, scan replay, scan capture through the reset bypass,
four-state check, `check-timing`), and `make signoff` exited 0.
Both `--release` runs give SIGNOFF PASS (28 and 31 checks), `make handoff`
wrote 22 files with both spare tables, and `make check-handoff-sdc` matches
sign-off's port slacks (0.0000 ps).

Release 2.1 is revision C of the block (`doc/plan.rst`, section 10).
Against release 2.0 it changes the top's layout and checks:

- each lane's 13 erasure configuration registers are fixed in the lane's
  output strip by the floorplan stage, so every lane's marks lie in its
  slice (lane 7's within x = 720.9 to 741.0 um, against 80.7 to 281.6 um in
  release 2.0) and every lane's registers lie in its slice (586 lay outside
  in release 2.0);
- global placement leaves the scan enable net unbuffered and times the
  functional mode only, and returns cells that it spread past a lane's SRAM;
- the route stage holds every path from a scan input port to 25 ps at FF
  by delay buffers beside the chain head;
- `check_floorplan.py` checks the lane slices on the placed and the final
  top, and `make scan-capture` checks the test-mode reset bypass at gate
  level;
- logs under `runs/signoff` name the build folder `build/`.

The RTL, the constraints, the ports, pins, outlines, register map and
interface edges, and the tile are those of release 2.0 (the tile of
`release-6` has `release-5`'s database byte for byte, and its GDS without
the dates). The top's margins fell:
setup +3.3 ps at SS and hold +0.9 ps at FF, against the project's aims of
+10 and +5 ps (see Open items).

**Release 2.0** is commit `03dbb40` (tag `release-2.0`), run `release-5`
(`runs/2026-12-26_release_2_0.rst`): both levels SIGNOFF PASS (27 and 30
checks), every own check passing, and `make signoff` exited 0. It is
revision B of the block (`doc/plan.rst`, section 9): the `LANEERASE`
register in the sources, a core reset fan-out register in each region of
the top, spare cells in both levels, and the timing stages' margins. It
stays buildable from its own commit beside the locked limits, by the
commands of the Use section.

**Release 1.1** is commit `e93d9be` (tag `release-1.1`), run `release-2`
(`runs/2026-12-25_release.rst`): both levels SIGNOFF PASS, both release
runs SIGNOFF PASS, every own check passing, and the hand-off written.

**ECO 1** added the `LANEERASE` register (0x820, forced erasure per lane) to
release 1.1's routed top as a functional ECO (`doc/plan.rst`, section 8;
`doc/interface.rst`, sections 2.3 and 2.4). The RTL, model, bench, vectors
and constraints of release 1.1 were left as they were, and `make` still
built release 1.1: its netlists, LEF and Liberty carried the checksums of
release 1.1's `MANIFEST`, and its GDS and SPEF equalled release 1.1's
without dates. The change was a set of patches, applied by a chain of
scripted `make` stages to `build/veranda_dfe/6_final.odb`, with a sign-off
configuration of its own (`veranda_dfe_eco1`).

Run `release-3` (`runs/2026-12-25_release12.rst`) built release 1.1 and
ECO 1 in a fresh clone at twelve threads. The plan changes 151 endpoints
and adds eight flops, and Z3 proves the patched netlist equal to the
patched synthesis at all 5,246 endpoints. `make signoff` gave SIGNOFF PASS
on `dfe_lane` (27 checks) and `veranda_dfe` (30 checks). On
`veranda_dfe_eco1` every check of the layout and design passed, and the run
failed only on the rows that `signoff/pending` still held from the first
ECO run (`eco1-1`), which the tool asks to remove once nothing fails under
them; with the rows removed, its run with `--record` gives **SIGNOFF PASS**
(31 checks), and its `--release` run SIGNOFF PASS (32 checks). Every own
check passes, on release 1.1 and on the ECO's layout: floorplan, cell
census, scan shift of all 72 chains, scan replay with random scan data,
four-state check, and `check-timing` (flat timing, the top on the tile's
views against flat timing, the clock report). `make handoff` wrote ECO 1's
top beside the unchanged tile views, and `make check-handoff-sdc` matches
sign-off's port slacks on it (0.0000 ps).

**Release 1.2** is commit `09211b5` (tag `release-1.2`): release 1.1 with ECO 1,
run `release-3`. Against release 1.1 it changes the top's netlist, GDS, SPEF
and SDC files (the `LANEERASE` register at 0x820; `doc/interface.rst`,
sections 2.3 and 2.4), and nothing of the tile, the ports, the pins, the
outline or the clock tree (`doc/integration.rst`, section 1.2). `make
signoff` as a whole exited 1 in `release-3`, since its ECO run failed on
the stale pending rows before they were removed; it was not run again to
exit 0 (`runs/2026-12-25_release12.rst`, section 4).

Release 1.2 stays buildable from its own commit `09211b5` (tag
`release-1.2`) in a checkout beside the locked limits, where `make signoff`
builds release 1.1 and ECO 1 on its routed top as in run `release-3`.

The first build of revision B, run `release-4`
(`runs/2026-12-26_revision_b.rst`, at `c60f56c`), gave SIGNOFF PASS on the
tile and SIGNOFF FAIL on the top: setup -8.1 ps at SS on the chain return,
which ran 750 um on M2, one pin at 330.4 ps of slew at the end of a 156 um
net, and `rx_clk` skew 107.4 ps at SS from an SRAM clocked 74 ps ahead.
Release 2.0 mends each at its cause in the top's flow.

## Targets and measured results

### ECO 2 (release 2.2) against its own targets

Figures of run `release-7`, `make signoff` in a fresh clone at commit
`16c3143` at twelve threads (`runs/2026-12-26_eco2.rst`), from the sign-off
of `veranda_dfe_eco2` and the ECO's own checks. The bounds stand in
`signoff/veranda_dfe_eco2.toml` and were set from the spare plan's estimate
before the first layout run (`doc/plan.rst`, section 11.4). Every figure of
release 2.1's table below holds for release 2.2 as well, except where this
table gives another.

| target | bound | measured | run |
|---|---|---|---|
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release run SIGNOFF PASS, 32 checks | `release-7` |
| equivalence with the patched synthesis | proved | `equiv` PASS; the plan proved at 5,264 of 5,264 endpoints by Z3 | `release-7` |
| frozen start layout | base layers, clock tree, pins, pin order, outline, ports; masks V3 to M7 | `frozen` PASS, 0 changes | `release-7` |
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | `release-7` |
| nets rerouted | 8 (the plan's estimate) | 8; 0 nets outside the changed set differ from release 2.1 | `release-7` |
| spare cells | plan's cells in use, the rest tied; radius reported | 3 in use in `spare_west_0` as listed; 34 whole sets, every register within 40.0 um | `eco2-check-spares`, `release-7` |
| timing against release 2.1 | sign-off bars, both modes | equal within 0.1 ps: setup +3.3 ps (SS), hold +0.9 ps (FF); paths through the changed nets +491.7 ps setup (SS) and +30.0 ps hold (FF) | `release-7` |
| clock pin slew, `hclk` skew | 60 ps at TT; no change | 45.6 ps (unchanged); `hclk` port register skew 7.8 ps at SS (unchanged) | `release-7` |
| function | the patched bench | 11 of 11 runs pass (new run `unmapped`), also on both netlists; mutants 93.3%, lines 100%, branches 185 of 186 | `release-7` (gatesim) |
| release 2.1 rebuilt by `make` | checksums, GDS and SPEF without dates | all 10 files equal (`eco2-release-match`) | `release-7` |

### Release 2.1

Every figure comes from run `release-6`, `make signoff` in a fresh clone at
commit `5440156` at twelve threads (`runs/2026-12-26_revision_c.rst`), at
SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says
otherwise. Sign-off figures are those of `runs/signoff.csv`. The tile of
`release-6` is that of `release-5` (equal database, and equal GDS without
its dates).

| target | requirement | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `release-6` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes | `release-6` |
| core clock, tile | 903 ps | setup +14.7 ps, hold +33.2 ps (SS) and +11.1 ps (FF), both modes | `release-6` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +3.3 ps at `smp_data[439]_reg` (SS); hold +41.2 ps (SS), +16.7 ps (TT), +0.9 ps (FF), both modes | `release-6` |
| slew and capacitance | kit limits, 50 ps at tile inputs | no pin over, both levels | `release-6` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| bit-exact outputs | every output, every cycle | 10 of 10 bench runs pass, also on both synthesized and both final netlists | `release-6` (gatesim) |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 264.9 to 280.6 ps from the pin (views); 265.1 to 281.3 ps in place (flat) | `release-6` |
| root to tile pin | 320 ps (plan) | 308.6 ps at SS, 237.9 ps at FF (flat) | check-timing, `release-6` |
| root to any flop, skew | 600 ps, 100 ps | SS 589.9 ps, skew 82.0 ps (SRAM clock pin of lane 4 to a tile flop); FF 407.5 ps, skew 56.6 ps (flat) | check-timing, `release-6` |
| SRAM clock lead | 55 ps at SS (plan) | 52.5 to 56.8 ps at SS, 31.0 to 33.1 ps at FF (tree stage) | `release-6` |
| port register skew | 5% of the period (45.2 ps) | 14.4 ps at SS, 8.8 ps at TT, 8.0 ps at FF | `release-6` |
| clock pin slew | 60 ps at TT | 45.6 ps (`hclk`, `request_address[0]_reg`) | `release-6` |
| lane slices | every register of `u_outl`, `u_feedl` and lane `l`'s configuration in lane `l`'s slice | 230 in each slice and none outside, placed and final; each lane's marks within 15 to 27 um (lane 7: 720.9 to 741.0 um) | floorplan checks, `release-6` |
| tile utilization | 56% | 59.5% | check-cells, `release-6` |
| channels between tiles | 12 um or less | 7.9 um | check_floorplan |
| SLVT share | 25% or less | 0.00% (tile), 1.93% (top) | check-cells, `release-6` |
| hold buffers | under 8% of cell area | 0.97% (tile), 5.91% (top) | check-cells, `release-6` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.34%; top 1.27% VDD, 1.84% VSS (estimates: typical-only SRAM model) | `release-6` |
| routing, DRC, LVS | clean | 0 router violations, `drc`, `lvs` and `routing` pass, both levels | `release-6` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `release-6` (goals) |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 (tile) and 72 of 72 (top); scan replay with random scan data passes; capture through the reset bypass clears 5,233 registers, and fails with the bypass cut | `release-6` |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.1 ps | check-timing, `release-6` |
| flat timing | both modes, SS and FF | setup +3.5 ps (SS), hold +41.1 ps (SS) and +0.9 ps (FF), both modes | check-timing, `release-6` |
| top on models against flat timing | 15 ps per endpoint | within 6.0 ps, every endpoint, both modes | check-timing, `release-6` |
| four-state reset check | no control output unknown | pass from the second reset edge; fails on both planted faults | xstate, `release-6` |
| mutants | 85% and 70% | 96.7% (tile), 93.3% (top), controls 100% | `release-6` |
| coverage | 90% of lines and branches | 100% of lines; 100% (tile) and 99.5% (top) of branches: the `test_mode` bypass of `reset_sync` (line 26) has no bench run, because raising `test_mode` with `scan_en` makes RTL and netlist differ; `scan-capture` covers it at gate level | `release-6` |
| power | none | top 231.81 mW (internal 56.20, switching 4.05, leakage 1.04, clock 4.54 mW; tiles and SRAMs 219.26 mW), tile 18.31 mW (estimates: typical-only SRAM model) | `release-6` |
| spare cells | about 1% of cell area; every register within 20 um (tile) or 40 um (top) of a set | 29 sets, 1.00%, 17.2 um (tile); 35 sets, 2.46%, 35.2 um (top); check-spares passes | `release-6` |
| project aims (plan, section 9.4) | top setup +10 ps, hold +5 ps at FF, tile's earliest flop 253 ps, skew 100 ps | missed: setup +3.3 ps (`ffe_sample` inputs) and hold +0.9 ps at FF (scan hop from lane 4's to lane 3's output registers); chain heads +18.1 ps at FF; met: earliest flop 264.9 ps, skew 82.0 ps | `release-6` |
| planned size | about 224,000 cells | 8 x 34,763 + 17,345 = 295,449 placed | `release-6` |

### Release 2.0

Every figure comes from run `release-5`, `make signoff` in a fresh clone at
commit `03dbb40` at twelve threads (`runs/2026-12-26_release_2_0.rst`), at
SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says
otherwise. Sign-off figures are those of `runs/signoff.csv`. The tile of
`release-5` is that of `release-4` in every sign-off figure.

| target | requirement | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `release-5` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes | `release-5` |
| core clock, tile | 903 ps | setup +14.7 ps, hold +33.2 ps (SS) and +11.1 ps (FF), both modes | `release-5` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +10.0 ps at `smp_data[476]_reg` (SS); hold +32.2 ps (SS), +14.0 ps (TT), +2.8 ps (FF), both modes | `release-5` |
| slew and capacitance | kit limits, 50 ps at tile inputs | no pin over, both levels; worst tile input 35.9 ps at `u_lane0/scan_in[3]` (SS) | `release-5` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| bit-exact outputs | every output, every cycle | 10 of 10 bench runs pass, also on both synthesized and both final netlists | `release-5` (gatesim) |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 264.9 to 280.6 ps (skew 15.7 ps), TT 194.0 to 210.3 ps, FF 153.7 to 170.3 ps, from the pin (views); 265.9 to 281.6 ps flat | `release-5` |
| root to tile pin | 320 ps (plan) | 300.9 ps at SS, 228.8 ps at FF (flat) | check-timing, `release-5` |
| root to any flop, skew | 600 ps, 100 ps | SS 582.5 ps, skew 93.1 ps (SRAM clock pin of lane 4 to a tile flop); FF 398.9 ps, skew 53.0 ps (flat) | check-timing, `release-5` |
| SRAM clock lead | 55 ps at SS (plan) | 53.1 to 57.8 ps at SS, 27.9 to 35.6 ps at FF (tree stage) | `release-5` |
| port register skew | 5% of the period (45.2 ps) | 18.7 ps at SS, 12.4 ps at TT, 13.1 ps at FF | `release-5` |
| clock pin slew | 60 ps at TT | 27.6 ps | `release-5` |
| tile utilization | 56% | 59.5% | check-cells, `release-5` |
| channels between tiles | 12 um or less | 7.9 um | check_floorplan |
| SLVT share | 25% or less | 0.00% (tile), 2.78% (top) | check-cells, `release-5` |
| hold buffers | under 8% of cell area | 0.97% (tile), 6.15% (top) | check-cells, `release-5` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.34%; top 1.27% VDD, 1.68% VSS (estimates: typical-only SRAM model) | `release-5` |
| routing, DRC, LVS | clean | 0 router violations, `drc`, `lvs` and `routing` pass, both levels | `release-5` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `release-5` (goals) |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 (tile) and 72 of 72 (top); scan replay with random scan data passes | `release-5` |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.1 ps | check-timing, `release-5` |
| flat timing | both modes, SS and FF | setup +9.9 ps (SS), hold +31.7 ps (SS) and +2.7 ps (FF), both modes | check-timing, `release-5` |
| top on models against flat timing | 15 ps per endpoint | within 5.6 ps, every endpoint, both modes | check-timing, `release-5` |
| four-state reset check | no control output unknown | pass from the second reset edge; fails on both planted faults | xstate, `release-5` |
| mutants | 85% and 70% | 96.7% (tile), 93.3% (top), controls 100% | `release-5` |
| coverage | 90% of lines and branches | 100% of lines; 100% (tile) and 99.5% (top) of branches | `release-5` |
| power | none | top 231.82 mW (internal 56.23, switching 4.02, leakage 1.05, clock 4.45 mW; tiles and SRAMs 219.26 mW), tile 18.31 mW (estimates: typical-only SRAM model) | `release-5` |
| spare cells | about 1% of cell area; every register within 20 um (tile) or 40 um (top) of a set | 29 sets, 1.00%, 17.2 um (tile); 30 sets, 36.5 um (top); check-spares passes | `release-5` |
| project aims (plan, section 9.4) | top setup +10 ps, hold +5 ps at FF, tile's earliest flop 253 ps, skew 100 ps | met but for hold at FF: +2.8 ps at the top and +2.7 ps flat, on `scan_in[70]` to the head of chain 70 | `release-5` |
| planned size | about 224,000 cells | 8 x 34,763 + 16,923 = 295,027 placed | `release-5` |

### Release 1.1

Every figure comes from run `release-2`, `make signoff` in a fresh clone at
commit `e93d9be` (`runs/2026-12-25_release.rst`), at SS (0.63 V, 100 C)
with 5% OCV and extracted parasitics unless a row says otherwise. Sign-off
figures are those of `runs/signoff.csv`. The tile of `release-2` is that of
`release-1` byte for byte, so tile figures are those of release 1.0.

| target | requirement | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `release-2` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, both modes | `release-2` |
| core clock, tile | 903 ps | setup +24.2 ps, hold +26.6 ps (SS) and +12.6 ps (FF), both modes | `release-2` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +0.3 ps, hold +2.5 ps (FF), +13.7 ps (TT) and +31.4 ps (SS), both modes | `release-2` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| bit-exact outputs | every output, every cycle | 9 of 9 bench runs pass, also on both final netlists | `release-2` (gatesim) |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 250.7 to 266.6 ps (skew 15.9 ps), TT 185.1 to 201.1 ps, FF 147.9 to 163.6 ps, from the pin at 20 ps slew | `release-2` tile views |
| root to tile pin | 320 ps (plan) | 294.6 ps at SS, 220.1 ps at FF (flat, extracted) | check-clocks, `release-2` |
| root to any flop, skew | 600 ps (585 ps aimed), 100 ps | SS: 564.0 ps at `u_lane0/u_error_reliability/res_decision[7]_reg`, skew 91.2 ps (SRAM clock pin to tile flop); FF: 384.5 ps, skew 54.5 ps (flat, extracted) | check-clocks, `release-2` |
| SRAM clock lead | 60 ps at SS (plan) | 54.4 to 62.8 ps at SS (clock stage) | `release-2` |
| port register skew | 5% of the period (45.2 ps) | 10.1 ps at SS, 7.6 ps at TT, 10.2 ps at FF | `release-2` |
| clock pin slew | 60 ps at TT | 48.7 ps | `release-2` |
| tile utilization | 56% | 58.9% final | check-cells, `release-2` |
| channels between tiles | 12 um or less | 7.9 um | check_floorplan |
| SLVT share | 25% or less | 0.00% (tile), 0.33% (top) | check-cells, `release-2` |
| hold buffers | under 8% of cell area (top aim 6%) | 0.87% (tile), 4.68% (top) | check-cells, `release-2` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.34%; top 1.29% VDD, 1.68% VSS (estimates: typical-only SRAM model) | `release-2` |
| routing, DRC, LVS | clean | 0 markers, 0 judged DRC violations, 0 shorts and opens, both levels; two more DRC window draws of each level clean (the top in `isolation-1`, the same layout; the tile in `closure-1`, the same tile) | `release-2` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `release-2` (goals) |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 on the tile netlist and 72 of 72 on the top netlist | scan-shift, `release-2` |
| east and west chain pins | same layer and track | 32 of 32 in the final LEF | `release-2` tile views |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.3 ps (setup 4.3, hold 2.8, clock to output 2.5 late and 1.7 early, clock tree 2.2) | check-view-match, `release-2` |
| flat timing | both modes, SS and FF | setup +0.3 ps (SS), hold +29.8 ps (SS) and +2.3 ps (FF), both modes | check-flat-timing, `release-2` |
| top on models against flat timing | 15 ps per endpoint, setup and hold | setup within 5.3 ps (SS) and 4.7 ps (FF), hold within 6.5 ps (SS) and 5.0 ps (FF), every endpoint, both modes; fails on a view 20 ps off (`tests/timing/`) | check-model-match, `release-2` |
| tile input slew | 50 ps (limit of the views) | 40.3 ps at `u_lane0/scan_in[6]`; 31.9 ps at most where an `INVx1` drives the pin | report-tile-slew, `release-2` |
| four-state reset check | no control output unknown | pass, and fails on two planted missing resets | xstate, `release-2` |
| mutants | 85% and 70% | 96.7% (tile), 93.3% (top), controls 100% | `release-2` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | `release-2` |
| planned size | about 224,000 cells | 8 x 34,342 + 15,693 = 290,429 placed | `release-2` |

### ECO 1 against its own targets

Figures of run `release-3` from the sign-off of `veranda_dfe_eco1`, with
the bounds of its configuration at commit `09211b5`, set before the first
ECO run (`doc/plan.rst`, section 8.4), and those of the first ECO run
`eco1-1` for comparison.

| target | bound | measured | run |
|---|---|---|---|
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release run 32 (`eco1-1`: SIGNOFF FAIL) | `release-3` |
| equivalence with the patched synthesis | proved | `equiv` PASS: 387 outputs, 2,835 registers, 2,040 macro inputs | `release-3` |
| frozen start layout | ports, pins, pin order, outline, placement, clock tree | 0 changes beyond the listed exceptions | `release-3` |
| cells moved | 0 | 0 | `release-3` |
| cells added | 2,200 | 807 (`eco1-1`: 664) | `release-3` |
| cells removed | 2,500 | 391 | `release-3` |
| nets rerouted | recorded | 1,732: 1,550 whose pins changed, one scan-enable net named by DRT-1231, and the router's neighbours | `release-3` |
| setup | 0 ps | +2.3 ps (SS; release 1.1 +0.3 ps) | `release-3` |
| hold | 0 ps | +3.9 ps (FF; release 1.1 +2.5 ps; `eco1-1` -8.0 ps) | `release-3` |
| clock pin slew | 60 ps at TT | 49.4 ps (`eco1-1`: 61.2 ps) | `release-3` |
| slew of new nets | 320 ps at SS | no pin over its limit, either mode (`eco1-1`: 8 pins, up to 484.2 ps) | `release-3` |
| release 1.1 rebuilt by `make` | MANIFEST checksums, GDS and SPEF without dates | all 10 files equal (`eco1-release-match`) | `release-3` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, vector check, exit status of `make signoff` on stubbed tools, RTL sign-off with mutants and coverage, tile flow through placement and its spare cells with its cell census and spare check, four-state simulation, early sign-off of both levels, floorplan and scan check |
| `make signoff` | both levels from RTL to GDS and ECO 2 on the top, `signoff run` on `dfe_lane`, `veranda_dfe` and `veranda_dfe_eco2`, then the own checks of release 2.1 and of the ECO's top, with each verdict at the end; it exits 0 only when all three give SIGNOFF PASS and every own check passes |
| `make bench` | the testbench's ten runs on the RTL |
| `make lane-views`, `make top-finish top-handoff` | the flow of each level to its GDS and hand-off views |
| `make handoff` | the hand-off views in `build/handoff/`: the tile's, the top's, an SDC for each mode and corner and each level's spare table, with a `MANIFEST` of sizes and checksums |
| `make bench-settle` | the `cdc` run with settling synchronizer models, four seeds |
| `make check-timing` | flat timing, tile views against extraction, top on models against flat timing, clock report (after both sign-off runs) |
| `tests/timing/model_match_bad_view.sh` | runs check-model-match on a copy of the views with one setup check 20 ps off, which it must fail (after `make check-timing`) |
| `make report-tile-slew` | slew at every tile data input at SS with its driver and the edge before it, from the top's sign-off layout (after its sign-off run) |
| `make xstate`, `make scan-shift`, `make check-cells` | four-state reset simulation, scan shift through every chain, SLVT and hold-buffer shares |
| `make check-spares` | each level's final database against the record of its spare cells: every set complete, inputs on its own tie cells, outputs open, nothing moved or resized, every register within the set radius (20 um tile, 40 um top) |
| `make spare-tables` | the spare table of each level (instance, cell, location, region, tie cell), which `make handoff` writes into the hand-off |
| `make scan-capture` | loads the top's chains (tiles inside), gives three capture edges in test mode with `rx_rst_n` low, and requires every register that the core reset clears to unload at its reset value; a copy with the reset bypass cut must fail |
| `tests/floorplan/bad_input.sh` | the lane slice check on the placed top, which must pass, and on copies with one register moved into the next slice or the west block, which must fail (after `make top-place`) |
| `tools/record_log.py` | copies a log into `runs/` with the build folder named `build/` |
| `make scan-func` | replays the `adapt` case on the final netlists with random data at every `scan_in` bit, which must match every output, and a control run with one `scan_en` pulse, which must fail |
| `make check-handoff-sdc` | reads each hand-off SDC alone with the netlist and SPEF, and matches the sign-off port slacks within 0.1 ps (after `make handoff`) |
| `tests/constraints/payload_count.sh` | reads the top's synthesized netlist with the SDC as the flow and each sign-off mode read it, which must pass, and a copy with one request payload register renamed, which must stop the constraints (after `make top-synth`) |
| `make model` | regenerates the vectors in `tests/cases/` from the reference model |
| `make eco2-finish eco2-handoff` | ECO 2 on the routed top: patched sources and synthesis, patch plan, spare plan, connections, routing with every other wire held, finish stage and SPEF in `build/veranda_dfe_eco2/` |
| `make eco2-bench` | the patched testbench's eleven runs on the patched RTL (release 2.2's function) |
| `make eco2-release-match` | the rebuilt release 2.1 files against `eco/release-2.1.digests` (checksums, and GDS and SPEF without dates) |
| `make eco2-own-checks-list` | the own checks of the ECO's top, each a make target (floorplan, cells, spares with the used list, both bad-input tests, scan shift, replay and capture, four-state check, `check-timing`, paths through the changed nets) |
| `tests/spares/eco_bad_input.sh` | `check_spares.py --used` on the ECO's top with its list, which must pass, without one used cell and with one unused cell, which must fail |
| `tests/eco/rerouted_bad_input.sh` | the route stage's rerouted-net stop on the ECO's top with its changed nets, which must pass, and with one left out, which must fail |

`.ci/run` runs `make ci`. Build results go to `build/`, which may be a link
to a cache folder.

Releases 2.1 and 2.0 were built in a fresh clone beside the locked
limits, with `build/` empty, by these commands, at twelve threads:

    SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff FLOW_THREADS=12
    signoff run signoff/dfe_lane.toml --release -j 6 --out build/signoff/dfe_lane_release
    signoff run signoff/veranda_dfe.toml --release -j 8 --out build/signoff/veranda_dfe_release
    make handoff FLOW_THREADS=12
    make check-handoff-sdc FLOW_THREADS=12

Release 1.1 was built the same way at the default thread count (four).

`FLOW_THREADS` sets the flow's thread count; four, eight and twelve threads
gave the same layouts.

## Documents

- `doc/plan.rst`: the specification (function, pipeline, clocks and resets,
  floorplan, budgets).
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: outline, pins, clocks, power and scan for the
  chip's integration.
- `eco/README.rst`: the ECO scripts and how a change on a routed top calls
  them.
- `flow/README.rst`: the flow's stages, settings and port budgets.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed by `release-7`

- Release 2.2 is made (section Status): ECO 2 answers addresses above
  0x7FC that name no register with ERROR, on three spare gates of release
  2.1's routed top, with no cell added, removed, moved or resized.
- Only the changed nets are routed: eight nets on M1 to M3, and no other
  net's wiring differs from release 2.1's, which the route stage checks and
  stops on (`tests/eco/rerouted_bad_input.sh` fails with one net left out).
- `check-spares` takes an ECO's list of used cells and reports the reach of
  the whole sets (40.0 um after ECO 2), and fails on a used cell that the
  list does not name (`tests/spares/eco_bad_input.sh`).
- The interface specification names the new response row with both ranges,
  and says how unused lane indices are answered.

## Closed by `release-6`

- Release 2.1 is made (section Status).
- Each lane's erasure marker is drawn to its own configuration registers,
  now fixed in its output strip: every lane's marks lie within 15 to 27 um,
  and lane 0's output strip holds 278 registers, not 856.
- The lane slices are checked on the placed and the final top, and the
  check fails on a register moved into the next slice or the west block
  (`tests/floorplan/bad_input.sh`).
- Hold at the chain heads: the worst path from a scan input port reads
  +18.1 ps at FF (`scan_in[8]` to tile 1), where the head of chain 70 read
  +2.8 ps in release 2.0.
- The `test_mode` bypass of `reset_sync` is checked at gate level by
  `make scan-capture`, which fails with the bypass cut.
- The logs under `runs/signoff` name the build folder `build/`.

## Closed by `release-5`

- Release 2.0 is made (section Status).
- The chain return missed setup by 8.1 ps at SS in `release-4`: global
  routing ran it 750 um on M2. Resistance-aware layer assignment put it on
  upper layers, and the top's worst setup path is now `ffe_sample[476]` at
  +10.0 ps.
- A pin read 330.4 ps of slew against 320 ps at the end of a 156 um net.
  Repair at global route now splits nets over 120 um, and no pin is over.
- The `rx_clk` skew at SS was 107.4 ps against 100 ps, from an SRAM clocked
  74 ps ahead of its registers. Each SRAM's lead is now held within a few ps
  of 55 ps: 93.1 ps.
- Hold at FF rose from +1.3 to +2.8 ps at the top and from +1.0 to +2.7 ps
  flat, with the eco stage's hold swaps; the aim of +5 ps stays open.
- The rows of `signoff/pending` are removed: nothing fails under them.

## Closed by `release-2`

- Tile inputs followed a slow edge before their driver: 494 of 864 are
  driven by an `INVx1`, and the worst (42.6 ps in `release-1`, 67 ps in an
  earlier build) hung on an `SDFHx1` QN net that also carried a long scan
  wire. Each such driver now has an input net of its own: 40.3 ps at worst,
  31.9 ps where an `INVx1` drives the pin.
- The layouts were thought to repeat only at `release-1`'s thread counts.
  The build that suggested it ran older code; `release-2` at four threads
  gave `release-1`'s tile byte for byte and `isolation-1`'s twelve-thread
  top byte for byte.
- The request-window mutant rested on simulation; it is now proved
  equivalent under the specification's reset lengths.
- `make signoff` exited 0 whatever the verdicts; it now exits 1 unless both
  levels pass and every own check passes.
- CI failed at its vector check, since a document table that the vector
  generator writes had been widened by hand; the generator now writes it.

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

- The ECO's frozen table holds the masks V3 to M7 and not M1 to M3. A
  `layers` item fails on any changed wire or via of its layer, whatever its
  net, so no routed change can pass it on the layers that the change uses
  (`eco2-1` failed M1 to M3, each on the eight changed nets only). The
  `nets_rerouted` bound (8, the plan's estimate) and the route stage's own
  comparison with release 2.1's DEF hold the other nets on M1 to M3.
- CI failed at the release commit `16c3143` (`signoff_status`, whose stub
  build plans the ECO's stages in an empty tree). Commit `b5a6758` adds the
  missing make edges, with no change to any build output. CI passed on
  `b5a6758` and on `019d549` (13 of 13 steps, with an empty `HOME`), in 37
  and 38 min at low priority beside the release build; it was not timed
  alone against its 20-minute aim.
- ECO 2 leaves no old cone without loads, so the rule that such a cone
  keeps its connections behind its root gate is not exercised by a layout.

- The project's margins at the top (plan, section 9.4) are missed in
  release 2.1, where release 2.0 met the setup aim. Setup at SS is +3.3 ps
  on the `ffe_sample` inputs to their feeder flops, and hold at FF is
  +0.9 ps on a scan hop from `fec_symbol[126]_reg` (lane 4's clock tap) to
  `fec_valid[11]_reg/SI` (lane 3's), against +10 and +5 ps. The hop's hold
  read 11 ps lower once extracted than the global-route estimate that
  repair worked to, since it crosses two branches of the tree. The eco
  stage undoes any setup swap that takes a hold path below the worst hold
  before the swaps, and the feeder paths hold only about 11 ps of setup
  and hold together, so the two aims meet there: a trial that buffered the
  48 hops between clock taps read +6.0 ps of hold and -1.5 ps of setup by
  the eco stage's extraction
  (record of `release-6`, section 7). Sign-off's bars are 0 ps and pass.
- The top's branch coverage is 99.5%: the `test_mode` bypass of
  `reset_sync` has no bench run, because `test_mode` with `scan_en` makes
  RTL and netlist differ. `make scan-capture` covers it at gate level.
- The tile's latest flop (280.6 ps from its pin at SS) lies past the plan's
  window of 250 to 265 ps, since its tree is built 28 ps above the views'
  estimate so that the earliest flop stays above 253 ps.
- Tile inputs driven by repair buffers on long scan nets still see a slow
  edge before the buffer (up to 184 ps); they read 37.2 ps at most
  (`u_lane3/scan_in[2]`, `release-2`), against the views' 50 ps.
- Layouts were compared at four, eight and twelve threads only.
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
  top, 36 of 81 in the tile). Two more draws of each level were clean.
- IR drop and the SRAM's timing rest on its typical-only view, and are
  estimates.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile; two
  taps (33,491 cells) come nearest.
