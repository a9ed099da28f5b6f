# Release 1.2's design at 1.0 GHz, laid out anew
#
# gpm_eco1 is release 1.1's RTL with release 1.2's patches and the core reset repair, built in a folder
# of its own with release 1.1's constraints and settings. Each eco1-STAGE target runs the same stage rule
# with the level's variables, so that release 1.1's build reads nothing of it. Release 1.2's metal-only
# change of release 1.1's database (eco.mk) is outside the build from this level on.

ECO_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch
RESET_PATCHES = eco/reset_rtl.patch eco/reset_tb.patch

ECO1 ?= gpm_eco1
ECO1_RUN ?= build/$(ECO1)
ECO1_COPY = $(ECO1_RUN)/src
ECO1_PATCHES = $(ECO_PATCHES) $(RESET_PATCHES)
ECO1_CONFIG = signoff/$(ECO1).toml
ECO1_VARS = RUN=$(ECO1_RUN) RTL_FILES=$(ECO1_COPY)/rtl/files.f SIGNOFF_CONFIG=$(ECO1_CONFIG) \
  GRADE_SETTINGS=flow/$(ECO1).tcl \
  SIM_OUT=$(ECO1_RUN)/sim EQUIV_FINAL_DIR=$(realpath build)/equiv-final-$(ECO1) HANDOFF=build/handoff-$(ECO1) \
  READBACK_OUT=build/readback-$(ECO1) HANDOFF_FROM=$(ECO1_RUN)/final \
  SIGNOFF_OUT=build/signoff-$(ECO1) EARLY_OUT=build/signoff-early-$(ECO1) GATE_SIM_OUT=$(ECO1_RUN)/gate-sim \
  GATE_SIM_ARGS="--testbench $(ECO1_COPY)/tb/gpm_tb.sv --patch-root $(ECO1_COPY)"
ECO1_STAGES = synth floorplan place clock route eco final gds views equiv check check-fail early \
  equiv-final hold-cells clock-spread shift-sim reset-sim gate-sim handoff signoff-design

.PHONY: eco1-copy $(addprefix eco1-,$(ECO1_STAGES)) eco1-bench eco1-signoff eco1-abstract eco1-ci

# Copy release 1.1's RTL and testbench, and apply release 1.2's patches and the reset repair
eco1-copy: $(ECO1_COPY)/design.json

$(ECO1_COPY)/key: FORCE
	@mkdir -p $(ECO1_COPY)
	@$(STAGE_KEY) $@ $(ECO1_PATCHES) design.json $(RTL_FILES) $(RTL_SOURCES) $(wildcard tb/*) \
	  scripts/eco_copy.py

$(ECO1_COPY)/design.json: $(ECO1_COPY)/key
	@echo "eco1-copy: $(ECO1_PATCHES) applied to a copy in $(ECO1_COPY)"
	$(PYTHON) scripts/eco_copy.py --copy $(ECO1_COPY) --patch $(ECO1_PATCHES)

# Run one stage or check of the level
$(addprefix eco1-,$(ECO1_STAGES)): eco1-%: $(ECO1_COPY)/design.json
	@$(MAKE) --no-print-directory $* $(ECO1_VARS)

# Lock, design and testbench of the level's RTL
eco1-bench: $(ECO1_COPY)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(CI_JOBS) --out build/signoff-$(ECO1)-bench

# Sign-off and own checks of the level, and its abstract against release 1.1's
eco1-signoff: eco1-final eco1-views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-design $(ECO1_VARS) || failed=$$((failed + 1)); \
	echo "signoff: make eco1-abstract"; \
	$(MAKE) --no-print-directory eco1-abstract || { echo "signoff: failed: make eco1-abstract"; failed=$$((failed + 1)); }; \
	test $$failed -eq 0

# Outline, pins and macro masters against release 1.1's abstract and final DEF
eco1-abstract: $(RUN)/final/gpm.odb
	@$(MAKE) --no-print-directory lef
	@$(MAKE) --no-print-directory compare-abstract $(ECO1_VARS) VIEWS=$(ECO1_RUN)/views \
	  FINAL_DIR=$(ECO1_RUN)/final REFERENCE_LEF=$(RUN)/views/gpm.lef REFERENCE_DEF=$(RUN)/final/gpm.def

# What CI runs of the level: the flow through placement, its proof, sign-off's early run, and the
# floorplan and scan check with its refusal of a spoiled copy
ECO1_CI_STEPS = eco1-place eco1-equiv eco1-early eco1-check eco1-check-fail
