# -----------------------------------------------------------------------------
# checks.mk : unknown-state run, cell census, scan, constraints and ECO tests
# -----------------------------------------------------------------------------
PYTHON   ?= python3
OPENROAD ?= openroad

CHECKS_BUILD      ?= build/checks
CHECKS_LANE_BUILD ?= $(or $(lane_BUILD),build/dfe_lane)
CHECKS_TOP_BUILD  ?= $(or $(top_BUILD),build/veranda_dfe)

.PHONY: xstate crossing-skew check-cells check-cells-lane check-cells-top \
        scan-shift scan-shift-lane scan-shift-top scan-func scan-capture \
        eco-spares-bad-input eco-rerouted-bad-input \
        scan-enable-timed scan-enable-timed-bad-input

# ============================================================================
# Fabric reset assertion taken an edge apart
# ============================================================================
crossing-skew:
	tests/cdc/fabric_reset_skew.sh

# ============================================================================
# Unknown state after reset
# ============================================================================
# One clean run of the elaborated RTL, one with SRAM words unknown, and two
# copies each without one reset, which must be caught.
XSTATE_TIMEOUT ?= 3600
XSTATE_DROP    ?= u_ahb.hreadyout u_out3.u_erasure.forward_count

xstate:
	timeout $(XSTATE_TIMEOUT) $(PYTHON) tests/xstate/xstate.py --work $(CHECKS_BUILD)/xstate \
	  $(addprefix --drop-reset ,$(XSTATE_DROP))

# ============================================================================
# Cell census
# ============================================================================
# The final database by default. CELLS_STAGE=3_place or 4_cts checks an
# earlier stage.
CELLS_STAGE   ?= 6_final
CELLS_TIMEOUT ?= 600

check-cells: check-cells-lane check-cells-top

check-cells-lane:
	timeout $(CELLS_TIMEOUT) $(OPENROAD) -python -no_splash -threads 1 -exit \
	  tools/check_cells.py lane $(CHECKS_LANE_BUILD)/$(CELLS_STAGE).odb

check-cells-top:
	timeout $(CELLS_TIMEOUT) $(OPENROAD) -python -no_splash -threads 1 -exit \
	  tools/check_cells.py top $(CHECKS_TOP_BUILD)/$(CELLS_STAGE).odb

# ============================================================================
# Scan shift of the final netlists
# ============================================================================
# The top is simulated with the final tile netlist and the SRAM model in
# place of its macros.
SCAN_LANE_NETLIST ?= $(CHECKS_LANE_BUILD)/6_final.v
SCAN_TOP_NETLIST  ?= $(CHECKS_TOP_BUILD)/6_final.v
SCAN_SRAM_MODEL   ?= tb/models/fakeregfile_64x64.v
SCAN_TIMEOUT      ?= 7200

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	timeout $(SCAN_TIMEOUT) $(PYTHON) tests/scan/scan_shift.py \
	  --netlist $(SCAN_LANE_NETLIST) \
	  --report $(CHECKS_LANE_BUILD)/reports/scan_chains.rpt \
	  --work $(CHECKS_BUILD)/scan/dfe_lane

scan-shift-top:
	timeout $(SCAN_TIMEOUT) $(PYTHON) tests/scan/scan_shift.py \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --model $(SCAN_SRAM_MODEL) \
	  --report $(CHECKS_TOP_BUILD)/reports/scan_chains.rpt \
	  --work $(CHECKS_BUILD)/scan/veranda_dfe

# ============================================================================
# Functional replay of the final netlists under scan data
# ============================================================================
# The bench replays one case on the top and tile netlists with random values
# at scan_in in every cycle, which must pass bit-exact. A control run that
# raises scan_en for one cycle in mid-traffic must fail, or the target fails.
SCAN_FUNC_CASE    ?= adapt
SCAN_FUNC_WORK    ?= $(CHECKS_BUILD)/scan_func
SCAN_FUNC_TIMEOUT ?= 3600

scan-func:
	timeout $(SCAN_FUNC_TIMEOUT) $(PYTHON) tests/scan/scan_func.py \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --model $(SCAN_SRAM_MODEL) --case $(SCAN_FUNC_CASE) \
	  --work $(SCAN_FUNC_WORK)

# ============================================================================
# Capture through the test-mode reset bypass
# ============================================================================
# The chains are loaded, rx_clk captures three edges in test mode with
# rx_rst_n low, and every register cleared by the core reset must unload at
# its reset value. A copy of the top with the bypass cut must fail, or the
# target fails.
SCAN_CAPTURE_PASSES  ?= 24
SCAN_CAPTURE_WORK    ?= $(CHECKS_BUILD)/scan_capture
SCAN_CAPTURE_TIMEOUT ?= 3600

scan-capture:
	timeout $(SCAN_CAPTURE_TIMEOUT) $(PYTHON) tests/scan/scan_capture.py \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --model $(SCAN_SRAM_MODEL) \
	  --report $(CHECKS_TOP_BUILD)/reports/scan_chains.rpt \
	  --lane-report $(CHECKS_LANE_BUILD)/reports/scan_chains.rpt \
	  --passes $(SCAN_CAPTURE_PASSES) --work $(SCAN_CAPTURE_WORK)

# ============================================================================
# Bad-input tests of the ECO checks
# ============================================================================
# Both run on a top's final layout, which takes no spare into use and is its
# own start layout. Each test fails unless its check passes on the good input
# and fails on the bad one. The current layout needs no ECO, so neither is
# part of make signoff or CI.
eco-spares-bad-input:
	OPENROAD=$(OPENROAD) tests/spares/eco_bad_input.sh $(CHECKS_TOP_BUILD)/6_final.odb \
	  $(CHECKS_TOP_BUILD)/reports/spare_cells.rpt $(CHECKS_BUILD)/spares_eco_bad_input

eco-rerouted-bad-input:
	PYTHON=$(PYTHON) tests/eco/rerouted_bad_input.sh $(CHECKS_TOP_BUILD)/6_final.def \
	  $(CHECKS_BUILD)/eco_rerouted_bad_input

# ============================================================================
# Scan enable timing of the shift mode
# ============================================================================
# Both levels are read from their placed databases, where the scan flops are
# in. The bad input is the pair of sign-off SDCs from before the shift mode
# timed scan_en, which held it at 1 by case analysis. Every shift reading
# must fail on it, or the target fails.
SCAN_ENABLE_LEVELS       ?= lane top
SCAN_ENABLE_LANE_NETLIST ?= $(CHECKS_LANE_BUILD)/3_place.odb
SCAN_ENABLE_TOP_NETLIST  ?= $(CHECKS_TOP_BUILD)/3_place.odb
SCAN_ENABLE_TILE_VIEWS   ?= $(top_VIEW_DIR)
SCAN_ENABLE_OLD_COMMIT   ?= a222799
SCAN_ENABLE_OLD_SDC      ?= $(CHECKS_BUILD)/scan_enable_sdc_$(SCAN_ENABLE_OLD_COMMIT)

scan_enable_env = SCAN_ENABLE_LEVELS='$(SCAN_ENABLE_LEVELS)' \
  SCAN_ENABLE_LANE_NETLIST=$(SCAN_ENABLE_LANE_NETLIST) \
  SCAN_ENABLE_TOP_NETLIST=$(SCAN_ENABLE_TOP_NETLIST) \
  SCAN_ENABLE_TILE_VIEWS=$(SCAN_ENABLE_TILE_VIEWS) OPENROAD=$(OPENROAD)

scan-enable-timed:
	$(scan_enable_env) tests/constraints/scan_enable_timed.sh constraints \
	  $(CHECKS_BUILD)/scan_enable_timed

scan-enable-timed-bad-input:
	@mkdir -p $(SCAN_ENABLE_OLD_SDC)
	git show $(SCAN_ENABLE_OLD_COMMIT):constraints/dfe_lane.sdc > $(SCAN_ENABLE_OLD_SDC)/dfe_lane.sdc
	git show $(SCAN_ENABLE_OLD_COMMIT):constraints/veranda_dfe.sdc > $(SCAN_ENABLE_OLD_SDC)/veranda_dfe.sdc
	@$(scan_enable_env) tests/constraints/scan_enable_timed.sh $(SCAN_ENABLE_OLD_SDC) \
	  $(CHECKS_BUILD)/scan_enable_timed_old > $(SCAN_ENABLE_OLD_SDC)/run.log 2>&1; \
	  code=$$?; cat $(SCAN_ENABLE_OLD_SDC)/run.log; \
	  held=$$(grep -c '^ *scan_en under case analysis$$' $(SCAN_ENABLE_OLD_SDC)/run.log); \
	  levels=$$(echo $(SCAN_ENABLE_LEVELS) | wc -w); \
	  if [ $$code -eq 1 ] && [ $$held -eq $$levels ]; then \
	    echo "scan-enable-timed-bad-input: PASS, $$held of $$levels shift readings caught"; \
	  else \
	    echo "scan-enable-timed-bad-input: FAIL, exit $$code, $$held of $$levels shift readings caught"; \
	    exit 1; \
	  fi
