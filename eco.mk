# Release 1.2: the sticky error flag, made as a metal-only change on release 1.1's spare cells
#
# From release 1.6 the Makefile no longer includes this file, because gpm_eco1 is laid out anew from the
# patched RTL (eco1.mk). Its targets run at commit 233f31a.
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
	signoff run $(ECO_CONFIG) -D copy=$(ECO_COPY) --only lock,design,bench -j $(CI_JOBS) --out build/signoff-$(notdir $(ECO_COPY))-bench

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

# Checks of the ECO
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
ECO_MASK = $(ECO_RUN)/mask
ECO_DRC_MARGIN ?= 5
ECO_DRC_THREADS ?= 4
R11_DEF_SHA256 = d5a653e3079489b1e0346788fb024d23cc876db99b5eab67d3d7aa5d2c1d9ee1

.PHONY: base-def eco-figures mask-diff mask-diff-fail eco-drc eco-drc-sample eco-equiv eco-abstract

# Release 1.1's final DEF, rebuilt from the committed files, must equal run R11's byte for byte
base-def: $(RUN)/final/gpm.odb
	@sum=$$(sha256sum $(RUN)/final/gpm.def | cut -d' ' -f1); \
	echo "base-def: $(RUN)/final/gpm.def sha256 $$sum"; \
	echo "base-def: run R11's final DEF sha256 $(R11_DEF_SHA256)"; \
	test "$$sum" = "$(R11_DEF_SHA256)" || { echo "base-def: the rebuilt DEF differs from R11's"; exit 1; }

# Spare cells used, nets cut, added and rerouted, and wire added
eco-figures: $(ECO_RUN)/gpm.odb
	$(PYTHON) scripts/eco_figures.py $(RUN)/final/gpm.def $(ECO_RUN)/gpm.def --out $(ECO_RUN)/eco_figures.txt

# XOR the ECO's stream with release 1.1's, layer by layer
mask-diff: $(ECO_RUN)/gpm.gds $(RUN)/final/gpm.gds
	@mkdir -p $(ECO_MASK)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(RUN)/final/gpm.gds $(ECO_RUN)/gpm.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(ECO_MASK)/layers.txt --window $(ECO_MASK)/window.txt

# The same comparison must refuse a copy with a gate shape and a moved cell in the changed region
mask-diff-fail:
	@test -s $(ECO_MASK)/window.txt || { echo "mask-diff-fail: run make mask-diff first"; exit 1; }
	window="$$(awk -v m=$(ECO_DRC_MARGIN) '{printf "%.3f %.3f %.3f %.3f", \
	  ($$1 > m ? $$1 - m : 0), ($$2 > m ? $$2 - m : 0), $$3 + m, $$4 + m}' $(ECO_MASK)/window.txt)"; \
	$(KLAYOUT_PYTHON) scripts/spoil_gds.py $(RUN)/final/gpm.gds --window $$window --clip-only \
	  --out $(ECO_MASK)/base_window.gds && \
	$(KLAYOUT_PYTHON) scripts/spoil_gds.py $(ECO_RUN)/gpm.gds --window $$window --out $(ECO_MASK)/spoiled.gds
	! $(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_MASK)/base_window.gds $(ECO_MASK)/spoiled.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(ECO_MASK)/spoiled.txt > $(ECO_MASK)/spoiled.log
	grep -q "FAIL layer GATE differs" $(ECO_MASK)/spoiled.log
	grep -q "FAIL 1 cell instances removed or moved, 1 added or moved" $(ECO_MASK)/spoiled.log
	@echo "mask-diff-fail: the comparison refused the gate shape and the moved cell"

# Run the kit's rules of every changed layer over the changed region and a margin, on both streams
eco-drc:
	@test -s $(ECO_MASK)/layers.txt || { echo "eco-drc: run make mask-diff first"; exit 1; }
	window="$$(awk -v m=$(ECO_DRC_MARGIN) '{printf "%.3f %.3f %.3f %.3f", \
	  ($$1 > m ? $$1 - m : 0), ($$2 > m ? $$2 - m : 0), $$3 + m, $$4 + m}' $(ECO_MASK)/window.txt)"; \
	rules="$$(awk 'NR > 1 && $$1 ~ /^[MV][0-9]$$/ {printf "%s.* ", $$1}' $(ECO_MASK)/layers.txt)"; \
	test -n "$$rules" || { echo "eco-drc: no changed metal or via layer"; exit 1; }; \
	echo "eco-drc: rules $$rules over $$window um"; \
	for side in base eco; do \
	  gds=$$(test $$side = base && echo $(RUN)/final/gpm.gds || echo $(ECO_RUN)/gpm.gds); \
	  rm -f $(ECO_RUN)/drc-$$side/counts.txt; \
	  $(KLAYOUT_PYTHON) scripts/drc_rules.py $$gds --deck $(KIT_DECK) --rules $$rules --window $$window --flat \
	    --threads $(ECO_DRC_THREADS) --out $(ECO_RUN)/drc-$$side > $(ECO_RUN)/drc-$$side.log 2>&1 & \
	done; wait; \
	for side in base eco; do \
	  test -s $(ECO_RUN)/drc-$$side/counts.txt || { tail -5 $(ECO_RUN)/drc-$$side.log; exit 1; }; \
	done
	window="$$(awk -v m=$(ECO_DRC_MARGIN) '{printf "%.3f %.3f %.3f %.3f", \
	  ($$1 > m ? $$1 - m : 0), ($$2 > m ? $$2 - m : 0), $$3 + m, $$4 + m}' $(ECO_MASK)/window.txt)"; \
	$(PYTHON) scripts/drc_compare.py $(ECO_RUN)/drc-base/counts.txt $(ECO_RUN)/drc-eco/counts.txt \
	  --reports $(ECO_RUN)/drc-base/report.lyrdb $(ECO_RUN)/drc-eco/report.lyrdb \
	  --stock build/signoff-full/drc/violations.txt --window $$window \
	  --out $(ECO_RUN)/drc_compare.txt

# Which of sign-off's DRC windows covered the changed region
eco-drc-sample:
	$(KLAYOUT_PYTHON) scripts/drc_sample.py build/signoff-$(ECO_NAME)/drc $(ECO_MASK)/window.txt

# Prove the ECO's netlist equal to the patched RTL register by register
eco-equiv: $(ECO_RUN)/gpm.odb $(ECO_COPY)/design.json
	@$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(ECO_RUN)/gpm.v \
	  EQUIV_FINAL_RTL="$$(sed -e 's|//.*||' $(ECO_COPY)/rtl/files.f | tr '\n' ' ')" \
	  EQUIV_FINAL_DIR=$(realpath build)/equiv-$(ECO_NAME)

# The same proof against release 1.1's RTL must fail: the flag's flop has no partner there
.PHONY: eco-equiv-fail
eco-equiv-fail: $(ECO_RUN)/gpm.odb
	! $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(ECO_RUN)/gpm.v \
	  EQUIV_FINAL_DIR=$(realpath build)/equiv-$(ECO_NAME)-fail > build/equiv-$(ECO_NAME)-fail.log 2>&1
	grep -q "Verdict: NOT-EQUIVALENT" build/equiv-$(ECO_NAME)-fail/run.log
	@echo "eco-equiv-fail: the ECO's netlist is not equal to release 1.1's RTL, as it must not be"

# The ECO's abstract against release 1.1's
eco-abstract: $(ECO_RUN)/gpm.odb
	@$(MAKE) --no-print-directory lef
	@$(MAKE) --no-print-directory compare-abstract FINAL_DIR=$(ECO_RUN) VIEWS=$(ECO_RUN)/views \
	  REFERENCE_LEF=$(VIEWS)/gpm.lef REFERENCE_DEF=$(RUN)/final/gpm.def

# Everything that the ECO's sign-off reads
.PHONY: eco-build
eco-build: eco-synth eco-layout eco-gds

# Own checks of the ECO, each tried even after a failure
ECO_CHECKS = \
  "$(MAKE) --no-print-directory base-def" \
  "$(MAKE) --no-print-directory eco-figures" \
  "$(MAKE) --no-print-directory eco-equiv" \
  "$(MAKE) --no-print-directory eco-abstract" \
  "$(MAKE) --no-print-directory mask-diff" \
  "$(MAKE) --no-print-directory mask-diff-fail" \
  "$(MAKE) --no-print-directory eco-drc" \
  "$(MAKE) --no-print-directory eco-drc-sample"
ifneq ($(wildcard sim.mk),)
ECO_CHECKS += "$(MAKE) --no-print-directory shift-sim NETLIST=$(ECO_RUN)/gpm.v SIM_OUT=build/sim-$(ECO_NAME)" \
  "$(MAKE) --no-print-directory reset-sim NETLIST=$(ECO_RUN)/gpm.v RESET_RTL_FILES=$(ECO_COPY)/rtl/files.f \
    SIM_OUT=build/sim-$(ECO_NAME)"
endif

# Worst slack of each clock in every scene, of release 1.1's database and of the ECO's
.PHONY: clock-slack
clock-slack:
	@for dir in $(RUN)/final $(ECO_RUN); do \
	  RESULTS_DIR=$$dir INPUT_DB=$$dir/gpm.odb SPEF_SS=$$dir/gpm_SS.spef SPEF_FF=$$dir/gpm_FF.spef $(SCENES) \
	    $(LAYOUT) flow/clock_slack.tcl > $$dir/clock_slack.log 2>&1 || { tail -5 $$dir/clock_slack.log; exit 1; }; \
	  echo "clock-slack: $$dir"; cat $$dir/clock_slack.txt; \
	done

# Hand mutants of the flag, each a copy of the patched RTL run through the sign-off bench; the list
# says what each one changes, and the target fails while any of them survives
.PHONY: eco-mutants
eco-mutants: $(ECO_COPY)/design.json
	$(PYTHON) scripts/eco_mutants.py --copy $(ECO_COPY) --config $(ECO_CONFIG) \
	  --mutants tests/cases/$(ECO_NAME)_mutants/mutants.txt --out build/$(ECO_NAME)-mutants

# Prove each surviving hand mutant against the ECO's netlist, which eco-equiv proves equal to the
# patched RTL: a mutant that proves equal changes nothing that the bench could see
.PHONY: eco-mutants-equiv
eco-mutants-equiv: $(ECO_RUN)/gpm.odb
	@test -s build/$(ECO_NAME)-mutants/mutants.txt || { echo "eco-mutants-equiv: run make eco-mutants first"; exit 1; }
	@unproved=0; \
	for mutant in $$(awk '$$2 == "survived" {print $$1}' build/$(ECO_NAME)-mutants/mutants.txt); do \
	  files="$$(sed -e 's|//.*||' build/$(ECO_NAME)-mutants/$$mutant/rtl/files.f | tr '\n' ' ')"; \
	  dir=$(realpath build)/equiv-$(ECO_NAME)-mutant-$$mutant; \
	  $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(ECO_RUN)/gpm.v EQUIV_FINAL_RTL="$$files" \
	    EQUIV_FINAL_DIR=$$dir > $$dir.log 2>&1; \
	  verdict="$$(grep -o 'Verdict: [A-Z-]*' $$dir/run.log 2>/dev/null || echo 'no verdict')"; \
	  echo "eco-mutants-equiv: $$mutant: $$verdict"; \
	  case "$$verdict" in "Verdict: EQUIVALENT") ;; *) unproved=$$((unproved + 1));; esac; \
	done; \
	echo "eco-mutants-equiv: $$unproved surviving mutants not proved equal"; test $$unproved -eq 0

# Decide the hand mutants by sequential proofs against the patched RTL from the bus reset: an induction of
# the open tools with a written invariant, held to the equivalence checker both ways. The bench's catches
# must prove different, and the two survivors that eco-mutants-equiv proves must prove equal.
MUTANT_PROOF_OUT = build/mutant-proof
MUTANT_PROOF = $(PYTHON) scripts/mutant_proof.py --copy $(ECO_COPY) --mutants tests/cases/$(ECO_NAME)_mutants/mutants.txt \
  --reference "$(MUTANT_REFERENCE)" --checker "$(MUTANT_EQUIV)" --job "$(MUTANT_EQUIV_JOB)"

.PHONY: eco-mutants-proof eco-mutants-proof-fail
eco-mutants-proof: $(ECO_COPY)/design.json
	$(MUTANT_PROOF) --out $(MUTANT_PROOF_OUT)/proof --plain \
	  --decide no_write_pending no_bus_ready no_access_error \
	  --equivalent no_hwrite clear_first \
	  --different any_address set_any_cycle set_not_ready no_set no_clear no_bus_reset bit3_zero bit4_flag

# The same script must refuse a caught mutant named as equivalent, and a weakened invariant
eco-mutants-proof-fail: $(ECO_COPY)/design.json
	@mkdir -p $(MUTANT_PROOF_OUT)
	! $(MUTANT_PROOF) --out $(MUTANT_PROOF_OUT)/fail-caught --equivalent any_address \
	  > $(MUTANT_PROOF_OUT)/fail-caught.log 2>&1
	grep -q "any_address: DIFFERENT at cycle" $(MUTANT_PROOF_OUT)/fail-caught.log
	grep -q "any_address: expected EQUIVALENT" $(MUTANT_PROOF_OUT)/fail-caught.log
	! $(MUTANT_PROOF) --out $(MUTANT_PROOF_OUT)/fail-weakened --decide no_write_pending --spoil-invariant \
	  --induction-depth 1 > $(MUTANT_PROOF_OUT)/fail-weakened.log 2>&1
	grep -q "no_write_pending: UNDECIDED" $(MUTANT_PROOF_OUT)/fail-weakened.log
	@echo "eco-mutants-proof-fail: the script refused both"
