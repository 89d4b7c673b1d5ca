# Area-limit revision

# Folders and sources
# The RTL and bench changes are patches, applied to a copy of rtl/ and tb/ in
# ECO_DIR, from the checkout or, with ECO_RTL_REV, from that commit. ECO_BASE
# holds the routed base that the ECO starts from.
ECO_DIR ?= build/eco
ECO_RTL_REV ?=
ECO_BASE ?= $(FLOW_DIR)
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_SYNTH_DIR = $(ECO_FLOW_DIR)/results/sky130hd/contour_tracer/base
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SOURCES = $(if $(ECO_RTL_REV),,$(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco eco-sources eco-bench eco-bench-entries eco-synth eco-layout eco-gds eco-scan-shift eco-signoff-run eco-fourstate \
  eco-clock-tree eco-check-floorplan eco-checks eco-handoff eco-trace

eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-gds

# Patch a copy of the sources
# The copy's design description names the patched files, so that the eco
# variant of the sign-off configuration reads them. Its APB run plays the
# area-limit cases after the base's APB cases.
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) design.json $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	if [ -n "$(ECO_RTL_REV)" ]; then \
	  git archive $(ECO_RTL_REV) rtl tb | tar -x -C $(ECO_DIR); \
	else \
	  cp -r rtl tb $(ECO_DIR)/; \
	fi
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch; \
	done
	sed -e 's|"rtl/|"$(ECO_DIR)/rtl/|' -e 's|"tb/contour_tracer_tb.sv"|"$(ECO_DIR)/tb/contour_tracer_tb.sv"|' \
	  -e 's|"+test=apb"|"+test=apb +then=area_limit"|' design.json > $@
	grep -q '"+test=apb +then=area_limit"' $@

# Testbench of the patched copy, without its layout
eco-bench: $(ECO_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -D eco=$(ECO_DIR) --only lock,design,bench \
	  --out build/signoff/contour_tracer-eco-bench

# Close latency with 16 and 64 rename entries on the patched copy
eco-bench-entries: $(ECO_DIR)/design.json
	python3 scripts/bench_entries.py --jobs $(BENCH_ENTRIES_JOBS) --design $(ECO_DIR)/design.json \
	  --out $(ECO_DIR)/bench_entries

# Synthesize the patched copy with the base's settings
# The flow's own synthesis rule runs in a make of its own, with the copy's
# build folder and files.
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) WORK_HOME=$(abspath $(ECO_FLOW_DIR)) \
	  VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_DIR)/rtl/*.sv)))" \
	  $(ECO_SYNTH_DIR)/1_synth.odb

# Apply the revision to the routed base
# The script reads the base's final database and writes the revision's
# database, DEF, netlist and scan chain report in ECO_DIR.
eco-layout: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(ECO_BASE)/6_final.odb $(ECO_SYNTH_DIR)/1_2_yosys.v eco/area_limit.tcl \
  $(FLOW_SCRIPTS)/route_retry.tcl $(FLOW_SCRIPTS)/route_trial.tcl $(SDC_FILE) | views
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ln -sf $(abspath $(ECO_BASE))/6_final.odb $(ECO_DIR)/start.odb
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) ECO_SYNTH=$(ECO_SYNTH_DIR)/1_2_yosys.v \
	  $(OPENROAD) eco/area_limit.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log

# Stream out the revision
eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(SC_LEF) | views
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(ADDITIONAL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/6_gds.log

# Scan shift of the revision's netlist, through the chains that the ECO reports
eco-scan-shift: $(ECO_DIR)/6_final.odb
	SCAN_SIM_OUT=$(ECO_DIR)/scan_sim bash scripts/scan_shift.sh $(ECO_DIR)/6_final.v $(ECO_DIR)/reports/scan_chains.txt

# Sign-off of the revision
eco-signoff-run: $(ECO_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -D eco=$(ECO_DIR) -j $(NUM_CORES) --out build/signoff/contour_tracer-eco --record

# Four-state reset check of the patched RTL
# The script reads a tree laid out like the checkout, so the copy's RTL and
# SRAM models are linked into one beside the checkout's bench.
ECO_FOURSTATE_ROOT = $(ECO_DIR)/fourstate_root

eco-fourstate: $(ECO_DIR)/design.json
	rm -rf $(ECO_FOURSTATE_ROOT)
	mkdir -p $(ECO_FOURSTATE_ROOT)
	cp design.json $(ECO_FOURSTATE_ROOT)/
	ln -s $(abspath $(ECO_DIR)/rtl) $(ECO_FOURSTATE_ROOT)/rtl
	ln -s $(abspath $(ECO_DIR)/tb) $(ECO_FOURSTATE_ROOT)/tb
	ln -s $(CURDIR)/tests $(ECO_FOURSTATE_ROOT)/tests
	FOURSTATE_OUT=$(ECO_DIR)/fourstate bash scripts/fourstate.sh $(ECO_FOURSTATE_ROOT)

# Views and clock tree of the revision, by the base's rules
# The base's rules run in a make of their own, on the revision's database and
# with the revision's folders, so that their logs go to the copy's flow folder.
ECO_ROUTED = $(ECO_DIR)/6_final.odb
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_BASE_RULES = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE=$(ECO_BASE) \
  ROUTED=$(ECO_ROUTED) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff: $(ECO_DIR)/6_final.gds
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_BASE_RULES) handoff
	cp $(ECO_DIR)/6_final.gds $(ECO_HANDOFF_DIR)/contour_tracer.gds
	ls -l $(ECO_HANDOFF_DIR)

eco-clock-tree: $(ECO_ROUTED)
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_BASE_RULES) clock-tree

# Floorplan and scan targets on the revision's database
# The check is written for the placed base, so the fill is taken out of a
# copy first.
$(ECO_DIR)/6_unfilled.odb: $(ECO_ROUTED) eco/remove_fill.tcl
	mkdir -p $(ECO_DIR)/logs
	ODB=$(ECO_ROUTED) UNFILLED_ODB=$@ $(OPENROAD) eco/remove_fill.tcl > $(ECO_DIR)/logs/remove_fill.log 2>&1

eco-check-floorplan: $(ECO_DIR)/6_unfilled.odb
	ODB=$< SYNTH_ODB=$(ECO_SYNTH_DIR)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl

# Own checks of the revision
# Every step runs even after one fails, and the last line counts them.
ECO_CHECK_STEPS = eco-scan-shift eco-fourstate eco-clock-tree eco-check-floorplan

eco-checks:
	passed=0; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
	  echo "Step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "Step $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Cycle trace of the base and the revision on the sustained workload
# Each comparison runs in a tree with the copy's RTL and the checkout's bench,
# and the script takes the base's RTL from git. With the limit off the streams
# must be equal. With a limit of 4,096 pixels they may differ only in the
# records that the model flags, and there only in the rule's fields; the
# field check must also fail on a stream with one area bit changed.
ECO_TRACE_DIR = $(ECO_DIR)/trace
ECO_TRACE_BASE = $(or $(ECO_RTL_REV),HEAD)
TRACE_COMPARE = GIT_DIR=$(CURDIR)/.git bash $(CURDIR)/scripts/trace_compare.sh $(ECO_TRACE_BASE)

eco-trace: $(ECO_DIR)/design.json
	rm -rf $(ECO_TRACE_DIR)
	for limit in off on; do \
	  mkdir -p $(ECO_TRACE_DIR)/$$limit; \
	  cp design.json $(ECO_TRACE_DIR)/$$limit/; \
	  ln -s $(abspath $(ECO_DIR)/rtl) $(ECO_TRACE_DIR)/$$limit/rtl; \
	  ln -s $(CURDIR)/tb $(ECO_TRACE_DIR)/$$limit/tb; \
	done
	ln -s $(CURDIR)/tests $(ECO_TRACE_DIR)/off/tests

	# Write the limited workload beside the other cases
	mkdir -p $(ECO_TRACE_DIR)/on/tests/cases
	ln -s $(CURDIR)/tests/cases/* $(ECO_TRACE_DIR)/on/tests/cases/
	rm $(ECO_TRACE_DIR)/on/tests/cases/workload_*.hex
	python3 eco/make_trace_case.py $(ECO_TRACE_DIR)/on/tests/cases $(ECO_TRACE_DIR)/flagged.txt

	# Compare with the limit off
	cd $(ECO_TRACE_DIR)/off && $(TRACE_COMPARE) 2>&1 | tee $(abspath $(ECO_TRACE_DIR))/off.log
	grep -q "^TRACE MATCH" $(ECO_TRACE_DIR)/off.log

	# Compare with the limit on
	# The streams differ, so the script's own verdict is a failure.
	cd $(ECO_TRACE_DIR)/on && { $(TRACE_COMPARE) || true; } 2>&1 | tee $(abspath $(ECO_TRACE_DIR))/on.log
	for label in old new; do \
	  log=$(ECO_TRACE_DIR)/on/build/trace/$$label.log; \
	  grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	    || { echo "The $$label revision failed the limited workload"; exit 1; }; \
	done
	python3 eco/trace_fields.py $(ECO_TRACE_DIR)/on/build/trace/old.beats \
	  $(ECO_TRACE_DIR)/on/build/trace/new.beats $(ECO_TRACE_DIR)/flagged.txt | tee $(ECO_TRACE_DIR)/fields.log

	# Damage one area bit of the first record
	sed '2{s/0\([0-9a-f][0-9a-f]\)$$/1\1/;t;s/[1-9a-f]\([0-9a-f][0-9a-f]\)$$/0\1/}' \
	  $(ECO_TRACE_DIR)/on/build/trace/new.beats > $(ECO_TRACE_DIR)/damaged.beats
	if python3 eco/trace_fields.py $(ECO_TRACE_DIR)/on/build/trace/old.beats $(ECO_TRACE_DIR)/damaged.beats \
	  $(ECO_TRACE_DIR)/flagged.txt > $(ECO_TRACE_DIR)/damaged.log; then \
	  echo "The field check passed a damaged stream"; exit 1; \
	fi
	tail -1 $(ECO_TRACE_DIR)/damaged.log
