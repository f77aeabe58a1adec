# Four-state reset and isolation runs
# The netlists default to the synthesized ones. Give the routed netlists once
# they exist, for example make isolation-run ISOLATION_NETLIST=build/rt_array/final.v

RESET_TILE_NETLIST ?= $(BUILD)/rt_tile/synth.v
RESET_ARRAY_NETLIST ?= $(BUILD)/rt_array/synth.v
ISOLATION_NETLIST ?= $(BUILD)/rt_array/synth.v
RESET_RUN_DIR ?= $(BUILD)/reset_run
ISOLATION_RUN_DIR ?= $(BUILD)/isolation_run

.PHONY: reset-run isolation-run

reset-run:
	python3 scripts/reset_run.py --tile-netlist $(RESET_TILE_NETLIST) --array-netlist $(RESET_ARRAY_NETLIST) \
	  --out $(RESET_RUN_DIR)

isolation-run:
	python3 scripts/isolation_run.py --array-netlist $(ISOLATION_NETLIST) --out $(ISOLATION_RUN_DIR)

# Untimed endpoint check
# Every mode of a level on its final database, or on the stage that
# CHECK_STAGE names (CI checks the placed tile). Sign-off of a level waits
# for it.
CHECK_STAGE ?= final
TILE_CHECK_INPUT := $(if $(filter final,$(CHECK_STAGE)),finish-tile,place-tile)

.PHONY: constraint-check-tile constraint-check-array

constraint-check-tile: $(TILE_CHECK_INPUT)
	LEVEL=rt_tile BUILD_DIR=$(TILE_DIR) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/constraint_check.tcl

constraint-check-array: finish-array final-views-tile
	LEVEL=rt_array BUILD_DIR=$(ARRAY_DIR) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/constraint_check.tcl
