# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels in one folder
# -----------------------------------------------------------------------------

# =============================================================================
# Sources
# =============================================================================
# The defaults read the outputs of lane-views, top-finish and top-handoff,
# which are the stages that make signoff builds, so make brings them up to
# date first. Other build folders are read as they stand.
HANDOFF_DIR        ?= build/handoff
HANDOFF_TILE_BUILD ?= $(lane_BUILD)
HANDOFF_TOP_BUILD  ?= $(top_BUILD)
HANDOFF_MODE_SDC   ?= $(top_MODE_SDC)
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift

handoff_tile_views := $(HANDOFF_TILE_BUILD)/views
handoff_top_spef   := $(HANDOFF_TOP_BUILD)/handoff/$(top_DESIGN).spef
handoff_stages     := $(HANDOFF_TILE_BUILD)/$(flow_output_views) \
                      $(HANDOFF_TOP_BUILD)/$(flow_output_finish) $(handoff_top_spef)
handoff_sdc_tools  := tools/handoff_sdc.py tools/handoff_sdc.tcl tools/timing_common.py
HANDOFF_SDC_WORK   ?= build/handoff_sdc/write

# =============================================================================
# Views
# =============================================================================
# NAME=SOURCE for each file of the folder. ASAP7 has one set of extraction
# rules, so each level's SPEF of every corner is the same extraction.
handoff_views := \
  $(lane_DESIGN).gds=$(HANDOFF_TILE_BUILD)/6_final.gds \
  $(lane_DESIGN).lef=$(handoff_tile_views)/$(lane_DESIGN).lef \
  $(lane_DESIGN).v=$(handoff_tile_views)/$(lane_DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(lane_DESIGN)_$(corner).lib=$(handoff_tile_views)/$(lane_DESIGN)_$(corner).lib \
    $(lane_DESIGN)_$(corner).spef=$(handoff_tile_views)/$(lane_DESIGN)_$(corner).spef) \
  $(top_DESIGN).gds=$(HANDOFF_TOP_BUILD)/6_final.gds \
  $(top_DESIGN).v=$(HANDOFF_TOP_BUILD)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(top_DESIGN)_$(corner).spef=$(handoff_top_spef))

handoff_note_spef := SPEF of SS, TT and FF: one extraction for each level, since ASAP7 has one set \
                     of extraction rules
handoff_note_gds  := $(top_DESIGN).gds: the $(lane_DESIGN) tiles merged from $(lane_DESIGN).gds, \
                     $(top_SRAM_MASTER) an empty cell (abstract only)
handoff_note_spares := LEVEL_spares.csv: the spare cells of each level (instance, cell, location, region, \
  tie cell), written by tools/spare_table.py from the final database of each level
handoff_note_sdc  := $(top_DESIGN)_MODE_CORNER.sdc: $(HANDOFF_MODE_SDC) in that mode as OpenSTA holds it on \
                     the final layout at that corner, written by write_sdc. It sources nothing, and each \
                     port delay names the register of its -reference_pin, chosen at that corner
handoff_sdcs      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                       $(top_DESIGN)_$(mode)_$(corner).sdc))

# =============================================================================
# Folder
# =============================================================================
# The folder is built beside its final place and renamed at the end, so a
# run that stops leaves no folder that could pass for a hand-off. Each SDC
# is expanded in a timer session of its own mode and corner.
.PHONY: handoff

handoff: $(handoff_stages) $(HANDOFF_MODE_SDC) $(handoff_sdc_tools) tools/handoff_manifest.py
	@test "$(top_TILE_SOURCE)" = final || \
	  { echo "handoff: the top is built on placed-tile views (TILE_SOURCE = $(top_TILE_SOURCE))"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).part
	mkdir -p $(HANDOFF_DIR).part

	@for view in $(handoff_views); do \
	  source=$${view#*=}; \
	  test -s "$$source" || { echo "handoff: $$source is missing or empty"; exit 1; }; \
	done
	@for view in $(handoff_views); do \
	  echo "cp $${view#*=} $(HANDOFF_DIR).part/$${view%%=*}"; \
	  cp "$${view#*=}" "$(HANDOFF_DIR).part/$${view%%=*}" || exit 1; \
	done

	$(PYTHON) tools/handoff_sdc.py --top $(top_DESIGN) --odb $(HANDOFF_TOP_BUILD)/$(flow_output_finish) \
	  --spef $(handoff_top_spef) --sdc $(HANDOFF_MODE_SDC) \
	  --macro-lib $(top_SRAM_LIB) '$(handoff_tile_views)/$(lane_DESIGN)_{corner}.lib' \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --work $(HANDOFF_SDC_WORK) --out $(HANDOFF_DIR).part

	$(MAKE) --no-print-directory spare-tables SPARES_TABLE_DIR=$(HANDOFF_DIR).part \
	  SPARES_LANE_BUILD=$(HANDOFF_TILE_BUILD) SPARES_TOP_BUILD=$(HANDOFF_TOP_BUILD) SPARES_STAGE=6_final

	$(PYTHON) tools/handoff_manifest.py $(HANDOFF_DIR).part \
	  --generator "make handoff (flow/handoff.mk, tools/handoff_manifest.py, tools/spare_table.py)" \
	  --note '$(handoff_note_spef)' --note '$(handoff_note_gds)' --note '$(handoff_note_sdc)' \
	  --note '$(handoff_note_spares)' \
	  $(foreach view,$(handoff_views),--source $(view)) \
	  $(foreach sdc,$(handoff_sdcs),--source $(sdc)=$(HANDOFF_MODE_SDC)) \
	  $(foreach level,$(lane_DESIGN)=$(HANDOFF_TILE_BUILD) $(top_DESIGN)=$(HANDOFF_TOP_BUILD), \
	    --source $(firstword $(subst =, ,$(level)))_spares.csv=$(lastword $(subst =, ,$(level)))/6_final.odb)
	mv $(HANDOFF_DIR).part $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR), $(words $(handoff_views) $(handoff_sdcs)) views and MANIFEST"
