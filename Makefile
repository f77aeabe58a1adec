# Protea-RTT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 4
BUILD ?= build
PERIOD_PS := 1041.667
export NUM_CORES

# RTL, package first
# Synthesis reads every RTL file and elaborates from the level's top, so a
# file that the level does not use costs nothing.
RTL := rtl/rt_pkg.sv $(filter-out rtl/rt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Run a stage only when the content of its inputs has changed
# The stamp holds a hash of the inputs' names and contents, not a date,
# because build/ comes back from the cache with new dates. A stage also
# runs when one of its outputs is missing.
# $(call stage,LEVEL,STAGE,INPUTS,OUTPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$(sha256sum $(3) | sha256sum | cut -c1-32); \
	stamp=$(BUILD)/$(1)/$(2).stamp; \
	log=$(BUILD)/$(1)/$(2).log; \
	missing=0; \
	for output in $(4); do [ -e $$output ] || missing=1; done; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ $$missing = 0 ]; then \
	  echo "$(1) $(2): inputs unchanged, kept"; \
	else \
	  echo "$(1) $(2): running, log in $$log"; \
	  rm -f $$stamp; \
	  start=$$(date +%s); \
	  if LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(5) > $$log 2>&1; then \
	    echo $$hash > $$stamp; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	    echo "$(1) $(2) $$(( $$(date +%s) - start ))" >> $(BUILD)/stage_times.txt; \
	  else \
	    tail -n 40 $$log; \
	    echo "$(1) $(2): FAILED, see $$log"; \
	    exit 1; \
	  fi; \
	fi
endef

# Tools with pinned threads
YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SIGNOFF := signoff run -j $(NUM_CORES)

.PHONY: help designs synth synth-tile synth-array vectors model-test ci signoff early-tile early-array clean-ci

help:
	@echo "make designs                    rewrite the RTL lists in designs/*.json"
	@echo "make synth-tile | synth-array   synthesis of one level"
	@echo "make vectors                    rewrite tests/cases from the model"
	@echo "make model-test                 unit tests of the model"
	@echo "make ci                         the CI suite"
	@echo "make signoff                    rebuild every level and run sign-off"

# Synthesis
synth: synth-tile synth-array

synth-tile:
	$(call stage,rt_tile,synth,$(RTL) flow/synth.tcl,$(BUILD)/rt_tile/synth.v,RTL_FILES="$(RTL)" PERIOD_PS=$(PERIOD_PS) $(YOSYS) flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(BUILD)/rt_tile/synth_stat.txt | sed 's/^ */rt_tile synth: /'

synth-array:
	$(call stage,rt_array,synth,$(RTL) flow/synth.tcl,$(BUILD)/rt_array/synth.v,RTL_FILES="$(RTL)" PERIOD_PS=$(PERIOD_PS) $(YOSYS) flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(BUILD)/rt_array/synth_stat.txt | sed 's/^ */rt_array synth: /'

# RTL lists of the design descriptions
# The tile's list is the package and every file whose module sits under
# rt_tile, and the top's list is every RTL file. The bench is every file in
# tb/, its package first, and the tile's bench has the rest of the RTL ahead
# of it. The bench runs are the lines of tb/runs.txt.
LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
define update_designs
import json, os, re
modules = set(re.findall(r"^  (rt_\w+)", open(os.environ["MODULES"]).read().split("modules:")[-1], re.M))
rtl = os.environ["RTL"].split()
tile = [f for f in rtl if f == "rtl/rt_pkg.sv" or os.path.basename(f)[:-3] in modules]
rest = [f for f in rtl if f not in tile]
extra = lambda f: (f.startswith("rt_array_") and f != "rt_array_tb.sv") or f.startswith("rt_box_")
bench = sorted(f"tb/{f}" for f in os.listdir("tb") if f.endswith(".sv") and not extra(f))
bench = ["tb/rt_tb_pkg.sv"] + [f for f in bench if f != "tb/rt_tb_pkg.sv"]
runs = [line.strip() for line in open("tb/runs.txt") if line.strip()]
for name, files in (("rt_tile", tile), ("rt_array", rtl)):
    path = f"designs/{name}.json"
    design = json.load(open(path))
    design["files"] = files
    design["bench"]["files"] = rest + bench if name == "rt_tile" else bench
    design["bench"]["plusargs"] = runs
    open(path, "w").write(json.dumps(design, indent=2) + "\n")
    print(f"designs: {path} lists {len(files)} RTL files")
endef
export update_designs

designs:
	@mkdir -p $(BUILD)
	@yosys -q -p "read_liberty -lib $(LIB_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; read_liberty -lib $(LIB_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz; read_slang --keep-hierarchy --top rt_tile $(RTL); tee -q -o $(BUILD)/tile_modules.txt ls"
	@MODULES=$(BUILD)/tile_modules.txt RTL="$(RTL)" python3 -c "$$update_designs"

# Floorplan, grid, scan and placement
-include flow/pnr.mk
-include flow/scan.mk
-include flow/checks.mk
-include flow/figures.mk

# Model
vectors:
	python3 model/write_cases.py

model-test:
	python3 -m pytest -q model/tests

# Early constraint checks
# The tile is judged on its placed database when there is one. The top is
# judged on its netlist, since CI does not place it and a placed database
# left in build/ may be older than the RTL.
TILE_PLACED := $(BUILD)/rt_tile/4_place.odb
TILE_EARLY = $(if $(wildcard $(TILE_PLACED)),$(TILE_PLACED),$(BUILD)/rt_tile/synth.v)

early-tile:
	@echo "rt_tile early: judging $(TILE_EARLY)"
	$(SIGNOFF) signoff/rt_tile.toml --early $(TILE_EARLY) --out $(BUILD)/ci/rt_tile.early

early-array:
	@echo "rt_array early: judging $(BUILD)/rt_array/synth.v with the tile views in $(BUILD)/rt_tile"
	$(SIGNOFF) signoff/rt_array.toml -D tile_build=$(BUILD)/rt_tile -D array_build=$(BUILD)/rt_array --early $(BUILD)/rt_array/synth.v --out $(BUILD)/ci/rt_array.early

# CI suite
# Every step runs even after a failure, so that one run shows them all, and
# the suite fails at the end if any step failed.
CI_STEPS := \
  "lock, design, bench, coverage and mutants of rt_tile|$(SIGNOFF) signoff/rt_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/rt_tile" \
  "lock, design, bench, coverage and mutants of rt_array|$(SIGNOFF) signoff/rt_array.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/rt_array" \
  "model unit tests|$(MAKE) --no-print-directory model-test" \
  "synthesis of rt_tile|$(MAKE) --no-print-directory synth-tile" \
  "synthesis of rt_array|$(MAKE) --no-print-directory synth-array" \
  "rt_tile through global placement, with its floorplan and scan targets|$(MAKE) --no-print-directory check-floorplan-tile" \
  "rt_tile views for the top|$(MAKE) --no-print-directory views-tile" \
  "early sign-off of rt_tile|$(MAKE) --no-print-directory early-tile" \
  "early sign-off of rt_array|$(MAKE) --no-print-directory early-array"

ci:
	@mkdir -p $(BUILD)/ci
	@failed=(); \
	for step in $(CI_STEPS); do \
	  name=$${step%%|*}; \
	  command=$${step#*|}; \
	  echo "ci: $$name"; \
	  start=$$(date +%s); \
	  if $$command; then \
	    echo "ci: $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci: $$name FAILED"; \
	    failed+=("$$name"); \
	  fi; \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then \
	  printf 'ci: FAILED: %s\n' "$${failed[@]}"; \
	  exit 1; \
	fi; \
	echo "ci: PASSED"

# Full rebuild and sign-off
# One make run with several jobs builds both levels. The top's synthesis,
# floorplan and placement run beside the tile's route, since they need only
# the tile's early views, and the tile's sign-off runs beside the top's tree
# and route. The thread counts of the stages that overlap add up to the
# machine's 15 cores. A failing step does not stop the others, and the
# target fails at the end if any step failed. Every stage's wall time goes to
# $(BUILD)/stage_times.txt.
SIGNOFF_JOBS := TILE_CORES=10 ARRAY_EARLY_CORES=5 ARRAY_CORES=10 SIGNOFF_TILE_CORES=5 SIGNOFF_ARRAY_CORES=10
SIGNOFF_TARGETS := signoff-tile signoff-array check-floorplan-tile check-floorplan-array \
  scan-shift-tile scan-shift-array own-runs layout-figures power-figures flat-timing clock-report
SIGNOFF_TILE_CORES ?= $(NUM_CORES)
SIGNOFF_ARRAY_CORES ?= $(NUM_CORES)

.PHONY: signoff-tile signoff-array own-runs

signoff-tile: handoff-tile
	signoff run -j $(SIGNOFF_TILE_CORES) signoff/rt_tile.toml

signoff-array: handoff-array
	signoff run -j $(SIGNOFF_ARRAY_CORES) signoff/rt_array.toml

own-runs: finish-tile finish-array
	$(MAKE) --no-print-directory reset-run RESET_TILE_NETLIST=$(TILE_DIR)/final.v RESET_ARRAY_NETLIST=$(ARRAY_DIR)/final.v
	$(MAKE) --no-print-directory isolation-run ISOLATION_NETLIST=$(ARRAY_DIR)/final.v

signoff:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_JOBS) $(SIGNOFF_TARGETS); then \
	  echo "signoff: every step passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "signoff: failed after $$(( $$(date +%s) - start )) s, see the steps above"; \
	  exit 1; \
	fi

clean-ci:
	rm -rf $(BUILD)/ci
