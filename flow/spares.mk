# -----------------------------------------------------------------------------
# spares.mk : spare cell tables and check of both levels
# -----------------------------------------------------------------------------

# =============================================================================
# Sources
# =============================================================================
# The final database of each level by default. SPARES_STAGE=4_cts or another
# stage after the spares reads that stage's database instead.
SPARES_LANE_BUILD ?= $(lane_BUILD)
SPARES_TOP_BUILD  ?= $(top_BUILD)
SPARES_STAGE      ?= 6_final
SPARES_TABLE_DIR  ?= build/handoff
SPARES_TIMEOUT    ?= 600

spares_run = timeout $(SPARES_TIMEOUT) $(OPENROAD) -python -no_splash -threads 1 -exit

# =============================================================================
# Tables
# =============================================================================
.PHONY: spare-tables check-spares check-spares-lane check-spares-top

spare-tables: $(SPARES_TABLE_DIR)/$(lane_DESIGN)_spares.csv $(SPARES_TABLE_DIR)/$(top_DESIGN)_spares.csv

$(SPARES_TABLE_DIR)/$(lane_DESIGN)_spares.csv: $(SPARES_LANE_BUILD)/$(SPARES_STAGE).odb \
    $(SPARES_LANE_BUILD)/reports/spare_cells.rpt tools/spare_table.py tools/spare_cells.py
	$(spares_run) tools/spare_table.py $< $(SPARES_LANE_BUILD)/reports/spare_cells.rpt $@

$(SPARES_TABLE_DIR)/$(top_DESIGN)_spares.csv: $(SPARES_TOP_BUILD)/$(SPARES_STAGE).odb \
    $(SPARES_TOP_BUILD)/reports/spare_cells.rpt tools/spare_table.py tools/spare_cells.py
	$(spares_run) tools/spare_table.py $< $(SPARES_TOP_BUILD)/reports/spare_cells.rpt $@

# =============================================================================
# Check
# =============================================================================
# Each level's database against the record written at insertion
check-spares: check-spares-lane check-spares-top

check-spares-lane:
	$(spares_run) tools/check_spares.py $(SPARES_LANE_BUILD)/$(SPARES_STAGE).odb \
	  $(SPARES_LANE_BUILD)/reports/spare_cells.rpt

check-spares-top:
	$(spares_run) tools/check_spares.py $(SPARES_TOP_BUILD)/$(SPARES_STAGE).odb \
	  $(SPARES_TOP_BUILD)/reports/spare_cells.rpt
