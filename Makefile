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
	@echo "make model-test                 unit tests of the model and the flow helpers"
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
-include flow/handoff.mk

# Model
vectors:
	python3 model/write_cases.py

model-test:
	python3 -m pytest -q model/tests flow/tests

# Early constraint checks
# The tile is judged on its placed database when there is one. The top is
# judged on its netlist, since CI does not place it and a placed database
# left in build/ may be older than the RTL.
TILE_PLACED := $(BUILD)/rt_tile/4_place.odb
TILE_EARLY = $(if $(wildcard $(TILE_PLACED)),$(TILE_PLACED),$(BUILD)/rt_tile/synth.v)

early-tile:
	@echo "rt_tile early: judging $(TILE_EARLY)"
	$(SIGNOFF) signoff/rt_tile.toml -D tile_build=$(BUILD)/rt_tile --early $(TILE_EARLY) --out $(BUILD)/ci/rt_tile.early

early-array:
	@echo "rt_array early: judging $(BUILD)/rt_array/synth.v with the tile views in $(BUILD)/rt_tile"
	$(SIGNOFF) signoff/rt_array.toml -D tile_build=$(BUILD)/rt_tile -D array_build=$(BUILD)/rt_array --early $(BUILD)/rt_array/synth.v --out $(BUILD)/ci/rt_array.early

# CI suite
# The steps run side by side. A step starts once the steps it names have
# passed and it has its cores, and a step after a failed one fails without
# running. An entry is name|cores|after|description|command, where cores is
# a count or a range (the step takes as many free cores as the range allows)
# and the command finds the cores it was given in $cores. Every step has its
# own log in $(BUILD)/ci/log, printed when the step ends.
#
# Each level's checks are three sign-off runs, each with its own folder,
# since a run empties its folder first. The mutants take longest and start
# at once, the top's on three cores of five or six of fifteen and the tile's
# on one or three. The bench, coverage and model steps wait for the tile's
# synthesis, so that its placement takes its threads before they fill the
# free cores.
CI_MUTANTS_ARRAY_CORES = $(shell echo $$(( ($(NUM_CORES) + 4) / 3 )))
CI_MUTANTS_TILE_CORES = $(shell echo $$(( ($(NUM_CORES) + 2) / 5 > 1 ? ($(NUM_CORES) + 2) / 5 : 1 )))
CI_STEPS = \
  'mutants-array|$(CI_MUTANTS_ARRAY_CORES)||mutants of rt_array|signoff run -j $$cores signoff/rt_array.toml --only mutants --out $(BUILD)/ci/rt_array.mutants' \
  'synth-tile|1||synthesis of rt_tile|$(MAKE) --no-print-directory synth-tile NUM_CORES=$$cores' \
  'synth-array|1||synthesis of rt_array|$(MAKE) --no-print-directory synth-array NUM_CORES=$$cores' \
  'mutants-tile|$(CI_MUTANTS_TILE_CORES)||mutants of rt_tile|signoff run -j $$cores signoff/rt_tile.toml --only mutants --out $(BUILD)/ci/rt_tile.mutants' \
  'place-tile|1-4|synth-tile|rt_tile through global placement, with its floorplan and scan targets|$(MAKE) --no-print-directory check-floorplan-tile NUM_CORES=$$cores' \
  'views-tile|1|place-tile|rt_tile views for the top|$(MAKE) --no-print-directory views-tile NUM_CORES=$$cores' \
  'early-array|1-3|synth-array views-tile|early sign-off of rt_array|$(MAKE) --no-print-directory early-array NUM_CORES=$$cores' \
  'early-tile|1-3|place-tile|early sign-off of rt_tile|$(MAKE) --no-print-directory early-tile NUM_CORES=$$cores' \
  'constraints-tile|1|place-tile|untimed endpoints of rt_tile in every mode|$(MAKE) --no-print-directory constraint-check-tile CHECK_STAGE=4_place NUM_CORES=$$cores' \
  'coverage-array|1-4|synth-tile|coverage of rt_array|signoff run -j $$cores signoff/rt_array.toml --only coverage --out $(BUILD)/ci/rt_array.coverage' \
  'checks-array|1-4|synth-tile|lock, design and bench of rt_array|signoff run -j $$cores signoff/rt_array.toml --only lock,design,bench --out $(BUILD)/ci/rt_array' \
  'coverage-tile|1-4|synth-tile|coverage of rt_tile|signoff run -j $$cores signoff/rt_tile.toml --only coverage --out $(BUILD)/ci/rt_tile.coverage' \
  'checks-tile|1-4|synth-tile|lock, design and bench of rt_tile|signoff run -j $$cores signoff/rt_tile.toml --only lock,design,bench --out $(BUILD)/ci/rt_tile' \
  'model|1|synth-tile|model and flow unit tests|$(MAKE) --no-print-directory model-test'

ci:
	@[[ "$(NUM_CORES)" =~ ^[1-9][0-9]*$$ ]] || { echo "ci: NUM_CORES must be a positive count, not '$(NUM_CORES)'"; exit 1; }
	@rm -rf $(BUILD)/ci/log
	@mkdir -p $(BUILD)/ci/log
	@total=$(NUM_CORES); free=$$total; log=$(BUILD)/ci/log; \
	declare -A low high after about command result given wall cpu running; \
	order=(); \
	for entry in $(CI_STEPS); do \
	  IFS='|' read -r step cores prior text line <<< "$$entry"; \
	  for name in $$prior; do \
	    [ -n "$${about[$$name]:-}" ] || { echo "ci: $$step waits for $$name, which is no earlier step"; exit 1; }; \
	  done; \
	  order+=("$$step"); \
	  low[$$step]=$$(( $${cores%-*} < total ? $${cores%-*} : total )); \
	  high[$$step]=$$(( $${cores#*-} < total ? $${cores#*-} : total )); \
	  after[$$step]=$$prior; \
	  about[$$step]=$$text; \
	  command[$$step]=$$line; \
	done; \
	echo "ci: $${#order[@]} steps on $$total cores"; \
	suite_start=$$(date +%s); \
	waiting=("$${order[@]}"); \
	while [ $${#waiting[@]} -gt 0 ] || [ $${#running[@]} -gt 0 ]; do \
	  left=(); \
	  for step in "$${waiting[@]}"; do \
	    ready=1; \
	    for prior in $${after[$$step]}; do \
	      case "$${result[$$prior]:-}" in \
	        passed) ;; \
	        "") ready=0 ;; \
	        *) ready=0; result[$$step]="not run"; echo "ci: $$step not run, since $$prior did not pass"; break ;; \
	      esac; \
	    done; \
	    [ -z "$${result[$$step]:-}" ] || continue; \
	    if [ $$ready = 1 ] && [ $$free -ge $${low[$$step]} ]; then \
	      given[$$step]=$$(( free < high[$$step] ? free : high[$$step] )); \
	      free=$$(( free - given[$$step] )); \
	      echo "ci: $$step started on $${given[$$step]} of $$total cores: $${about[$$step]}"; \
	      cores=$${given[$$step]} bash -c "$${command[$$step]}"'; status=$$?; times > '"$$log/$$step.times"'; exit $$status' > $$log/$$step.log 2>&1 & \
	      running[$$!]=$$step; \
	      wall[$$step]=$$(date +%s); \
	    else \
	      left+=("$$step"); \
	    fi; \
	  done; \
	  waiting=("$${left[@]}"); \
	  if [ $${#running[@]} -eq 0 ]; then \
	    for step in "$${waiting[@]}"; do result[$$step]="not run"; echo "ci: $$step not run, since its steps wait on each other"; done; \
	    break; \
	  fi; \
	  status=0; \
	  wait -n -p finished "$${!running[@]}" || status=$$?; \
	  step=$${running[$$finished]}; \
	  unset "running[$$finished]"; \
	  free=$$(( free + given[$$step] )); \
	  wall[$$step]=$$(( $$(date +%s) - wall[$$step] )); \
	  cpu[$$step]=$$(tail -n 1 $$log/$$step.times 2>/dev/null | awk '{ for (field = 1; field <= 2; field++) { split($$field, part, "m"); total += part[1] * 60 + part[2] } } END { printf "%d", total + 0.5 }' || true); \
	  sed "s/^/$$step: /" $$log/$$step.log; \
	  if [ $$status = 0 ]; then result[$$step]=passed; else result[$$step]=FAILED; fi; \
	  echo "ci: $$step $${result[$$step]} in $${wall[$$step]} s on $${given[$$step]} cores, $${cpu[$$step]:-?} s of CPU, log in $$log/$$step.log"; \
	done; \
	echo "ci: every step ended after $$(( $$(date +%s) - suite_start )) s"; \
	passed=0; failed=0; \
	printf 'ci: %-14s %-8s %7s %7s %6s  %s\n' step result wall_s cpu_s cores description; \
	for step in "$${order[@]}"; do \
	  if [ "$${result[$$step]}" = passed ]; then passed=$$(( passed + 1 )); else failed=$$(( failed + 1 )); fi; \
	  printf 'ci: %-14s %-8s %7s %7s %6s  %s\n' "$$step" "$${result[$$step]}" "$${wall[$$step]:--}" "$${cpu[$$step]:--}" "$${given[$$step]:--}" "$${about[$$step]}"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ci: PASSED"; else echo "ci: FAILED"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full rebuild and sign-off
# One make run with several jobs builds both levels. The top's synthesis,
# floorplan and placement run beside the tile's placement, tree and global
# route, since they need only the tile's early views. The tile's detailed
# route and ECO then follow with 14 threads, and the tile's sign-off runs
# beside the top's tree and route. The thread counts of the stages that
# overlap add up to the machine's 15 cores. A failing step does not stop the others, and the
# target fails at the end if any step failed. Every stage's wall time goes to
# $(BUILD)/stage_times.txt.
SIGNOFF_JOBS := TILE_CORES=11 ARRAY_EARLY_CORES=4 TILE_ROUTE_CORES=14 TILE_ROUTE_AFTER=stitch-array \
  ARRAY_CORES=10 SIGNOFF_TILE_CORES=5 SIGNOFF_ARRAY_CORES=10
SIGNOFF_TARGETS := signoff-tile signoff-array check-floorplan-tile check-floorplan-array \
  scan-shift-tile scan-shift-array own-runs final-figures
SIGNOFF_TILE_CORES ?= $(NUM_CORES)
SIGNOFF_ARRAY_CORES ?= $(NUM_CORES)

.PHONY: signoff-tile signoff-array signoff-array-run final-figures own-runs
FIGURE_CORES ?= 5

signoff-tile: handoff-tile constraint-check-tile
	signoff run -j $(SIGNOFF_TILE_CORES) signoff/rt_tile.toml

# The top's run takes about 20 GB, so the figures follow it rather than
# run beside it; they run whatever its verdict, which the status file keeps.
# Its levels check reads the tile's own run, which must have ended first.
signoff-array-run: handoff-array constraint-check-array signoff-tile
	@status=0; signoff run -j $(SIGNOFF_ARRAY_CORES) signoff/rt_array.toml || status=$$?; \
	echo $$status > $(BUILD)/signoff_array.status

signoff-array: signoff-array-run
	@exit $$(cat $(BUILD)/signoff_array.status)

# The project's figures on the final databases, one after another
final-figures: signoff-array-run final-views-tile
	@status=0; \
	for figure in layout-figures power-figures flat-timing clock-report; do \
	  $(MAKE) --no-print-directory $$figure NUM_CORES=$(FIGURE_CORES) || status=1; \
	done; \
	exit $$status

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
