# -----------------------------------------------------------------------------
# checks.mk : the project's own timing checks beside sign-off
# -----------------------------------------------------------------------------
PYTHON ?= python3

# =============================================================================
# Inputs
# =============================================================================
# Each level's netlist and parasitics come from its sign-off run, and the
# tile's timing views from the tile flow.
TIMING_TILE_RUN ?= build/signoff/dfe_lane
TIMING_TOP_RUN  ?= build/signoff/veranda_dfe
TIMING_VIEWS    ?= build/dfe_lane/views
TIMING_WORK     ?= build/timing
TIMING_TOP_SDC  ?= constraints/veranda_dfe.sdc

# The hand-off folder against the final database that sign-off reads
HANDOFF_CHECK_DIR ?= build/handoff
HANDOFF_CHECK_ODB ?= build/veranda_dfe/6_final.odb
HANDOFF_CHECK_SDC ?= constraints/veranda_dfe.sdc

timing_levels = --tile-netlist $(TIMING_TILE_RUN)/layout/final.v \
                --tile-spef '$(TIMING_TILE_RUN)/parasitics/{corner}.spef' \
                --top-netlist $(TIMING_TOP_RUN)/layout/final.v \
                --top-spef '$(TIMING_TOP_RUN)/parasitics/{corner}.spef'

# =============================================================================
# Checks
# =============================================================================
.PHONY: check-timing check-view-match check-flat-timing check-model-match check-clocks \
        check-handoff-sdc

# The tile's views against its own extraction
check-view-match:
	$(PYTHON) tools/view_match.py --lib '$(TIMING_VIEWS)/dfe_lane_{corner}.lib' \
	  --netlist $(TIMING_VIEWS)/dfe_lane.v --spef '$(TIMING_VIEWS)/dfe_lane_{corner}.spef' \
	  --work $(TIMING_WORK)/view_match --report $(TIMING_WORK)/view_match.rpt

# The whole hierarchy flat, which the next two checks read
check-flat-timing:
	$(PYTHON) tools/flat_timing.py $(timing_levels) --sdc $(TIMING_TOP_SDC) \
	  --work $(TIMING_WORK)/flat --report $(TIMING_WORK)/flat_timing.rpt

check-model-match:
	$(PYTHON) tools/model_match.py $(timing_levels) --sdc $(TIMING_TOP_SDC) --tile-lib '$(TIMING_VIEWS)/dfe_lane_{corner}.lib' \
	  --flat $(TIMING_WORK)/flat --work $(TIMING_WORK)/model --report $(TIMING_WORK)/model_match.rpt

check-clocks:
	$(PYTHON) tools/clock_report.py $(timing_levels) --top-sdc $(TIMING_TOP_SDC) \
	  --flat $(TIMING_WORK)/flat --work $(TIMING_WORK)/clock --report $(TIMING_WORK)/clock_report.rpt

# Port slacks of each hand-off SDC, read alone, against the sign-off reading
check-handoff-sdc:
	$(PYTHON) tools/handoff_sdc_check.py --odb $(HANDOFF_CHECK_ODB) --sdc $(HANDOFF_CHECK_SDC) \
	  --netlist $(HANDOFF_CHECK_DIR)/veranda_dfe.v --spef '$(HANDOFF_CHECK_DIR)/veranda_dfe_{corner}.spef' \
	  --macro-lib $(top_SRAM_LIB) '$(HANDOFF_CHECK_DIR)/dfe_lane_{corner}.lib' \
	  --handoff-sdc '$(HANDOFF_CHECK_DIR)/veranda_dfe_{mode}_{corner}.sdc' \
	  --work $(TIMING_WORK)/handoff_sdc --report $(TIMING_WORK)/handoff_sdc.rpt

# Every check runs, and the target fails if any of them did.
check-timing:
	@failed=""; \
	for check in check-view-match check-flat-timing check-model-match check-clocks; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-timing: FAIL:$$failed"; exit 1; fi; \
	echo "check-timing: PASS"
