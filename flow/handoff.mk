# Hand-off views and results
# The stage macro comes from the Makefile, the level folders and openroad
# commands from flow/pnr.mk, and the run folders from flow/checks.mk and
# flow/figures.mk.

HANDOFF := $(BUILD)/handoff
HANDOFF_RECORDS := $(BUILD)/handoff_records
COLLECT := python3 scripts/handoff_manifest.py collect --handoff $(HANDOFF) --records $(HANDOFF_RECORDS)

# Run folders of the sign-off build
# scripts/scan_shift.py prints its verdict and writes no report, so its
# output must be saved to these logs.
SIGNOFF_TILE_REPORT ?= $(BUILD)/signoff/rt_tile/report.json
SIGNOFF_ARRAY_REPORT ?= $(BUILD)/signoff/rt_array/report.json
SCAN_SHIFT_TILE_LOG ?= $(TILE_DIR)/scan_shift/scan_shift.log
SCAN_SHIFT_ARRAY_LOG ?= $(ARRAY_DIR)/scan_shift/scan_shift.log

.PHONY: final-views-array handoff-tile handoff-array handoff-results handoff

# Views of the routed top, one corner a session
final-views-array: finish-array final-views-tile
	$(call stage,rt_array,final_views_SS,$(ARRAY_DIR)/final.odb $(ARRAY_DIR)/final.spef $(TILE_VIEWS) flow/common.tcl flow/views_array.tcl constraints/rt_array.sdc,$(ARRAY_DIR)/rt_array_SS.lib $(ARRAY_DIR)/rt_array.lef,CORNER=SS $(OPENROAD_ARRAY) flow/views_array.tcl)
	$(call stage,rt_array,final_views_TT,$(ARRAY_DIR)/final.odb $(ARRAY_DIR)/final.spef $(TILE_VIEWS) flow/common.tcl flow/views_array.tcl constraints/rt_array.sdc,$(ARRAY_DIR)/rt_array_TT.lib,CORNER=TT $(OPENROAD_ARRAY) flow/views_array.tcl)
	$(call stage,rt_array,final_views_FF,$(ARRAY_DIR)/final.odb $(ARRAY_DIR)/final.spef $(TILE_VIEWS) flow/common.tcl flow/views_array.tcl constraints/rt_array.sdc,$(ARRAY_DIR)/rt_array_FF.lib,CORNER=FF $(OPENROAD_ARRAY) flow/views_array.tcl)

# Views of each level
# An entry is name|source|make target|tool command|note. A source of the
# form CONFIG.toml:MODE joins the SDC files of that mode in the order that
# sign-off reads them.
HANDOFF_TILE = \
  'rt_tile.gds|$(TILE_DIR)/final.gds|gds-tile|flow/gds.sh: klayout -zz -r $$FLOW_HOME/util/def2stream.py on final.def with the ASAP7 cell GDS' \
  'rt_tile.lef|$(TILE_DIR)/rt_tile.lef|final-views-tile|openroad flow/views_tile.tcl (VIEW_STAGE=final CORNER=SS): write_abstract_lef -bloat_occupied_layers' \
  'rt_tile_SS.lib|$(TILE_DIR)/rt_tile_SS.lib|final-views-tile|openroad flow/views_tile.tcl (VIEW_STAGE=final CORNER=SS): write_timing_model on final.odb and final.spef for each clock and data transition, merged by scripts/tile_views.py' \
  'rt_tile_TT.lib|$(TILE_DIR)/rt_tile_TT.lib|final-views-tile|openroad flow/views_tile.tcl (VIEW_STAGE=final CORNER=TT): write_timing_model on final.odb and final.spef for each clock and data transition, merged by scripts/tile_views.py' \
  'rt_tile_FF.lib|$(TILE_DIR)/rt_tile_FF.lib|final-views-tile|openroad flow/views_tile.tcl (VIEW_STAGE=final CORNER=FF): write_timing_model on final.odb and final.spef for each clock and data transition, merged by scripts/tile_views.py' \
  'rt_tile.v|$(TILE_DIR)/final.v|finish-tile|openroad flow/finish.tcl: write_verilog of final.odb' \
  'rt_tile_pg.v|$(TILE_DIR)/final_pg.v|finish-tile|openroad flow/finish.tcl: write_verilog -include_pwr_gnd of final.odb' \
  'rt_tile.spef|$(TILE_DIR)/final.spef|finish-tile|openroad flow/finish.tcl: extract_parasitics with rcx_patterns.rules and write_spef|serves SS, TT and FF, because the kit has one set of extraction rules' \
  'rt_tile_func.sdc|signoff/rt_tile.toml:func|handoff-tile|scripts/handoff_manifest.py collect' \
  'rt_tile_shift.sdc|signoff/rt_tile.toml:shift|handoff-tile|scripts/handoff_manifest.py collect'

HANDOFF_ARRAY = \
  'rt_array.gds|$(ARRAY_DIR)/final.gds|gds-array|flow/gds.sh: klayout -zz -r $$FLOW_HOME/util/def2stream.py on final.def with the ASAP7 cell GDS and build/rt_tile/final.gds|the eight rt_tile instances hold the routed tile layout, since def2stream fails on a cell without GDS' \
  'rt_array.lef|$(ARRAY_DIR)/rt_array.lef|final-views-array|openroad flow/views_array.tcl (CORNER=SS): write_abstract_lef -bloat_occupied_layers' \
  'rt_array_SS.lib|$(ARRAY_DIR)/rt_array_SS.lib|final-views-array|openroad flow/views_array.tcl (CORNER=SS): write_timing_model on final.odb and final.spef' \
  'rt_array_TT.lib|$(ARRAY_DIR)/rt_array_TT.lib|final-views-array|openroad flow/views_array.tcl (CORNER=TT): write_timing_model on final.odb and final.spef' \
  'rt_array_FF.lib|$(ARRAY_DIR)/rt_array_FF.lib|final-views-array|openroad flow/views_array.tcl (CORNER=FF): write_timing_model on final.odb and final.spef' \
  'rt_array.v|$(ARRAY_DIR)/final.v|finish-array|openroad flow/finish.tcl: write_verilog of final.odb' \
  'rt_array_pg.v|$(ARRAY_DIR)/final_pg.v|finish-array|openroad flow/finish.tcl: write_verilog -include_pwr_gnd of final.odb|VDD, VDD_RT and VSS as the UPF names them' \
  'rt_array.spef|$(ARRAY_DIR)/final.spef|finish-array|openroad flow/finish.tcl: extract_parasitics with rcx_patterns.rules and write_spef|serves SS, TT and FF, because the kit has one set of extraction rules; read rt_tile.spef into each tile instance' \
  'rt_array_func.sdc|signoff/rt_array.toml:func|handoff-array|scripts/handoff_manifest.py collect' \
  'rt_array_rt_off.sdc|signoff/rt_array.toml:rt_off|handoff-array|scripts/handoff_manifest.py collect' \
  'rt_array_shift.sdc|signoff/rt_array.toml:shift|handoff-array|scripts/handoff_manifest.py collect' \
  'rt_array.upf|constraints/rt_array.upf|handoff-array|committed file'

# signoff-tile and signoff-array need these two targets, so make signoff
# also writes the top's views and gathers both levels.
handoff-tile: final-views-tile
	$(COLLECT) --group rt_tile $(HANDOFF_TILE)

handoff-array: gds-array final-views-array
	$(COLLECT) --group rt_array $(HANDOFF_ARRAY)

# Results of the sign-off build
# Nothing here is rerun. A result that is missing, or a sign-off run whose
# inputs have changed since, stops the hand-off.
HANDOFF_RESULTS = \
  'rt_tile_timing.txt|$(SIGNOFF_TILE_REPORT):slack|signoff-tile|signoff run signoff/rt_tile.toml: slack per mode and corner' \
  'rt_array_timing.txt|$(SIGNOFF_ARRAY_REPORT):slack|signoff-array|signoff run signoff/rt_array.toml: slack per mode and corner, with rt_tile by its Liberty' \
  'rt_array_flat_timing.txt|$(FIGURES)/flat/flat_timing.txt|flat-timing|python3 scripts/flat_timing.py timing: sta on both routed netlists and SPEF per mode and corner' \
  'rt_tile_ir.txt|$(SIGNOFF_TILE_REPORT):ir,power|signoff-tile|signoff run signoff/rt_tile.toml: static drop per supply net at the workload power' \
  'rt_array_ir.txt|$(SIGNOFF_ARRAY_REPORT):ir,power|signoff-array|signoff run signoff/rt_array.toml: static drop per supply net at the workload power' \
  'power_figures.txt|$(FIGURES)/power/power_figures.txt|power-figures|python3 scripts/power_figures.py: idle and full-load power of each level in sta' \
  'isolation_run.log|$(ISOLATION_RUN_DIR)/rt_isolation.log|own-runs|make isolation-run ISOLATION_NETLIST=build/rt_array/final.v: python3 scripts/isolation_run.py in Icarus' \
  'rt_tile_reset_run.log|$(RESET_RUN_DIR)/rt_tile_reset.log|own-runs|make reset-run with both final.v netlists: python3 scripts/reset_run.py in Icarus' \
  'rt_array_reset_run.log|$(RESET_RUN_DIR)/rt_array_reset.log|own-runs|make reset-run with both final.v netlists: python3 scripts/reset_run.py in Icarus' \
  'rt_tile_scan_shift.log|$(SCAN_SHIFT_TILE_LOG)|scan-shift-tile|python3 scripts/scan_shift.py --level rt_tile on final.v in Icarus' \
  'rt_array_scan_shift.log|$(SCAN_SHIFT_ARRAY_LOG)|scan-shift-array|python3 scripts/scan_shift.py --level rt_array on both final.v netlists in Icarus'

handoff-results: handoff-tile handoff-array
	$(COLLECT) --group results $(HANDOFF_RESULTS)

# Manifest of the whole folder
handoff: handoff-tile handoff-array handoff-results
	python3 scripts/handoff_manifest.py manifest --handoff $(HANDOFF) --records $(HANDOFF_RECORDS)
