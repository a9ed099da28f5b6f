# 1.2 GHz speed grade of gpm
#
# The grade is release 1.2's design, with the sticky error flag in logic and the core reset repair, built beside release
# 1.x in a folder of its own with its own constraints and settings. Each grade-STAGE target runs
# the same stage rule with the grade's variables, so that release 1.x's build reads nothing of it.

GRADE ?= gpm_1200
GRADE_RUN ?= build/$(GRADE)
GRADE_COPY = $(GRADE_RUN)/src
GRADE_SDC_FUNC = constraints/$(GRADE)/func/gpm.sdc
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_PERIOD_NS = 0.833
GRADE_VARS = RUN=$(GRADE_RUN) RTL_FILES=$(GRADE_COPY)/rtl/files.f SDC_FUNC=$(GRADE_SDC_FUNC) \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) GRADE_SETTINGS=flow/$(GRADE).tcl SIM_OUT=$(GRADE_RUN)/sim \
  EQUIV_FINAL_DIR=$(realpath build)/equiv-final-$(GRADE) HANDOFF=build/handoff-$(GRADE) \
  READBACK_OUT=build/readback-$(GRADE) HANDOFF_FROM=$(GRADE_RUN)/final \
  SIGNOFF_OUT=build/signoff-$(GRADE) EARLY_OUT=build/signoff-early-$(GRADE) \
  CLONE_RECORD=runs/clones_$(GRADE).rst GATE_SIM_OUT=$(GRADE_RUN)/gate-sim \
  GATE_SIM_ARGS="--testbench $(GRADE_COPY)/tb/gpm_tb.sv --patch-root $(GRADE_COPY)"
GRADE_STAGES = synth floorplan place clock route eco final gds views equiv check check-fail early \
  equiv-final hold-cells clock-spread shift-sim reset-sim handoff signoff-design

.PHONY: grade-copy $(addprefix grade-,$(GRADE_STAGES)) grade-signoff grade-ci

# Copy release 1.1's RTL and testbench, apply release 1.2's patches and the reset repair, and give core_clk the
# grade's period
grade-copy: $(GRADE_COPY)/design.json

$(GRADE_COPY)/key: FORCE
	@mkdir -p $(GRADE_COPY)
	@$(STAGE_KEY) $@ $(ECO1_PATCHES) design.json $(RTL_FILES) $(RTL_SOURCES) $(wildcard tb/*) \
	  scripts/eco_copy.py --text "$(GRADE_PERIOD_NS) $(GRADE_SDC_FUNC)"

$(GRADE_COPY)/design.json: $(GRADE_COPY)/key
	@echo "grade-copy: $(ECO1_PATCHES) applied to a copy in $(GRADE_COPY), core_clk at $(GRADE_PERIOD_NS) ns"
	$(PYTHON) scripts/eco_copy.py --copy $(GRADE_COPY) --patch $(ECO1_PATCHES) \
	  --clock core_clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_FUNC)

# Run one stage or check of the grade
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_COPY)/design.json
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Sign-off and own checks of the grade, and its abstract against release 1.1's
grade-signoff: grade-final grade-views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-design $(GRADE_VARS) || failed=$$((failed + 1)); \
	echo "signoff: make grade-abstract"; \
	$(MAKE) --no-print-directory grade-abstract || { echo "signoff: failed: make grade-abstract"; failed=$$((failed + 1)); }; \
	test $$failed -eq 0

# Outline, pins and macro masters against release 1.1's abstract and final DEF
.PHONY: grade-abstract
grade-abstract: $(RUN)/final/gpm.odb
	@$(MAKE) --no-print-directory lef
	@$(MAKE) --no-print-directory compare-abstract $(GRADE_VARS) VIEWS=$(GRADE_RUN)/views \
	  FINAL_DIR=$(GRADE_RUN)/final REFERENCE_LEF=$(RUN)/views/gpm.lef REFERENCE_DEF=$(RUN)/final/gpm.def

# What CI runs of the grade: the flow through placement, its proof, sign-off's early run, and
# the floorplan and scan check with its refusal of a spoiled copy
GRADE_CI_STEPS = grade-place grade-equiv grade-early grade-check grade-check-fail

grade-ci:
	@passed=0; failed=0; \
	for step in $(GRADE_CI_STEPS); do \
	  echo "grade-ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "grade-ci: make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "grade-ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Time release 1.1's final database with the grade's constraints, and class the failing endpoints
GRADE_PLAN = build/$(GRADE)-plan

.PHONY: grade-plan
grade-plan: $(RUN)/final/gpm.odb
	@mkdir -p $(GRADE_PLAN)
	RESULTS_DIR=$(GRADE_PLAN) INPUT_DB=$(RUN)/final/gpm.odb CLASS_SDC=$(GRADE_SDC_FUNC) \
	  SPEF_SS=$(RUN)/final/gpm_SS.spef $(LAYOUT) flow/grade_classes.tcl > $(GRADE_PLAN)/classes.log 2>&1 \
	  || (tail -20 $(GRADE_PLAN)/classes.log; exit 1)
	@grep '^grade_classes:' $(GRADE_PLAN)/classes.log
	$(PYTHON) scripts/grade_classes.py $(GRADE_PLAN)/grade_classes.tsv --out $(GRADE_PLAN)/classes.txt

# Run every rule of the kit's deck over the grade's whole die
GRADE_DRC_THREADS ?= 4

.PHONY: grade-drc-full
grade-drc-full:
	@test -s $(GRADE_RUN)/final/gpm.gds || { echo "grade-drc-full: $(GRADE_RUN)/final/gpm.gds is missing"; exit 1; }
	@rm -rf $(GRADE_RUN)/drc-full && mkdir -p $(GRADE_RUN)/drc-full
	@echo "grade-drc-full: every rule of $(KIT_DECK) on $(GRADE_RUN)/final/gpm.gds"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) scripts/drc_rules.py $(GRADE_RUN)/final/gpm.gds --deck $(KIT_DECK) --rules '*' \
	  --threads $(GRADE_DRC_THREADS) --out $(GRADE_RUN)/drc-full > $(GRADE_RUN)/drc-full.log 2>&1; status=$$?; \
	echo "grade-drc-full: exit $$status after $$(($$(date +%s) - start)) s"; \
	test -s $(GRADE_RUN)/drc-full/counts.txt && cat $(GRADE_RUN)/drc-full/counts.txt; exit $$status
