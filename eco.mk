# Release 1.2: the sticky error flag, made as a metal-only change on release 1.1's spare cells
#
# eco/ holds the patches of the RTL and of the testbench. Make applies them to a copy under
# build/, which sign-off's ECO configuration names as its design. The copy is resynthesized only
# as the reference of the equivalence check: the layout is release 1.1's, changed by
# flow/eco_spares.tcl.

ECO_NAME ?= eco1
ECO_COPY ?= build/$(ECO_NAME)
ECO_PATCHES = eco/$(ECO_NAME)_rtl.patch eco/$(ECO_NAME)_tb.patch
ECO_CONFIG ?= signoff/gpm_$(ECO_NAME).toml
ECO_RUN ?= $(RUN)/$(ECO_NAME)

.PHONY: eco-copy eco-synth eco-bench eco-layout eco-gds eco-views eco-signoff

# Copy the RTL, testbench and design description, and apply the patches
eco-copy: $(ECO_COPY)/design.json

$(ECO_COPY)/key: FORCE
	@mkdir -p $(ECO_COPY)
	@$(STAGE_KEY) $@ $(ECO_PATCHES) design.json $(RTL_FILES) $(RTL_SOURCES) $(wildcard tb/*) \
	  scripts/eco_copy.py

$(ECO_COPY)/design.json: $(ECO_COPY)/key
	@echo "eco-copy: $(ECO_PATCHES) applied to a copy in $(ECO_COPY)"
	$(PYTHON) scripts/eco_copy.py --copy $(ECO_COPY) --patch $(ECO_PATCHES)

# Resynthesize the patched copy, the reference of the ECO netlist's equivalence
eco-synth: $(ECO_COPY)/synth/gpm.v

$(ECO_COPY)/synth/key: $(ECO_COPY)/design.json FORCE
	@$(STAGE_KEY) $@ tools/synth.tcl tools/tools.mk flow/settings.tcl $(SDC_FUNC) \
	  scripts/netlist_cells.py $(ECO_COPY)/key --text "$(SDC_FUNC)"

$(ECO_COPY)/synth/gpm.v: $(ECO_COPY)/synth/key
	@echo "eco-synth: $(ECO_COPY)/rtl/files.f with $(SDC_FUNC)"
	RESULTS_DIR=$(ECO_COPY)/synth RTL_FILES=$(ECO_COPY)/rtl/files.f SDC_FILE=$(SDC_FUNC) \
	  $(SYNTHESIZE) > $(ECO_COPY)/synth/synth.log 2>&1 || (tail -20 $(ECO_COPY)/synth/synth.log; exit 1)
	$(PYTHON) scripts/netlist_cells.py $@ --lef $(LEFS) --out $(ECO_COPY)/synth/cells.json \
	  > $(ECO_COPY)/synth/cells.txt || (cat $(ECO_COPY)/synth/cells.txt; exit 1)
	@cat $(ECO_COPY)/synth/cells.txt

# Lock, design and testbench of the patched copy
eco-bench: $(ECO_COPY)/design.json
	signoff run $(ECO_CONFIG) -D copy=$(ECO_COPY) --only lock,design,bench --out build/signoff-$(notdir $(ECO_COPY))-bench

# Wire the flag on the spare cells of the final database, and route what changed
ECO_EDIT = $(ECO_RUN)-edit

$(ECO_EDIT)/key: $(RUN)/final/gpm.odb FORCE
	@mkdir -p $(ECO_EDIT)
	@$(STAGE_KEY) $@ $(RUN)/final/key $(LAYOUT_SCRIPTS) flow/eco_spares.tcl

$(ECO_EDIT)/gpm.odb: $(ECO_EDIT)/key
	@echo "eco-layout: spare cells of $(RUN)/final/gpm.odb"
	RESULTS_DIR=$(ECO_EDIT) INPUT_DB=$(RUN)/final/gpm.odb \
	  $(LAYOUT) flow/eco_spares.tcl > $(ECO_EDIT)/eco.log 2>&1 || (tail -20 $(ECO_EDIT)/eco.log; exit 1)
	@grep '^eco:' $(ECO_EDIT)/eco.log

# Write the ECO's database, netlist and parasitics, and time it
eco-layout: $(ECO_RUN)/gpm.odb

$(ECO_RUN)/key: $(ECO_EDIT)/gpm.odb FORCE
	@$(STAGE_KEY) $@ $(ECO_EDIT)/key $(SCENE_SCRIPTS) flow/final.tcl flow/eco_report.tcl

$(ECO_RUN)/gpm.odb: $(ECO_RUN)/key
	@echo "eco-layout: database, netlist, parasitics and timing of the ECO"
	RESULTS_DIR=$(ECO_RUN) INPUT_DB=$(ECO_EDIT)/gpm.odb $(SCENES) \
	  $(LAYOUT) flow/final.tcl > $(ECO_RUN)/final.log 2>&1 || (tail -20 $(ECO_RUN)/final.log; exit 1)
	cp $(RUN)/final/scan_chains.txt $(ECO_RUN)/scan_chains.txt
	RESULTS_DIR=$(ECO_RUN) INPUT_DB=$(ECO_RUN)/gpm.odb SPEF_SS=$(ECO_RUN)/gpm_SS.spef \
	  SPEF_FF=$(ECO_RUN)/gpm_FF.spef $(SCENES) \
	  $(LAYOUT) flow/eco_report.tcl > $(ECO_RUN)/eco_report.log 2>&1 || (tail -20 $(ECO_RUN)/eco_report.log; exit 1)
	@grep -E '^(clock|timing):' $(ECO_RUN)/final.log
	@cat $(ECO_RUN)/eco_paths.txt

# Stream the ECO's layout
eco-gds: $(ECO_RUN)/gpm.gds

$(ECO_RUN)/gpm.gds: $(ECO_RUN)/gpm.odb scripts/stream_gds.py
	@echo "eco-gds: streaming $(ECO_RUN)/gpm.def"
	$(PYTHON) scripts/stream_gds.py $(ECO_RUN)/gpm.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEFS) --gds $(GDS_FILES) --black-box $(MACRO_MASTERS) --out $@ > $(ECO_RUN)/gds.log 2>&1 \
	  || (tail -20 $(ECO_RUN)/gds.log; exit 1)
	@grep -E '^(stream|FAIL)' $(ECO_RUN)/gds.log
