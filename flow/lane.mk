# -----------------------------------------------------------------------------
# lane.mk : flow settings of the lane tile dfe_lane
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
lane_DESIGN    := dfe_lane
lane_RTL_FILES := rtl/veranda_pkg.sv rtl/lib/clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
lane_SDC       := constraints/dfe_lane_flow.sdc
lane_SDC_FILES := constraints/dfe_lane_flow.sdc constraints/dfe_lane.sdc

# =============================================================================
# Libraries
# =============================================================================
# RVT comes first, so flops, ties and clock buffers are RVT. SLVT is held back
# for timing repair, within its share of the cells.
lane_VT           := R L SL
lane_SYNTH_VT     := R L
lane_CORNERS      := SS FF
lane_SYNTH_CORNER := SS
lane_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
lane_SLVT_LIMIT   := 25

# =============================================================================
# Synthesis
# =============================================================================
# The comparators, the tap products and the speculative thresholds keep their
# slack when ABC recovers area there, which saves a fifth of the tile's area.
# Everything else is mapped for delay.
lane_CLOCK_PERIOD       := 903
lane_SYNTH_KEEP_COST    := 2000
lane_SYNTH_AREA_MODULES := slicer_bank float_taps spec_thresholds

# =============================================================================
# Floorplan and pins
# =============================================================================
# The outline was frozen with the netlist of release 2.1 at 56% utilization
# (87.588 x 87.750 um, 7,685.8 um2), and the top's row of tiles is built
# around it. The level targets of the threshold adaptation add about 6% of
# cell area, which the same outline takes at about 60%.
lane_CORE_UTILIZATION := 56
lane_CORE_ROWS        := 317
lane_CORE_SITES       := 1582
lane_CORE_ASPECT      := 1.0
lane_CORE_MARGIN      := 1.08
lane_SCAN_RESERVE     := 1
lane_TAP_CELL         := TAPCELL_ASAP7_75t_R
lane_TAP_DISTANCE     := 25
lane_SIGNAL_LAYERS    := M2 M5
lane_CLOCK_LAYERS     := M4 M5
lane_PIN_LAYER_NS     := M5
lane_PIN_LAYER_EW     := M4
lane_PIN_DEPTH        := 0.192
lane_pins_SCRIPT      := flow/scripts/lane_pins.py

# =============================================================================
# Power grid
# =============================================================================
# M5 straps are the tile's supply pins, so the top reaches them from M6. The
# offset runs from the core edge to the first strap's centre. With the core at
# 1.08 um, offset and pitch put every strap centre on an M5 track (48 nm).
lane_STRAP_WIDTH   := 0.12
lane_STRAP_SPACING := 0.072
lane_STRAP_PITCH   := 5.376
lane_STRAP_OFFSET  := 2.676

# =============================================================================
# Placement
# =============================================================================
# Setup is repaired to 20 ps, room for the skew and clock derate that ideal
# clocks leave out.
lane_PLACE_DENSITY := 0.68
lane_SETUP_MARGIN  := 20
lane_MAX_FANOUT    := 32
lane_IMAGE_WIDTH   := 800

# =============================================================================
# Clock tree
# =============================================================================
# The top budgets 250 to 265 ps from the tile pin to its flops at SS, and the
# requirement allows 250 to 330. An RVT tree came out at 279 ps, so the tree
# is built of LVT buffers. The tree's own skew is about as wide as the window,
# so buffers at the root bring the earliest flop near 252 ps, and the last two
# are chosen among the listed sizes for the earliest latest flop. The eco
# stage then sets their flavours on the extracted tile (ECO_CLOCK_INSERTION).
lane_MODE_SDC         := constraints/dfe_lane.sdc
lane_CLOCK_WIRE_LAYER := M5
lane_CTS_ROOT_BUFFER  := BUFx16f_ASAP7_75t_L
lane_CTS_BUFFERS      := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
lane_CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
# Every root delay buffer stays LVT here, so that the eco stage can move each
# one either way. On the routed tile RVT on the BUFx4 added 7.9 ps, and SLVT
# on the BUFx3, which drives the tree's root, took 8.6 ps off when placed.
lane_CTS_DELAY_CHOICES := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
lane_CTS_INSERTION    := 250 265
# The views, at a 20 ps clock slew, read the earliest flop earlier than the
# placement estimate of the same tree, by 7.2 to 16.9 ps over the last two
# layouts with the root delay buffers kept. No fixed offset lands the tree
# in its window of about 9 ps, so the offset only centres the tree within
# the eco stage's reach: 9 ps puts the earliest flop at about 244 to 258 ps
# before the eco stage moves it.
lane_CTS_EXTRACTION_OFFSET := 9
# CI sets this to 0 to keep the root delay buffers as first placed
lane_CTS_DELAY_SEARCH := 1

# =============================================================================
# Post-tree repair
# =============================================================================
# Sign-off checks hold one corner at a time, and flat timing at the top reads
# the tile's hold 4 to 6 ps worse, so hold is repaired to 15 ps at SS and FF.
lane_CTS_SETUP_MARGIN := 10
lane_HOLD_MARGIN      := 15
lane_HOLD_LIMIT       := 8

# =============================================================================
# Routing and finish
# =============================================================================
# Global-route capacity held back on each layer. M2 carries the pin access,
# and at 0.35 it left 10,624 markers after the first detailed pass while M4
# and M5 stayed below a third full, so more of M2 and M3 is kept free. The
# filler placer fills each Vt's implant with filler of that Vt.
lane_ROUTE_ADJUSTMENT := M2 0.5 M3 0.35 M4 0.2 M5 0.2
# The global-route estimate read setup 50 ps better than extraction on the
# routed tile, so repair at global route keeps that much in hand.
lane_ROUTE_SETUP_MARGIN := 50
# A few router markers may stand after detailed routing, since the eco stage
# routes again and sign-off's DRC judges the final layout.
lane_ROUTE_MARKER_LIMIT := 50
# The eco stage swaps thresholds until setup at SS reads this much, in ps.
# Release 1.1's tile read +24.4 ps once extracted and needed no swap.
lane_ECO_SETUP_TARGET := 10
# The eco stage then swaps cells on hold paths below this (in ps, at SS and
# FF) to slower flavours, where setup through the cell keeps the room.
lane_ECO_HOLD_TARGET     := 5
lane_ECO_HOLD_SETUP_ROOM := 40
# Before the swaps, the eco stage gives each root delay buffer the flavour
# that puts the earliest flop at SS at least the first figure (ps) after the
# rx_clk pin with the latest as early as it can be, and stops if the latest
# exceeds the second. The top's tree reaches the tile pins up to 316.6 ps
# after its root, and every flop must lie within 600 ps of it. Timing is
# read as the views read it, at VIEW_CLOCK_SLEW and without port drivers.
lane_ECO_CLOCK_INSERTION := 252 283
# Where no combination of the root buffers' flavours fits, the nearest ones
# are tried in turn with flavour swaps on their branches, up to this many
# combinations and this many swaps each. In one layout at twelve threads no
# combination fitted, the nearest lying 0.9 ps short of the floor.
lane_ECO_CLOCK_TRIES  := 4
lane_ECO_CLOCK_SWAPS  := 60
lane_FILL_CELLS       := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                         FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
lane_VIEW_CORNERS     := SS TT FF

# =============================================================================
# Views
# =============================================================================
# The views' checks and clock tree arcs are scalars, taken at these slews.
# The view gives each input pin a slew limit that the top must meet, so that
# no pin sees a slew far from the one the view was made at. The top's tree
# gave the rx_clk pins 16 to 25 ps over all corners in top-clean-2.
lane_VIEW_INPUT_SLEW       := 20
lane_VIEW_CLOCK_SLEW       := 20
lane_VIEW_INPUT_SLEW_LIMIT := 50
lane_VIEW_CLOCK_SLEW_LIMIT := 40

# =============================================================================
# Scan hooks
# =============================================================================
# Flops are swapped to scan flops after the floorplan and stitched by location
# after global placement. Both scripts come together or not at all.
lane_floorplan_HOOK := $(wildcard flow/scripts/scan_swap.py)
lane_gplace_HOOK    := $(wildcard flow/scripts/scan_stitch.py)

ifneq ($(if $(lane_floorplan_HOOK),1),$(if $(lane_gplace_HOOK),1))
$(error lane: flow/scripts/scan_swap.py and scan_stitch.py must come together)
endif

# =============================================================================
# Spare cells
# =============================================================================
# Spare sets go in after placement repair, so that their tied inputs keep
# the set's own two tie cells. Every register must lie within SPARE_RADIUS um
# of a whole set. The hook puts each spare flop on a chain.
lane_SPARE_REGIONS := flow/scripts/lane_spare_regions.tcl
lane_SPARE_RADIUS  := 20
lane_SPARE_SHARE   := 1.0
lane_spares_HOOK   := $(if $(lane_gplace_HOOK),flow/scripts/spare_chains.py)

$(eval $(call flow_level,lane))
