# Scan stitching and shift simulation
# The stage macro comes from the Makefile, and the openroad commands and
# the level folders from flow/pnr.mk.

SCAN_SHIFT := python3 scripts/scan_shift.py

.PHONY: stitch-tile stitch-array scan-shift-tile scan-shift-array

# Chains in placement order
stitch-tile: place-tile
	$(call stage,rt_tile,4_stitch,$(TILE_DIR)/4_place.odb flow/common.tcl flow/scan_stitch.tcl constraints/rt_tile.sdc,$(TILE_DIR)/4_stitch.odb $(TILE_DIR)/scan_chains.txt,$(OPENROAD_TILE) flow/scan_stitch.tcl)
	@tail -n 3 $(TILE_DIR)/reports/scan_chains.rpt | sed 's/^/rt_tile stitch: /'

stitch-array: place-array
	$(call stage,rt_array,4_stitch,$(ARRAY_DIR)/4_place.odb $(TILE_EARLY_VIEWS) flow/common.tcl flow/scan_stitch.tcl constraints/rt_array.sdc,$(ARRAY_DIR)/4_stitch.odb $(ARRAY_DIR)/scan_chains.txt,$(EARLY_ARRAY) $(OPENROAD_ARRAY_EARLY) flow/scan_stitch.tcl)
	@tail -n 4 $(ARRAY_DIR)/reports/scan_chains.rpt | sed 's/^/rt_array stitch: /'

# Shift through every chain of the routed netlists, the top's with the tile
# netlist in each tile
scan-shift-tile: finish-tile
	@mkdir -p $(TILE_DIR)/scan_shift
	$(SCAN_SHIFT) --level rt_tile --netlist $(TILE_DIR)/final.v \
	  --chains $(TILE_DIR)/scan_chains.txt --work $(TILE_DIR)/scan_shift 2>&1 | tee $(TILE_DIR)/scan_shift/scan_shift.log

scan-shift-array: finish-array finish-tile
	@mkdir -p $(ARRAY_DIR)/scan_shift
	$(SCAN_SHIFT) --level rt_array --netlist $(ARRAY_DIR)/final.v \
	  --chains $(ARRAY_DIR)/scan_chains.txt --tile-netlist $(TILE_DIR)/final.v \
	  --tile-chains $(TILE_DIR)/scan_chains.txt --work $(ARRAY_DIR)/scan_shift 2>&1 | tee $(ARRAY_DIR)/scan_shift/scan_shift.log
