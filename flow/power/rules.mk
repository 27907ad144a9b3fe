# Tile power on the FP8 and BF16 streams, and the power of all three streams
# by cell class, register group and stage

.PHONY: power-workloads power-breakdown

POWER_BUILD := build/power

# Each run also judges its configuration's power goal, and the die area goal
# of the tile's limits, which needs the placement check's figure
power-workloads: final-tile
	$(SIGNOFF) run signoff/mxu_tile_fp8.toml --only placement,power,goals -j $(THREADS) --out build/signoff/mxu_tile_fp8
	$(SIGNOFF) run signoff/mxu_tile_bf16.toml --only placement,power,goals -j $(THREADS) --out build/signoff/mxu_tile_bf16

# $(call power_tables,NAME,RUN) writes the tables NAME* of the sign-off run RUN
power_tables = $(PYTHON) scripts/power_breakdown.py --run build/signoff/$(2) \
  --netlist $(TILE_FINAL)/mxu_tile.v $(addprefix --lef ,$(TILE_CELL_LEFS)) --name $(1) --out $(POWER_BUILD)

# The workload stream's power comes from the whole sign-off run of the tile
# (signoff-tile), and the others from power-workloads. Neither is rerun here.
power-breakdown:
	mkdir -p $(POWER_BUILD)
	$(call power_tables,workload,mxu_tile)
	$(call power_tables,fp8,mxu_tile_fp8)
	$(call power_tables,bf16,mxu_tile_bf16)

# The 900 MHz power of each level against its 800 MHz power on the same
# database: about 1.125 times, the macros' configured 4 mW each aside, which
# shows that the 900 MHz runs took their activity at their own clock
.PHONY: grade-power
grade-power:
	$(PYTHON) scripts/grade_power.py --pair tile build/signoff/mxu_tile build/signoff/mxu_tile_900 \
	  --pair top build/signoff/mxu_top build/signoff/mxu_top_900 --fixed-mw top 12
