# Build of gpm

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
RUN ?= build/gpm
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_MASTERS := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

RTL_FILES ?= rtl/files.f
RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILES))
SDC_FUNC ?= constraints/func/gpm.sdc
SDC_SCAN ?= constraints/scan/gpm.sdc
SDC_func = $(SDC_FUNC)
SDC_scan = $(SDC_SCAN)
SDC_FILES = $(sort $(wildcard constraints/func/*.sdc constraints/scan/*.sdc $(dir $(SDC_FUNC))*.sdc))
SIGNOFF_CONFIG ?= signoff/gpm.toml

# A speed grade's own layout settings, read after flow/settings.tcl (grade.mk sets them)
GRADE_SETTINGS ?=
export GRADE_SETTINGS

include tools/tools.mk

STAGE_KEY = $(PYTHON) scripts/stage_key.py
LAYOUT_SCRIPTS := flow/settings.tcl flow/setup.tcl $(GRADE_SETTINGS)


.PHONY: model-test check-tests bench-full
.PHONY: all synth floorplan place clock route eco final views gds lef liberty spef netlist sdc picture equiv early \
  check check-fail check-fail-routed bench ci signoff signoff-slack clean FORCE
.DELETE_ON_ERROR:

all: place

# Each stage depends on a key file that changes only with the content of its inputs
synth: $(RUN)/synth/gpm.v
floorplan: $(RUN)/floorplan/gpm.odb
place: $(RUN)/place/gpm.odb

# Synthesize at the slow corner
$(RUN)/synth/key: FORCE
	@$(STAGE_KEY) $@ tools/synth.tcl tools/tools.mk flow/settings.tcl $(GRADE_SETTINGS) $(SDC_FILES) \
	  scripts/netlist_cells.py --list $(RTL_FILES) --text "$(RTL_FILES) $(SDC_FUNC)"

$(RUN)/synth/gpm.v: $(RUN)/synth/key
	@echo "synth: $(RTL_FILES) with $(SDC_FUNC)"
	RESULTS_DIR=$(RUN)/synth RTL_FILES=$(RTL_FILES) SDC_FILE=$(SDC_FUNC) \
	  $(SYNTHESIZE) > $(RUN)/synth/synth.log 2>&1 || (tail -20 $(RUN)/synth/synth.log; exit 1)
	$(PYTHON) scripts/netlist_cells.py $@ --lef $(LEFS) --out $(RUN)/synth/cells.json \
	  > $(RUN)/synth/cells.txt || (cat $(RUN)/synth/cells.txt; exit 1)
	@cat $(RUN)/synth/cells.txt

# Size the core, place macros, pins, taps and the power grid, and swap in the scan flops
$(RUN)/floorplan/key: $(RUN)/synth/gpm.v FORCE
	@$(STAGE_KEY) $@ $(RUN)/synth/gpm.v $(RUN)/synth/cells.json $(LAYOUT_SCRIPTS) \
	  flow/floorplan.tcl flow/macros_columns.tcl flow/macros_tiers.tcl flow/pin_map.tcl flow/pins_tall.tcl \
	  flow/pdn.tcl flow/scan.tcl scripts/floorplan_size.py \
	  scripts/flow_settings.py

$(RUN)/floorplan/gpm.odb: $(RUN)/floorplan/key
	@echo "floorplan: sizing the core"
	$(PYTHON) scripts/floorplan_size.py $(RUN)/synth/cells.json --settings $(CHECK_SETTINGS) \
	  --out $(RUN)/floorplan/outline.tcl
	RESULTS_DIR=$(RUN)/floorplan NETLIST=$(RUN)/synth/gpm.v OUTLINE=$(RUN)/floorplan/outline.tcl \
	  $(LAYOUT) flow/floorplan.tcl > $(RUN)/floorplan/floorplan.log 2>&1 \
	  || (tail -20 $(RUN)/floorplan/floorplan.log; exit 1)
	@grep '^scan:' $(RUN)/floorplan/floorplan.log

# Place globally, stitch the chains, repair, legalize and time
$(RUN)/place/key: $(RUN)/floorplan/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/floorplan/key $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan.tcl \
	  flow/spares.tcl flow/report.tcl

$(RUN)/place/gpm.odb: $(RUN)/place/key
	@echo "place: global placement, scan chains, repair"
	RESULTS_DIR=$(RUN)/place INPUT_DB=$(RUN)/floorplan/gpm.odb SDC_FILE=$(SDC_FUNC) \
	  $(LAYOUT) flow/place.tcl > $(RUN)/place/place.log 2>&1 \
	  || (tail -20 $(RUN)/place/place.log; exit 1)
	@grep -E '^(scan|timing):' $(RUN)/place/place.log
	@! grep -E '$(LAYOUT_UNMATCHED)' $(RUN)/place/place.log || (echo "place: a constraint matches nothing"; exit 1)

# Both modes at both corners time every stage from the clock tree on
SCENES = FUNC_SDC=$(SDC_FUNC) SCAN_SDC=$(SDC_SCAN)
SCENE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/scenes.tcl flow/report.tcl flow/clock_report.tcl

# Build the clock trees and repair setup and hold
clock: $(RUN)/clock/gpm.odb

$(RUN)/clock/key: $(RUN)/place/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/place/key $(SDC_FILES) $(SCENE_SCRIPTS) flow/clock.tcl

$(RUN)/clock/gpm.odb: $(RUN)/clock/key
	@echo "clock: trees, setup and hold repair"
	RESULTS_DIR=$(RUN)/clock INPUT_DB=$(RUN)/place/gpm.odb $(SCENES) \
	  $(LAYOUT) flow/clock.tcl > $(RUN)/clock/clock.log 2>&1 \
	  || (tail -20 $(RUN)/clock/clock.log; exit 1)
	@grep -E '^(clock|timing):' $(RUN)/clock/clock.log
	-$(PYTHON) scripts/check_clock.py $(RUN)/clock/clock.rpt --settings $(CHECK_SETTINGS) --out $(RUN)/clock/clock_check.txt

# Route globally, repair, route in detail and fill
route: $(RUN)/route/gpm.odb

$(RUN)/route/key: $(RUN)/clock/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/clock/key $(SCENE_SCRIPTS) flow/route.tcl

$(RUN)/route/gpm.odb: $(RUN)/route/key
	@echo "route: global route, repair, detailed route, fill"
	RESULTS_DIR=$(RUN)/route INPUT_DB=$(RUN)/clock/gpm.odb $(SCENES) \
	  $(LAYOUT) flow/route.tcl > $(RUN)/route/route.log 2>&1 \
	  || (tail -20 $(RUN)/route/route.log; exit 1)
	@grep -E '^(route|timing):' $(RUN)/route/route.log

# Repair the last violations on the routed design in an incremental round
eco: $(RUN)/eco/gpm.odb

$(RUN)/eco/key: $(RUN)/route/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/route/key $(SCENE_SCRIPTS) flow/eco.tcl

$(RUN)/eco/gpm.odb: $(RUN)/eco/key
	@echo "eco: incremental repair of the routed design"
	RESULTS_DIR=$(RUN)/eco INPUT_DB=$(RUN)/route/gpm.odb $(SCENES) \
	  $(LAYOUT) flow/eco.tcl > $(RUN)/eco/eco.log 2>&1 \
	  || (tail -20 $(RUN)/eco/eco.log; exit 1)
	@grep -E '^(eco|timing):' $(RUN)/eco/eco.log

# Write the final database, DEF, netlist and parasitics
final: $(RUN)/final/gpm.odb

$(RUN)/final/key: $(RUN)/eco/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/eco/key $(SCENE_SCRIPTS) flow/final.tcl

$(RUN)/final/gpm.odb: $(RUN)/final/key
	@echo "final: database, DEF, netlist and parasitics"
	RESULTS_DIR=$(RUN)/final INPUT_DB=$(RUN)/eco/gpm.odb $(SCENES) \
	  $(LAYOUT) flow/final.tcl > $(RUN)/final/final.log 2>&1 \
	  || (tail -20 $(RUN)/final/final.log; exit 1)
	cp $(RUN)/clock/scan_chains.txt $(RUN)/final/scan_chains.txt
	@grep -E '^(clock|timing):' $(RUN)/final/final.log

# Hand-off views, each written from the final database in a session of its own
FINAL_DIR ?= $(RUN)/final
VIEWS ?= $(RUN)/views
GDS_FILES = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

gds: $(RUN)/final/gpm.gds
lef: $(VIEWS)/gpm.lef
liberty: $(VIEWS)/gpm_SS.lib $(VIEWS)/gpm_FF.lib
spef: $(FINAL_DIR)/gpm.odb
netlist: $(FINAL_DIR)/gpm.odb
sdc: $(VIEWS)/gpm_func.sdc $(VIEWS)/gpm_scan.sdc
views: gds lef liberty sdc

$(RUN)/final/gpm.gds: $(RUN)/final/gpm.odb scripts/stream_gds.py
	@echo "gds: streaming $(RUN)/final/gpm.def"
	$(PYTHON) scripts/stream_gds.py $(RUN)/final/gpm.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEFS) --gds $(GDS_FILES) --black-box $(MACRO_MASTERS) --out $@ > $(RUN)/final/gds.log 2>&1 \
	  || (tail -20 $(RUN)/final/gds.log; exit 1)
	@grep -E '^(stream|FAIL)' $(RUN)/final/gds.log

$(VIEWS)/gpm.lef: $(FINAL_DIR)/gpm.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	RESULTS_DIR=$(VIEWS) INPUT_DB=$(FINAL_DIR)/gpm.odb VIEW=lef VIEW_FILE=$@ \
	  $(LAYOUT) flow/views.tcl > $(VIEWS)/lef.log 2>&1 || (tail -20 $(VIEWS)/lef.log; exit 1)

$(VIEWS)/gpm_func.sdc $(VIEWS)/gpm_scan.sdc: $(VIEWS)/gpm_%.sdc: $(FINAL_DIR)/gpm.odb flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)
	RESULTS_DIR=$(VIEWS) INPUT_DB=$(FINAL_DIR)/gpm.odb VIEW=sdc VIEW_FILE=$@ \
	  VIEW_SDC=$(SDC_$*) SPEF_FILE=$(FINAL_DIR)/gpm_SS.spef \
	  $(LAYOUT) flow/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/sdc_$*.log; exit 1)

# The timing models take their inputs' drive from the parent, so their SDC has no driving cell
$(VIEWS)/model.sdc: $(VIEWS)/gpm_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/gpm_SS.lib $(VIEWS)/gpm_FF.lib: $(VIEWS)/gpm_%.lib: $(VIEWS)/model.sdc flow/views.tcl
	RESULTS_DIR=$(VIEWS) INPUT_DB=$(FINAL_DIR)/gpm.odb VIEW=liberty VIEW_FILE=$@ CORNER=$* \
	  VIEW_SDC=$(VIEWS)/model.sdc SPEF_FILE=$(FINAL_DIR)/gpm_$*.spef \
	  $(LAYOUT) flow/views.tcl > $(VIEWS)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS)/liberty_$*.log; exit 1)

# Pictures of the placed and the routed design, drawn without the power grid so that the cells show
PICTURE ?= doc/gpm_placed.png
ROUTED_PICTURE ?= doc/gpm_routed.png
WITHOUT_GRID = awk '/^SPECIALNETS/ {grid = 1} /^    - (VDD|VSS) \+ NET/ {pin = 1} !grid && !pin {print} \
  /;[[:space:]]*$$/ {pin = 0} /^END SPECIALNETS/ {grid = 0}'

picture: $(PICTURE) $(ROUTED_PICTURE)

$(PICTURE): $(RUN)/place/gpm.odb flow/picture.tcl
	$(WITHOUT_GRID) $(RUN)/place/gpm.def > $(RUN)/place/picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RUN)/place/picture.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/picture.tcl > $(RUN)/place/picture.log 2>&1 \
	  || (tail -20 $(RUN)/place/picture.log; exit 1)

$(ROUTED_PICTURE): $(RUN)/final/gpm.odb flow/picture.tcl
	$(WITHOUT_GRID) $(RUN)/final/gpm.def > $(RUN)/final/picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RUN)/final/picture.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.4 \
	  openroad -exit -no_init flow/picture.tcl > $(RUN)/final/picture.log 2>&1 \
	  || (tail -20 $(RUN)/final/picture.log; exit 1)

# Prove the placed netlist equal to the RTL, with scan_en at 0 and the scan outputs taken off
EQUIV_DIR = $(realpath $(RUN))/equiv

equiv: $(RUN)/place/gpm.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(RUN)/place/gpm.v scan_out --out $(EQUIV_DIR)/in/gpm.v
	cp -r $(RUN)/synth/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_DIR) && $(EQUIV) job.yml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# Prove the final netlist equal to the RTL register by register, with scan_en at 0 and the scan outputs taken off
EQUIV_FINAL_DIR ?= $(realpath build)/equiv-final
EQUIV_FINAL_NETLIST ?= $(RUN)/final/gpm.v
EQUIV_FINAL_RTL ?= $(RTL_SOURCES)

.PHONY: equiv-final
equiv-final: $(RUN)/final/gpm.odb
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	@echo "equiv-final: reference of the RTL"
	$(EQUIV_REFERENCE) -o $(EQUIV_FINAL_DIR)/in/ref.v $(EQUIV_FINAL_RTL) \
	  > $(EQUIV_FINAL_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_FINAL_DIR)/reference.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(EQUIV_FINAL_NETLIST) scan_out --out $(EQUIV_FINAL_DIR)/in/gpm.v
	cp -r $(RUN)/synth/stages $(EQUIV_FINAL_DIR)/in/stages
	$(foreach lib,$(EQUIV_SEQUENTIAL_LIBS),$(EQUIV_STORED_STATE) $(lib) > $(EQUIV_FINAL_DIR)/in/$(notdir $(lib)) &&) true
	sed "s|@LIBS@|$(foreach lib,$(call EQUIV_PAIRED_LIBS,$(EQUIV_FINAL_DIR)/in),'$(lib)',)|; s|,\]|]|" \
	  $(EQUIV_PAIRED_JOB) > $(EQUIV_FINAL_DIR)/job.yml
	@echo "equiv-final: proving $(EQUIV_FINAL_NETLIST) register by register"
	@cd $(EQUIV_FINAL_DIR) && start=$$(date +%s); $(EQUIV) job.yml > run.log 2>&1; status=$$?; \
	  $(EQUIV_SUMMARY) run.log || tail -20 run.log; \
	  echo "equiv-final: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

# Constraints and taps by sign-off before routing
EARLY_OUT ?= build/signoff-early

early: $(RUN)/place/gpm.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RUN)/place/gpm.def --out $(EARLY_OUT)

# Floorplan and scan targets on the placed design
check: $(RUN)/place/gpm.odb
	$(PYTHON) scripts/check_floorplan.py $(RUN)/place/gpm.def --settings $(CHECK_SETTINGS) --lef $(LEFS)

# The same check must refuse a spoiled copy, on exactly the spoiled figures
SPOILED ?= keepout_cells keepout_rows keepout_shapes_m1_m7 bank_columns bank_stacks pins_by_side scan_chains \
  chain_lengths flops_on_chains

check-fail: $(RUN)/place/gpm.odb
	$(PYTHON) scripts/spoil_def.py $(RUN)/place/gpm.def --out $(RUN)/check-fail/gpm.def
	$(PYTHON) scripts/check_floorplan.py $(RUN)/check-fail/gpm.def --settings $(CHECK_SETTINGS) --lef $(LEFS) \
	  --expect-fail $(SPOILED)

# The clock and stage checks must refuse spoiled copies of the final reports
check-fail-routed:
	@mkdir -p $(RUN)/check-fail
	sed -E '0,/^ *[0-9.]+ +[0-9.]+ latency$$/s//  100.0   450.0 latency/' $(RUN)/final/clock.rpt \
	  > $(RUN)/check-fail/clock.rpt
	! $(PYTHON) scripts/check_clock.py $(RUN)/check-fail/clock.rpt --settings $(CHECK_SETTINGS)
	sed -E 's/^(prefix +[0-9]+ +)-?[0-9.]+/\1999.0/' $(RUN)/final/timing.rpt > $(RUN)/check-fail/timing.rpt
	! $(PYTHON) scripts/check_stages.py $(RUN)/check-fail/timing.rpt --settings $(CHECK_SETTINGS)
	@echo "check-fail-routed: both checks refused the spoiled reports"

# Hold cells of the final design by the paths they serve, against the next release's count
# The final database is read as it stands, so that no stage is rebuilt for the report.
HOLD_CELL_LIMIT ?= 3000
HOLD_INPUTS = $(RUN)/final/gpm.odb $(RUN)/final/gpm_SS.spef $(RUN)/final/gpm_FF.spef

.PHONY: hold-cells
hold-cells:
	@for file in $(HOLD_INPUTS); do test -s $$file || { echo "hold-cells: $$file is missing"; exit 1; }; done
	@echo "hold-cells: tracing the hold cells of $(RUN)/final/gpm.odb"
	rm -f $(RUN)/final/hold_cells.tsv $(RUN)/final/hold_cells.txt
	RESULTS_DIR=$(RUN)/final INPUT_DB=$(RUN)/final/gpm.odb SPEF_SS=$(RUN)/final/gpm_SS.spef \
	  SPEF_FF=$(RUN)/final/gpm_FF.spef $(SCENES) \
	  $(LAYOUT) flow/hold_report.tcl > $(RUN)/final/hold_cells.log 2>&1 \
	  || (tail -20 $(RUN)/final/hold_cells.log; exit 1)
	@grep '^hold_cells:' $(RUN)/final/hold_cells.log
	$(PYTHON) scripts/hold_cells.py $(RUN)/final/hold_cells.tsv --database $(RUN)/final/gpm.odb \
	  --limit $(HOLD_CELL_LIMIT) --out $(RUN)/final/hold_cells.txt

# Clock arrival at registers, clock gates and SRAMs of the final design, by clock and scene
.PHONY: clock-spread
clock-spread:
	@for file in $(HOLD_INPUTS); do test -s $$file || { echo "clock-spread: $$file is missing"; exit 1; }; done
	RESULTS_DIR=$(RUN)/final INPUT_DB=$(RUN)/final/gpm.odb SPEF_SS=$(RUN)/final/gpm_SS.spef \
	  SPEF_FF=$(RUN)/final/gpm_FF.spef $(SCENES) \
	  $(LAYOUT) flow/clock_spread.tcl > $(RUN)/final/clock_spread.log 2>&1 \
	  || (tail -20 $(RUN)/final/clock_spread.log; exit 1)
	@cat $(RUN)/final/clock_spread.txt

# Outline and pins of the abstract against an earlier release's
.PHONY: compare-abstract
compare-abstract: $(VIEWS)/gpm.lef
	@test -s "$(REFERENCE_LEF)" || { echo "compare-abstract: give REFERENCE_LEF, the abstract to compare with"; exit 1; }
	@test -s "$(REFERENCE_DEF)" || { echo "compare-abstract: give REFERENCE_DEF, the final DEF of the same release"; exit 1; }
	$(PYTHON) scripts/compare_abstract.py $(REFERENCE_LEF) $(VIEWS)/gpm.lef \
	  --def $(REFERENCE_DEF) $(FINAL_DIR)/gpm.def --macros $(MACRO_MASTERS)

# Testbench, design and lock checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# Own checks of the final design, each tried even after a failure
CHECK_SETTINGS = flow/settings.tcl $(GRADE_SETTINGS)
FINAL_CHECKS = \
  "$(PYTHON) scripts/check_floorplan.py $(RUN)/final/gpm.def --settings $(CHECK_SETTINGS) --lef $(LEFS)" \
  "$(PYTHON) scripts/check_fanout.py $(RUN)/final/gpm.def" \
  "$(PYTHON) scripts/check_vt.py $(RUN)/final/gpm.def" \
  "$(PYTHON) scripts/check_depth.py $(RUN)/final/gpm.v" \
  "$(PYTHON) scripts/check_clock.py $(RUN)/final/clock.rpt --settings $(CHECK_SETTINGS) --out $(RUN)/final/clock_check.txt" \
  "$(PYTHON) scripts/check_stages.py $(RUN)/final/timing.rpt --settings $(CHECK_SETTINGS) --out $(RUN)/final/stage_check.txt" \
  "$(MAKE) --no-print-directory check-fail-routed" \
  "$(MAKE) --no-print-directory equiv-final" \
  "$(MAKE) --no-print-directory hold-cells" \
  "$(MAKE) --no-print-directory clock-spread"
ifneq ($(wildcard sim.mk),)
FINAL_CHECKS += "$(MAKE) --no-print-directory shift-sim NETLIST=$(RUN)/final/gpm.v" \
  "$(MAKE) --no-print-directory reset-sim NETLIST=$(RUN)/final/gpm.v" \
  "$(MAKE) --no-print-directory gate-sim" \
  "$(MAKE) --no-print-directory gate-sim-fail"
endif

# Run the sign-off command in full on one configuration's final database, then the own checks
SIGNOFF_OUT ?= build/signoff-full

.PHONY: signoff-design
signoff-design: final views
	@failed=0; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for check in $(FINAL_CHECKS); do \
	  echo "signoff: $$check"; \
	  $$check || { echo "signoff: failed: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $(SIGNOFF_CONFIG): $$failed failed"; test $$failed -eq 0

# Rebuild every result and sign off release 1.1's database, release 1.2's design laid out anew, the
# 1.2 GHz grade, the low-power revision and its portrait derivative, each with its own checks
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
signoff: final views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-design || failed=$$((failed + 1)); \
	echo "signoff: make eco1-signoff"; \
	$(MAKE) --no-print-directory eco1-signoff || failed=$$((failed + 1)); \
	echo "signoff: make grade-signoff"; \
	$(MAKE) --no-print-directory grade-signoff || failed=$$((failed + 1)); \
	echo "signoff: make lp-signoff"; \
	$(MAKE) --no-print-directory lp-signoff || failed=$$((failed + 1)); \
	echo "signoff: make tall-signoff"; \
	$(MAKE) --no-print-directory tall-signoff || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; test $$failed -eq 0

# Slack and limits only, between layouts
signoff-slack: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff-slack

# Reference model's self-test, and the committed case files against a fresh generation
model-test:
	$(PYTHON) model/test_model.py
	@mkdir -p build/cases
	$(PYTHON) model/make_cases.py --out build/cases > build/cases/make_cases.log
	diff -r -x checks -x gating -x eco1_mutants -x lp_equiv tests/cases build/cases -x make_cases.log
	@echo "model-test: the case files equal a fresh generation"

# Own netlist checks on their good and bad cases
check-tests:
	@mkdir -p build/checks
	cp tests/cases/checks/*.v tests/cases/checks/*.def tests/cases/checks/drc_*.txt tests/cases/checks/*.tsv build/checks/
	cd build/checks && $(PYTHON) $(CURDIR)/scripts/check_depth.py depth_good.v --lanes 8 --words 2
	cd build/checks && ! $(PYTHON) $(CURDIR)/scripts/check_depth.py depth_bad.v --lanes 8 --words 2
	cd build/checks && $(PYTHON) $(CURDIR)/scripts/check_fanout.py fanout_good.def
	cd build/checks && ! $(PYTHON) $(CURDIR)/scripts/check_fanout.py fanout_bad.def
	cd build/checks && $(PYTHON) $(CURDIR)/scripts/check_vt.py vt_good.v
	cd build/checks && ! $(PYTHON) $(CURDIR)/scripts/check_vt.py vt_bad.v
	cd build/checks && $(PYTHON) $(CURDIR)/scripts/drc_compare.py drc_base.txt drc_eco_good.txt \
	  --stock drc_stock.txt --out drc_good.out
	cd build/checks && ! $(PYTHON) $(CURDIR)/scripts/drc_compare.py drc_base.txt drc_eco_bad.txt \
	  --stock drc_stock.txt --out drc_bad.out
	cd build/checks && $(PYTHON) $(CURDIR)/scripts/grade_classes.py grade_classes_good.tsv
	cd build/checks && ! $(PYTHON) $(CURDIR)/scripts/grade_classes.py grade_classes_bad.tsv
	@echo "check-tests: each check passed its good case and refused its bad one"

# Testbench, coverage and mutants on the RTL, as CI runs them

bench-full:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff-bench-full

# Everything that CI runs, each step tried even after a failure
# The levels' groups run side by side, each step in its group in turn, and the
# derivative's refusal of the revision's placement runs once both are placed.
CI_JOBS ?= 8
CI_GROUPS = bench base eco1 grade lp tall
CI_STEPS_bench = model-test check-tests bench-full eco1-bench
CI_STEPS_base = place equiv early check check-fail
ifneq ($(wildcard sim.mk),)
CI_STEPS_base += gate-sim gate-sim-fail
endif
CI_STEPS_eco1 = $(ECO1_CI_STEPS)
CI_STEPS_grade = $(GRADE_CI_STEPS)
CI_STEPS_lp = $(LP_CI_STEPS)
CI_STEPS_tall = $(TALL_CI_STEPS)
CI_STEPS_last = tall-landscape-fail
CI_STEPS = $(foreach group,$(CI_GROUPS) last,$(CI_STEPS_$(group)))
CI_OUT = build/ci

.PHONY: $(addprefix ci-,$(CI_GROUPS) last)

$(addprefix ci-,$(CI_GROUPS) last): ci-%:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS_$*); do \
	  echo "ci-$*: make $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then passed=$$((passed + 1)); \
	  else echo "ci-$*: make $$step failed"; tail -30 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed $$failed" > $(CI_OUT)/$*.count; \
	echo "ci-$*: $$passed passed, $$failed failed in $$(($$(date +%s) - start)) s"

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lp-copy grade-copy eco1-copy > $(CI_OUT)/copies.log 2>&1 || { cat $(CI_OUT)/copies.log; exit 1; }; \
	$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) --output-sync=target $(addprefix ci-,$(CI_GROUPS)); \
	$(MAKE) --no-print-directory ci-last; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS) last; do \
	  test -s $(CI_OUT)/$$group.count || { echo "ci: group $$group left no count"; failed=$$((failed + 1)); continue; }; \
	  read group_passed group_failed < $(CI_OUT)/$$group.count; \
	  passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(($$(date +%s) - start)) s"; test $$failed -eq 0

# Hand-off folder for chip integration, copied from the views and the final database of the release
HANDOFF ?= build/handoff
HANDOFF_FROM ?= $(RUN)/final
CLONE_RECORD ?= runs/clones.rst
HANDOFF_FILES = gpm.gds gpm.lef gpm_SS.lib gpm_FF.lib gpm.v gpm_SS.spef gpm_FF.spef gpm_func.sdc gpm_scan.sdc \
  clones.rst
READBACK_DIR ?= $(HANDOFF)
READBACK_OUT ?= build/readback
READBACK_CORNERS = SS FF

.PHONY: handoff handoff-views readback

handoff:
	@$(MAKE) --no-print-directory handoff-views FINAL_DIR=$(HANDOFF_FROM) VIEWS=$(HANDOFF_FROM)/views

handoff-views: $(FINAL_DIR)/gpm.gds lef liberty sdc netlist spef
	@echo "handoff: copying the views of $(FINAL_DIR) into $(HANDOFF)"
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FINAL_DIR)/gpm.gds $(FINAL_DIR)/gpm.v $(FINAL_DIR)/gpm_SS.spef $(FINAL_DIR)/gpm_FF.spef \
	  $(VIEWS)/gpm.lef $(VIEWS)/gpm_SS.lib $(VIEWS)/gpm_FF.lib $(VIEWS)/gpm_func.sdc $(VIEWS)/gpm_scan.sdc \
	  $(HANDOFF)/
	cp $(CLONE_RECORD) $(HANDOFF)/clones.rst
	$(MAKE) --no-print-directory readback READBACK_DIR=$(HANDOFF)
	$(PYTHON) scripts/manifest.py $(HANDOFF) $(HANDOFF_FILES) \
	  --readback $(foreach corner,$(READBACK_CORNERS),$(READBACK_OUT)/readback_$(corner).log)

# Read the abstract and each corner's timing model back into the timer, one run a corner
readback:
	@mkdir -p $(READBACK_OUT)
	@for corner in $(READBACK_CORNERS); do \
	  echo "readback: $(READBACK_DIR)/gpm.lef with $(READBACK_DIR)/gpm_$$corner.lib"; \
	  RESULTS_DIR=$(READBACK_OUT) CORNER=$$corner LEF_VIEW=$(READBACK_DIR)/gpm.lef \
	    LIBERTY_VIEW=$(READBACK_DIR)/gpm_$$corner.lib $(LAYOUT) flow/readback.tcl \
	    > $(READBACK_OUT)/readback_$$corner.log 2>&1 || { tail -5 $(READBACK_OUT)/readback_$$corner.log; exit 1; }; \
	  grep '^readback:' $(READBACK_OUT)/readback_$$corner.log; \
	done

clean:
	rm -rf $(RUN)

# Simulation checks, where the testbench side provides them
-include sim.mk

# Release 1.2's design, laid out anew
include eco1.mk

# The 1.2 GHz speed grade
include grade.mk

# Low-power revision
include lp.mk

# Revision's RTL against release 1.2's
include lp_equiv.mk

# Portrait derivative of the revision
include tall.mk
