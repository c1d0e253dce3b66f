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
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift

handoff_tile_views := $(HANDOFF_TILE_BUILD)/views
handoff_top_spef   := $(HANDOFF_TOP_BUILD)/handoff/$(top_DESIGN).spef
handoff_stages     := $(HANDOFF_TILE_BUILD)/$(flow_output_views) \
                      $(HANDOFF_TOP_BUILD)/$(flow_output_finish) $(handoff_top_spef)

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
handoff_note_sdc  := $(top_DESIGN)_MODE.sdc: $(top_MODE_SDC) with SIGNOFF_MODE set, as sign-off reads \
                     it; it sources /opt/signoff/sdc.tcl

# =============================================================================
# Folder
# =============================================================================
# The folder is built beside its final place and renamed at the end, so a
# run that stops leaves no folder that could pass for a hand-off.
.PHONY: handoff

handoff: $(handoff_stages) $(top_MODE_SDC) tools/handoff_manifest.py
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

	@for mode in $(HANDOFF_MODES); do \
	  echo "$(top_MODE_SDC) -> $(HANDOFF_DIR).part/$(top_DESIGN)_$$mode.sdc"; \
	  { echo "# $(top_DESIGN) constraints in the $$mode mode, from $(top_MODE_SDC) by make handoff"; \
	    echo "set ::SIGNOFF_MODE $$mode"; \
	    echo; \
	    cat $(top_MODE_SDC); } > $(HANDOFF_DIR).part/$(top_DESIGN)_$$mode.sdc || exit 1; \
	done

	$(PYTHON) tools/handoff_manifest.py $(HANDOFF_DIR).part \
	  --generator "make handoff (flow/handoff.mk, tools/handoff_manifest.py)" \
	  --note '$(handoff_note_spef)' --note '$(handoff_note_gds)' --note '$(handoff_note_sdc)' \
	  $(foreach view,$(handoff_views),--source $(view)) \
	  $(foreach mode,$(HANDOFF_MODES),--source $(top_DESIGN)_$(mode).sdc=$(top_MODE_SDC))
	mv $(HANDOFF_DIR).part $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR), $(words $(handoff_views) $(HANDOFF_MODES)) views and MANIFEST"
