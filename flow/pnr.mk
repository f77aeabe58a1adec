# Floorplan, power grid, scan swap and placement
# Each stage reads the checkpoint of the stage before it in $(BUILD)/LEVEL
# and writes its own. The stage macro and $(OPENROAD) come from the Makefile.

TILE_DIR := $(BUILD)/rt_tile
ARRAY_DIR := $(BUILD)/rt_array
TILE_VIEWS := $(TILE_DIR)/rt_tile.lef $(TILE_DIR)/rt_tile_SS.lib $(TILE_DIR)/rt_tile_TT.lib $(TILE_DIR)/rt_tile_FF.lib
IMAGE := xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -no_splash -threads $(NUM_CORES) -gui
CHECK_FLOORPLAN := openroad -python scripts/check_floorplan.py

.PHONY: floorplan-tile pdn-tile scan-tile place-tile views-tile image-tile check-floorplan-tile
.PHONY: floorplan-array pdn-array scan-array place-array image-array check-floorplan-array

# rt_tile
floorplan-tile: synth-tile
	$(call stage,rt_tile,2_floorplan,$(TILE_DIR)/synth.v flow/common.tcl flow/floorplan_tile.tcl flow/pins_tile.tcl,$(TILE_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan_tile.tcl)

pdn-tile: floorplan-tile
	$(call stage,rt_tile,3_pdn,$(TILE_DIR)/2_floorplan.odb flow/common.tcl flow/pdn_tile.tcl,$(TILE_DIR)/3_pdn.odb,$(OPENROAD) flow/pdn_tile.tcl)

scan-tile: pdn-tile
	$(call stage,rt_tile,3_scan,$(TILE_DIR)/3_pdn.odb flow/common.tcl flow/scan_swap.tcl,$(TILE_DIR)/3_scan.odb,$(OPENROAD) flow/scan_swap.tcl)

place-tile: scan-tile
	$(call stage,rt_tile,4_place,$(TILE_DIR)/3_scan.odb flow/common.tcl flow/place.tcl constraints/rt_tile.sdc constraints/rt_tile_func.sdc,$(TILE_DIR)/4_place.odb,$(OPENROAD) flow/place.tcl)
	@sed 's/^/rt_tile place: /' $(TILE_DIR)/reports/place_summary.rpt

# Views of the placed tile for the top, one corner a session
views-tile: place-tile
	$(call stage,rt_tile,views_SS,$(TILE_DIR)/4_place.odb flow/common.tcl flow/views_tile.tcl constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_SS.lib $(TILE_DIR)/rt_tile.lef,CORNER=SS $(OPENROAD) flow/views_tile.tcl)
	$(call stage,rt_tile,views_TT,$(TILE_DIR)/4_place.odb flow/common.tcl flow/views_tile.tcl constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_TT.lib,CORNER=TT $(OPENROAD) flow/views_tile.tcl)
	$(call stage,rt_tile,views_FF,$(TILE_DIR)/4_place.odb flow/common.tcl flow/views_tile.tcl constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_FF.lib,CORNER=FF $(OPENROAD) flow/views_tile.tcl)

image-tile: place-tile
	$(call stage,rt_tile,place_image,$(TILE_DIR)/4_place.odb flow/place_image.tcl,$(TILE_DIR)/place.png,$(IMAGE) flow/place_image.tcl)

check-floorplan-tile: place-tile
	$(CHECK_FLOORPLAN) --level rt_tile --build $(TILE_DIR)

# rt_array
floorplan-array: synth-array views-tile
	$(call stage,rt_array,2_floorplan,$(ARRAY_DIR)/synth.v $(TILE_VIEWS) flow/common.tcl flow/floorplan_array.tcl flow/pins_array.tcl,$(ARRAY_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan_array.tcl)

pdn-array: floorplan-array
	$(call stage,rt_array,3_pdn,$(ARRAY_DIR)/2_floorplan.odb flow/common.tcl flow/pdn_array.tcl,$(ARRAY_DIR)/3_pdn.odb $(ARRAY_DIR)/power_sources.toml,$(OPENROAD) flow/pdn_array.tcl)

scan-array: pdn-array
	$(call stage,rt_array,3_scan,$(ARRAY_DIR)/3_pdn.odb flow/common.tcl flow/scan_swap.tcl,$(ARRAY_DIR)/3_scan.odb,$(OPENROAD) flow/scan_swap.tcl)

place-array: scan-array
	$(call stage,rt_array,4_place,$(ARRAY_DIR)/3_scan.odb $(TILE_VIEWS) flow/common.tcl flow/place.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc,$(ARRAY_DIR)/4_place.odb,$(OPENROAD) flow/place.tcl)
	@sed 's/^/rt_array place: /' $(ARRAY_DIR)/reports/place_summary.rpt

image-array: place-array
	$(call stage,rt_array,place_image,$(ARRAY_DIR)/4_place.odb flow/place_image.tcl,$(ARRAY_DIR)/place.png,$(IMAGE) flow/place_image.tcl)

check-floorplan-array: place-array
	$(CHECK_FLOORPLAN) --level rt_array --build $(ARRAY_DIR)
