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

The picture shows the routed top (777 x 130 um) of run `rel40`
(revision L), with the eight tiles, the feeder strip along the south edge
and the west block. Each lane's SRAM sits in the output strip above its
tile.

## 1 Current release

Release 2.5 is the last layout signed off in full: commit `51aea6f` (tag
`release-2.5`), run `rel33` (`runs/2026-12-30_release_2_5.rst`), one `make
signoff` in a fresh clone beside the locked limits at twelve threads, with
SIGNOFF PASS on both levels, every own check passing and `make signoff`
exiting 0. It is revision H, and it has a fault: a loss of signal read as
a square wave drifts the taps, and a lane can stay up to 40% wrong for
30,000 words after the return. In `los_square_p16` its lanes 3 and 5
decide 18,982 and 46,647 of 120,000 symbols wrong in words 15,000 to
29,999 after the return, and in `los_square_p16_mu3` lane 1 decides
20,561 wrong (`runs/2026-12-31_revision_k.rst`).

The sources are revision L. Each lane has a lock monitor that counts the
symbols next to a threshold. The first time after a reset that a lane's
eye stays open for 1,024 words, the lane keeps a snapshot of its
coefficients. An armed lane whose eye then stays closed for some 5,000
words, whatever closed it, puts the snapshot on trial: its enabled taps
swap with the snapshot, its enabled targets take the snapshot's, and every
coefficient holds. When the eye stays open for 1,024 words, the lane
adapts on from the snapshot. At the first word that leaves it closed, the
taps go back to where they were and the targets keep the snapshot's
levels. A lane that has not yet opened its eye after a reset is never put
on trial (specification, section 2.4).

Run `rel40` laid out revision L with one `make signoff` in a fresh clone of
`e7302ce` beside the locked limits at twelve threads. Its `build/` began as
a copy of `rel39`'s, a clone of `684d957` whose stage inputs are the same
by content, so the tile and the top up to its clock tree were built in
`rel39` and the top's routing, eco and final stages in `rel40`. Both levels
gave SIGNOFF PASS (`dfe_lane` with 27 checks, `veranda_dfe` with 30), and
13 of the 14 own checks passed, but `make signoff` exited 2. Check-timing's
clock report read a skew of 104.5 ps over `rx_clk` at SS, against the
requirement of 100 ps, from the clock pin of lane 1's SRAM (476.2 ps) to a
flop of `u_lane6` (580.7 ps). The tree stage had fed that SRAM through a
BUFx2 LVT chosen on placement estimates to lead its lane's output registers
by 55 ps (57.4 ps estimated). Extracted, the lead is 62.9 ps, and those
registers sit 9.6 ps before the mean of the top's registers, so the SRAM
is clocked 12 ps before any other. The top's eco stage now gives each SRAM feed the
flavour of its footprint that brings the SRAM nearest its lead on the
extracted top (`fdfe377`; run record, section 6). In run `rel40-sram`, a copy of
`rel40`'s routed top, that step moves lane 1's feed to RVT and the SRAM's clock to
487.7 ps, and check-timing's flat timing and clock report there read a
skew of 93.1 ps at SS and 62.2 ps at FF, with flat setup +10.3 ps and hold
+9.2 ps. No `make signoff` has run with that step, so revision
L has no layout signed off in full and release 2.5 stays the last release.

Measured in the model and, for the cases, on the RTL bit-exact (runs of
`runs/2027-01-01_revision_l.rst` and `rel40`'s own checks):

- A lane returns from losses of signal read as noise, held at a constant,
  held near one, read as a slow sine wave, held at a constant with sparse
  far samples, or read as a square wave, and from noise bursts: all 26
  recovery cases pass on the RTL, with no lane making more errors than
  without the disturbance in words 15,000 to 15,999 after the return
  (`make bench-recovery` in `rel40`, latest error after the return 7,397
  words in `los_stuck`). Over words 15,000 to 29,999 the four sine-wave
  cases and `los_square_p16` pass, and `los_square_p16_mu3` misses: its
  lane 0 returns by word 4,146 and then decides two symbols wrong at words
  22,017 and 22,018, where the same lane without the loss decides none.
  The recovery sweep's square part, run on revision L for every loss at
  `mu_thr` 3, passes 234 of 240 runs and misses six by one symbol in one
  lane each, two of them after losses of 512 words, too short for any
  trial; its other runs and parts were not run on revision L.
- From reset every lane converges as without the monitor and none is put on
  trial, in 280 sweep runs of post-cursors 0.20 to 0.50 and in 160 runs on
  the `workload` channels; case `converge` passes at two and six floating
  taps.
- After a change of channel a lane converges as without the monitor. Case
  `rechannel` (tap 1 of +-3 for 16,000 words, 2,000 lost words, then -+4 to
  -+6 for 96,000 words) passes at two and six floating taps and fails on
  revision K (`1761f44`), whose lane 6 restarts 18 times and decides 30,569
  of 64,000 symbols wrong in the last 8,000 words. In the sweep of 480
  changes of channel after a loss, the 240 runs with a main cursor of 12
  end within 0.02 percentage points of the lane without the monitor; 41 of
  the 160 runs with a main cursor of 16 and a new post-cursor of 0.42 or
  0.50, whose samples clip and which mostly converge with neither rule,
  exceed the bound of 0.5 points (section 5). Revision K's model fails 26
  of the sweep's first 144 runs, two of them with a main cursor of 12.

Revision K (`284738f` to `1761f44`) was laid out once, in `rel35`: both
levels gave SIGNOFF PASS, but `make signoff` failed on the tile's
utilization bound of 67%, and `rel36` (`21d518e`) did not finish before the
machine stopped. No release of revision K was made, and revision L replaces
its lock monitor. The tile misses the requirement of 56% utilization, which
its frozen outline cannot meet.

## 2 Targets and measured results

The table gives the main targets against the figures of `rel40` (`e7302ce`,
revision L), whose layout both levels signed off but whose `make signoff`
failed on the skew over `rx_clk` (section 1). Figures are at SS (0.63 V,
100 C) with 5% OCV and extracted parasitics unless a row says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both levels, and `make signoff` exiting 0 | `dfe_lane` SIGNOFF PASS, 27 checks (28 in its `--release` run); `veranda_dfe` SIGNOFF PASS, 30 checks (31 in its `--release` run); `make signoff` exited 2: 13 of 14 own checks passed, check-timing failed on the skew over `rx_clk` at SS (104.5 ps) | `rel40` |
| core clock, tile | 903 ps | setup +12.7 ps (SS), hold +10.2 ps (FF), both modes; the eco stage read setup +13.2 ps and hold +15.0 ps (SS) and +10.0 ps (FF) | `rel40` (tile built in `rel39`) |
| core and fabric clock, top | 903 ps, 2.5 ns | setup +10.1 ps (SS), hold +10.2 ps (FF), both modes | `rel40` |
| scan enable, shift mode | timed at 10 ns, setup at SS, hold at FF | every scan enable pin reached: 2,768 flops and 2 gates per tile, 2,851 flops and 8 tiles at the top | `rel40`, `scan-enable-timed` |
| recovery after a noise burst or a loss of signal | no decision error within 15,000 words of a clean signal | revision L: 26 of 26 recovery cases pass on the RTL, bit-exact with the model, square waves included (latest error after the return 7,397 words, `los_stuck`); the 15,000-word window passes on the four sine-wave cases and `los_square_p16` and misses `los_square_p16_mu3` by two symbols in lane 0 (words 22,017 and 22,018, after its return by word 4,146); the sweep's square part passes 234 of its 240 runs at `mu_thr` 3, each of the six misses one symbol in one lane; its other runs and parts were not run on revision L (section 5) | `bench-recovery` in `rel40`; model runs of `runs/2027-01-01_revision_l.rst` |
| adaptation from reset | the lane adapts tap 1, the floating taps and the thresholds by sign-sign LMS | revision L: case `converge` passes at two and six floating taps (eight lanes, `h1` of a third to a half of the main cursor, no restart, each within 0.5 points of the lane without the monitor); 280 sweep runs and 160 `workload`-channel runs from reset: no trial and no difference | `bench-converge` in `rel40`; model runs |
| adaptation after a change of channel | the same, on the channel that returns after a loss, with no firmware action | revision L: case `rechannel` passes at two and six floating taps and fails on revision K; sweep of 480 changes of channel after a loss: the 240 runs with a main cursor of 12 within 0.02 points of the lane without the monitor, 41 of the 160 clipped runs with a main cursor of 16 over the bound of 0.5 points (section 5) | `bench-converge` in `rel40`; `model/rechannel_sweep.py` |
| fabric reset crossing | no request from a reset, at any `rx_clk` phase | no request at 90 of 90 phases (70 for the control copy) | `crossing-skew`, `rel40` |
| slew and capacitance | kit limits, 50 ps at tile inputs | no pin over, both levels (sign-off `electrical`); every tile input 30.9 ps or less at SS, `cfg_in[16]` and `cfg_in[17]` 19.1 ps or less | `rel40`, `report-tile-slew` |
| throughput | 64 symbols per cycle | 64 | bench `workload` |
| sample in to FEC symbol out | 80 cycles or fewer | 77 at most (asserted in every vector run) | bench |
| nearest floating tap | 4 cycles or fewer | 4, bit-exact at position 32 | bench `reflect` |
| tile clock insertion | 250 to 330 ps, skew within 100 ps | SS 250.9 to 269.5 ps from the pin (tile alone), skew 18.6 ps; 252.2 to 273.6 ps in place | check-timing, `rel40` |
| root to any flop, skew | 600 ps, 100 ps | SS 580.7 ps at a flop of `u_lane6`; skew missed, 104.5 ps from lane 1's SRAM clock pin; FF 402.1 ps, skew 65.7 ps (flat); the eco stage's SRAM feed step, not yet signed off, reads 93.1 ps at SS and 62.2 ps at FF | check-timing, `rel40` and `rel40-sram` |
| SLVT share, hold buffers | 25% or less, under 8% of cell area | tile SLVT 0.18%, hold buffers 1.01%; top SLVT 0.49%, hold buffers 4.60% | check-cells, `rel40` |
| static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.29% VDD, 0.29% VSS; top 1.41% VDD, 1.86% VSS (estimates: typical-only SRAM model) | `rel40` |
| power | none | top 249.18 mW (internal 56.38, switching 4.23, leakage 1.04, clock 4.89 mW; tiles and SRAMs 236.27 mW), tile 20.44 mW (estimates: typical-only SRAM model) | `rel40` |
| routing, DRC, LVS | clean | 0 router violations, `drc`, `lvs` and `routing` pass, both levels | `rel40` |
| outline | tile 7,700 um2, top 101,000 um2 at most | 7,685.8 um2, 100,972.9 um2 | `rel40`, goals |
| utilization | 56% in the tile | missed: 67.7% at the end in the frozen outline, which leaves no room for 56% (specification, section 6.1) | `rel40`, check-cells |
| scan chains | 8 per tile, 8 at the top | shift simulation 8 of 8 (tile) and 72 of 72 (top); capture through the reset bypass clears 5,595 registers, and fails with the bypass cut | `rel40` |
| tile Liberty against extracted timing | 10 ps per arc, SS, TT and FF | every arc within 4.0 ps | check-timing, `rel40` |
| flat timing | both modes, SS and FF | setup +10.3 ps (SS), hold +38.2 ps (SS) and +9.2 ps (FF), both modes | check-timing, `rel40` |
| top on models against flat timing | 15 ps per endpoint | within 5.7 ps, every endpoint, both modes | check-timing, `rel40` |
| four-state reset check | no control output unknown | pass, and fails on both planted faults | xstate, `rel40` |
| mutants, coverage | 85% and 70%, 90% of lines and branches | `rel40`: mutants 96.7% (tile) and 90.0% (top), controls 95% (tile) and 75% (top); 100% of lines; 100% (tile) and 99.6% (top) of branches. With case `lock`'s trials after a core reset (`afee511`): 96.7% and 93.3%, controls 100% and 95% | `rel40`; `signoff run --only` at `afee511` |
| spare cells | about 1% of cell area; every register within 20 um (tile) or 40 um (top) of a set | 33 sets (tile), 36 sets (top), all complete and unmoved; check-spares passes | `rel40` |
| project aims (plan, section 9.4) | top setup +10 ps; hold +5 ps at FF in the tile, at the top and flat; earliest tile flop 253 ps | top setup +10.1 ps met; hold +10.2, +10.2 and +9.2 ps met; earliest flop missed alone (250.9 ps), in place (252.2 ps) and in the eco stage's reading (252.0 ps) | `rel40` |
| planned size | about 224,000 cells | 8 x 39,997 tile cells without fill and taps, and the top's 16,788 | `rel40` |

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
CI passed its 17 steps in 4,408 s (73 min). Revision K added
`bench-converge` to CI as an eighteenth step, and CI passed at `1761f44`
in 3,624 s when that tree landed. Revision L adds case `rechannel` to
that step at two and six floating taps. CI ran on `961b5dc` and failed in
5,412 s at its vectors step alone, because `tests/cases/README.rst`, which
the generator writes, had not been regenerated for case `lock`'s second
trial segment. `e7302ce` regenerated it, and CI has not run since. Case
`lock` then grew by its trials after a core reset (`370474c` to `afee511`),
which lengthens the bench and mutant runs of CI's sign-off step. Build results go to `build/`, which may be a link to a cache folder.

## 4 Use

The make targets and test scripts of the tree are listed below.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, vector check, exit status of `make signoff` on stubbed tools, RTL sign-off with the bench, mutants and coverage, four-state simulation, the crossing test, `bench-recovery`, `bench-converge`, `bench-taps` and its bad input, tile flow through placement and its spare cells with its floorplan check, cell census and spare check, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, `signoff run` on `dfe_lane` and `veranda_dfe`, and the own checks (floorplans of the tile and of the placed and final top, `check-cells`, `check-spares`, `scan-shift`, `scan-func`, `scan-capture`, `xstate`, `crossing-skew`, `bench-recovery`, `bench-converge`, `scan-enable-timed` from `0e81020`, `check-timing`), with each verdict at the end; it exits 0 only when both levels give SIGNOFF PASS and every own check passes |
| `make bench` | the testbench's twelve runs on the RTL |
| `make bench-recovery` | twenty-six recovery cases generated by the model into `build/` (noise bursts at two step sizes; losses of signal as noise over -40..40, -60..60 and -100..100 for 13,649 and 30,000 words at `mu_thr` 2 and 3, as noise stuck low, as a constant -40 or 40 at `mu_thr` 2 and 3, as samples within 2 of 40 and of -40, as a sine wave of amplitude 100 and period 256 symbols about -32 or 32 at `mu_thr` 2 and 3 (seed 1913), as a constant 40 or -40 with one sample in 32 drawn 16 or more away, and as a square wave of +-48 about 16 with each value held 2 symbols, for 13,649 words at `mu_thr` 2 (seed 1913) and for 30,000 words at `mu_thr` 3 (seed 2913); all with `LANEERASE`), each requiring that no lane makes more errors in a 1,000-word window 15,000 words after the clean signal returns than the same case without the disturbance, and the bench on each; `RECOVERY_DRAW=1` draws other symbols |
| `make bench-converge` | the cases `converge` and `rechannel` generated by the model into `build/` at the package's two floating taps and at six, and the bench on each. `converge`: eight lanes from reset with `CTRL` 0x2227 for 48,000 words on `12 L(d[n]) + h1 L(d[n-1])` with `h1` of +4, -4, +5, +5, -5, -6, -6 and -6 and noise of -1 to 1; the model requires every lane to restart never, end with tap 1 at `h1` and decide within 0.5 percentage points of the same lane without the restart over the last 12,000 words. `rechannel`: the same lanes and noise for 16,000 words with `h` of +3 or -3, 2,000 words of samples at 0 and 96,000 words with `h` of -4 to +6 of the other sign, seed 10; the model requires every lane to end with tap 1 within one step of its new `h` and decide at most 0.5 percentage points more wrong than the same lane without the restart over the last 8,000 words |
| `model/convergence_sweep.py` | not part of `make signoff` or CI: one lane from reset for 48,000 words with the lock monitor and with its limit out of reach, post-cursors 0.20 to 0.50, main cursors of 12 and 16, the reset steps and the workload's, ten draws each (280 runs), passing when every error rate over words 40,000 to 47,999 lies within 0.5 percentage points of the run without the restart; `--part workload` runs the `workload` case's eight channels for 24,000 words, draws 101 to 110; `--model` runs another revision's model |
| `make bench-taps` | the bench at 3, 4, 5 and 6 floating taps, which `FLOAT_TAPS` allows besides the package's 2: for each count a copy of the package, a bench build and the `resets`, `adapt` and `regs` cases written by the model at that count (`gen_vectors.py --float-taps N --out DIR`) |
| `make bench-taps-bad-input` | `bench-taps` at 6 taps with `float_taps.sv`'s partial count taking its remainder off instead of adding it, which must fail its runs with mismatches; at 2 taps both forms give the same count, so no run of the package's count can show that fault |
| `make recovery-window` | not part of `make signoff` or CI: the model alone on the four sine-wave and two square-wave cases of `bench-recovery` with a 15,000-word window, words 15,000 to 29,999 after the return |
| `make recovery-sweep` | not part of `make signoff` or CI: the model alone over 2,460 runs with the check of `bench-recovery`: 276 of noise (lost samples' range from -20..20 to full scale in steps of 5, losses of 13,649 and 30,000 words, bursts of 512 and 2,048 words), 900 of losses of 512, 2,048, 13,649 and 30,000 words held at a constant from -128 to 127 in steps of 8 and at 127, within 2 of it, and within 8 of every fourth constant, 360 of such losses holding a sine wave (centers -64 to 64, six shapes of amplitude 40 to 127 and period 128 to 512 symbols) checked over words 15,000 to 29,999 after the return, 204 of such losses held at every other constant with one sample in 32 drawn 16 or more away, and 720 of such losses holding a square wave of amplitude 32, 48 or 64 centered at -32 to 32 in steps of 16, each value held 1 to 4 symbols, checked over words 15,000 to 29,999 after the return, three draws each; `--part noise`, `constant`, `mixed`, `wave`, `sparse` or `square` runs one part |
| `model/rechannel_sweep.py` | not part of `make signoff` or CI: one lane from reset through 16,000 words of a channel with a post-cursor of 0.25 of either sign, 2,000 lost words at 0 and 96,000 words of a channel with a post-cursor of 0.33, 0.42 or 0.50 of the other or the same sign, main cursors of 12 and 16, the reset steps and the workload's, ten draws each (480 runs), passing when every error rate over the last 8,000 words is at most 0.5 percentage points above the run without the restart; `--model` runs another revision's model |
| `model/relapse_probe.py` | not part of `make signoff` or CI, and checks nothing: one lane through a change of channel, 40,000 words on the new channel and a square-wave loss of 13,649 words, beside a lane that began on the new channel and both without the monitor (24 runs) |
| `model/lock_margin.py` | the lock monitor's inputs: the share of marginal symbols, the highest lock count and the restarts of each lane in `workload` and in the two square-wave cases, and in `los_square_p16` with the limit out of reach (`runs/lock_margin.txt`) |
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

- Revision L has no layout signed off in full. In `rel40` (`e7302ce`) both
  levels gave SIGNOFF PASS and 13 of 14 own checks passed, but
  check-timing read 104.5 ps of skew over `rx_clk` at SS against the
  requirement of 100 ps, so `make signoff` exited 2. The eco stage's SRAM
  feed step (`fdfe377`) was run only in `rel40-sram`, a copy of `rel40`'s routed top
  (section 1), and `make signoff`, the `--release` runs and the hand-off
  have not run with it. Release 2.5 (`51aea6f`, `rel33`) stays the last
  release, with its square-wave fault (section 1).
- The tile misses the requirement of 56% utilization: its frozen outline
  ends at 67.7% in `rel40` (68.1% in `rel35`), and 56% would need a die of about 8,720 um2 against the limit
  of 7,700 um2 (specification, section 6.1).
- Recovery on revision L: `los_square_p16_mu3` misses its 15,000-word
  window by two symbols in lane 0 (words 22,017 and 22,018 after the return,
  17,870 words after the lane's return), and the recovery sweep's square
  part misses 6 of its 240 runs at `mu_thr` 3 by one symbol in one lane
  each, two of them after losses of 512 words, which revisions J and K
  missed as well. Its 480 square runs at `mu_thr` 2 and its noise,
  constant, sine-wave and sparse parts were not run on revision L; revision K's figures (square 710
  of 720, sine wave 353 of 360, sparse 204 of 204, noise 273 of 276) are
  that revision's and are not carried over. With a 1,000-word window, as
  the recovery cases have, the recovery channel gives single errors without
  any disturbance (`model/channel_errors.py`: 20 errors in 4.6 million
  symbols with release 2.3's rule, 28 with release 2.4's and revision G's).
- After a change of channel with a main cursor of 16 and a new post-cursor
  of 0.42 or 0.50, whose samples clip, 41 of 160 sweep runs exceed the
  bound of 0.5 points over the lane without the monitor: 37 by 0.51 to 1.22
  points where neither converges (43.6% to 50.8% wrong), and 4 where the
  lane without the monitor reached 5.6% to 5.8% and the lane with it stayed
  at 44%, against 6 runs the other way (`runs/2027-01-01_revision_l.rst`,
  section 2.2).
- The snapshot is taken once after each reset, so a lane that has converged
  on a channel other than its snapshot's fails its trials there: each costs
  some tens of words, the targets return to the snapshot's levels, and a
  later loss that moves its taps is undone by adaptation alone. In 24 runs
  of `model/relapse_probe.py`, the six lanes that changed channel and then
  met a square-wave loss of 13,649 words returned within 9,226 words (design
  review, L4).
- A lane returns from a square-wave loss later than under revision J: the
  last error follows the return by 3,080 words in `los_square_p16` and by
  4,146 words in `los_square_p16_mu3` (lane 0's two later errors aside),
  against 1,345 and 649 under revision J and 1,872 and 4,774 under revision
  K, since it returns to its snapshot, or adapts from the snapshot's targets,
  rather than to reset values that suit the recovery channel.
- At six floating taps the lanes of case `rechannel` make 238 to 619 errors
  of 64,000 in the last 8,000 words with the monitor and 292 to 569 without
  it; six floating taps add that wander on this channel.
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
  (plan, section 9.4) in `rel40`: 250.9 ps alone in check-timing, 252.2 ps
  in place and 252.0 ps in the eco stage's reading. Root to the latest flop
  reads 580.7 ps at SS against 600 ps (check-timing, `rel40`).
- Mutants: the tile's sign-off leaves `slicer_bank.sv:20`, a full adder's
  carry term of the level count that needs a threshold order no case gives,
  as in earlier releases. In `rel40` the top's sign-off also left five
  control mutants of the trial (`lane_lms.sv` lines 268, 270, 308, 311 and
  316) and the tile's `lane_lms.sv:315`. Case `lock` now ends with trials
  in every lane after a core reset (`370474c` to `afee511`), which catch
  all six in `signoff run --only lock,design,bench,mutants,coverage` of
  both levels; no full sign-off has run with it. The top's control mutant
  `lane_lms.sv:253` survives and changes no output (design review, L7), and
  the crossing mutants `sync_2ff.sv:15` and `cfg_cdc.sv:138` are covered
  only by the proofs in `tests/cdc/`.
- The eco stage's undo takes back every swapped cell on a path below its
  floor, delay cells and buffers alike; with delay-cell swaps, release 2.1's
  routed top ended at -12.1 ps (`revd-eco-21`).
- No layout has exercised the rule that an old cone without loads keeps its
  connections behind its root gate.
- The top's branch coverage is 99.6% (`rel40`). The `test_mode` bypass of
  `reset_sync` is covered at gate level by `make scan-capture` only.
- Sign-off draws 203 of the top's 1,014 DRC windows and 36 of the tile's 81. Layouts were compared at four, eight and
  twelve threads only.
- `make signoff` as a whole has not run at the default of four threads
  since release 1.1. At `b8bb295` (release 2.5's tree with documents
  changed) `make lane-views` at four threads (`t4b`) built the tile of
  `rel33`: the same databases, netlist, LEF and Liberty by checksum, a GDS
  that `strmcmp` finds equal, and the same eco stage report. The top was
  not built at four threads.
- IR drop, power and the SRAM's timing rest on its typical-only view.
- No setting of `FLOAT_TAPS` reaches the planned 26,000 cells per tile (two
  taps, 38,300 cells after synthesis in `rel40`).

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
