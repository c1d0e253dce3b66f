# -----------------------------------------------------------------------------
# eco2.mk : ECO 2, unmapped-address ERROR on spare cells
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
# The patched sources are a copy in the build folder. Release 2.1's RTL,
# model, bench and vectors stay as they are, so the top above still builds.
eco2_BUILD   := build/veranda_dfe_eco2
eco2_SRC     := $(eco2_BUILD)/src
eco2_PATCHES := $(sort $(wildcard eco/patches/*.patch))
eco2_COPIED  := rtl model tb tests/cases tests/scan tests/xstate constraints design.json
eco2_START      := $(top_BUILD)/6_final.odb
eco2_START_V    := $(top_BUILD)/6_final.v
eco2_START_DEF  := $(top_BUILD)/6_final.def
eco2_START_SPEF := $(top_HANDOFF)/veranda_dfe.spef
eco2_RECORD     := $(top_BUILD)/reports/spare_cells.rpt

# The top's spares stage writes the record beside its database, and the
# flow the scan chain report
$(eco2_RECORD): $(top_spares_output) ;
$(top_BUILD)/reports/scan_chains.rpt: $(top_finish_output) ;

# No register is renamed, so the released constraints serve the ECO
eco2_SDC      := constraints/veranda_dfe.sdc
eco2_FLOW_SDC := $(top_SDC)

# =============================================================================
# Settings
# =============================================================================
# Nets with less setup slack than SLACK_FLOOR ps at SS take no new load
eco2_SLACK_FLOOR := 20
eco2_PLAN_SEED   := eco2

# Released cases that the patch changes: regs reads addresses that name no
# register, which now answer with ERROR
eco2_CHANGED_CASES := regs

eco2_stage_env = $(call top_env,top,$(1)) BUILD_DIR=$(eco2_BUILD) \
  STAGE_REPORT=$(eco2_BUILD)/reports/$(2).rpt
eco2_netlist_libs = $(foreach vt,$(top_VT),$(foreach group,AO_$(vt)VT_SS_nldm_211120 \
  INVBUF_$(vt)VT_SS_nldm_220122 OA_$(vt)VT_SS_nldm_211120 SEQ_$(vt)VT_SS_nldm_220123 \
  SIMPLE_$(vt)VT_SS_nldm_211120,$(eco2_BUILD)/lib/asap7sc7p5t_$(group).lib))

.PHONY: eco2-src eco2-synth eco2-plan eco2-clean

eco2-clean:
	rm -rf $(eco2_BUILD)

# =============================================================================
# Patched sources
# =============================================================================
# The copy is made anew whenever a patch or a copied file changes. The
# patched generator writes the vectors, and the cases that the patch does
# not touch must come out equal to the released ones.
eco2_src_files = $(shell find $(eco2_COPIED) -type f 2>/dev/null | sort)

eco2-src: $(eco2_SRC)/design.json

$(eco2_BUILD)/stamps/src.sha: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) tools/stamp.py $@ $(eco2_PATCHES) $(eco2_src_files) eco/scripts/eco_design.py

$(eco2_SRC)/design.json: $(eco2_BUILD)/stamps/src.sha
	rm -rf $(eco2_SRC) $(eco2_SRC).part
	mkdir -p $(eco2_SRC).part
	tar cf - $(eco2_COPIED) | tar xf - -C $(eco2_SRC).part
	for patch in $(eco2_PATCHES); do patch -s -p1 -d $(eco2_SRC).part < $$patch || exit 1; done
	cd $(eco2_SRC).part && $(PYTHON) model/gen_vectors.py > /dev/null
	cd $(eco2_SRC).part && $(PYTHON) model/test_model.py > ../model_test.log 2>&1 \
	  || { tail -n 20 $(eco2_BUILD)/model_test.log; exit 1; }
	$(PYTHON) eco/scripts/eco_design.py --released tests/cases --patched $(eco2_SRC).part \
	  --prefix $(eco2_SRC) --changed $(eco2_CHANGED_CASES)
	mv $(eco2_SRC).part $(eco2_SRC)

# =============================================================================
# Synthesis of the patched top
# =============================================================================
eco2_RTL_FILES = $(addprefix $(eco2_SRC)/,$(top_RTL_FILES))

eco2-synth: $(eco2_BUILD)/1_synth.v

$(eco2_BUILD)/stamps/synth.sha: FORCE $(eco2_SRC)/design.json $(top_TILE_READY)
	@$(PYTHON) tools/stamp.py $@ $(top_synth_SCRIPT) $(top_files_synth) $(eco2_RTL_FILES) \
	  --value 'tools=$(flow_versions)' \
	  $(foreach key,$(top_keys_all) $(top_keys_synth),--value '$(key)=$(strip $(top_$(key)))')

$(eco2_BUILD)/1_synth.v: $(eco2_BUILD)/stamps/synth.sha
	@mkdir -p $(eco2_BUILD)/logs $(eco2_BUILD)/reports
	$(call eco2_stage_env,synth,1_synth) RTL_FILES='$(eco2_RTL_FILES)' STAGE_OUTPUT=$@ \
	  $(YOSYS) -c $(top_synth_SCRIPT) -l $(eco2_BUILD)/logs/1_synth.log -q
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/1_synth.log

# =============================================================================
# Plan
# =============================================================================
# Both netlists as Yosys JSON, the start layout's cell places and narrow
# nets, then the patch that takes the one to the other.
$(eco2_BUILD)/%.json: eco/scripts/netlist_json.tcl
	@mkdir -p $(eco2_BUILD)/lib $(eco2_BUILD)/logs
	$(PYTHON) eco/scripts/unpacked_libs.py $(FLOW_PLATFORM)/lib/NLDM $(eco2_BUILD)/lib $(top_VT)
	env NETLIST=$(NETLIST) TOP=$(top_DESIGN) JSON=$@ \
	  LIBS='$(eco2_netlist_libs) $(top_VIEW_DIR)/$(top_TILE_MASTER)_SS.lib $(top_SRAM_LIB)' \
	  $(YOSYS) -c eco/scripts/netlist_json.tcl -q -l $(eco2_BUILD)/logs/$*_json.log

$(eco2_BUILD)/start.json: NETLIST = $(eco2_START_V)
$(eco2_BUILD)/start.json: $(eco2_START)
$(eco2_BUILD)/synth.json: NETLIST = $(eco2_BUILD)/1_synth.v
$(eco2_BUILD)/synth.json: $(eco2_BUILD)/1_synth.v

$(eco2_BUILD)/reports/places.json: $(eco2_START) $(eco2_START_SPEF) eco/scripts/eco_survey.py
	@mkdir -p $(eco2_BUILD)/reports $(eco2_BUILD)/logs
	$(call eco2_stage_env,route,0_survey) STAGE_INPUT=$(eco2_START) START_SPEF=$(eco2_START_SPEF) \
	  SLACK_FLOOR=$(eco2_SLACK_FLOOR) SURVEY_PLACES=$@.part SURVEY_AVOID=$(eco2_BUILD)/reports/narrow_nets.txt \
	  $(call flow_run_python,eco/scripts/eco_survey.py,$(eco2_BUILD)/logs/0_survey.log)
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/0_survey.log
	mv $@.part $@

eco2-plan: $(eco2_BUILD)/reports/eco_plan.json

# The smallest patch, as gates on a few start nets, since spare gates are few
$(eco2_BUILD)/reports/eco_plan.json: $(eco2_BUILD)/start.json $(eco2_BUILD)/synth.json \
    $(eco2_BUILD)/reports/places.json eco/scripts/eco_resub.py eco/scripts/eco_plan.py
	$(PYTHON) eco/scripts/eco_resub.py --start $(eco2_BUILD)/start.json --new $(eco2_BUILD)/synth.json \
	  --top $(top_DESIGN) --liberty $(eco2_netlist_libs) --name eco2 \
	  --macros $(top_TILE_MASTER) fakeregfile_64x64 \
	  --places $(eco2_BUILD)/reports/places.json --avoid $(eco2_BUILD)/reports/narrow_nets.txt \
	  --hold scan_en test_mode --seed $(eco2_PLAN_SEED) --spares spare_ \
	  --plan $@.part --report $(eco2_BUILD)/reports/eco_plan.rpt > $(eco2_BUILD)/logs/0_plan.log 2>&1 \
	  || { tail -n 20 $(eco2_BUILD)/logs/0_plan.log; exit 1; }
	mv $@.part $@

# =============================================================================
# Spares
# =============================================================================
# The plan's gates mapped onto spare gates, chosen by the spare check's own
# radius rule, and proved again at every endpoint. The plan records its
# estimate of used cells and changed nets before any layout is done.
eco2-spares: $(eco2_BUILD)/reports/eco_spares.json

$(eco2_BUILD)/reports/eco_spares.json: $(eco2_BUILD)/reports/eco_plan.json $(eco2_START) $(eco2_RECORD) \
    eco/scripts/eco_spares.py eco/scripts/eco_plan.py tools/spare_cells.py
	$(OPENROAD) -python -no_splash -threads 1 -exit eco/scripts/eco_spares.py \
	  --plan $< --start $(eco2_BUILD)/start.json --new $(eco2_BUILD)/synth.json \
	  --top $(top_DESIGN) --liberty $(eco2_netlist_libs) --macros $(top_TILE_MASTER) fakeregfile_64x64 \
	  --hold scan_en test_mode --seed $(eco2_PLAN_SEED) --places $(eco2_BUILD)/reports/places.json \
	  --database $(eco2_START) --record $(eco2_RECORD) --name eco2 \
	  --out $@.part --used $(eco2_BUILD)/reports/eco_used_spares.txt \
	  --report $(eco2_BUILD)/reports/eco_spares.rpt > $(eco2_BUILD)/logs/0_spares.log 2>&1 \
	  || { tail -n 20 $(eco2_BUILD)/logs/0_spares.log; exit 1; }
	mv $@.part $@

# =============================================================================
# Connections and routing in metal only
# =============================================================================
# The spare plan's connections on the start layout, then the changed nets
# routed in a scratch session where every other wire is held as special
# wiring, and their wiring spliced back.
eco2_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(top_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(top_MACRO_LEFS)

.PHONY: eco2-connect eco2-route eco2-finish eco2-rerouted

eco2-connect: $(eco2_BUILD)/1_connect.odb

$(eco2_BUILD)/1_connect.odb: $(eco2_BUILD)/reports/eco_spares.json $(eco2_START) eco/scripts/eco_connect.py \
    $(top_BUILD)/reports/scan_chains.rpt
	$(OPENROAD) -python -no_splash -threads 1 -exit eco/scripts/eco_connect.py $(eco2_START) $< $@.part \
	  $(eco2_BUILD)/reports/eco_nets.txt > $(eco2_BUILD)/logs/1_connect.log 2>&1 \
	  || { tail -n 20 $(eco2_BUILD)/logs/1_connect.log; exit 1; }
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/1_connect.log
	cp $(top_BUILD)/reports/scan_chains.rpt $(top_BUILD)/reports/spare_cells.rpt $(eco2_BUILD)/reports/
	mv $@.part $@

$(eco2_BUILD)/1_connect.def: $(eco2_BUILD)/1_connect.odb
	echo "read_db $<; write_def $@.part" | $(OPENROAD) -no_splash -exit > $(eco2_BUILD)/logs/1_connect_def.log 2>&1
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/1_connect_def.log
	mv $@.part $@

eco2-route: $(eco2_BUILD)/2_route.odb

$(eco2_BUILD)/reports/eco_wires.json: $(eco2_BUILD)/1_connect.def eco/scripts/eco_hold_route.py $(top_TILE_READY)
	$(call eco2_stage_env,route,2_route) ECO_LEFS='$(eco2_LEFS)' ECO_DEF=$< \
	  ECO_NETS=$(eco2_BUILD)/reports/eco_nets.txt ECO_WIRES=$@.part ECO_DRC=$(eco2_BUILD)/reports/eco_route_drc.rpt \
	  $(call flow_run_python,eco/scripts/eco_hold_route.py,$(eco2_BUILD)/logs/2_route.log) \
	  || { tail -n 20 $(eco2_BUILD)/logs/2_route.log; exit 1; }
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/2_route.log
	mv $@.part $@

$(eco2_BUILD)/2_route.odb: $(eco2_BUILD)/1_connect.odb $(eco2_BUILD)/reports/eco_wires.json eco/scripts/eco_splice.py
	$(OPENROAD) -python -no_splash -threads 1 -exit eco/scripts/eco_splice.py $< \
	  $(eco2_BUILD)/reports/eco_wires.json $@.part > $(eco2_BUILD)/logs/2_splice.log 2>&1 \
	  || { tail -n 20 $(eco2_BUILD)/logs/2_splice.log; exit 1; }
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/2_splice.log
	mv $@.part $@

# =============================================================================
# Final views, by the top's own finish stage
# =============================================================================
# Every row is filled already, so filler placement adds nothing, and the
# stage writes the database, DEF, netlist and GDS of the same cells. The
# stage stops when a net outside the changed set has other wiring than in
# release 2.1.
eco2-finish: $(eco2_BUILD)/6_final.odb

$(eco2_BUILD)/6_final.odb: $(eco2_BUILD)/2_route.odb $(top_finish_SCRIPT) $(top_TILE_READY) \
    eco/scripts/rerouted_nets.py
	$(call eco2_stage_env,finish,6_final) SDC=$(eco2_FLOW_SDC) STAGE_INPUT=$< STAGE_OUTPUT=$(eco2_BUILD)/6_final_unchecked.odb \
	  $(call flow_run_openroad,$(top_finish_SCRIPT),$(eco2_BUILD)/logs/6_final.log)
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/6_final.log
	mv $(eco2_BUILD)/6_final_unchecked.def $(eco2_BUILD)/6_final.def
	mv $(eco2_BUILD)/6_final_unchecked.v $(eco2_BUILD)/6_final.v
	mv $(eco2_BUILD)/6_final_unchecked.gds $(eco2_BUILD)/6_final.gds
	$(PYTHON) eco/scripts/rerouted_nets.py $(eco2_START_DEF) $(eco2_BUILD)/6_final.def \
	  --changed $(eco2_BUILD)/reports/eco_nets.txt --report $(eco2_BUILD)/reports/rerouted_nets.rpt --strict
	mv $(eco2_BUILD)/6_final_unchecked.odb $@

# =============================================================================
# Parasitics and hand-off
# =============================================================================
.PHONY: eco2-handoff eco2-bench

eco2-handoff: $(eco2_BUILD)/handoff/veranda_dfe.spef

$(eco2_BUILD)/handoff/veranda_dfe.spef: $(eco2_BUILD)/6_final.odb flow/scripts/extract.tcl
	@mkdir -p $(dir $@)
	env EXTRACT_DB=$< EXTRACT_SPEF=$@.part PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -no_splash -no_init -exit flow/scripts/extract.tcl > $(eco2_BUILD)/logs/7_handoff_extract.log 2>&1
	$(PYTHON) tools/check_log.py $(eco2_BUILD)/logs/7_handoff_extract.log
	cp $(eco2_BUILD)/6_final.v $(eco2_BUILD)/6_final.gds $(dir $@)
	cp $(top_MODE_SDC) $(dir $@)veranda_dfe.sdc
	mv $@.part $@

# The patched bench, every run of its list, as release 2.2's function
eco2_BENCH_DIR := $(eco2_BUILD)/bench

eco2-bench: $(eco2_SRC)/design.json
	$(MAKE) --no-print-directory -C $(eco2_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(eco2_BENCH_DIR)) \
	  FLOW_HOME=$(FLOW_HOME)

# =============================================================================
# Own checks on the ECO's layout
# =============================================================================
ECO2_OWN_CHECKS := eco2-floorplan eco2-check-cells eco2-check-spares eco2-spares-bad-input \
                   eco2-rerouted-bad-input eco2-scan-shift eco2-scan-func eco2-scan-capture \
                   eco2-xstate eco2-check-timing eco2-paths

.PHONY: $(ECO2_OWN_CHECKS) eco2-own-checks-list

eco2-own-checks-list:
	@echo $(ECO2_OWN_CHECKS)

eco2-floorplan:
	$(OPENROAD) -python -no_splash -exit tools/check_floorplan.py top $(eco2_BUILD)/6_final.odb

eco2-check-cells:
	$(MAKE) --no-print-directory check-cells-top CHECKS_TOP_BUILD=$(eco2_BUILD)

# Every set in place, the used cells exactly the plan's and the rest tied,
# with the radius that the whole sets still give
eco2-check-spares:
	$(spares_run) tools/check_spares.py $(eco2_BUILD)/6_final.odb $(eco2_RECORD) \
	  --used $(eco2_BUILD)/reports/eco_used_spares.txt

eco2-spares-bad-input:
	tests/spares/eco_bad_input.sh $(eco2_BUILD)/6_final.odb $(eco2_BUILD)/reports/eco_used_spares.txt $(eco2_RECORD)

# The route stage's stop, on the ECO's layout with one changed net left out
eco2-rerouted-bad-input:
	tests/eco/rerouted_bad_input.sh $(eco2_START_DEF) $(eco2_BUILD)/6_final.def $(eco2_BUILD)/reports/eco_nets.txt

eco2-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top CHECKS_TOP_BUILD=$(eco2_BUILD) CHECKS_BUILD=build/checks_eco2

# The patched bench's regs case, which reads the addresses that now answer
# with ERROR, replayed on the ECO's netlist with random scan data
eco2-scan-func: $(eco2_SRC)/design.json
	timeout $(SCAN_FUNC_TIMEOUT) $(PYTHON) $(eco2_SRC)/tests/scan/scan_func.py \
	  --netlist $(eco2_BUILD)/6_final.v --netlist $(SCAN_LANE_NETLIST) \
	  --model $(SCAN_SRAM_MODEL) --case regs --cases $(eco2_SRC)/tests/cases --work build/checks_eco2/scan_func

eco2-scan-capture:
	$(MAKE) --no-print-directory scan-capture CHECKS_TOP_BUILD=$(eco2_BUILD) CHECKS_BUILD=build/checks_eco2

# The unknown-state check of the patched RTL, run from its copy
eco2-xstate: $(eco2_SRC)/design.json
	cd $(eco2_SRC) && timeout $(XSTATE_TIMEOUT) $(PYTHON) tests/xstate/xstate.py \
	  --work $(abspath build/checks_eco2/xstate) $(addprefix --drop-reset ,$(XSTATE_DROP))

eco2-check-timing:
	$(MAKE) --no-print-directory check-timing TIMING_TOP_RUN=build/signoff/veranda_dfe_eco2 \
	  TIMING_WORK=build/timing_eco2

# =============================================================================
# Release 2.1 rebuilt
# =============================================================================
# The ECO starts from release 2.1's layout, so the build must be release 2.1:
# the files without dates by their checksums, GDS and SPEF by digests that
# leave their dates out.
eco2_release_files := \
  veranda_dfe.v=$(top_BUILD)/6_final.v \
  dfe_lane.v=$(lane_BUILD)/views/dfe_lane.v \
  dfe_lane.lef=$(lane_BUILD)/views/dfe_lane.lef \
  $(foreach corner,SS TT FF,dfe_lane_$(corner).lib=$(lane_BUILD)/views/dfe_lane_$(corner).lib) \
  veranda_dfe.gds=$(top_BUILD)/6_final.gds \
  veranda_dfe.spef=$(top_HANDOFF)/veranda_dfe.spef \
  dfe_lane.gds=$(lane_BUILD)/6_final.gds \
  dfe_lane.spef=$(lane_BUILD)/views/dfe_lane_SS.spef

.PHONY: eco2-release-match
eco2-release-match:
	$(PYTHON) tools/dateless_digest.py --check eco/release-2.1.digests $(eco2_release_files)

# =============================================================================
# Paths through the changed nets
# =============================================================================
# Worst setup and hold path through each changed net, in both modes at SS,
# TT and FF, on the ECO's sign-off extraction
eco2_PATH_RUN := build/signoff/veranda_dfe_eco2
eco2_path_libs = $(foreach vt,$(top_VT),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120 \
  INVBUF_$(vt)VT_$(1)_nldm_220122 OA_$(vt)VT_$(1)_nldm_211120 SEQ_$(vt)VT_$(1)_nldm_220123 \
  SIMPLE_$(vt)VT_$(1)_nldm_211120,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib*))) \
  $(top_SRAM_LIB) $(top_VIEW_DIR)/$(top_TILE_MASTER)_$(1).lib

.PHONY: eco2-paths
eco2-paths:
	@mkdir -p $(eco2_BUILD)/reports/paths
	@for mode in func shift; do for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(call eco2_path_libs,SS)';; TT) libs='$(call eco2_path_libs,TT)';; \
	    FF) libs='$(call eco2_path_libs,FF)';; esac; \
	  env PATH_LIBS="$$libs" PATH_ODB=$(eco2_BUILD)/6_final.odb PATH_SPEF=$(eco2_PATH_RUN)/parasitics/$$corner.spef \
	    PATH_MODE=$$mode PATH_CORNER=$$corner PATH_SDC=$(eco2_SDC) PATH_NETS=$(eco2_BUILD)/reports/eco_nets.txt \
	    PATH_REPORT=$(eco2_BUILD)/reports/paths/$${mode}_$$corner.rpt \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit eco/scripts/eco_paths.tcl \
	    > $(eco2_BUILD)/logs/paths_$${mode}_$$corner.log 2>&1 || { tail -n 5 $(eco2_BUILD)/logs/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(eco2_BUILD)/reports/paths/*.rpt > $(eco2_BUILD)/reports/eco_paths.rpt
	cat $(eco2_BUILD)/reports/eco_paths.rpt
