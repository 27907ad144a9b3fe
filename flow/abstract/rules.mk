# Tile abstract table, included by the Makefile after the tile rules

.PHONY: check-abstract-tile abstract-table-tile

ABSTRACT_BUILD := build/abstract
ABSTRACT_TABLE := doc/generated/tile_abstract.csv
ABSTRACT_LEF ?= $(TILE_VIEWS)/mxu_tile.lef

# The keep-out is read from the placed tile. The stock final stage deletes
# every routing blockage, so the routed DEF keeps only the placement one.
ABSTRACT_DEF ?= $(TILE_RESULTS)/3_place.def

# The current tile against the committed table
check-abstract-tile: $(ABSTRACT_LEF) $(ABSTRACT_DEF:.def=.odb) scripts/abstract_table.py
	$(PYTHON) scripts/abstract_table.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) \
	  --source "the current build" --csv $(ABSTRACT_BUILD)/mxu_tile.csv --compare $(ABSTRACT_TABLE)

# New committed table, for a deliberate change of the abstract only
abstract-table-tile: $(ABSTRACT_LEF) $(ABSTRACT_DEF:.def=.odb) scripts/abstract_table.py
	@test -n "$(ABSTRACT_RELEASE)" || { echo "Name the tile's release, as in ABSTRACT_RELEASE=1.2"; exit 1; }
	$(PYTHON) scripts/abstract_table.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) \
	  --source "release $(ABSTRACT_RELEASE)" --csv $(ABSTRACT_TABLE)
