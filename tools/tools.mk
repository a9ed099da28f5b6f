# Commands of the synthesis, layout and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis reads the settings and writes into $(RESULTS_DIR)
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# The router runs a flow script and exits
LAYOUT = $(LAYOUT_TOOL) -exit

# Messages of the router's timer on a constraint that names nothing or is dropped
LAYOUT_UNMATCHED = STA-03(49|51|54|61|63|66)|STA-047[0-9]|STA-3294

# Reference of the RTL for the equivalence check, without the scan outputs
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach master,$(MACRO_MASTERS),$(LIB_DIR)/$(master).lib)
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top gpm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out

# Job file of the equivalence check, filled in by sed
EQUIV_JOB = tools/eqcheck_job.yml
EQUIV = $(EQUIV_TOOL) --config

# Register-paired proof of the final netlist
EQUIV_PAIRED_JOB = tools/eqcheck_final.yml

# The kit's flops hold the complement of D as their state, so none would pair with its RTL register. The
# checker accepts a complement only beside plain clocks, which the scan clock mux of hclk is not. The paired
# job therefore reads copies of the sequential libraries in which the state holds D itself. The pins keep
# their functions.
EQUIV_SEQUENTIAL_LIBS = $(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(EQUIV_LIBS))
EQUIV_PAIRED_LIBS = $(foreach lib,$(EQUIV_LIBS),\
  $(if $(filter $(lib),$(EQUIV_SEQUENTIAL_LIBS)),$(1)/$(notdir $(lib)),$(lib)))
EQUIV_STORED_STATE = sed -e '/ff (IQN,IQNN)/,/}/{s/next_state : "\(.*\)";/next_state : "!(\1)";/; \
  s/\<clear :/swap :/; s/\<preset :/clear :/; s/\<swap :/preset :/; \
  s/\(clear_preset_var[12] :\) L;/\1 swap;/; s/\(clear_preset_var[12] :\) H;/\1 L;/; s/ swap;/ H;/}' \
  -e 's/ff (IQN,IQNN)/ff (IQD,IQDN)/; s/function : "IQN"/function : "!IQD"/'

# Verdict and diagnosis lines of the checker's log
EQUIV_SUMMARY = grep -h -E '\[$(EQUIV_TOOL)\] (Verdict|diagnosis|No difference)'

# Simulator
# Commands of the own simulation scripts, which fill in {top}, {files} and {args}
SIM_THREADS ?= 4
SIM_RTL = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 --top {top} -f {files} {args}
SIM_NETLIST = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 -nospecify --top {top} -f {files} {args}

# Sequential proof of a hand mutant of the host against the patched host
# The proof script fills in the braces and splits the job at each bar. The candidate is the open tool's gate
# view, since the checker refuses word cells in a candidate, and every x there is already 0.
MUTANT_REFERENCE = $(SYNTH_TOOL) ref --top {top} -o {out} {files}
MUTANT_EQUIV = $(EQUIV_TOOL) --config {job}
MUTANT_EQUIV_JOB = input_paths:|  - [{golden}, {boxes}]|  - [{candidate}, {boxes}]|verilog_design1_top: {top}|\
  verilog_design2_top: {top}|mode: reset|reset: {bus_rst_n: 0}|reset_cycles: 1|golden_x: free|coarse_cells: true|\
  fine_cells: both|clock: [clk]|budget_wall_s: 600|threads: 4|report_json: {report}|log_file: {log}
