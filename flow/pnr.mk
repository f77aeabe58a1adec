# Floorplan, power grid, scan swap and placement
# Each stage reads the checkpoint of the stage before it in $(BUILD)/LEVEL
# and writes its own. The stage macro comes from the Makefile.

TILE_DIR := $(BUILD)/rt_tile

# Threads of each level's stages
# make signoff sets them so that the stages that overlap share the cores.
TILE_CORES ?= $(NUM_CORES)
ARRAY_EARLY_CORES ?= $(NUM_CORES)
ARRAY_CORES ?= $(NUM_CORES)
TILE_ROUTE_CORES ?= $(TILE_CORES)
OPENROAD_TILE := NUM_CORES=$(TILE_CORES) openroad -no_init -no_splash -threads $(TILE_CORES) -exit
OPENROAD_TILE_ROUTE := NUM_CORES=$(TILE_ROUTE_CORES) openroad -no_init -no_splash -threads $(TILE_ROUTE_CORES) -exit
OPENROAD_ARRAY_EARLY := NUM_CORES=$(ARRAY_EARLY_CORES) openroad -no_init -no_splash -threads $(ARRAY_EARLY_CORES) -exit
OPENROAD_ARRAY := NUM_CORES=$(ARRAY_CORES) openroad -no_init -no_splash -threads $(ARRAY_CORES) -exit
ARRAY_DIR := $(BUILD)/rt_array
# Pass limit of the top's detailed route: its markers stopped falling after
# the eighth pass (runs/rt_array_route_1.rst).
ARRAY_ROUTE_PASSES := 20
# The tile's markers fell from 19,258 to 33 in five passes, stood at 26
# through two passes on guide tiles that ran on one thread, and reached 0
# in the stubborn-tile passes, the eighth and the tenth (runs/rt_tile_route_4.rst).
# The route ends after its tenth pass and leaves what remains to the ECO.
TILE_ROUTE_PASSES := 10
TILE_VIEWS := $(TILE_DIR)/rt_tile.lef $(TILE_DIR)/rt_tile_SS.lib $(TILE_DIR)/rt_tile_TT.lib $(TILE_DIR)/rt_tile_FF.lib

# Early tile views for the top's floorplan, placement and stitching
# They come from the tile's clock-tree database, so the top is placed while
# the tile is routed. The top's stages read them through $(EARLY_DIR),
# where rt_tile holds these views and rt_array links to the top's own
# folder. The tree, routing and sign-off use the routed tile's views.
EARLY_DIR := $(BUILD)/early
TILE_EARLY_DIR := $(EARLY_DIR)/rt_tile
TILE_EARLY_VIEWS := $(TILE_EARLY_DIR)/rt_tile.lef $(TILE_EARLY_DIR)/rt_tile_SS.lib $(TILE_EARLY_DIR)/rt_tile_TT.lib $(TILE_EARLY_DIR)/rt_tile_FF.lib
EARLY_ARRAY := BUILD_DIR=$(EARLY_DIR)/rt_array
IMAGE := xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -no_splash -threads $(NUM_CORES) -gui
CHECK_FLOORPLAN := openroad -python scripts/check_floorplan.py

.PHONY: floorplan-tile pdn-tile scan-tile place-tile views-tile image-tile check-floorplan-tile
.PHONY: floorplan-array pdn-array scan-array place-array image-array check-floorplan-array

# rt_tile
floorplan-tile: synth-tile
	$(call stage,rt_tile,2_floorplan,$(TILE_DIR)/synth.v flow/common.tcl flow/floorplan_tile.tcl flow/pins_tile.tcl,$(TILE_DIR)/2_floorplan.odb,$(OPENROAD_TILE) flow/floorplan_tile.tcl)

pdn-tile: floorplan-tile
	$(call stage,rt_tile,3_pdn,$(TILE_DIR)/2_floorplan.odb flow/common.tcl flow/pdn_tile.tcl,$(TILE_DIR)/3_pdn.odb,$(OPENROAD_TILE) flow/pdn_tile.tcl)

scan-tile: pdn-tile
	$(call stage,rt_tile,3_scan,$(TILE_DIR)/3_pdn.odb flow/common.tcl flow/scan_swap.tcl,$(TILE_DIR)/3_scan.odb,$(OPENROAD_TILE) flow/scan_swap.tcl)

place-tile: scan-tile
	$(call stage,rt_tile,4_place,$(TILE_DIR)/3_scan.odb flow/common.tcl flow/place.tcl constraints/rt_tile.sdc constraints/rt_tile_func.sdc,$(TILE_DIR)/4_place.odb,$(OPENROAD_TILE) flow/place.tcl)
	@sed 's/^/rt_tile place: /' $(TILE_DIR)/reports/place_summary.rpt

# Views of the placed tile for the top, one corner a session
views-tile: place-tile
	$(call stage,rt_tile,views_SS,$(TILE_DIR)/4_place.odb flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_SS.lib $(TILE_DIR)/rt_tile.lef,CORNER=SS $(OPENROAD_TILE) flow/views_tile.tcl)
	$(call stage,rt_tile,views_TT,$(TILE_DIR)/4_place.odb flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_TT.lib,CORNER=TT $(OPENROAD_TILE) flow/views_tile.tcl)
	$(call stage,rt_tile,views_FF,$(TILE_DIR)/4_place.odb flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_FF.lib,CORNER=FF $(OPENROAD_TILE) flow/views_tile.tcl)

image-tile: place-tile
	$(call stage,rt_tile,place_image,$(TILE_DIR)/4_place.odb flow/place_image.tcl,$(TILE_DIR)/place.png,$(IMAGE) flow/place_image.tcl)

check-floorplan-tile: place-tile
	$(CHECK_FLOORPLAN) --level rt_tile --build $(TILE_DIR)

# rt_array
floorplan-array: synth-array early-views-tile
	$(call stage,rt_array,2_floorplan,$(ARRAY_DIR)/synth.v $(TILE_EARLY_VIEWS) flow/common.tcl flow/floorplan_array.tcl,$(ARRAY_DIR)/2_floorplan.odb,$(EARLY_ARRAY) $(OPENROAD_ARRAY_EARLY) flow/floorplan_array.tcl)

pdn-array: floorplan-array
	$(call stage,rt_array,3_pdn,$(ARRAY_DIR)/2_floorplan.odb flow/common.tcl flow/pdn_array.tcl flow/pins_array.tcl,$(ARRAY_DIR)/3_pdn.odb $(ARRAY_DIR)/power_sources.toml,$(OPENROAD_ARRAY_EARLY) flow/pdn_array.tcl)

scan-array: pdn-array
	$(call stage,rt_array,3_scan,$(ARRAY_DIR)/3_pdn.odb flow/common.tcl flow/scan_swap.tcl,$(ARRAY_DIR)/3_scan.odb,$(OPENROAD_ARRAY_EARLY) flow/scan_swap.tcl)

place-array: scan-array
	$(call stage,rt_array,4_place,$(ARRAY_DIR)/3_scan.odb $(TILE_EARLY_VIEWS) flow/common.tcl flow/place.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc,$(ARRAY_DIR)/4_place.odb,$(EARLY_ARRAY) $(OPENROAD_ARRAY_EARLY) flow/place.tcl)
	@sed 's/^/rt_array place: /' $(ARRAY_DIR)/reports/place_summary.rpt

image-array: place-array
	$(call stage,rt_array,place_image,$(ARRAY_DIR)/4_place.odb flow/place_image.tcl,$(ARRAY_DIR)/place.png,$(IMAGE) flow/place_image.tcl)

check-floorplan-array: place-array
	$(CHECK_FLOORPLAN) --level rt_array --build $(ARRAY_DIR)

# Clock tree, routing and hand-off views
# Each level runs the same stage scripts. The tree reads the stitched
# database that flow/scan.mk writes.
.PHONY: cts-tile grt-tile route-tile eco-tile repair-tile finish-tile gds-tile final-views-tile
.PHONY: cts-array grt-array route-array eco-array repair-array vt-array finish-array gds-array
.PHONY: route-image-tile route-image-array

cts-tile: stitch-tile
	$(call stage,rt_tile,5_cts,$(TILE_DIR)/4_stitch.odb flow/common.tcl flow/cts.tcl constraints/rt_tile.sdc constraints/rt_tile_func.sdc,$(TILE_DIR)/5_cts.odb,CTS_INPUT=4_stitch $(OPENROAD_TILE) flow/cts.tcl)
	@sed 's/^/rt_tile cts: /' $(TILE_DIR)/reports/cts_summary.rpt

grt-tile: cts-tile
	$(call stage,rt_tile,5_grt,$(TILE_DIR)/5_cts.odb flow/common.tcl flow/global_route.tcl,$(TILE_DIR)/5_grt.odb,$(OPENROAD_TILE) flow/global_route.tcl)
	@sed 's/^/rt_tile grt: /' $(TILE_DIR)/reports/grt_summary.rpt

# make signoff starts the tile's route once the top's early stages are
# done, so that the route and its ECO have the whole machine.
route-tile: grt-tile | $(TILE_ROUTE_AFTER)
	$(call stage,rt_tile,6_route,$(TILE_DIR)/5_grt.odb flow/common.tcl flow/route.tcl,$(TILE_DIR)/6_route.odb,ROUTE_END_ITER=$(TILE_ROUTE_PASSES) $(OPENROAD_TILE_ROUTE) flow/route.tcl)

# Routed ECO
# An earlier form of the stage routed every net of the tile again (702,169
# violations at 30% of the first pass). Its route session read no guides
# for the kept nets, so the edit session now writes them for it.
eco-tile: route-tile
	$(call stage,rt_tile,6_eco,$(TILE_DIR)/6_route.odb flow/common.tcl flow/eco.tcl flow/eco_drop_pins.txt flow/spef_merge.py flow/route_steps.tcl constraints/rt_tile.sdc constraints/rt_tile_func.sdc constraints/rt_tile_shift.sdc,$(TILE_DIR)/6_eco.odb,ROUTE_END_ITER=$(TILE_ROUTE_PASSES) $(OPENROAD_TILE_ROUTE) flow/eco.tcl)

# Route repair: the nets at the ECO route's markers are routed again
repair-tile: eco-tile
	$(call stage,rt_tile,6_repair,$(TILE_DIR)/6_eco.odb flow/common.tcl flow/route_repair.tcl flow/route_steps.tcl,$(TILE_DIR)/6_repair.odb,ROUTE_END_ITER=$(TILE_ROUTE_PASSES) $(OPENROAD_TILE_ROUTE) flow/route_repair.tcl)
	@sed 's/^/rt_tile repair: /' $(TILE_DIR)/reports/repair_summary.rpt

finish-tile: repair-tile
	$(call stage,rt_tile,6_finish,$(TILE_DIR)/6_repair.odb flow/common.tcl flow/finish.tcl,$(TILE_DIR)/final.odb $(TILE_DIR)/final.v $(TILE_DIR)/final.spef $(TILE_DIR)/final.def,FINISH_INPUT=6_repair $(OPENROAD_TILE) flow/finish.tcl)
	@sed 's/^/rt_tile final: /' $(TILE_DIR)/reports/final_summary.rpt

gds-tile: finish-tile
	$(call stage,rt_tile,6_gds,$(TILE_DIR)/final.def flow/gds.sh,$(TILE_DIR)/final.gds,flow/gds.sh)

route-image-tile: finish-tile
	$(call stage,rt_tile,route_image,$(TILE_DIR)/final.odb flow/route_image.tcl,$(TILE_DIR)/route.png,$(IMAGE) flow/route_image.tcl)

# Early views of the tile's clock-tree database, one corner a session
.PHONY: early-views-tile-prepare early-views-tile-SS early-views-tile-TT early-views-tile-FF
early-views-tile-prepare: cts-tile
	@mkdir -p $(TILE_EARLY_DIR)
	@ln -sfn ../../rt_tile/5_cts.odb $(TILE_EARLY_DIR)/5_cts.odb
	@ln -sfn ../rt_array $(EARLY_DIR)/rt_array
	@mkdir -p $(ARRAY_DIR)

early-views-tile-SS: early-views-tile-prepare
	$(call stage,rt_tile,early_views_SS,$(TILE_DIR)/5_cts.odb flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_EARLY_DIR)/rt_tile_SS.lib $(TILE_EARLY_DIR)/rt_tile.lef,BUILD_DIR=$(TILE_EARLY_DIR) VIEW_STAGE=5_cts CORNER=SS $(OPENROAD_TILE) flow/views_tile.tcl)

early-views-tile-TT: early-views-tile-prepare
	$(call stage,rt_tile,early_views_TT,$(TILE_DIR)/5_cts.odb flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_EARLY_DIR)/rt_tile_TT.lib,BUILD_DIR=$(TILE_EARLY_DIR) VIEW_STAGE=5_cts CORNER=TT $(OPENROAD_TILE) flow/views_tile.tcl)

early-views-tile-FF: early-views-tile-prepare
	$(call stage,rt_tile,early_views_FF,$(TILE_DIR)/5_cts.odb flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_EARLY_DIR)/rt_tile_FF.lib,BUILD_DIR=$(TILE_EARLY_DIR) VIEW_STAGE=5_cts CORNER=FF $(OPENROAD_TILE) flow/views_tile.tcl)

early-views-tile: early-views-tile-SS early-views-tile-TT early-views-tile-FF

# Views of the routed tile for the top, one corner a session
# The top was floorplanned on the early abstract, so the routed tile's
# abstract must match it.
.PHONY: final-views-tile-SS final-views-tile-TT final-views-tile-FF
final-views-tile-SS: gds-tile
	$(call stage,rt_tile,final_views_SS,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_SS.lib $(TILE_DIR)/rt_tile.lef,VIEW_STAGE=final CORNER=SS $(OPENROAD_TILE) flow/views_tile.tcl)

final-views-tile-TT: gds-tile
	$(call stage,rt_tile,final_views_TT,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_TT.lib,VIEW_STAGE=final CORNER=TT $(OPENROAD_TILE) flow/views_tile.tcl)

final-views-tile-FF: gds-tile
	$(call stage,rt_tile,final_views_FF,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/common.tcl flow/views_tile.tcl scripts/tile_views.py constraints/rt_tile.sdc,$(TILE_DIR)/rt_tile_FF.lib,VIEW_STAGE=final CORNER=FF $(OPENROAD_TILE) flow/views_tile.tcl)

final-views-tile: final-views-tile-SS final-views-tile-TT final-views-tile-FF
	@cmp -s $(TILE_EARLY_DIR)/rt_tile.lef $(TILE_DIR)/rt_tile.lef || { echo "rt_tile views: the routed abstract differs from the early one that the top was floorplanned on"; diff $(TILE_EARLY_DIR)/rt_tile.lef $(TILE_DIR)/rt_tile.lef | head -n 20; exit 1; }

# rt_array, on the routed tile's views
cts-array: stitch-array final-views-tile
	$(call stage,rt_array,5_cts_tree,$(ARRAY_DIR)/4_stitch.odb $(TILE_VIEWS) flow/common.tcl flow/cts_array.tcl flow/scan_enable_tree.tcl flow/scan_reorder_array.tcl constraints/rt_array.sdc,$(ARRAY_DIR)/5_cts_tree.odb $(ARRAY_DIR)/scan_chains_placed.txt,$(OPENROAD_ARRAY) flow/cts_array.tcl)
	$(call stage,rt_array,5_cts_balanced,$(ARRAY_DIR)/5_cts_tree.odb $(TILE_VIEWS) flow/common.tcl flow/balance_array.tcl flow/clock_balance.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc,$(ARRAY_DIR)/5_cts_balanced.odb,$(OPENROAD_ARRAY) flow/balance_array.tcl)
	$(call stage,rt_array,5_cts,$(ARRAY_DIR)/5_cts_balanced.odb $(TILE_VIEWS) flow/common.tcl flow/hold_array.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc,$(ARRAY_DIR)/5_cts.odb,$(OPENROAD_ARRAY) flow/hold_array.tcl)
	@sed 's/^/rt_array cts: /' $(ARRAY_DIR)/reports/cts_summary.rpt

grt-array: cts-array
	$(call stage,rt_array,5_grt,$(ARRAY_DIR)/5_cts.odb $(TILE_VIEWS) flow/common.tcl flow/global_route_array.tcl flow/clock_phase.tcl flow/clock_balance.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc,$(ARRAY_DIR)/5_grt.odb,$(OPENROAD_ARRAY) flow/global_route_array.tcl)
	@sed 's/^/rt_array grt: /' $(ARRAY_DIR)/reports/grt_summary.rpt

route-array: grt-array
	$(call stage,rt_array,6_route,$(ARRAY_DIR)/5_grt.odb flow/common.tcl flow/route.tcl,$(ARRAY_DIR)/6_route.odb,ROUTE_END_ITER=$(ARRAY_ROUTE_PASSES) $(OPENROAD_ARRAY) flow/route.tcl)

eco-array: route-array
	$(call stage,rt_array,6_eco,$(ARRAY_DIR)/6_route.odb $(TILE_VIEWS) flow/common.tcl flow/eco.tcl flow/eco_array.tcl flow/clock_phase.tcl flow/eco_drop_pins.txt flow/spef_merge.py flow/route_steps.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc constraints/rt_array_shift.sdc,$(ARRAY_DIR)/6_eco.odb,ROUTE_END_ITER=$(ARRAY_ROUTE_PASSES) $(OPENROAD_ARRAY) flow/eco.tcl)

# Route repair: the nets at the ECO route's markers are routed again
repair-array: eco-array
	$(call stage,rt_array,6_repair,$(ARRAY_DIR)/6_eco.odb flow/common.tcl flow/route_repair.tcl flow/route_steps.tcl,$(ARRAY_DIR)/6_repair.odb,ROUTE_END_ITER=$(ARRAY_ROUTE_PASSES) $(OPENROAD_ARRAY) flow/route_repair.tcl)
	@sed 's/^/rt_array repair: /' $(ARRAY_DIR)/reports/repair_summary.rpt

# Setup by threshold swap on the routed top (no route)
vt-array: repair-array
	$(call stage,rt_array,6_vt,$(ARRAY_DIR)/6_repair.odb $(TILE_VIEWS) flow/common.tcl flow/vt_swap_array.tcl constraints/rt_array.sdc constraints/rt_array_func.sdc constraints/rt_array_shift.sdc,$(ARRAY_DIR)/6_vt.odb,$(OPENROAD_ARRAY) flow/vt_swap_array.tcl)
	@sed 's/^/rt_array vt: /' $(ARRAY_DIR)/reports/vt_summary.rpt

finish-array: vt-array
	$(call stage,rt_array,6_finish,$(ARRAY_DIR)/6_vt.odb flow/common.tcl flow/finish.tcl,$(ARRAY_DIR)/final.odb $(ARRAY_DIR)/final.v $(ARRAY_DIR)/final.spef $(ARRAY_DIR)/final.def,FINISH_INPUT=6_vt $(OPENROAD_ARRAY) flow/finish.tcl)
	@sed 's/^/rt_array final: /' $(ARRAY_DIR)/reports/final_summary.rpt

gds-array: finish-array gds-tile
	$(call stage,rt_array,6_gds,$(ARRAY_DIR)/final.def $(TILE_DIR)/final.gds flow/gds.sh,$(ARRAY_DIR)/final.gds,flow/gds.sh)

route-image-array: finish-array
	$(call stage,rt_array,route_image,$(ARRAY_DIR)/final.odb flow/route_image.tcl,$(ARRAY_DIR)/route.png,$(IMAGE) flow/route_image.tcl)
