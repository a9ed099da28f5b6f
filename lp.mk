# Low-power revision of release 1.2 at 1.0 GHz
#
# The revision is release 1.2's design, with the sticky error flag in logic and each SRAM clocked
# only when it is accessed, built in a folder of its own from a copy of the RTL with release 1.2's
# patches, its own and the core reset repair. Each lp-STAGE target runs the same stage rule with the revision's
# variables, so that release 1.x's build reads nothing of it.

LP ?= gpm_lp
LP_RUN ?= build/$(LP)
LP_COPY = $(LP_RUN)/src
LP_PATCHES = $(ECO_PATCHES) eco/lp_rtl.patch $(RESET_PATCHES)
LP_CONFIG = signoff/$(LP).toml
LP_GATE_CHECKERS = tests/gating/gate_check.sv tests/gating/sram_gate_check.sv
LP_VARS = RUN=$(LP_RUN) RTL_FILES=$(LP_COPY)/rtl/files.f SIGNOFF_CONFIG=$(LP_CONFIG) \
  GRADE_SETTINGS=flow/$(LP).tcl SIM_OUT=$(LP_RUN)/sim \
  EQUIV_FINAL_DIR=$(realpath build)/equiv-final-$(LP) HANDOFF=build/handoff-$(LP) \
  READBACK_OUT=build/readback-$(LP) HANDOFF_FROM=$(LP_RUN)/final \
  SIGNOFF_OUT=build/signoff-$(LP) EARLY_OUT=build/signoff-early-$(LP) \
  CLONE_RECORD=runs/clones_$(LP).rst GATE_SIM_OUT=$(LP_RUN)/gate-sim \
  GATE_SIM_ARGS="--testbench $(LP_COPY)/tb/gpm_tb.sv --patch-root $(LP_COPY) --checker $(LP_GATE_CHECKERS)" \
  GATE_SIM_FAIL_PATCHES="$(GATE_SIM_FAIL_PATCHES) $(LP_GATE_FAIL_PATCHES)" \
  PICTURE=doc/$(LP)_placed.png ROUTED_PICTURE=doc/$(LP)_routed.png
LP_GATE_FAIL_PATCHES = tests/cases/gating/sram_gate_open.patch tests/cases/gating/sram_gate_shut.patch \
  tests/cases/gating/sram_ce_stuck.patch
LP_STAGES = synth floorplan place clock route eco final gds views equiv check check-fail early \
  equiv-final hold-cells clock-spread shift-sim shift-sim-fail reset-sim gate-sim gate-sim-fail handoff signoff-design picture

.PHONY: lp-copy $(addprefix lp-,$(LP_STAGES)) lp-bench lp-signoff lp-abstract lp-ci

# Copy release 1.1's RTL and testbench, and apply release 1.2's patches, the revision's and the reset repair
lp-copy: $(LP_COPY)/design.json

$(LP_COPY)/key: FORCE
	@mkdir -p $(LP_COPY)
	@$(STAGE_KEY) $@ $(LP_PATCHES) design.json $(RTL_FILES) $(RTL_SOURCES) $(wildcard tb/*) \
	  scripts/eco_copy.py

$(LP_COPY)/design.json: $(LP_COPY)/key
	@echo "lp-copy: $(LP_PATCHES) applied to a copy in $(LP_COPY)"
	$(PYTHON) scripts/eco_copy.py --copy $(LP_COPY) --patch $(LP_PATCHES)

# Run one stage or check of the revision
$(addprefix lp-,$(LP_STAGES)): lp-%: $(LP_COPY)/design.json
	@$(MAKE) --no-print-directory $* $(LP_VARS)

# Lock, design and testbench of the revision's RTL
lp-bench: $(LP_COPY)/design.json
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(CI_JOBS) --out build/signoff-$(LP)-bench

# Sign-off and own checks of the revision, its abstract against release 1.1's, and its RTL's proofs
# against release 1.2's
lp-signoff: lp-final lp-views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-design $(LP_VARS) || failed=$$((failed + 1)); \
	for check in lp-abstract lp-equiv-release lp-equiv-release-scan lp-equiv-release-fail \
	  "lp-shift-sim-fail NETLIST=$(LP_RUN)/final/gpm.v"; do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: failed: make $$check"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Outline, pins and macro masters against release 1.1's abstract and final DEF
lp-abstract: $(RUN)/final/gpm.odb
	@$(MAKE) --no-print-directory lef
	@$(MAKE) --no-print-directory compare-abstract $(LP_VARS) VIEWS=$(LP_RUN)/views \
	  FINAL_DIR=$(LP_RUN)/final REFERENCE_LEF=$(RUN)/views/gpm.lef REFERENCE_DEF=$(RUN)/final/gpm.def

# What CI runs of the revision: the flow through placement, its proof, sign-off's early run, the
# floorplan and scan check with its refusal of a spoiled copy, the SRAM gates' activity, and the shift
# simulation with its refusal of a gate whose test pin is tied low
LP_CI_STEPS = lp-place lp-equiv lp-early lp-check lp-check-fail lp-gate-sim lp-gate-sim-fail lp-shift-sim \
  lp-shift-sim-fail

lp-ci:
	@passed=0; failed=0; \
	for step in $(LP_CI_STEPS); do \
	  echo "lp-ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "lp-ci: make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "lp-ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Worst setup slack of each clone set at placement and on the final database, for the clone record
lp-clone-slack: $(LP_COPY)/design.json
	RESULTS_DIR=$(LP_RUN)/place INPUT_DB=$(LP_RUN)/place/gpm.odb GRADE_SETTINGS=flow/$(LP).tcl $(SCENES) \
	  $(LAYOUT) flow/clone_slack.tcl > $(LP_RUN)/place/clone_slack.log 2>&1 || (tail -20 $(LP_RUN)/place/clone_slack.log; exit 1)
	RESULTS_DIR=$(LP_RUN)/final INPUT_DB=$(LP_RUN)/final/gpm.odb SPEF_SS=$(LP_RUN)/final/gpm_SS.spef \
	  GRADE_SETTINGS=flow/$(LP).tcl $(SCENES) \
	  $(LAYOUT) flow/clone_slack.tcl > $(LP_RUN)/final/clone_slack.log 2>&1 || (tail -20 $(LP_RUN)/final/clone_slack.log; exit 1)
	@grep '^clone_slack:' $(LP_RUN)/final/clone_slack.log | awk '{print $$5}' > $(LP_RUN)/final/clone_slack.txt
	@grep '^clone_slack:' $(LP_RUN)/place/clone_slack.log | paste - $(LP_RUN)/final/clone_slack.txt
