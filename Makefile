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
PLACED = $(FLOW_DIR)/3_3_detail_place.odb
GLOBAL_PLACED = $(FLOW_DIR)/3_1_global_place.odb

.PHONY: ci bench coverage mutants fourstate picture synth floorplan place place-timing check-place early check-floorplan check-floorplan-cases views

# Continuous integration
# The mutant runs go in the background beside the flow, which they do not
# need. Every step runs even after one fails, and the last line counts them.
CI_STEPS = bench coverage fourstate check-place early check-floorplan check-floorplan-cases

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

# Run-time SRAM views
# Each input pin of the LEF copy gets an antenna gate area, because the kit's
# LEF has none and the router would otherwise leave long nets unprotected.
# The Liberty copy drops the 0.04 ns slew limit on the address and mask pins,
# which stops repair at the slow corner. The SDC holds those pins instead.
views: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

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
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) flow/config.mk)

$(SYNTH_DIR)/1_synth.odb: $(STAMPS)/1_synth | views
	$(ORFS) synth

# Layout stages, each saving its database
define stage
$(STAMPS)/$(1): always | $(2)
	$$(call stamp,$(2) $(FLOW_SCRIPTS)/$(3).tcl flow/config.mk)

$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) $(FLOW_SCRIPTS)/$(3).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_DIR)/1_synth.odb,floorplan))
$(eval $(call stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_taps,$(FLOW_DIR)/2_2_macros.odb,taps))
$(eval $(call stage,2_4_pins,$(FLOW_DIR)/2_3_taps.odb,pins))
$(eval $(call stage,2_5_pdn,$(FLOW_DIR)/2_4_pins.odb,pdn))
$(eval $(call stage,2_6_scan,$(FLOW_DIR)/2_5_pdn.odb,scan))
$(eval $(call stage,3_1_global_place,$(FLOW_DIR)/2_6_scan.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl $(FLOW_SCRIPTS)/checks.tcl,global_place))
$(eval $(call stage,3_2_fanout,$(FLOW_DIR)/3_1_global_place.odb,fanout))
$(eval $(call stage,3_3_detail_place,$(FLOW_DIR)/3_2_fanout.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl,detail_place))
$(eval $(call stage,3_4_repair_timing,$(FLOW_DIR)/3_3_detail_place.odb $(SDC_FILE) $(FLOW_SCRIPTS)/load_timing.tcl,repair_timing))

floorplan: $(FLOW_DIR)/2_6_scan.odb

place: $(PLACED)

# Setup repair at placement, for judging the RTL and floorplan before the tree
place-timing: $(FLOW_DIR)/3_4_repair_timing.odb

# Layout picture of a database, coloured by unit
PICTURE_ODB ?= $(FLOW_DIR)/3_4_repair_timing.odb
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
	ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages the placed database, and the check must fail on it.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(PLACED)
	test -n "$(FLOORPLAN_CASES)"
	mkdir -p $(FLOW_DIR)/cases
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  echo "Case $$name"; \
	  ODB=$(PLACED) CASE_ODB=$(FLOW_DIR)/cases/$$name.odb $(OPENROAD) $$case > $(FLOW_DIR)/logs/$$name.log 2>&1; \
	  if ODB=$(FLOW_DIR)/cases/$$name.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/$$name.check.log 2>&1; then \
	    echo "Case $$name: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_DIR)/logs/$$name.check.log; \
	done
