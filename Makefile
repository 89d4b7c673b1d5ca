# Contour tracer build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
FLOW_DIR ?= build/flow
export FLOW_DIR
export WORK_HOME = $(CURDIR)/$(FLOW_DIR)
export SYNTH_DIR = $(FLOW_DIR)/results/sky130hd/contour_tracer/base
export FLOW_SCRIPTS = flow/scripts
include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

SIGNOFF_CONFIG = signoff/contour_tracer.toml
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES)
PLACED = $(FLOW_DIR)/3_5_detail_place.odb
GLOBAL_PLACED = $(FLOW_DIR)/3_1_global_place.odb

.PHONY: ci bench bench-entries coverage mutants fourstate review-cases picture synth floorplan place place-timing cts global-route route gds handoff scan-shift scan-shift-case clock-tree clock-tree-case signoff signoff-run signoff-lane congestion-map check-place early check-floorplan check-floorplan-cases views

# Continuous integration
# The mutant runs go in the background beside the flow, which they do not
# need. Every step runs even after one fails, and the last line counts them.
CI_STEPS = bench bench-entries coverage fourstate check-place early check-floorplan check-floorplan-cases

ci:
	mkdir -p build/ci
	$(MAKE) --no-print-directory mutants MUTANT_CORES=6 > build/ci/mutants.log 2>&1 & mutants=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "Step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "Step $$step failed"; \
	  fi; \
	done; \
	echo "Step mutants"; \
	if wait $$mutants; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); echo "Step mutants failed"; \
	fi; \
	tail -4 build/ci/mutants.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Testbench and design description
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Line and branch coverage of the bench
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Mutants against the bench
MUTANT_CORES ?= 4
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_CORES) --out build/signoff/mutants

# Four-state reset check in Icarus
fourstate:
	bash scripts/fourstate.sh

# Cases that the RTL still misses
# They run outside the sign-off bench's list and outside CI. Each prints PASS,
# MISS with its figures, or FAIL when it could not run, and the target fails
# unless every case passes.
REVIEW_CASES ?= n1_split_teeth n3c_held_rename wide_tail gap_dot_many_right gap_dot_many_right_16 \
  gap_dot_few_shapes shared_low_bits_16 shared_low_bits_64
REVIEW_TIMEOUT ?= 300
REVIEW_JOBS ?= 4

review-cases:
	python3 scripts/review_cases.py --timeout $(REVIEW_TIMEOUT) --jobs $(REVIEW_JOBS) $(REVIEW_CASES)

# Close latency with 16 and 64 rename entries
# The sign-off bench may not override parameters, so the script builds the
# bench twice in Verilator, each time on a copy of the top under build/ with
# another RENAME_ENTRIES default, and plays the cases of that count.
BENCH_ENTRIES_JOBS ?= 4

bench-entries:
	python3 scripts/bench_entries.py --jobs $(BENCH_ENTRIES_JOBS)

# Run-time SRAM views
# Each input pin of the LEF copy gets an antenna gate area, because the kit's
# LEF has none and the router would otherwise leave long nets unprotected.
# The Liberty copy raises the 0.04 ns slew limit on the address and mask pins
# to the library's own 0.5 ns default. No driver meets 0.04 ns and repair
# stops on it at the slow corner, while OpenSTA applies the default to no
# input pin, so without the edit these pins would get only the SDC's design
# limit. The flow's repair and sign-off both read the copy.
views: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@

# Synthesis
synth: views
	$(ORFS) synth

# Content stamps
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is
# rewritten only when a hash changes, so a stage is redone when the content of
# an input changes, and not when only its date does.
STAMPS = $(FLOW_DIR)/stamps
define stamp
	mkdir -p $(STAMPS)
	sha256sum $(1) | sed 's| .*/| |' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
always:

$(STAMPS)/1_synth: always | views
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) flow/config.mk $(SYNTH_CANONICALIZE_TCL))

# The flow's own synthesis target goes by file dates and misses a changed
# setting, so its results are cleared first.
$(SYNTH_DIR)/1_synth.odb: $(STAMPS)/1_synth | views
	$(ORFS) clean_synth
	$(ORFS) synth

# Layout stages, each saving its database
# Each stage runs at a thread count of its own, whatever NUM_CORES is, because
# placement and routing give other results at other counts: the stages up to
# the global repair at PLACE_CORES, and detailed routing and the stages on the
# routed database at ROUTE_CORES. A build then repeats exactly with the same
# settings.
PLACE_CORES ?= 4
ROUTE_CORES ?= 8
ROUTE_STAGES = 5_3_detail_route 5_4_route_eco 5_5_clock_skew 6_final
stage_threads = $(if $(filter $(1),$(ROUTE_STAGES)),$(ROUTE_CORES),$(PLACE_CORES))

define stage
$(STAMPS)/$(1): always | $(2)
	$$(call stamp,$(2) $(FLOW_SCRIPTS)/$(3).tcl flow/config.mk)

$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(FLOW_DIR)/logs
	openroad -no_init -exit -threads $(call stage_threads,$(1)) $(FLOW_SCRIPTS)/$(3).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_DIR)/1_synth.odb,floorplan))
$(eval $(call stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_taps,$(FLOW_DIR)/2_2_macros.odb,taps))
$(eval $(call stage,2_4_pins,$(FLOW_DIR)/2_3_taps.odb,pins))
$(eval $(call stage,2_5_pdn,$(FLOW_DIR)/2_4_pins.odb,pdn))
$(eval $(call stage,2_6_scan,$(FLOW_DIR)/2_5_pdn.odb,scan))
$(eval $(call stage,3_1_global_place,$(FLOW_DIR)/2_6_scan.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl $(FLOW_SCRIPTS)/checks.tcl,global_place))
$(eval $(call stage,3_2_scan_chains,$(FLOW_DIR)/3_1_global_place.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl $(FLOW_SCRIPTS)/checks.tcl,scan_chains))
$(eval $(call stage,3_3_fanout,$(FLOW_DIR)/3_2_scan_chains.odb,fanout))
$(eval $(call stage,3_4_sram_inputs,$(FLOW_DIR)/3_3_fanout.odb $(FLOW_SCRIPTS)/load_timing.tcl,sram_inputs))
$(eval $(call stage,3_5_detail_place,$(FLOW_DIR)/3_4_sram_inputs.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl $(FLOW_SCRIPTS)/checks.tcl,detail_place))
$(eval $(call stage,3_6_repair_timing,$(FLOW_DIR)/3_5_detail_place.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl,repair_timing))
$(eval $(call stage,4_1_cts,$(FLOW_DIR)/3_6_repair_timing.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl,cts))
$(eval $(call stage,4_2_post_cts,$(FLOW_DIR)/4_1_cts.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl,post_cts))
$(eval $(call stage,5_1_global_route,$(FLOW_DIR)/4_2_post_cts.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl,global_route))
$(eval $(call stage,5_2_global_repair,$(FLOW_DIR)/5_1_global_route.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl $(FLOW_SCRIPTS)/eco_sessions.tcl $(FLOW_SCRIPTS)/global_repair_diodes.tcl $(FLOW_SCRIPTS)/global_repair_timing.tcl,global_repair))
$(eval $(call stage,5_3_detail_route,$(FLOW_DIR)/5_2_global_repair.odb,detail_route))
$(eval $(call stage,5_4_route_eco,$(FLOW_DIR)/5_3_detail_route.odb $(FLOW_SCRIPTS)/eco_sessions.tcl $(FLOW_SCRIPTS)/route_retry.tcl $(FLOW_SCRIPTS)/route_trial.tcl $(FLOW_SCRIPTS)/guides.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/route_eco_pass.tcl $(FLOW_SCRIPTS)/route_antennas.tcl $(FLOW_SCRIPTS)/route_eco_check.tcl $(FLOW_SCRIPTS)/load_timing.tcl $(SDC_FILE),route_eco))
$(eval $(call stage,5_5_clock_skew,$(FLOW_DIR)/5_4_route_eco.odb $(FLOW_SCRIPTS)/clock_skew_pass.tcl $(FLOW_SCRIPTS)/eco_sessions.tcl $(FLOW_SCRIPTS)/route_retry.tcl $(FLOW_SCRIPTS)/route_trial.tcl $(FLOW_SCRIPTS)/guides.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/route_antennas.tcl $(FLOW_SCRIPTS)/route_eco_check.tcl $(FLOW_SCRIPTS)/load_timing.tcl $(SDC_FILE),clock_skew))
$(eval $(call stage,6_final,$(FLOW_DIR)/5_5_clock_skew.odb,final))

floorplan: $(FLOW_DIR)/2_6_scan.odb

place: $(PLACED)

# Setup repair at placement, for judging the RTL and floorplan before the tree
place-timing: $(FLOW_DIR)/3_6_repair_timing.odb

cts: $(FLOW_DIR)/4_2_post_cts.odb

global-route: $(FLOW_DIR)/5_2_global_repair.odb

route: $(FLOW_DIR)/6_final.odb

# Stream out
# The layer table is generated with LEF paths relative to the DEF's folder,
# because KLayout resolves them from there and drops the vias of any LEF that
# it cannot find with only a warning.
GDS = $(FLOW_DIR)/6_final.gds
CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/*.gds)

$(FLOW_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(SC_LEF) | views
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(GDS): $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(ADDITIONAL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/6_gds.log

gds: $(GDS)

# Scan shift simulation of the final netlist
scan-shift: $(FLOW_DIR)/6_final.odb
	bash scripts/scan_shift.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/reports/scan_chains.txt

# The shift check must fail on a netlist with one chain cut, and for that
# reason: in W11 a build folder without the chain report made the check fail
# on the missing file, and the case took that for the cut chain.
scan-shift-case: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/cases
	ODB=$(FLOW_DIR)/6_final.odb NETLIST_OUT=$(FLOW_DIR)/cases/scan_chain_cut.v \
	  $(OPENROAD) tests/cases/scan_chain_cut.tcl > $(FLOW_DIR)/logs/scan_chain_cut.log 2>&1
	if SCAN_SIM_OUT=build/scan_sim/cut bash scripts/scan_shift.sh $(FLOW_DIR)/cases/scan_chain_cut.v \
	  $(FLOW_DIR)/reports/scan_chains.txt > $(FLOW_DIR)/logs/scan_chain_cut.check.log 2>&1; then \
	  echo "The shift check passed a netlist with a cut chain"; exit 1; \
	fi
	grep "^FAIL scan_shift: chains .* failed" $(FLOW_DIR)/logs/scan_chain_cut.check.log

# Hand-off views
ROUTED ?= $(FLOW_DIR)/6_final.odb
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
export TYPICAL_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# Extraction rules by corner
# The kit's rules give maximum RC at the slow corner and minimum RC at the
# fast one, as sign-off extracts. The platform's rcx_patterns.rules holds a
# single nominal set.
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES_slow = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_RULES_fast = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
RCX_RULES_typical = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre

HANDOFF_VIEWS = $(HANDOFF_DIR)/contour_tracer.lef $(HANDOFF_DIR)/contour_tracer.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/contour_tracer_$(corner).lib $(HANDOFF_DIR)/contour_tracer_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/contour_tracer_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)

# Abstract and netlist
$(HANDOFF_DIR)/contour_tracer.lef $(HANDOFF_DIR)/contour_tracer.v &: $(ROUTED) $(FLOW_SCRIPTS)/views_abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	ROUTED=$(ROUTED) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) $(FLOW_SCRIPTS)/views_abstract.tcl 2>&1 | tee $(FLOW_DIR)/logs/handoff_abstract.log

# Parasitics and timing model of one corner
$(HANDOFF_DIR)/contour_tracer_%.spef $(HANDOFF_DIR)/contour_tracer_%.lib: $(ROUTED) $(ADDITIONAL_LIBS) \
  $(FLOW_SCRIPTS)/views_timing.tcl $(FLOW_SCRIPTS)/load_timing.tcl flow/constraints/views.sdc $(SDC_FILE)
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	ROUTED=$(ROUTED) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$* RCX_RULES=$(RCX_RULES_$*) \
	  $(OPENROAD) $(FLOW_SCRIPTS)/views_timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/handoff_$*.log

# Constraints of one mode
# The committed SDC needs sign-off's Tcl and a timed layout to place its port
# delays. Integration gets it resolved by write_sdc at the slow corner, where
# the port budgets are set, in plain SDC that names the netlist's own pins.
$(HANDOFF_DIR)/contour_tracer_%.sdc: $(HANDOFF_DIR)/contour_tracer_slow.spef flow/constraints/%.sdc \
  $(FLOW_SCRIPTS)/views_timing.tcl
	ROUTED=$(ROUTED) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=slow MODE=$* \
	  $(OPENROAD) $(FLOW_SCRIPTS)/views_timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/handoff_$*.log

# Clock insertion delay and skew
# Each corner is read in a session of its own, because OpenSTA mixes the
# corners' latencies on the clock network when several are loaded.
CLOCK_CORNERS = slow fast typical
INSERTION_LIMIT = 4.0

clock-tree: $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_DIR)/contour_tracer_$(corner).spef) | views
	mkdir -p $(FLOW_DIR)/reports
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  ODB=$(ROUTED) CORNER=$$corner SPEF=$(HANDOFF_DIR)/contour_tracer_$$corner.spef INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(FLOW_DIR)/reports/clock_tree_$$corner.txt 2>&1 || failed=$$((failed + 1)); \
	  sed -n '/^Clock insertion delay/,/^  Times/p' $(FLOW_DIR)/reports/clock_tree_$$corner.txt; \
	  grep -E "^(PASS|FAIL) clock tree" $(FLOW_DIR)/reports/clock_tree_$$corner.txt || { echo "FAIL clock tree $$corner: no verdict"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# The clock check must fail on a tree with a delay chain ahead of its root.
clock-tree-case: $(FLOW_DIR)/4_2_post_cts.odb | views
	mkdir -p $(FLOW_DIR)/cases $(FLOW_DIR)/logs
	ODB=$(FLOW_DIR)/4_2_post_cts.odb CASE_ODB=$(FLOW_DIR)/cases/clock_tree_slow_root.odb \
	  $(OPENROAD) tests/cases/clock_tree_slow_root.tcl > $(FLOW_DIR)/logs/clock_tree_slow_root.log 2>&1
	if ODB=$(FLOW_DIR)/cases/clock_tree_slow_root.odb CORNER=slow INSERTION_LIMIT=$(INSERTION_LIMIT) \
	  $(OPENROAD) scripts/clock_tree_report.tcl > $(FLOW_DIR)/logs/clock_tree_slow_root.check.log 2>&1; then \
	  echo "The clock check passed a tree with a slow root"; exit 1; \
	fi
	grep "^FAIL clock tree" $(FLOW_DIR)/logs/clock_tree_slow_root.check.log

# Congestion map of the global routing
# Each GCell is coloured by its fullest layer, from the guides that the
# router left in the database.
CONGESTION_ODB ?= $(FLOW_DIR)/5_1_global_route.odb

congestion-map: $(CONGESTION_ODB)
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	ODB=$(CONGESTION_ODB) CSV=$(FLOW_DIR)/reports/congestion_map.csv \
	  $(OPENROAD) scripts/congestion_map.tcl 2>&1 | tee $(FLOW_DIR)/logs/congestion_map.log
	$(PYTHON_EXE) scripts/congestion_map.py $(FLOW_DIR)/reports/congestion_map.csv \
	  $(FLOW_DIR)/reports/congestion_map_outline.csv $(FLOW_DIR)/reports/congestion_map.png

# Sign-off from a clean checkout
# The layout is rebuilt to GDS. Then two lanes run side by side: the base's
# views, the command and the project's own checks, and the area-limit
# revision, which the ECO makes on the base's routed database, with its views,
# its sign-off run and its own checks. The revision's lane reads the base
# through a hard link of its final database in a folder of its own, so that
# the two makes never rebuild the same stage stamps (two makes that did raced
# on them in W9). The base lane's sign-off run takes SIGNOFF_LANE_JOBS checks
# at a time, so that beside the revision's NUM_CORES threads the machine is
# not oversubscribed; the number of jobs changes no result. Every step runs even
# after one fails, and the last lines give the count and the wall time.
BASE_STEPS = handoff signoff-run check-floorplan fourstate scan-shift scan-shift-case clock-tree clock-tree-case
ECO_STEPS = eco eco-handoff eco-signoff-run eco-checks
SIGNOFF_LANE_JOBS ?= 7
SIGNOFF_ECO_BASE = $(FLOW_DIR)/eco_base

signoff:
	mkdir -p build
	start=$$SECONDS; gds=0; \
	$(MAKE) --no-print-directory gds || { gds=1; echo "Step gds failed"; }; \
	mkdir -p $(FLOW_DIR)/logs $(SIGNOFF_ECO_BASE); \
	rm -f $(SIGNOFF_ECO_BASE)/6_final.odb $(FLOW_DIR)/logs/signoff_*.count; \
	ln $(FLOW_DIR)/6_final.odb $(SIGNOFF_ECO_BASE)/6_final.odb || gds=1; \
	$(MAKE) --no-print-directory signoff-lane LANE=base LANE_STEPS="$(BASE_STEPS)" \
	  SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) > $(FLOW_DIR)/logs/signoff_base.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-lane LANE=eco LANE_STEPS="$(ECO_STEPS)" \
	  ECO_BASE=$(SIGNOFF_ECO_BASE) > $(FLOW_DIR)/logs/signoff_eco.log 2>&1 & \
	wait; \
	grep -h "^Step .* failed$$" $(FLOW_DIR)/logs/signoff_base.log $(FLOW_DIR)/logs/signoff_eco.log || true; \
	echo "Base lane: $$(cat $(FLOW_DIR)/logs/signoff_base.count)"; \
	echo "Revision lane: $$(cat $(FLOW_DIR)/logs/signoff_eco.count)"; \
	echo "Step gds $$( [ $$gds -eq 0 ] && echo passed || echo failed ), wall time $$(( (SECONDS - start) / 60 )) min"; \
	test $$gds -eq 0 && grep -qx "[0-9]* passed, 0 failed" $(FLOW_DIR)/logs/signoff_base.count \
	  && grep -qx "[0-9]* passed, 0 failed" $(FLOW_DIR)/logs/signoff_eco.count

# One lane of sign-off: every step runs even after one fails
signoff-lane:
	passed=0; failed=0; \
	for step in $(LANE_STEPS); do \
	  echo "Step $$step $$(date +%H:%M)"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "Step $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(FLOW_DIR)/logs/signoff_$(LANE).count; \
	echo "$$passed passed, $$failed failed"

SIGNOFF_JOBS ?= $(NUM_CORES)

signoff-run: $(GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# Layout picture of a database, coloured by unit
PICTURE_ODB ?= $(FLOW_DIR)/3_6_repair_timing.odb
picture: $(PICTURE_ODB)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=$(FLOW_DIR)/picture.def $(OPENROAD) $(FLOW_SCRIPTS)/write_def.tcl > $(FLOW_DIR)/logs/picture.log
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/picture.def $(FLOW_DIR)/picture.png \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)

# Constraints that match nothing
# The placement stages read the SDC, and OpenSTA only warns about a name that
# matches nothing. The stage itself stops on unconstrained endpoints and
# floating supplies.
check-place: $(PLACED)
	if grep -E "not found|no valid objects" $(FLOW_DIR)/logs/3_*.log; then \
	  echo "The SDC names objects that do not exist"; exit 1; \
	fi
	echo "Constraints: every name matched"

# Constraints and taps on the placed database
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# Floorplan and scan targets
check-floorplan: $(PLACED)
	ODB=$(PLACED) SYNTH_ODB=$(SYNTH_DIR)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages the placed database, and the check must fail on it.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(PLACED)
	test -n "$(FLOORPLAN_CASES)"
	mkdir -p $(FLOW_DIR)/cases
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  echo "Case $$name"; \
	  ODB=$(PLACED) CASE_ODB=$(FLOW_DIR)/cases/$$name.odb $(OPENROAD) $$case > $(FLOW_DIR)/logs/$$name.log 2>&1; \
	  if ODB=$(FLOW_DIR)/cases/$$name.odb SYNTH_ODB=$(SYNTH_DIR)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/$$name.check.log 2>&1; then \
	    echo "Case $$name: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_DIR)/logs/$$name.check.log; \
	done

# Area-limit revision
include eco/eco.mk
