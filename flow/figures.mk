# Project figures: power, layout, flat timing and clocks
# The inputs default to the final files of each level. Pass other paths on
# the command line to judge an earlier database, for example the placed one.

FIGURES ?= $(BUILD)/figures

# Final files of each level
FIGURE_TILE_ODB ?= $(BUILD)/rt_tile/final.odb
FIGURE_TILE_NETLIST ?= $(BUILD)/rt_tile/final.v
FIGURE_TILE_SPEF ?= $(BUILD)/rt_tile/final.spef
FIGURE_TILE_VIEWS ?= $(BUILD)/rt_tile
FIGURE_ARRAY_ODB ?= $(BUILD)/rt_array/final.odb
FIGURE_ARRAY_NETLIST ?= $(BUILD)/rt_array/final.v
FIGURE_ARRAY_SPEF ?= $(BUILD)/rt_array/final.spef

# Earlier databases that the layout figures report beside the final ones
FIGURE_TILE_SIZED ?= $(BUILD)/rt_tile/3_scan.odb
FIGURE_TILE_PLACED ?= $(BUILD)/rt_tile/4_place.odb
FIGURE_ARRAY_PLACED ?= $(BUILD)/rt_array/4_place.odb

# Clocks of the flat timing, ideal only for databases without trees
FIGURE_CLOCKS ?= propagated

LAYOUT_FIGURES := openroad -no_init -no_splash -threads 1 -exit -python scripts/layout_figures.py
FLAT_TIMING := python3 scripts/flat_timing.py
FLAT_INPUTS = --top-netlist $(FIGURE_ARRAY_NETLIST) --top-spef $(FIGURE_ARRAY_SPEF) \
  --tile-netlist $(FIGURE_TILE_NETLIST) --tile-spef $(FIGURE_TILE_SPEF) --jobs $(NUM_CORES)

.PHONY: power-figures layout-figures flat-timing clock-report

power-figures:
	@mkdir -p $(FIGURES)/power
	python3 scripts/power_figures.py --tile-netlist $(FIGURE_TILE_NETLIST) --tile-spef $(FIGURE_TILE_SPEF) \
	  --array-netlist $(FIGURE_ARRAY_NETLIST) --array-spef $(FIGURE_ARRAY_SPEF) \
	  --tile-views $(FIGURE_TILE_VIEWS) --period-ps $(PERIOD_PS) --jobs $(NUM_CORES) --out $(FIGURES)/power

# Judge both levels, then fail if either failed
layout-figures:
	@mkdir -p $(FIGURES)/layout
	@status=0; \
	$(LAYOUT_FIGURES) --level rt_tile --sized $(FIGURE_TILE_SIZED) --placed $(FIGURE_TILE_PLACED) \
	  --final $(FIGURE_TILE_ODB) --out $(FIGURES)/layout/rt_tile.txt || status=1; \
	$(LAYOUT_FIGURES) --level rt_array --placed $(FIGURE_ARRAY_PLACED) \
	  --final $(FIGURE_ARRAY_ODB) --out $(FIGURES)/layout/rt_array.txt || status=1; \
	exit $$status

flat-timing:
	@mkdir -p $(FIGURES)/flat
	$(FLAT_TIMING) timing $(FLAT_INPUTS) --tile-views $(FIGURE_TILE_VIEWS) --clocks $(FIGURE_CLOCKS) \
	  --out $(FIGURES)/flat

clock-report:
	@mkdir -p $(FIGURES)/clocks
	$(FLAT_TIMING) clocks $(FLAT_INPUTS) --out $(FIGURES)/clocks
