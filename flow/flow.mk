# -----------------------------------------------------------------------------
# flow.mk : physical design stages shared by every level
# -----------------------------------------------------------------------------
# A level is a settings file that sets LEVEL_KEY variables and then calls
#   $(eval $(call flow_level,LEVEL))
# which gives it the targets LEVEL-STAGE, LEVEL-clean and LEVEL-times.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS  ?= 4
OPENROAD      ?= openroad
YOSYS         ?= yosys
PYTHON        ?= python3

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# =============================================================================
# Stages
# =============================================================================
# Each stage has an output, a tool, a script, the settings it reads and the
# files whose content reruns it. The previous stage's output is its input. A
# level may give a stage its own script as LEVEL_STAGE_SCRIPT, and pin
# placement always needs one.
FLOW_STAGES := synth floorplan pins pdn gplace place spares cts route eco finish views

flow_output_synth     := 1_synth.v
flow_output_floorplan := 2_floorplan.odb
flow_output_pins      := 2_pins.odb
flow_output_pdn       := 2_pdn.odb
flow_output_gplace    := 3_gplace.odb
flow_output_place     := 3_place.odb
flow_output_spares    := 3_spares.odb
flow_output_cts       := 4_cts.odb
flow_output_route     := 5_route.odb
flow_output_eco       := 5_eco.odb
flow_output_finish    := 6_final.odb
flow_output_views     := 7_views.txt

flow_tool_synth       := yosys
flow_tool_floorplan   := python
flow_tool_pins        := python
flow_tool_pdn         := openroad
flow_tool_gplace      := openroad
flow_tool_place       := openroad
flow_tool_spares      := openroad
flow_tool_cts         := openroad
flow_tool_route       := openroad
flow_tool_eco         := openroad
flow_tool_finish      := openroad
flow_tool_views       := openroad

flow_script_synth     := flow/scripts/synth.tcl
flow_script_floorplan := flow/scripts/floorplan.py
flow_script_pins      :=
flow_script_pdn       := flow/scripts/pdn.tcl
flow_script_gplace    := flow/scripts/gplace.tcl
flow_script_place     := flow/scripts/place.tcl
flow_script_spares    := flow/scripts/spares.tcl
flow_script_cts       := flow/scripts/cts.tcl
flow_script_route     := flow/scripts/route.tcl
flow_script_eco       := flow/scripts/eco.tcl
flow_script_finish    := flow/scripts/finish.tcl
flow_script_views     := flow/scripts/views.tcl

# Settings read by every stage, then by each one
flow_keys_all       := DESIGN VT CORNERS DONT_USE
flow_keys_synth     := RTL_FILES SYNTH_VT SYNTH_CORNER SYNTH_KEEP_COST \
                       SYNTH_AREA_MODULES CLOCK_PERIOD
flow_keys_floorplan := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_ROWS CORE_SITES SCAN_RESERVE \
                       TAP_CELL TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS
flow_keys_pins      := PIN_LAYER_NS PIN_LAYER_EW PIN_DEPTH STRAP_WIDTH \
                       STRAP_SPACING STRAP_PITCH STRAP_OFFSET
flow_keys_pdn       := STRAP_WIDTH STRAP_SPACING STRAP_PITCH STRAP_OFFSET
flow_keys_gplace    := SDC SDC_FILES SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY
flow_keys_place     := SDC SDC_FILES SIGNAL_LAYERS CLOCK_LAYERS SLVT_LIMIT \
                       SETUP_MARGIN IMAGE_WIDTH MAX_FANOUT
flow_keys_spares    := SIGNAL_LAYERS CLOCK_LAYERS SPARE_REGIONS SPARE_RADIUS SPARE_SHARE
flow_keys_built     := SDC SDC_FILES MODE_SDC SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER \
                       SLVT_LIMIT HOLD_LIMIT HOLD_MARGIN
flow_keys_cts       := $(flow_keys_built) CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER \
                       CTS_DELAY_CHOICES CTS_INSERTION CTS_EXTRACTION_OFFSET CTS_SETUP_MARGIN \
                       CTS_DELAY_SEARCH
flow_keys_route     := $(flow_keys_built) ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_MARKER_LIMIT \
                       IMAGE_WIDTH
flow_keys_eco       := $(flow_keys_built) ROUTE_ADJUSTMENT ROUTE_MARKER_LIMIT ECO_SETUP_TARGET \
                       ECO_HOLD_TARGET ECO_HOLD_SETUP_ROOM ECO_CLOCK_INSERTION ECO_CLOCK_TRIES \
                       ECO_CLOCK_SWAPS VIEW_CLOCK_SLEW
flow_keys_finish    := $(flow_keys_built) FILL_CELLS
flow_keys_views     := $(flow_keys_built) VIEW_CORNERS FILL_CELLS VIEW_INPUT_SLEW VIEW_CLOCK_SLEW \
                       VIEW_INPUT_SLEW_LIMIT VIEW_CLOCK_SLEW_LIMIT

# Settings that name files, hashed by content
flow_filekeys_synth  := RTL_FILES
flow_filekeys_gplace := SDC_FILES
flow_filekeys_place  := SDC_FILES
flow_filekeys_spares := SPARE_REGIONS
flow_filekeys_cts    := SDC_FILES
flow_filekeys_route  := SDC_FILES
flow_filekeys_eco    := SDC_FILES
flow_filekeys_finish := SDC_FILES
flow_filekeys_views  := SDC_FILES

flow_files_synth    := flow/scripts/abc_delay.script flow/scripts/synth_report.py
flow_files_pdn      := flow/scripts/common.tcl
flow_files_gplace   := flow/scripts/common.tcl
flow_files_place    := flow/scripts/common.tcl flow/scripts/report.tcl \
                       flow/scripts/congestion.tcl flow/scripts/image.tcl
flow_files_spares   := flow/scripts/common.tcl flow/scripts/scan_stitch.py
flow_files_built    := flow/scripts/common.tcl flow/scripts/measure.tcl
flow_files_cts      := $(flow_files_built) flow/scripts/cts_shift.tcl
flow_files_route    := $(flow_files_built) flow/scripts/picture.tcl
flow_files_eco      := $(flow_files_built) flow/scripts/extract.tcl flow/scripts/eco_clock.tcl
flow_files_finish   := $(flow_files_built) flow/scripts/stream.py
flow_files_views    := $(flow_files_built) flow/scripts/view_corner.tcl tools/view_liberty.py

# =============================================================================
# Tools
# =============================================================================
# $(1) script, $(2) log
flow_run_yosys    = $(YOSYS) -c $(1) -l $(2) -q
flow_run_openroad = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1
flow_run_python   = $(OPENROAD) -python -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# A hook reads the stage's output and writes it again: $(1) hook, $(2) log,
# $(3) input, $(4) output
flow_run_hook     = $(OPENROAD) -python -no_splash -threads $(FLOW_THREADS) -exit $(1) $(3) $(4) > $(2) 2>&1

flow_versions = $(eval flow_versions := $(shell $(YOSYS) -V; $(OPENROAD) -version))$(flow_versions)

# =============================================================================
# Level template
# =============================================================================
# $(1) level
define flow_level
$(1)_BUILD  ?= build/$$($(1)_DESIGN)
$(1)_STAGES ?= $$(FLOW_STAGES)

$$(foreach stage,$$($(1)_STAGES),$$(if $$($(1)_$$(stage)_HOOK),$$(if $$(wildcard $$($(1)_$$(stage)_HOOK)),,$$(error $(1): $$(stage) hook $$($(1)_$$(stage)_HOOK) is configured but missing))))

.PHONY: $(1)-clean $(1)-times $$(addprefix $(1)-,$$($(1)_STAGES))

$(1)-clean:
	rm -rf $$($(1)_BUILD)

$(1)-times:
	@cat $$($(1)_BUILD)/logs/times.log

$$(foreach stage,$$($(1)_STAGES),$$(eval $$(call flow_stage,$(1),$$(stage),$$(call flow_before,$(1),$$(stage)))))
endef

# $(1) level, $(2) stage: the stage before it, or _ for the first
flow_before = $(lastword _ $(call flow_head,$(2),$($(1)_STAGES)))
flow_head   = $(if $(2),$(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call flow_head,$(1),$(wordlist 2,$(words $(2)),$(2)))))

# $(1) level, $(2) stage
flow_env = env FLOW_LEVEL=$(1) STAGE=$(2) BUILD_DIR=$($(1)_BUILD) \
  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
  $(foreach key,$(flow_keys_all) $(flow_keys_$(2)),$(key)='$(strip $($(1)_$(key)))')

# $(1) level, $(2) stage, $(3) stage before it or _
define flow_stage
$(1)_$(2)_output := $$($(1)_BUILD)/$$(flow_output_$(2))
$(1)_$(2)_input  := $$(if $$(filter _,$(3)),,$$($(1)_BUILD)/$$(flow_output_$(3)))
$(1)_$(2)_name   := $$(basename $$(flow_output_$(2)))
$(1)_$(2)_script := $$(or $$($(1)_$(2)_SCRIPT),$$(flow_script_$(2)),$$(error $(1): stage $(2) has no script))
$(1)_$(2)_staged := $$(if $$($(1)_$(2)_HOOK),$$($(1)_BUILD)/$$($(1)_$(2)_name)_prehook$$(suffix $$(flow_output_$(2))),$$($(1)_$(2)_output))

$(1)-$(2): $$($(1)_$(2)_output)

$$($(1)_$(2)_output): $$($(1)_BUILD)/stamps/$(2).sha
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "$(1)-$(2): $$($(1)_$(2)_script) -> $$@"
	@date +%s > $$($(1)_BUILD)/logs/$$($(1)_$(2)_name).start
	$$(call flow_env,$(1),$(2)) STAGE_INPUT=$$($(1)_$(2)_input) STAGE_OUTPUT=$$($(1)_$(2)_staged) \
	  STAGE_REPORT=$$($(1)_BUILD)/reports/$$($(1)_$(2)_name).rpt \
	  $$(call flow_run_$$(flow_tool_$(2)),$$($(1)_$(2)_script),$$($(1)_BUILD)/logs/$$($(1)_$(2)_name).log)
	$$(PYTHON) tools/check_log.py $$($(1)_BUILD)/logs/$$($(1)_$(2)_name).log
	$$(if $$($(1)_$(2)_HOOK),$$(call flow_env,$(1),$(2)) \
	  $$(call flow_run_hook,$$($(1)_$(2)_HOOK),$$($(1)_BUILD)/logs/$$($(1)_$(2)_name)_hook.log,$$($(1)_$(2)_staged),$$@))
	$$(if $$($(1)_$(2)_HOOK),$$(PYTHON) tools/check_log.py $$($(1)_BUILD)/logs/$$($(1)_$(2)_name)_hook.log)
	@test -s $$@ || { echo "$(1)-$(2): no output $$@"; exit 1; }
	@echo "$$($(1)_$(2)_name) $$$$(( $$$$(date +%s) - $$$$(cat $$($(1)_BUILD)/logs/$$($(1)_$(2)_name).start) )) s" \
	  >> $$($(1)_BUILD)/logs/times.log
	@echo "$(1)-$(2): hook $$(or $$($(1)_$(2)_HOOK),none)" >> $$($(1)_BUILD)/reports/$$($(1)_$(2)_name).rpt

$$($(1)_BUILD)/stamps/$(2).sha: FORCE $$(if $$($(1)_$(2)_input),| $$($(1)_$(2)_input))
	@$$(PYTHON) tools/stamp.py $$@ $$($(1)_$(2)_script) $$(flow_files_$(2)) \
	  $$(foreach key,$$(flow_filekeys_$(2)),$$($(1)_$$(key))) \
	  $$($(1)_$(2)_HOOK) $$($(1)_$(2)_input) \
	  --value 'tools=$$(flow_versions)' \
	  $$(foreach key,$$(flow_keys_all) $$(flow_keys_$(2)),--value '$$(key)=$$(strip $$($(1)_$$(key)))')
endef

include flow/lane.mk
