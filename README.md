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

The picture shows the routed top (777 x 130 um) of run `rel33`
(release 2.5), with the eight tiles, the feeder strip along the south edge
and the west block. Each lane's SRAM sits in the output strip above its
tile.

## 1 Current release

Release 2.5 is commit `51aea6f` (tag `release-2.5`), made by run `rel33`
(`runs/2026-12-30_release_2_5.rst`), one `make signoff` in a fresh clone
beside the locked limits at twelve threads. It is revision H: a word
adapts only when one of its samples lies 16 or more from its first and at
least three of its seven neighbouring pairs of samples differ by 16 or
more, so a loss of signal that holds one value, holds near one or varies
slowly leaves the taps and targets as they were (specification, section
2.4). This mends release 2.4's recovery from such losses, which drew the
level targets together and drifted the taps; the RTL and model pass the
twenty-four recovery cases, nine of which fail on release 2.4's or
revision G's model (`runs/2026-12-28_revision_g.rst`,
`runs/2026-12-29_revision_h.rst`). Its flow (`738ed58`) moves single
branches of the tile's tree where no flavours of the two root delay
buffers put its flops between 252 and 283 ps, which stopped `make
signoff` at `a77ee6e` (design review, I1), and its bench also runs at 3 to
6 floating taps, where a mutant of `float_taps.sv` that no run at the
package's 2 taps can show fails (I2).

`dfe_lane` and `veranda_dfe` give SIGNOFF PASS, every own check passes
and `make signoff` exits 0 (2 h 51 min); the `--release` runs pass on
both levels, `make handoff` wrote 22 files, and `make check-handoff-sdc` matched their
SDCs' port slacks within 0.0000 ps. The tile misses the requirement of 56% utilization,
which its frozen outline cannot meet (section 6.1 of the specification),
and its earliest flop misses the project's aim of 253 ps by up to 1.8 ps
(section 5).

## 2 Targets and measured results

The table gives the main targets against the figures of `rel33`
(`51aea6f`, release 2.5). Figures are at SS (0.63 V, 100 C) with 5% OCV
and extracted parasitics unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both levels | `dfe_lane` 27 checks, `veranda_dfe` 30 checks; `--release` runs SIGNOFF PASS, 28 and 31 checks | `rel33` |
| core clock, tile | 903 ps | setup +11.9 ps (`cfg_in[16]` to the coefficient clock gate), hold +23.6 ps (SS), +16.3 ps (TT) and +11.2 ps (FF), both modes | `rel33` |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +10.2 ps at `smp_data[357]_reg` (SS); hold +40.6 ps (SS), +22.2 ps (TT), +12.1 ps (FF), both modes | `rel33` |
| scan enable, shift mode | timed at 10 ns, setup at SS, hold at FF | worst setup +1.81 ns (`scan_en` to `u_lane7/scan_en`), every scan enable pin reached (2,640 per tile, 2,851 at the top) | `rel33`, `scan-enable-timed` |
| recovery after a noise burst or a loss of signal | no decision error within 15,000 words of a clean signal | revision H: 24 of 24 recovery cases pass (no lane with more errors than without the disturbance in a 1,000-word window 15,000 words after the return; bench bit-exact with the model); latest error after the return at most 3,503 words (`los_stuck`), none after a constant or near-constant loss; the sweep's wave part missed 8 of 360 runs by one symbol each in words 15,000 to 29,999, its noise and constant parts were not run again on revision H, and its sparse part's result was lost (section 5) | `bench-recovery` in `rel33`; model runs of `runs/2026-12-29_revision_h.rst` |
| fabric reset crossing | no request from a reset, at any `rx_clk` phase | no request at 90 of 90 phases (70 for the control copy) | `crossing-skew`, `rel33` |
| slew and capacitance | kit limits, 50 ps at tile inputs | no pin over, both levels; worst tile input 35.6 ps at `u_lane3/scan_in[2]` (SS); `cfg_in[16]` and `cfg_in[17]` 25.7 and 20.5 ps at `u_lane0` | `rel33`, `report-tile-slew` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 251.2 to 277.1 ps from the pin (tile alone), skew 25.8 ps; 252.4 to 279.3 ps in place | check-timing, `rel33` |
| root to any flop, skew | 600 ps, 100 ps | SS 577.6 ps, skew 93.3 ps (SRAM clock pin of lane 4 to a flop of lane 0); FF 395.1 ps, skew 60.2 ps (flat) | check-timing, `rel33` |
| port registers, clock pins | 45.2 ps from the mean, 60 ps slew at TT | `rx_clk` 24.1 ps (SS); `hclk` 1.8 ps; worst clock pin 23.6 ps | `rel33` |
| SLVT share, hold buffers | 25% or less, under 8% of cell area | SLVT 0.16% (tile), 0.27% (top); hold buffers 1.04% (tile), 4.83% (top) | check-cells, `rel33` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.26% VDD, 0.27% VSS; top 1.38% VDD, 1.83% VSS (estimates: typical-only SRAM model) | `rel33` |
| power | none | top 245.83 mW (internal 56.41, switching 4.22, leakage 1.04, clock 4.92 mW; tiles and SRAMs 232.91 mW), tile 20.02 mW (estimates: typical-only SRAM model) | `rel33` |
| routing, DRC, LVS | clean | 0 router violations, `drc`, `lvs` and `routing` pass, both levels | `rel33` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `rel33`, goals |
| utilization | 56% in the tile | missed: 58.6% of the synthesized netlist, 62.0% placed and 65.4% at the end in the frozen outline, which leaves no room for 56% (specification, section 6.1) | `rel33`, check-cells |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 (tile) and 72 of 72 (top); scan replay with random scan data passes; capture through the reset bypass clears 5,381 registers, and fails with the bypass cut | `rel33` |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 6.3 ps | check-timing, `rel33` |
| flat timing | both modes, SS and FF | setup +9.9 ps (SS), hold +40.0 ps (SS) and +9.6 ps (FF), both modes | check-timing, `rel33` |
| top on models against flat timing | 15 ps per endpoint | within 6.7 ps, every endpoint, both modes | check-timing, `rel33` |
| four-state reset check | no control output unknown | pass, and fails on both planted faults | xstate, `rel33` |
| mutants, coverage | 85% and 70%, 90% of lines and branches | mutants 96.7% (tile) and 93.3% (top), controls 100% (both); 100% of lines; 100% (tile) and 99.5% (top) of branches | `rel33` |
| spare cells | about 1% of cell area; every register within 20 um (tile) or 40 um (top) of a set | 32 sets, 15.4 um (tile); 36 sets, 39.4 um (top); check-spares passes | `rel33` |
| project aims (plan, section 9.4) | top setup +10 ps; hold +5 ps at FF in the tile, at the top and flat; earliest tile flop 253 ps | setup +10.2 ps and hold +11.2, +12.1 and +9.6 ps met; earliest flop missed: 251.2 ps alone, 252.3 ps in the eco stage's reading, 252.4 ps in place | `rel33` |
| planned size | about 224,000 cells | 8 x 38,762 + 16,901 = 326,997 placed | `rel33` |

## 3 Tools

The project's sign-off tool is the machine's `signoff` command, and only
SIGNOFF PASS from it is signed off. The project also needs OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The test
command is `make ci`, which `.ci/run` calls. It runs its groups side by
side at pinned thread counts. It took 15 min 21 s alone on an idle machine
at `e157afd` with 13 steps (`runs/2026-12-27_revision_d.rst`). Revision E
added the crossing test and the recovery runs, and the top's early sign-off
now reads its floorplan. At `3f31863` CI passed 15 of 15 steps with an
empty `HOME` in 20 min 53 s, run beside a release build and not timed
alone. `738ed58` added `bench-taps` and its bad input, and at `51aea6f`
CI passed its 17 steps in 4,408 s (73 min). Build results go to `build/`, which may be a link to a cache folder.

## 4 Use

The make targets and test scripts of the tree are listed below.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, vector check, exit status of `make signoff` on stubbed tools, RTL sign-off with the bench, mutants and coverage, four-state simulation, the crossing test, `bench-recovery`, `bench-taps` and its bad input, tile flow through placement and its spare cells with its floorplan check, cell census and spare check, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, `signoff run` on `dfe_lane` and `veranda_dfe`, and the own checks (floorplans of the tile and of the placed and final top, `check-cells`, `check-spares`, `scan-shift`, `scan-func`, `scan-capture`, `xstate`, `crossing-skew`, `bench-recovery`, `scan-enable-timed` from `0e81020`, `check-timing`), with each verdict at the end; it exits 0 only when both levels give SIGNOFF PASS and every own check passes |
| `make bench` | the testbench's eleven runs on the RTL |
| `make bench-recovery` | twenty-four recovery cases generated by the model into `build/` (noise bursts at two step sizes; losses of signal as noise over -40..40, -60..60 and -100..100 for 13,649 and 30,000 words at `mu_thr` 2 and 3, as noise stuck low, as a constant -40 or 40 at `mu_thr` 2 and 3, as samples within 2 of 40 and of -40, as a sine wave of amplitude 100 and period 256 symbols about -32 or 32 at `mu_thr` 2 and 3 (seed 1913), and as a constant 40 or -40 with one sample in 32 drawn 16 or more away; all with `LANEERASE`), each requiring that no lane makes more errors in a 1,000-word window 15,000 words after the clean signal returns than the same case without the disturbance, and the bench on each; `RECOVERY_DRAW=1` draws other symbols |
| `make bench-taps` | the bench at 3, 4, 5 and 6 floating taps, which `FLOAT_TAPS` allows besides the package's 2: for each count a copy of the package, a bench build and the `resets`, `adapt` and `regs` cases written by the model at that count (`gen_vectors.py --float-taps N --out DIR`) |
| `make bench-taps-bad-input` | `bench-taps` at 6 taps with `float_taps.sv`'s partial count taking its remainder off instead of adding it, which must fail its runs with mismatches; at 2 taps both forms give the same count, so no run of the package's count can show that fault |
| `make recovery-window` | not part of `make signoff` or CI: the model alone on the four wave cases of `bench-recovery` with a 15,000-word window, words 15,000 to 29,999 after the return |
| `make recovery-sweep` | not part of `make signoff` or CI: the model alone over 1,740 runs with the check of `bench-recovery`: 276 of noise (lost samples' range from -20..20 to full scale in steps of 5, losses of 13,649 and 30,000 words, bursts of 512 and 2,048 words), 900 of losses of 512, 2,048, 13,649 and 30,000 words held at a constant from -128 to 127 in steps of 8 and at 127, within 2 of it, and within 8 of every fourth constant, 360 of such losses holding a sine wave (centers -64 to 64, six shapes of amplitude 40 to 127 and period 128 to 512 symbols) checked over words 15,000 to 29,999 after the return, and 204 of such losses held at every other constant with one sample in 32 drawn 16 or more away, three draws each; `--part noise`, `constant`, `mixed`, `wave` or `sparse` runs one part |
| `model/channel_errors.py` | decision errors of one adapting lane on the recovery channel without a disturbance; `--model` runs another release's model |
| `make crossing-skew` | the fabric reset assertion taken by the status flop one `hclk` edge late, over 90 `rx_clk` phases, which must raise no request; a control copy clearing the toggle from the pin must |
| `make scan-enable-timed` | both placed databases with the sign-off SDCs: `scan_en` constant in `func` and timed to every scan enable pin in `shift`; `make scan-enable-timed-bad-input` requires it to fail with the SDCs of `a222799` |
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
| `make eco-spares-bad-input` | not part of `make signoff` or CI, since the layout needs no ECO, and last run at `5741a70`: `check_spares.py --used` on the top's final layout, which must pass with an empty list and fail with an unused spare listed or with an unlisted spare taken off its tie |
| `make eco-rerouted-bad-input` | not part of `make signoff` or CI, and last run at `5741a70`: the rerouted-net stop of an ECO (`rerouted_nets.py --strict`) on the top's final DEF, which must pass against itself, fail on a copy with one net's wiring changed, and pass with that net listed |
| `tests/floorplan/bad_input.sh` | the lane slice check on the placed top, which must pass, and on copies with one register moved into the next slice or the west block, which must fail (after `make top-place`) |
| `tests/timing/model_match_bad_view.sh` | check-model-match on a copy of the views with one setup check 20 ps off, which must fail (after `make check-timing`) |
| `tests/constraints/payload_count.sh` | the top's synthesized netlist with the SDC as the flow and each sign-off mode read it, which must pass, and with one payload register renamed, which must stop the constraints (after `make top-synth`) |
| `tools/record_log.py` | copies a log into `runs/` with the build folder named `build/` |

A release is built in a fresh clone beside the locked limits, with `build/`
empty, by the commands below (releases 2.0 to 2.5 at twelve threads,
release 1.1 at the default of four, which gave the same layouts).

    SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make signoff FLOW_THREADS=12
    signoff run signoff/dfe_lane.toml --release -j 6 --out build/signoff/release_lane
    signoff run signoff/veranda_dfe.toml --release -j 8 --out build/signoff/release_top
    make handoff
    make check-handoff-sdc

Release 2.2 stays buildable from its own commit `16c3143` (tag
`release-2.2`) beside the locked limits, where `make signoff` rebuilds
release 2.1 and runs ECO 2's stages on its routed top, as in `release-7`.
The ECO scripts in `eco/scripts` are outside the build and CI, and ran
last in that build.

## 5 Open items

- The tile misses the requirement of 56% utilization: its frozen outline
  holds the synthesized netlist at 58.6% (61.3% with scan flops) and ends
  at 65.4% (`rel33`), and 56% would
  need a die of about 8,190 um2 against the limit of 7,700 um2
  (specification, section 6.1).
- Recovery: with revision G the sweep missed in 3 of 1,176 runs: single
  errors 15,122 words after the return (lane 7, a 512-word burst at
  -110..110, `mu_thr` 3, seed 7740) and 15,933 words after it (lane 0, 512
  words at -48, seed 21240), and a lane not converged before the loss
  (13,649 words at 96, seed 20684, under either rule). A 15,000-word check
  window instead of 1,000 words finds a single error in one of the 18
  recovery cases, in lane 2 of `los_stuck`, whose reflection sits at 40.
  The recovery channel gives such errors without any disturbance
  (`model/channel_errors.py`: 20 errors in 4.6 million symbols with release
  2.3's rule, 28 with release 2.4's and revision G's), so the recovery
  cases keep their 1,000-word window. Revision H's sweep of losses read as
  a sine wave, checked over words 15,000 to 29,999 after the return, missed
  in 8 of 360 runs, each by one symbol in one lane window of 120,000; the
  same runs without the loss were not finished, so these stay misses. The
  noise and constant parts of the sweep were not run again on revision H,
  and its sparse part's result was lost with the machine that ran it
  (`runs/2026-12-29_revision_h.rst`).
- A reflection at position 40 with `FPOS1` at its reset value puts both
  floating taps on one position, where they cancel a reflection of one LSB
  only in steps of two; such lanes make sporadic errors under either rule,
  and the sweep draws its reflections elsewhere.
- The targets balance where (2k + 1)/16 of the samples lie below them, so
  they assume equally likely levels; `adapt_thr` must be cleared while a
  pattern with unequal levels is sent. On the impaired channels of
  `workload` the rule flags more weak decisions than release 2.3's (17,858
  erased symbols against 12,148), and noise stuck at -128..-100 takes about
  4,000 words to recover from (9 words with release 2.3's rule).
- The tile's earliest flop misses the project's aim of 253 ps from the pin
  (plan, section 9.4): 251.2 ps alone (check-timing), 252.3 ps in the eco
  stage's reading (the views' 20 ps clock slew, no port drivers) and 252.4
  ps in place. The eco stage's floor is 252 ps (`flow/lane.mk`), and no
  flavour of the two root delay buffers reached it; the stage took the
  nearest (251.9 ps) and one branch swap. Sign-off's window of 250 to 330
  ps is met. The latest flop sits at 277.1 ps, past the plan's window of
  250 to 265 ps, and root to the latest flop reads 577.6 ps at SS against
  600 ps (check-timing, `rel33`).
- One tile mutant survives: `slicer_bank.sv:20`, a full adder's carry term
  of the level count, which needs a threshold order that no case gives; it
  survived release 2.3's sign-off too. One top control mutant survives every
  bench: `|target_write` stuck at 1 in the coefficient gate request, which
  only keeps the gate open. Two crossing mutants (`sync_2ff.sv:15`,
  `cfg_cdc.sv:138`) survive every bench and are covered only by the proofs
  in `tests/cdc/`, the second for resets of the specification's length.
- The eco stage's undo takes back every swapped cell on a path below its
  floor, delay cells and buffers alike; with delay-cell swaps, release 2.1's
  routed top ended at -12.1 ps (`revd-eco-21`).
- No layout has exercised the rule that an old cone without loads keeps its
  connections behind its root gate.
- The top's branch coverage is 99.5%. The `test_mode` bypass of `reset_sync`
  is covered at gate level by `make scan-capture` only.
- Sign-off draws 203 of the top's 1,014 DRC windows and 36 of the tile's
  81. Layouts were compared at four, eight and twelve threads only.
- `make signoff` as a whole has not run at the default of four threads
  since release 1.1. At `b8bb295` (release 2.5's tree with documents
  changed) `make lane-views` at four threads (`t4b`) built the tile of
  `rel33`: the same databases, netlist, LEF and Liberty by checksum, a GDS
  that `strmcmp` finds equal, and the same eco stage report. The top was
  not built at four threads.
- IR drop, power and the SRAM's timing rest on its typical-only view.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile (two
  taps, 36,775 cells after synthesis in `rel33`).

## 6 Releases

Each release was made by the run named, in a fresh clone. A checkout
without the tags finds each release by its commit. The target tables
and lists of closed items of the earlier releases stand in their run records.

| release | commit | tag | run | record | what changed |
|---|---|---|---|---|---|
| 1.0 | `07e3dab` | `release-1.0` | `release-1` | `runs/2026-12-24_release.rst` | first release of both levels |
| 1.1 | `e93d9be` | `release-1.1` | `release-2` | `runs/2026-12-25_release.rst` | each driver of a tile input isolated at the top's placement; `make signoff` exits 1 on any failure |
| 1.2 | `09211b5` | `release-1.2` | `release-3` | `runs/2026-12-25_release12.rst` | ECO 1 on release 1.1's routed top, the `LANEERASE` register at 0x820 |
| 2.0 | `03dbb40` | `release-2.0` | `release-5` | `runs/2026-12-26_release_2_0.rst` | revision B with `LANEERASE` in the sources, core reset fan-out registers, spare cells and timing margins, after the top failed in `release-4` (`runs/2026-12-26_revision_b.rst`) |
| 2.1 | `5440156` | `release-2.1` | `release-6` | `runs/2026-12-26_revision_c.rst` | revision C with each lane's erasure configuration in its own slice, lane slice checks, chain-head hold and scan capture through the reset bypass |
| 2.2 | `16c3143` | `release-2.2` | `release-7` | `runs/2026-12-26_eco2.rst` | ECO 2 on release 2.1's routed top, ERROR for addresses above 0x7FC that name no register |
| 2.3 | `e233a71` | `release-2.3` | `release-10` | `runs/2026-12-27_revision_e.rst` | revision E: level targets for the thresholds, the request toggle cleared from the fabric reset status, `scan_en` timed in the shift mode, with revision D's feeder clock lead and scan hops within clock taps; both levels laid out again |
| 2.4 | `c4d89ef` | `release-2.4` | `release-11` | `runs/2026-12-28_revision_f.rst` | revision F: every symbol steps every level target, so no state left by a loss of signal holds; the tile's 56% utilization stated as missed; both levels laid out again |
| 2.5 | `51aea6f` | `release-2.5` | `rel33` | `runs/2026-12-30_release_2_5.rst` | revision H: a word adapts only when its samples spread over 16 or more with three steps of 16 or more between neighbours, so a loss of signal held at or near one value or varying slowly no longer moves the taps and targets; the tile's eco stage moves single branches of the tree where no root flavour fits; the bench at 3 to 6 floating taps; both levels laid out again |

## 7 Documents

The specification, the interface specification, the design review and the
integration notes are in `doc/`. The ECO scripts and the flow are described in
`eco/README.rst` and `flow/README.rst`, and `runs/` holds the table of runs,
the sign-off logs and the run records.
