# -----------------------------------------------------------------------------
# top.mk : flow settings and stages of the top veranda_dfe
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
top_DESIGN    := veranda_dfe
top_BUILD     := build/$(top_DESIGN)
top_RTL_FILES := rtl/veranda_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
                 $(sort $(wildcard rtl/top/*.sv))
top_SDC       := constraints/veranda_dfe_flow.sdc
top_SDC_FILES := constraints/veranda_dfe_flow.sdc constraints/veranda_dfe.sdc

# =============================================================================
# Libraries
# =============================================================================
top_VT           := R L SL
top_SYNTH_VT     := R L
top_CORNERS      := SS FF
top_SYNTH_CORNER := SS
top_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
top_SLVT_LIMIT   := 25

# =============================================================================
# Macros
# =============================================================================
# The tile's views come from its final database (TILE_SOURCE = final) or,
# for trials ahead of the tile's routing, from its database with the clock
# tree built (TILE_SOURCE = cts), whose figures are estimates.
top_TILE_SOURCE ?= final
top_TILE_MASTER := dfe_lane
ifeq ($(top_TILE_SOURCE),final)
top_VIEW_DIR    := build/dfe_lane/views
top_TILE_READY  := $(lane_views_output)
top_TILE_CLOCK_REPORT := build/dfe_lane/reports/7_views_SS.rpt
top_TILE_CHAINS := build/dfe_lane/reports/scan_chains.rpt
else ifeq ($(top_TILE_SOURCE),cts)
top_TILE_DB     := $(lane_cts_output)
top_TILE_CHAINS := $(dir $(top_TILE_DB))reports/scan_chains.rpt
top_VIEW_DIR    := $(top_BUILD)/views
top_TILE_READY  := $(top_VIEW_DIR)/dfe_lane.lef
top_TILE_CLOCK_REPORT := $(top_BUILD)/reports/0_views_SS.rpt
else
$(error top: TILE_SOURCE must be final or cts, not $(top_TILE_SOURCE))
endif
top_TILE_LEF    := $(top_VIEW_DIR)/dfe_lane.lef
top_TILE_GDS    := build/dfe_lane/6_final.gds
# TT is written too, for sign-off runs that read the typical corner.
top_VIEW_CORNERS := $(top_CORNERS) TT
top_TILE_LIBS   := $(foreach corner,$(top_VIEW_CORNERS),$(top_VIEW_DIR)/dfe_lane_$(corner).lib)

# The SRAM has a typical view only, read at every corner.
top_SRAM_MASTER := fakeregfile_64x64
top_SRAM_LEF    := $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
top_SRAM_LIB    := $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

top_MACRO_LEFS := $(top_TILE_LEF) $(top_SRAM_LEF)
top_MACRO_LIBS := $(top_VIEW_DIR)/dfe_lane_$(top_SYNTH_CORNER).lib $(top_SRAM_LIB)

# =============================================================================
# Synthesis
# =============================================================================
top_CLOCK_PERIOD       := 903
top_SYNTH_KEEP_COST    := 2000
top_SYNTH_AREA_MODULES :=

# =============================================================================
# Floorplan and pins
# =============================================================================
# Sizes in um. The die follows from the tile view: west block, eight tiles
# with their channels, feeder strip below and output strip above.
top_CORE_MARGIN    := 1.08
top_WEST_WIDTH     := 20
top_CHANNEL_WIDTH  := 8
top_CHANNEL_LIMIT  := 12
top_FEEDER_HEIGHT  := 8
top_OUTPUT_GAP     := 4.32
top_MACRO_HALO     := 2 2 2 2
top_ROW_MIN_WIDTH  := 14
top_TAP_CELL       := TAPCELL_ASAP7_75t_R
top_TAP_DISTANCE   := 25
top_SIGNAL_LAYERS  := M2 M7
top_CLOCK_LAYERS   := M6 M7
top_PIN_LAYER_NS   := M5
top_PIN_LAYER_EW   := M4
top_PIN_DEPTH      := 0.192
top_PIN_SRAM_CLEARANCE := 2

# =============================================================================
# Power grid
# =============================================================================
# M5 straps as in the tile, M6 and M7 straps at the widest legal width, an
# M8 and M9 mesh above everything, and bumps every BUMP_PITCH for each rail
# on the M9 straps. The pitches hold the static drop within the top's 2.0%
# with every SRAM at its sign-off power (see doc/plan.rst).
top_STRAP_WIDTH       := 0.12
top_STRAP_SPACING     := 0.072
top_STRAP_PITCH       := 5.376
top_STRAP_OFFSET      := 2.676
top_UPPER_STRAP_WIDTH := 0.544
top_UPPER_STRAP_PITCH := 5.4
top_UPPER_CUT_PITCH   := 0.078
top_MESH_WIDTH        := 1.6
top_MESH_PITCH        := 5.4
top_MESH_OFFSET       := 1
top_M8_M9_CUT_PITCH   := 0.114
top_SRAM_STRAP_WIDTH  := 0.312
top_SRAM_STRAP_PITCH  := 1.344
top_SRAM_STRAP_OFFSET := 0.3
top_BUMP_PITCH        := 50
top_BUMP_SIZE         := 16
top_BUMP_OFFSET_X     := 13
top_BUMP_OFFSET_Y     := 15

# =============================================================================
# Placement
# =============================================================================
top_PLACE_DENSITY := 0.60
top_SETUP_MARGIN  := 10
top_IMAGE_WIDTH   := 1600

# =============================================================================
# Clock tree
# =============================================================================
# A trunk of BUFx16f repeaters runs from the west pin to the row's middle,
# and a binary tree of the same buffers reaches the eight tile pins over
# equal wire. They are SLVT, because the buffers' own delay is most of the
# 730 um reach. Each group of lane registers hangs on a tap at its own
# centre, behind delay buffers that match the tile's own insertion. Clock nets
# take M6 and M7, whose default-width wire has 40% less resistance than M4
# or M5 (the trunk read 363 ps on M4 at SS against 290 ps planned).
top_MODE_SDC               := constraints/veranda_dfe.sdc
top_STAGE_COMMON           := flow/veranda_dfe/top_common.tcl
top_CLOCK_WIRE_LAYER       := M6
top_TRUNK_BUFFER           := BUFx16f_ASAP7_75t_SL
top_TRUNK_REPEATER_PITCH   := 130
top_LANE_TAP_BUFFER        := BUFx8_ASAP7_75t_L
top_TAP_DRIVER_OFFSET      := 2
top_CTS_ROOT_BUFFER        := BUFx12_ASAP7_75t_L
top_CTS_BUFFERS            := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
top_CTS_DELAY_BUFFER       := BUFx4_ASAP7_75t_R
top_CTS_DELAY_CHOICES      := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                              BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
top_CTS_SETUP_MARGIN       := 10
# The SRAM needs 50 ps of hold at every corner, on address and data from
# registers clocked with its lane. A lead at SS is about half as much at FF,
# which leaves one hold buffer or none on each SRAM input. The write side
# keeps over 300 ps of setup at SS. The lead counts against the domain's
# 100 ps skew: in release-4, with a target of 60 ps and chain nets 33 ps
# apart, five SRAMs took 72 to 76 ps, and the skew at SS ran 107.4 ps from
# lane 4's SRAM (484.9 ps, 73.4 ps ahead of its registers once extracted,
# 73.8 ps by the tree's estimate) to a tile flop at 591.4 ps. The SRAMs' hold
# slack at FF was then 15.2 to 29.3 ps. A target of 55 ps, reached within a
# few ps by the feed buffer's size and flavour, leaves about 12 ps of skew
# and costs those five SRAMs about 10 ps of hold at FF.
top_SRAM_CLOCK_LEAD        := 55
# The FFE input registers hang on a tap of their own per lane, whose delay
# chain stops FEEDER_CLOCK_LEAD (ps at SS) short of the lane's target, to
# open the input window that their zero minimum input delay closes at FF
# (derived in doc/plan.rst, section 11.2). The scan stitching and the spare
# chains read the same pattern to keep hops off and out of that tap.
top_FEEDER_REGISTERS       := smp_*
top_FEEDER_CLOCK_LEAD      := 30
top_SRAM_FEED_CHOICES      := BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                              BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                              BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R

# =============================================================================
# Post-tree repair
# =============================================================================
# The tile keeps its own 15 ps for flat timing. The top's margin is as high
# as the 8% hold-buffer limit allows with room for the route stage. Trials
# of the cts stage on release 1.1's placed top gave hold buffers of 4.21,
# 4.46 and 6.19% of the cell area at 5, 10 and 15 ps, most of the rise in
# the shift session, and repair at global route took them to 4.74, 4.90 and
# 6.31% (FF hold +4.2, +7.4 and +11.8 ps), so 20 ps would pass the limit.
# The hold on the ffe_sample inputs costs their setup at SS (-0.1, -6.0 and
# -10.3 ps at global route), which the eco stage mends by swaps. Extraction
# reads long scan_in nets up to 10 ps worse for hold than global route: at
# 10 ps, scan_in[70] to u_out0.u_gearbox.pack_symbol[12]_reg/SI read -2.5 ps.
top_HOLD_MARGIN := 15
top_HOLD_LIMIT  := 8

# =============================================================================
# Routing and finish
# =============================================================================
# Signals take M2 to M7, and the tiles block M1 to M5 under their outline.
top_ROUTE_ADJUSTMENT    := M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1
top_ROUTE_MARKER_LIMIT  := 5000
top_ROUTE_END_ITER      := 30
top_ROUTE_SETUP_MARGIN  := 30
# Global routing assigns layers by resistance on the timing-critical nets.
# Without it, release-4's chain return ran 750 um on M2 (46 ohm/um against
# 20 on M4 and 12 on M6), and the global-route estimate read -196.3 ps at SS
# (extracted -77.0 ps). On the same tree, -resistance_aware read -40.5 ps;
# -critical_nets_percentage 10 beside it changed nothing.
top_ROUTE_GR_OPTIONS    := -resistance_aware
# Repair at global route keeps slew this far (%) below the limit, and
# splits nets longer than ROUTE_MAX_WIRE_LENGTH (um). Release-4 read 330.4 ps
# against 320 ps at the end of a 156 um M4 net from a BUFx3 with a margin of
# 20%. With 30% and resistance-aware layers, a trial on release-4's tree
# still read 339.2 ps at the end of 251 um of M6 from a BUFx16f and 325.5 ps
# at the end of 147 um of M4 from a BUFx3. The routed trial had 135 nets
# over 120 um (bounding box) and 464 over 100 um.
top_ROUTE_SLEW_MARGIN     := 30
top_ROUTE_CAP_MARGIN      := 10
top_ROUTE_MAX_WIRE_LENGTH := 120
# Extraction read FF hold 17 ps worse than the global-route estimate.
top_ROUTE_HOLD_MARGIN   := 15
# Paths from scan input ports, whose chain heads lie up to 130 um from the
# pins, keep 10 ps more, by delay buffers beside the chain head.
top_ROUTE_SCAN_HOLD_MARGIN := 25
top_ROUTE_SCAN_HOLD_BUFFER := BUFx2_ASAP7_75t_R
# A scan hop between two clock taps shares only the tree's first node, and
# extraction read such a hop 11 ps below its repaired estimate in release
# 2.1. Each remaining hop below the hold margin plus that gap at FF takes
# delay buffers beside its capture pin.
top_ROUTE_TAP_HOP_GAP      := 11
top_ROUTE_TAP_HOP_BUFFER   := BUFx2_ASAP7_75t_R
# The FFE inputs keep the hold aim of 5 ps plus the 20 ps that extraction
# read below the estimate on them in run revd-2.
top_ROUTE_FEEDER_HOLD_MARGIN := 25
# The eco stage swaps thresholds until setup at SS reads this much, in ps.
# In a trial of the eco stage on release 1.1's routed top (-28.4 ps once
# extracted), one pass of 65 swaps reached +10.3 ps, against 20 swaps and
# +0.3 ps with the stop at 0 ps. SLVT rose from 0.33% to 0.52% of the cells,
# and hold stayed at +30.1 ps at SS and +2.2 ps at FF.
top_ECO_SETUP_TARGET    := 10
# The eco stage then swaps cells on hold paths below this (in ps, at SS and
# FF) to slower flavours, where setup through the cell keeps the room.
top_ECO_HOLD_TARGET     := 5
top_ECO_HOLD_SETUP_ROOM := 40
top_FILL_CELLS          := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                           FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
top_MACRO_GDS           := $(top_TILE_GDS)
top_EMPTY_CELLS         := $(top_SRAM_MASTER)

# =============================================================================
# Scan hooks
# =============================================================================
top_floorplan_HOOK := $(wildcard flow/scripts/scan_swap.py)
top_gplace_HOOK    := $(wildcard flow/scripts/scan_stitch.py)

ifneq ($(if $(top_floorplan_HOOK),1),$(if $(top_gplace_HOOK),1))
$(error top: flow/scripts/scan_swap.py and scan_stitch.py must come together)
endif

# =============================================================================
# Spare cells
# =============================================================================
# As in the tile, with regions of the west block and of each lane's feeder
# and output slices.
top_SPARE_REGIONS := flow/veranda_dfe/spare_regions.tcl
top_SPARE_RADIUS  := 40
top_SPARE_SHARE   := 1.0
top_spares_HOOK   := $(if $(top_gplace_HOOK),flow/scripts/spare_chains.py)

# =============================================================================
# Stage scripts, settings and input files
# =============================================================================
top_STAGES := synth floorplan pins pdn gplace place spares cts route eco finish

top_synth_SCRIPT     := flow/veranda_dfe/synth.tcl
top_floorplan_SCRIPT := flow/veranda_dfe/floorplan.py
top_pins_SCRIPT      := flow/veranda_dfe/pins.py
top_pdn_SCRIPT       := flow/veranda_dfe/pdn.tcl
top_gplace_SCRIPT    := flow/veranda_dfe/gplace.tcl
top_place_SCRIPT     := flow/veranda_dfe/place.tcl
top_spares_SCRIPT    := flow/scripts/spares.tcl
top_cts_SCRIPT       := flow/veranda_dfe/cts.tcl
top_route_SCRIPT     := flow/veranda_dfe/route.tcl
top_eco_SCRIPT       := flow/veranda_dfe/eco.tcl
top_finish_SCRIPT    := flow/scripts/finish.tcl

top_keys_all       := DESIGN VT CORNERS DONT_USE TILE_MASTER SRAM_MASTER
top_keys_synth     := RTL_FILES SYNTH_VT SYNTH_CORNER SYNTH_KEEP_COST SYNTH_AREA_MODULES \
                      CLOCK_PERIOD MACRO_LIBS
top_keys_floorplan := MACRO_LEFS CORE_MARGIN WEST_WIDTH CHANNEL_WIDTH CHANNEL_LIMIT \
                      FEEDER_HEIGHT OUTPUT_GAP MACRO_HALO ROW_MIN_WIDTH TAP_CELL \
                      TAP_DISTANCE SIGNAL_LAYERS CLOCK_LAYERS
top_keys_pins      := PIN_LAYER_NS PIN_LAYER_EW PIN_DEPTH PIN_SRAM_CLEARANCE STRAP_WIDTH \
                      STRAP_SPACING STRAP_PITCH STRAP_OFFSET
top_keys_pdn       := STRAP_WIDTH STRAP_SPACING STRAP_PITCH STRAP_OFFSET UPPER_STRAP_WIDTH \
                      UPPER_STRAP_PITCH UPPER_CUT_PITCH MESH_WIDTH MESH_PITCH MESH_OFFSET \
                      M8_M9_CUT_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH SRAM_STRAP_OFFSET \
                      BUMP_PITCH BUMP_SIZE BUMP_OFFSET_X BUMP_OFFSET_Y MACRO_HALO
top_keys_place_all := SDC SDC_FILES SIGNAL_LAYERS CLOCK_LAYERS VIEW_DIR SRAM_LIB TILE_LIBS
top_keys_gplace    := $(top_keys_place_all) PLACE_DENSITY MACRO_HALO FEEDER_REGISTERS
top_keys_place     := $(top_keys_place_all) SLVT_LIMIT SETUP_MARGIN IMAGE_WIDTH CHANNEL_LIMIT
top_keys_spares    := SIGNAL_LAYERS CLOCK_LAYERS VIEW_DIR SRAM_LIB TILE_LIBS STAGE_COMMON \
                      SPARE_REGIONS SPARE_RADIUS SPARE_SHARE FEEDER_REGISTERS
top_keys_built     := $(top_keys_place_all) MODE_SDC STAGE_COMMON CLOCK_WIRE_LAYER SLVT_LIMIT \
                      HOLD_LIMIT HOLD_MARGIN
top_keys_cts       := $(top_keys_built) CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER \
                      CTS_DELAY_CHOICES CTS_SETUP_MARGIN TRUNK_BUFFER TRUNK_REPEATER_PITCH \
                      LANE_TAP_BUFFER TAP_DRIVER_OFFSET TILE_CLOCK_REPORT SRAM_CLOCK_LEAD \
                      SRAM_FEED_CHOICES FEEDER_REGISTERS FEEDER_CLOCK_LEAD VIEW_CORNERS
top_keys_route     := $(top_keys_built) ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_MARKER_LIMIT ROUTE_END_ITER \
                      ROUTE_HOLD_MARGIN ROUTE_GR_OPTIONS ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN \
                      ROUTE_MAX_WIRE_LENGTH ROUTE_SCAN_HOLD_MARGIN ROUTE_SCAN_HOLD_BUFFER IMAGE_WIDTH \
                      ROUTE_TAP_HOP_GAP ROUTE_TAP_HOP_BUFFER ROUTE_FEEDER_HOLD_MARGIN
top_keys_eco       := $(top_keys_built) ROUTE_ADJUSTMENT ROUTE_MARKER_LIMIT ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_HOLD_SETUP_ROOM \
                      SRAM_CLOCK_LEAD
top_keys_finish    := $(top_keys_built) FILL_CELLS MACRO_LEFS MACRO_GDS EMPTY_CELLS

top_files_synth     := flow/scripts/synth.tcl $(flow_files_synth) $(top_MACRO_LIBS)
top_files_floorplan := $(top_MACRO_LEFS)
top_files_pdn       := flow/scripts/common.tcl
top_files_gplace    := flow/scripts/common.tcl flow/veranda_dfe/top_common.tcl \
                       $(top_TILE_LIBS) $(top_SRAM_LIB) $(if $(top_gplace_HOOK),$(top_TILE_CHAINS))
top_files_place     := flow/scripts/common.tcl flow/veranda_dfe/top_common.tcl \
                       flow/veranda_dfe/picture.py $(top_TILE_LIBS) $(top_SRAM_LIB)
top_files_spares    := flow/scripts/common.tcl flow/veranda_dfe/top_common.tcl \
                       flow/scripts/scan_stitch.py $(top_TILE_LIBS) $(top_SRAM_LIB)
top_files_built     := flow/scripts/common.tcl flow/scripts/measure.tcl \
                       flow/veranda_dfe/top_common.tcl $(top_TILE_LIBS) $(top_SRAM_LIB)
top_files_cts       := $(top_files_built) flow/scripts/cts_shift.tcl $(top_TILE_CLOCK_REPORT)
top_files_route     := $(top_files_built) flow/scripts/route.tcl flow/scripts/picture.tcl
top_files_eco       := $(top_files_built) flow/scripts/extract.tcl flow/scripts/eco.tcl \
                       flow/veranda_dfe/eco_sram.tcl
top_files_finish    := $(top_files_built) flow/scripts/stream.py $(top_MACRO_LEFS) $(top_MACRO_GDS)

# =============================================================================
# Tile views
# =============================================================================
# With TILE_SOURCE = cts, the top writes the clocked tile's views itself,
# one OpenROAD session a corner. The abstract comes with the first corner.
top_views_script := flow/veranda_dfe/tile_views.tcl
top_views_files  := flow/scripts/common.tcl $(lane_SDC_FILES)
top_views_env     = env BUILD_DIR=$(top_BUILD) PLATFORM_DIR=$(FLOW_PLATFORM) \
  FLOW_THREADS=$(FLOW_THREADS) DESIGN=$(top_TILE_MASTER) VT='$(top_VT)' \
  DONT_USE='$(top_DONT_USE)' TILE_DB=$(top_TILE_DB) TILE_SDC=$(lane_SDC) \
  VIEW_DIR=$(top_VIEW_DIR)

.PHONY: top-views
top-views: $(top_TILE_READY)

ifeq ($(top_TILE_SOURCE),cts)

$(top_TILE_LEF): $(top_BUILD)/stamps/views.sha
	@mkdir -p $(top_BUILD)/logs $(top_BUILD)/reports $(top_VIEW_DIR)
	@echo "top-views: $(top_views_script) -> $(top_VIEW_DIR)"
	@date +%s > $(top_BUILD)/logs/0_views.start
	$(foreach corner,$(top_VIEW_CORNERS),\
	  $(top_views_env) VIEW_CORNER=$(corner) VIEW_LEF=$(if $(filter $(corner),$(firstword $(top_VIEW_CORNERS))),1,0) \
	  STAGE_REPORT=$(top_BUILD)/reports/0_views_$(corner).rpt \
	  $(call flow_run_openroad,$(top_views_script),$(top_BUILD)/logs/0_views_$(corner).log) && \
	  $(PYTHON) tools/check_log.py $(top_BUILD)/logs/0_views_$(corner).log &&) true
	@echo "0_views $$(( $$(date +%s) - $$(cat $(top_BUILD)/logs/0_views.start) )) s" \
	  >> $(top_BUILD)/logs/times.log
	@test -s $@ $(foreach lib,$(top_TILE_LIBS),&& test -s $(lib)) || { echo "top-views: views missing"; exit 1; }

$(top_BUILD)/stamps/views.sha: FORCE | $(top_TILE_DB)
	@$(PYTHON) tools/stamp.py $@ $(top_views_script) $(top_views_files) $(top_TILE_DB) \
	  --value 'tools=$(flow_versions)' --value 'CORNERS=$(top_CORNERS)' \
	  --value 'VT=$(top_VT)' --value 'SDC=$(lane_SDC)'
endif

# =============================================================================
# Level template
# =============================================================================
# As flow_stage in flow.mk, whose settings and hashed files are the same for
# every level. Here they come from top_keys_STAGE and top_files_STAGE, since
# the top's stages read the macro views and settings of their own. Every
# stage waits for the views.

# $(1) level, $(2) stage
top_env = env FLOW_LEVEL=$(1) STAGE=$(2) BUILD_DIR=$($(1)_BUILD) \
  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
  $(foreach key,$(top_keys_all) $(top_keys_$(2)),$(key)='$(strip $($(1)_$(key)))')

# $(1) level, $(2) stage, $(3) stage before it or _
define top_stage
$(1)_$(2)_output := $$($(1)_BUILD)/$$(flow_output_$(2))
$(1)_$(2)_input  := $$(if $$(filter _,$(3)),,$$($(1)_BUILD)/$$(flow_output_$(3)))
$(1)_$(2)_name   := $$(basename $$(flow_output_$(2)))
$(1)_$(2)_script := $$($(1)_$(2)_SCRIPT)
$(1)_$(2)_staged := $$(if $$($(1)_$(2)_HOOK),$$($(1)_BUILD)/$$($(1)_$(2)_name)_prehook$$(suffix $$(flow_output_$(2))),$$($(1)_$(2)_output))

$(1)-$(2): $$($(1)_$(2)_output)

$$($(1)_$(2)_output): $$($(1)_BUILD)/stamps/$(2).sha
	@mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "$(1)-$(2): $$($(1)_$(2)_script) -> $$@"
	@date +%s > $$($(1)_BUILD)/logs/$$($(1)_$(2)_name).start
	$$(call top_env,$(1),$(2)) STAGE_INPUT=$$($(1)_$(2)_input) STAGE_OUTPUT=$$($(1)_$(2)_staged) \
	  STAGE_REPORT=$$($(1)_BUILD)/reports/$$($(1)_$(2)_name).rpt \
	  $$(call flow_run_$$(flow_tool_$(2)),$$($(1)_$(2)_script),$$($(1)_BUILD)/logs/$$($(1)_$(2)_name).log)
	$$(PYTHON) tools/check_log.py $$($(1)_BUILD)/logs/$$($(1)_$(2)_name).log
	$$(if $$($(1)_$(2)_HOOK),$$(call top_env,$(1),$(2)) \
	  $$(call flow_run_hook,$$($(1)_$(2)_HOOK),$$($(1)_BUILD)/logs/$$($(1)_$(2)_name)_hook.log,$$($(1)_$(2)_staged),$$@))
	$$(if $$($(1)_$(2)_HOOK),$$(PYTHON) tools/check_log.py $$($(1)_BUILD)/logs/$$($(1)_$(2)_name)_hook.log)
	@echo "$$($(1)_$(2)_name) $$$$(( $$$$(date +%s) - $$$$(cat $$($(1)_BUILD)/logs/$$($(1)_$(2)_name).start) )) s" \
	  >> $$($(1)_BUILD)/logs/times.log
	@echo "$(1)-$(2): hook $$(or $$($(1)_$(2)_HOOK),none)" >> $$($(1)_BUILD)/reports/$$($(1)_$(2)_name).rpt
	@test -s $$@ || { echo "$(1)-$(2): no output $$@"; exit 1; }

$$($(1)_BUILD)/stamps/$(2).sha: FORCE $(top_TILE_READY) $$(if $$($(1)_$(2)_input),| $$($(1)_$(2)_input))
	@$$(PYTHON) tools/stamp.py $$@ $$($(1)_$(2)_script) $$(top_files_$(2)) \
	  $$(foreach key,$$(flow_filekeys_$(2)),$$($(1)_$$(key))) \
	  $$($(1)_$(2)_HOOK) $$($(1)_$(2)_input) \
	  --value 'tools=$$(flow_versions)' \
	  $$(foreach key,$$(top_keys_all) $$(top_keys_$(2)),--value '$$(key)=$$(strip $$($(1)_$$(key)))')
endef

.PHONY: top-clean top-times $(addprefix top-,$(top_STAGES))

top-clean:
	rm -rf $(top_BUILD)

top-times:
	@cat $(top_BUILD)/logs/times.log

$(foreach stage,$(top_STAGES),$(eval $(call top_stage,top,$(stage),$(call flow_before,top,$(stage)))))

# =============================================================================
# Hand-off
# =============================================================================
# Netlist, parasitics and constraints of the final top beside its GDS
top_HANDOFF := $(top_BUILD)/handoff

.PHONY: top-handoff
top-handoff: $(top_HANDOFF)/veranda_dfe.spef

$(top_HANDOFF)/veranda_dfe.spef: $(top_finish_output) flow/scripts/extract.tcl $(top_MODE_SDC)
	@mkdir -p $(top_HANDOFF) $(top_BUILD)/logs
	env EXTRACT_DB=$(top_finish_output) EXTRACT_SPEF=$@.part PLATFORM_DIR=$(FLOW_PLATFORM) \
	  FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD) -no_splash -no_init -exit flow/scripts/extract.tcl \
	  > $(top_BUILD)/logs/7_handoff_extract.log 2>&1
	$(PYTHON) tools/check_log.py $(top_BUILD)/logs/7_handoff_extract.log
	cp $(basename $(top_finish_output)).v $(basename $(top_finish_output)).gds $(top_HANDOFF)/
	cp $(top_MODE_SDC) $(top_HANDOFF)/veranda_dfe.sdc
	mv $@.part $@
