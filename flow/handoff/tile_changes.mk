# Tile changes since release 1.2 for the integration notes, included by the Makefile

.PHONY: tile-changes

TILE_CHANGES_RELEASE ?= 1.3
TILE_CHANGES_CORNERS := slow fast typical
TILE_CHANGES_VIEWS ?= $(TILE_VIEWS)
TILE_CHANGES_DEF ?= $(TILE_FINAL)/mxu_tile.def
TILE_CHANGES_RST ?= doc/generated/tile_changes.rst

# The release 1.2 tables are committed, because this release does not
# rebuild 1.2. The port table was written from the 1.2 release run's views by
# tile_ports.py --table; the 1.1 tables stay for release 1.2's page.
TILE_CHANGES_PORTS := doc/generated/tile_ports_1_2.csv
TILE_CHANGES_POWER_BASELINE := doc/generated/tile_power_1_2.csv

# Reports that are missing are left out of the power table. The abstract
# table must be there and newer than the LEF, or the page is not written.
TILE_CHANGES_SIGNOFF ?= build/signoff
TILE_CHANGES_POWER ?= $(foreach run,mxu_tile mxu_tile_fp8 mxu_tile_bf16,$(run)=$(TILE_CHANGES_SIGNOFF)/$(run)/report.json)
TILE_CHANGES_ABSTRACT ?= $(ABSTRACT_BUILD)/mxu_tile.csv

tile-changes: $(TILE_CHANGES_CORNERS:%=$(TILE_CHANGES_VIEWS)/mxu_tile_%.lib) scripts/tile_ports.py \
  $(TILE_CHANGES_PORTS) $(TILE_CHANGES_POWER_BASELINE)
	$(PYTHON) scripts/tile_ports.py --compare $(TILE_CHANGES_PORTS) --release $(TILE_CHANGES_RELEASE) \
	  $(foreach corner,$(TILE_CHANGES_CORNERS),--view $(corner)=$(TILE_CHANGES_VIEWS)/mxu_tile_$(corner).lib) \
	  --abstract-table $(TILE_CHANGES_ABSTRACT) --abstract-committed $(ABSTRACT_TABLE) \
	  --abstract-lef $(TILE_CHANGES_VIEWS)/mxu_tile.lef \
	  --power-baseline $(TILE_CHANGES_POWER_BASELINE) $(addprefix --power-report ,$(TILE_CHANGES_POWER)) \
	  --tile-def $(TILE_CHANGES_DEF) --rst $(TILE_CHANGES_RST)

# The hand-off writes the page after the views, once make signoff has run
handoff: tile-changes
