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
SIGNOFF_CONFIG ?= signoff/gpm.toml

include tools/tools.mk

STAGE_KEY = $(PYTHON) scripts/stage_key.py
LAYOUT_SCRIPTS := flow/settings.tcl flow/setup.tcl

.PHONY: all synth floorplan place clock route eco picture equiv early check check-fail bench ci clean FORCE
.DELETE_ON_ERROR:

all: place

# Each stage depends on a key file that changes only with the content of its inputs
synth: $(RUN)/synth/gpm.v
floorplan: $(RUN)/floorplan/gpm.odb
place: $(RUN)/place/gpm.odb

# Synthesize at the slow corner
$(RUN)/synth/key: FORCE
	@$(STAGE_KEY) $@ tools/synth.tcl tools/tools.mk flow/settings.tcl $(SDC_FUNC) \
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
	  flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl scripts/floorplan_size.py scripts/flow_settings.py

$(RUN)/floorplan/gpm.odb: $(RUN)/floorplan/key
	@echo "floorplan: sizing the core"
	$(PYTHON) scripts/floorplan_size.py $(RUN)/synth/cells.json --out $(RUN)/floorplan/outline.tcl
	RESULTS_DIR=$(RUN)/floorplan NETLIST=$(RUN)/synth/gpm.v OUTLINE=$(RUN)/floorplan/outline.tcl \
	  $(LAYOUT) flow/floorplan.tcl > $(RUN)/floorplan/floorplan.log 2>&1 \
	  || (tail -20 $(RUN)/floorplan/floorplan.log; exit 1)
	@grep '^scan:' $(RUN)/floorplan/floorplan.log

# Place globally, stitch the chains, repair, legalize and time
$(RUN)/place/key: $(RUN)/floorplan/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/floorplan/key $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan.tcl flow/report.tcl

$(RUN)/place/gpm.odb: $(RUN)/place/key
	@echo "place: global placement, scan chains, repair"
	RESULTS_DIR=$(RUN)/place INPUT_DB=$(RUN)/floorplan/gpm.odb SDC_FILE=$(SDC_FUNC) \
	  $(LAYOUT) flow/place.tcl > $(RUN)/place/place.log 2>&1 \
	  || (tail -20 $(RUN)/place/place.log; exit 1)
	@grep -E '^(scan|timing):' $(RUN)/place/place.log
	@! grep -E '$(LAYOUT_UNMATCHED)' $(RUN)/place/place.log || (echo "place: a constraint matches nothing"; exit 1)

# Build the clock tree and repair setup and hold
clock: $(RUN)/clock/gpm.odb

$(RUN)/clock/key: $(RUN)/place/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(RUN)/place/key $(SDC_FUNC) $(LAYOUT_SCRIPTS) flow/clock.tcl flow/report.tcl

$(RUN)/clock/gpm.odb: $(RUN)/clock/key
	@echo "clock: tree, setup and hold repair"
	RESULTS_DIR=$(RUN)/clock INPUT_DB=$(RUN)/place/gpm.odb SDC_FILE=$(SDC_FUNC) \
	  $(LAYOUT) flow/clock.tcl > $(RUN)/clock/clock.log 2>&1 \
	  || (tail -20 $(RUN)/clock/clock.log; exit 1)
	@grep -E '^timing:' $(RUN)/clock/clock.log

# Routing and the ECO round follow the clock stage
route eco:
	@echo "$@: not in the flow yet"; exit 1

# Picture of the placed design, drawn without the power grid so that the cells show
PICTURE ?= doc/gpm_placed.png

picture: $(PICTURE)

$(PICTURE): $(RUN)/place/gpm.odb flow/picture.tcl
	awk '/^SPECIALNETS/ {grid = 1} /^    - (VDD|VSS) \+ NET/ {pin = 1} !grid && !pin {print} \
	  /;[[:space:]]*$$/ {pin = 0} /^END SPECIALNETS/ {grid = 0}' $(RUN)/place/gpm.def > $(RUN)/place/picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RUN)/place/picture.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/picture.tcl > $(RUN)/place/picture.log 2>&1 \
	  || (tail -20 $(RUN)/place/picture.log; exit 1)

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

# Constraints and taps by sign-off before routing
early: $(RUN)/place/gpm.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RUN)/place/gpm.def --out build/signoff-early

# Floorplan and scan targets on the placed design
check: $(RUN)/place/gpm.odb
	$(PYTHON) scripts/check_floorplan.py $(RUN)/place/gpm.def --settings flow/settings.tcl --lef $(LEFS)

# The same check must refuse a spoiled copy, on exactly the spoiled figures
SPOILED = keepout_cells keepout_rows keepout_shapes_m1_m7 bank_columns bank_stacks pins_by_side scan_chains \
  chain_lengths flops_on_chains

check-fail: $(RUN)/place/gpm.odb
	$(PYTHON) scripts/spoil_def.py $(RUN)/place/gpm.def --out $(RUN)/check-fail/gpm.def
	$(PYTHON) scripts/check_floorplan.py $(RUN)/check-fail/gpm.def --settings flow/settings.tcl --lef $(LEFS) \
	  --expect-fail $(SPOILED)

# Testbench, design and lock checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# Everything that CI runs, each step tried even after a failure
CI_STEPS = bench place equiv early check check-fail

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci: make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(RUN)
