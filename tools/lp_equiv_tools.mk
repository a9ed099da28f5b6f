# Commands of the revision's RTL proof against release 1.2

# Reference of each RTL, with the SRAM models read as logic, so the macro libraries stay out
LP_EQUIV_CELL_LIBS = $(filter-out $(foreach master,$(MACRO_MASTERS),$(LIB_DIR)/$(master).lib),$(EQUIV_LIBS))
LP_EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top gpm $(addprefix --lib ,$(LP_EQUIV_CELL_LIBS)) \
  -o {out} --findings {findings} {files}

# Register-paired jobs, one with scan_en held at 0 and one with it free
LP_EQUIV_JOB = tools/eqcheck_lp_release.yml
LP_EQUIV_SCAN_JOB = tools/eqcheck_lp_release_scan.yml
LP_EQUIV = $(EQUIV_TOOL) --config {job}

# The checker's budget is 1200 s, and the script ends it a minute later
LP_EQUIV_WALL = 1260

# Report of the checker: its keys, verdicts and exit codes
LP_EQUIV_READ = --report report.json --verdict-key verdict --claim-key claim --why-key why \
  --proved EQUIVALENT --proved-exit 0 --differs NOT-EQUIVALENT --differs-exit 1
