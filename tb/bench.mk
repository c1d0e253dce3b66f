# -----------------------------------------------------------------------------
# bench.mk : Verilator build and runs of the top-level testbench
# -----------------------------------------------------------------------------

# ============================================================================
# Runs
# ============================================================================
# One entry per run. The sign-off configuration copies this list, and every
# run gets +period_ns last.
BENCH_RUNS := \
  +test=workload \
  +test=reflect \
  +test=extremes \
  +test=gaps \
  +test=resets \
  +test=adapt \
  +test=regs \
  +test=laneerase \
  +test=lock \
  +test=ahb \
  +test=unmapped \
  +test=cdc

BENCH_PERIOD_NS := 0.903
BENCH_NAMES     := $(patsubst +test=%,%,$(BENCH_RUNS))

# ============================================================================
# Build
# ============================================================================
BENCH_DIR  := build/bench
BENCH_TOP  := veranda_dfe_tb
BENCH_BIN  := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_CELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_SOURCES := \
  tb/bench.vlt \
  rtl/veranda_pkg.sv \
  $(sort $(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  tb/models/fakeregfile_64x64.v \
  $(BENCH_CELL) \
  tb/veranda_dfe_tb.sv

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_NAMES))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }
	@echo "bench build: $$(grep -c '^%Warning' $(BENCH_DIR)/build.log) warnings"

# ============================================================================
# Run
# ============================================================================
$(addprefix bench-,$(BENCH_NAMES)): bench-%: $(BENCH_BIN)
	@tb/run_bench.sh $(BENCH_BIN) $(BENCH_DIR)/$*.log $* +test=$* +period_ns=$(BENCH_PERIOD_NS)

bench: $(BENCH_BIN)
	@failed=0; \
	for name in $(BENCH_NAMES); do \
	  tb/run_bench.sh $(BENCH_BIN) $(BENCH_DIR)/$$name.log $$name +test=$$name \
	    +period_ns=$(BENCH_PERIOD_NS) || failed=$$((failed + 1)); \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi; \
	echo "bench: all runs passed"

# ============================================================================
# Settling runs
# ============================================================================
# The bench on synchronizers whose first stage settles one edge late at
# random, with a monitor bound into cfg_cdc. The monitor reaches inside the
# design, so these runs stay out of BENCH_RUNS and the sign-off. The ahb run
# is left out because its core reset race expects the exact edge found once
# by calibration, which settling moves by one cycle.
SETTLE_DIR     := $(BENCH_DIR)/settle
SETTLE_BIN     := $(SETTLE_DIR)/obj/V$(BENCH_TOP)
SETTLE_TESTS   := cdc
SETTLE_SEEDS   := 1 2 3 4
SETTLE_PERCENT := 50
SETTLE_SOURCES := \
  $(filter-out rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv,$(BENCH_SOURCES)) \
  tb/models/sync_2ff_settle.sv \
  tb/models/reset_sync_settle.sv \
  tb/cdc_race_monitor.sv

.PHONY: bench-settle

$(SETTLE_BIN): $(SETTLE_SOURCES) tb/bench.mk
	@mkdir -p $(SETTLE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(SETTLE_DIR)/obj $(SETTLE_SOURCES) \
	  > $(SETTLE_DIR)/build.log 2>&1 || { tail -n 40 $(SETTLE_DIR)/build.log; exit 1; }
	@echo "bench-settle build: $$(grep -c '^%Warning' $(SETTLE_DIR)/build.log) warnings"

# Every run must pass. The request toggle is cleared from the fabric status
# flop, so it must never be seen ahead of the fabric reset. The acknowledge
# toggle and the core status change on one edge, so the acknowledge side must
# be seen ahead at least once, or its race was not reproduced.
bench-settle: $(SETTLE_BIN)
	@failed=0; logs=""; \
	for name in $(SETTLE_TESTS); do \
	  for seed in $(SETTLE_SEEDS); do \
	    log=$(SETTLE_DIR)/$$name.$$seed.log; logs="$$logs $$log"; \
	    tb/run_bench.sh $(SETTLE_BIN) $$log $$name.$$seed +test=$$name +settle_seed=$$seed \
	      +settle_percent=$(SETTLE_PERCENT) +period_ns=$(BENCH_PERIOD_NS) || failed=$$((failed + 1)); \
	  done; \
	done; \
	request=$$(cat $$logs | grep -c '^SETTLE request'); \
	ack=$$(cat $$logs | grep -c '^SETTLE acknowledge'); \
	echo "bench-settle: request toggle ahead of the fabric reset $$request times, acknowledge toggle ahead of the core reset $$ack times"; \
	if [ $$request -ne 0 ]; then echo "bench-settle: request toggle seen ahead of the fabric reset"; failed=$$((failed + 1)); fi; \
	if [ $$ack -eq 0 ]; then echo "bench-settle: acknowledge race not reproduced"; failed=$$((failed + 1)); fi; \
	if [ $$failed -ne 0 ]; then echo "bench-settle: $$failed failures"; exit 1; fi; \
	echo "bench-settle: all runs passed"

# ============================================================================
# Landing run
# ============================================================================
# The laneerase vectors with a monitor bound into cfg_master, which matches
# every erasure register write that the core takes with landing.hex and checks
# the edge of each write in traffic. The monitor reaches inside the design, so
# this run stays out of BENCH_RUNS and the sign-off.
LANDING_DIR     := $(BENCH_DIR)/landing
LANDING_BIN     := $(LANDING_DIR)/obj/V$(BENCH_TOP)
LANDING_TESTS   := laneerase
LANDING_CASES   := tests/cases
LANDING_SOURCES := $(BENCH_SOURCES) tb/landing_monitor.sv

.PHONY: bench-landing

$(LANDING_BIN): $(LANDING_SOURCES) tb/bench.mk
	@mkdir -p $(LANDING_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(LANDING_DIR)/obj $(LANDING_SOURCES) \
	  > $(LANDING_DIR)/build.log 2>&1 || { tail -n 40 $(LANDING_DIR)/build.log; exit 1; }
	@echo "bench-landing build: $$(grep -c '^%Warning' $(LANDING_DIR)/build.log) warnings"

# Every listed write must be seen, or the run did not check them all
bench-landing: $(LANDING_BIN)
	@failed=0; \
	for name in $(LANDING_TESTS); do \
	  log=$(LANDING_DIR)/$$name.log; \
	  listed=$$(cat $(LANDING_CASES)/$$name/landing.hex 2>/dev/null | grep -vc '^//'); \
	  tb/run_bench.sh $(LANDING_BIN) $$log $$name +test=$$name +cases=$(LANDING_CASES) \
	    +period_ns=$(BENCH_PERIOD_NS) || failed=$$((failed + 1)); \
	  seen=$$(grep -c '^LANDING op' $$log); \
	  traffic=$$(grep -c '^LANDING op .* as listed' $$log); \
	  echo "bench-landing: $$name: $$seen of $$listed listed writes seen, $$traffic of them in traffic at their edges"; \
	  if [ $$listed -eq 0 ] || [ $$seen -ne $$listed ] || [ $$traffic -eq 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-landing: $$failed failures"; exit 1; fi; \
	echo "bench-landing: all runs passed"

# ============================================================================
# Recovery runs
# ============================================================================
# Threshold recovery after a noise burst or a loss of signal, whose samples are
# noise, a constant, a sine wave, a constant with sparse samples 16 or more
# away, or a square wave. A case runs to 56,000 cycles, so the vectors are generated into the
# build folder on every run, and the runs stay out of BENCH_RUNS and the
# sign-off, whose netlist simulations would take too long. RECOVERY_DRAW picks
# another set of seeds.
RECOVERY_DIR   := $(BENCH_DIR)/recovery
RECOVERY_CASES := $(RECOVERY_DIR)/cases
RECOVERY_TESTS := burst burst_mu3 los_noise los_stuck los60 los60_mu3 los100 los100_mu3 \
                  los60_long los60_long_mu3 los100_long los100_long_mu3 los_m40 los_p40 \
                  los_m40_mu3 los_p40_mu3 los_near40 los_near_m40_mu3 \
                  los_wave_m32 los_wave_p32 los_wave_m32_mu3 los_wave_p32_mu3 \
                  los_sparse_p40 los_sparse_m40_mu3 los_square_p16 los_square_p16_mu3
RECOVERY_DRAW  ?= 0

.PHONY: bench-recovery

# The bench runs even when the model's decision check fails, so that both
# verdicts are seen
bench-recovery: $(BENCH_BIN)
	@rm -rf $(RECOVERY_CASES); mkdir -p $(RECOVERY_DIR); failed=0; \
	$(PYTHON) model/gen_recovery.py --draw $(RECOVERY_DRAW) $(RECOVERY_CASES) $(RECOVERY_TESTS) \
	  2>&1 | tee $(RECOVERY_DIR)/model.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then echo "bench-recovery: generator failed, see $(RECOVERY_DIR)/model.log"; failed=$$((failed + 1)); fi; \
	for name in $(RECOVERY_TESTS); do \
	  tb/run_bench.sh $(BENCH_BIN) $(RECOVERY_DIR)/$$name.log $$name +test=$$name \
	    +cases=$(RECOVERY_CASES) +period_ns=$(BENCH_PERIOD_NS) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-recovery: $$failed failures"; exit 1; fi; \
	echo "bench-recovery: all runs passed"

# ============================================================================
# Convergence runs
# ============================================================================
# Convergence from reset on eight channels whose eyes stay closed for thousands
# of words, with a post-cursor of a third to a half of the main cursor: every
# lane must converge without a restart (case converge). Convergence on a new
# channel after a loss, whose post-cursor has the other sign and a third to a
# half of the main cursor: every lane must converge as it does without the
# restart (case rechannel). The cases run 48,900 and 114,900 cycles, so their
# vectors are written into the build folder on every run, at the package's
# floating-tap count and at six, and the runs stay out of BENCH_RUNS.
CONVERGE_DIR   := $(BENCH_DIR)/converge
CONVERGE_TESTS := converge rechannel
CONVERGE_TAPS  := 6

.PHONY: bench-converge

# The bench runs even when the model's check fails, so that both verdicts
# are seen
bench-converge: $(BENCH_BIN)
	@rm -rf $(CONVERGE_DIR); mkdir -p $(CONVERGE_DIR); failed=0; \
	$(PYTHON) model/gen_vectors.py --out $(CONVERGE_DIR)/cases $(CONVERGE_TESTS) \
	  2>&1 | tee $(CONVERGE_DIR)/model.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then echo "bench-converge: model failed, see $(CONVERGE_DIR)/model.log"; failed=$$((failed + 1)); fi; \
	for name in $(CONVERGE_TESTS); do \
	  tb/run_bench.sh $(BENCH_BIN) $(CONVERGE_DIR)/$$name.log $$name +test=$$name \
	    +cases=$(CONVERGE_DIR)/cases +period_ns=$(BENCH_PERIOD_NS) || failed=$$((failed + 1)); \
	done; \
	tb/run_taps.sh $(CONVERGE_TAPS) $(CONVERGE_DIR)/$(CONVERGE_TAPS) "$(CONVERGE_TESTS)" -- $(BENCH_SOURCES) \
	  || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "bench-converge: $$failed failures"; exit 1; fi; \
	echo "bench-converge: all runs passed"

# ============================================================================
# Recovery window
# ============================================================================
# The model alone on the sine and square wave cases with a check window of
# 15,000 words, so that it covers words 15,000 to 29,999 after the return,
# beyond the 1,000-word window of bench-recovery. It stays out of the sign-off
# and CI.
RECOVERY_WINDOW_TESTS := los_wave_m32 los_wave_p32 los_wave_m32_mu3 los_wave_p32_mu3 \
                         los_square_p16 los_square_p16_mu3
RECOVERY_WINDOW_WORDS := 15000

.PHONY: recovery-window

recovery-window:
	@mkdir -p $(RECOVERY_DIR)
	@$(PYTHON) model/gen_recovery.py --draw $(RECOVERY_DRAW) --no-write --jobs 4 \
	  --window $(RECOVERY_WINDOW_WORDS) $(RECOVERY_CASES) $(RECOVERY_WINDOW_TESTS) \
	  2>&1 | tee $(RECOVERY_DIR)/window.log; \
	exit $${PIPESTATUS[0]}

# ============================================================================
# Recovery sweep
# ============================================================================
# The model alone, with three draws each, on the channel of the recovery runs,
# where the model is bit-exact with the RTL, over
#   noise     disturbance ranges from +-20 to full scale in steps of 5,
#             losses of 13,649 and 30,000 words and bursts of 512 and 2,048
#             words
#   constant  losses of 512 to 30,000 words held at a constant, within 2 of
#             it or within 8 of it
#   wave      losses of 512 to 30,000 words holding a sine wave centered at
#             -64 to 64, in six shapes of amplitude 40 to 127 and period 128
#             to 512 symbols, checked over words 15,000 to 29,999 after the
#             return
#   sparse    losses of 512 to 30,000 words held at a constant, with one
#             sample in 32 drawn 16 or more away from it
#   square    losses of 512 to 30,000 words holding a square wave of
#             amplitude 32, 48 or 64 centered at -32 to 32, each value held
#             1 to 4 symbols, checked over words 15,000 to 29,999 after the
#             return
# It stays out of the sign-off and CI. RECOVERY_SWEEP_PART=noise, constant,
# mixed, wave, sparse or square runs one part.
RECOVERY_SWEEP_JOBS ?= 12
RECOVERY_SWEEP_PART ?= all

.PHONY: recovery-sweep

recovery-sweep:
	@mkdir -p $(RECOVERY_DIR)
	@$(PYTHON) model/recovery_sweep.py --jobs $(RECOVERY_SWEEP_JOBS) --part $(RECOVERY_SWEEP_PART) 2>&1 | tee $(RECOVERY_DIR)/sweep.log; \
	exit $${PIPESTATUS[0]}

# ============================================================================
# Floating-tap counts
# ============================================================================
# FLOAT_TAPS may be set 2 to 6, and BENCH_RUNS run the package's count only.
# Each other count gets a copy of the package with its value, a bench build
# of its own, and the resets, adapt and regs cases written by the model at
# that count: resets loads every floating tap with a random value, adapt
# adapts all of them, and regs walks their registers. The bad input is the
# first carry-save level's partial count with its remainder subtracted,
# which equals the right count at 2 and 5 taps and drops partial sums at 3,
# 4 and 6: at 6 taps the bench must fail with mismatches.
TAPS_COUNTS := 3 4 5 6
TAPS_TESTS  := resets adapt regs
TAPS_DIR    := $(BENCH_DIR)/taps

.PHONY: bench-taps bench-taps-bad-input

bench-taps:
	@failed=0; \
	for count in $(TAPS_COUNTS); do \
	  tb/run_taps.sh $$count $(TAPS_DIR)/$$count "$(TAPS_TESTS)" -- $(BENCH_SOURCES) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-taps: $$failed of $(words $(TAPS_COUNTS)) counts failed"; exit 1; fi; \
	echo "bench-taps: all counts passed"

bench-taps-bad-input:
	@rm -rf $(TAPS_DIR)/bad_source; mkdir -p $(TAPS_DIR)/bad_source; \
	bad=$(TAPS_DIR)/bad_source/float_taps.sv; \
	sed 's|PARTIALS = 2 \* ((FLOAT_TAPS + 1) / 3) + (FLOAT_TAPS + 1) % 3|PARTIALS = 2 * ((FLOAT_TAPS + 1) / 3) - (FLOAT_TAPS + 1) % 3|' \
	  rtl/lane/float_taps.sv > $$bad; \
	if cmp -s rtl/lane/float_taps.sv $$bad; then echo "bench-taps-bad-input: the bad input was not written"; exit 1; fi; \
	sources="$(patsubst rtl/lane/float_taps.sv,$(TAPS_DIR)/bad_source/float_taps.sv,$(BENCH_SOURCES))"; \
	tb/run_taps.sh 6 $(TAPS_DIR)/bad "$(TAPS_TESTS)" -- $$sources | tee $(TAPS_DIR)/bad.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "bench-taps-bad-input: the bad input passed"; exit 1; fi; \
	if ! grep -q 'runs failed$$' $(TAPS_DIR)/bad.log; then echo "bench-taps-bad-input: it failed before any run"; exit 1; fi; \
	echo "bench-taps-bad-input: the bad input failed, as it should"
