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

# Simulator
# Commands of the own simulation scripts, which fill in {top}, {files} and {args}
SIM_THREADS ?= 4
SIM_RTL = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 --top {top} -f {files} {args}
SIM_NETLIST = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 -nospecify --top {top} -f {files} {args}
