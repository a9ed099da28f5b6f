# Low-power revision against release 1.2 at the ports
#
# Both RTL copies are read with the SRAM simulation models as logic, so that a macro that gets no
# edge and a macro that gets an edge with ce_in at 0 are seen to hold alike. The registers pair by
# name and each clock gate is taken as the enable of the flops that it clocks.

include tools/lp_equiv_tools.mk

LP_EQUIV_OUT ?= build/lp-equiv-release
LP_EQUIV_MODELS = sim/fakeram_256x128.sv sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv
LP_EQUIV_FAIL_PATCH = tests/cases/lp_equiv/sample_gate_write_only.patch

# Lower a reference to the open tool's gate cells. The checker refuses x in a candidate, so
# unknown constants become 0, and that is safe because the job leaves the golden's x free: a 0
# passes only where no x of the golden can be seen. Flops that nothing reads are dropped from
# both designs (58 bits of each result word), because the checker leaves a difference undecided
# while any register is without a partner.
LP_EQUIV_GATES = yosys -q -l {log} -p 'read_liberty -lib {libs}; read_verilog -icells {in}; \
  hierarchy -top gpm; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr {out}'

LP_EQUIV_ARGS = --golden $(ECO1_COPY)/rtl/files.f --candidate $(LP_COPY)/rtl/files.f \
  --models $(LP_EQUIV_MODELS) --libs $(LP_EQUIV_CELL_LIBS) --reference "$(LP_EQUIV_REFERENCE)" \
  --gates "$(LP_EQUIV_GATES)" --checker "$(LP_EQUIV)" --wall $(LP_EQUIV_WALL) $(LP_EQUIV_READ)

.PHONY: lp-equiv-release lp-equiv-release-scan lp-equiv-release-fail

# Prove the revision's RTL equal to release 1.2's, with scan_en at 0
lp-equiv-release: $(ECO1_COPY)/design.json $(LP_COPY)/design.json
	$(PYTHON) scripts/lp_equiv.py --name $@ $(LP_EQUIV_ARGS) --job $(LP_EQUIV_JOB) --out $(LP_EQUIV_OUT)/proof

# Prove the same with scan_en free
lp-equiv-release-scan: $(ECO1_COPY)/design.json $(LP_COPY)/design.json
	$(PYTHON) scripts/lp_equiv.py --name $@ $(LP_EQUIV_ARGS) --job $(LP_EQUIV_SCAN_JOB) --out $(LP_EQUIV_OUT)/scan

# Find the difference of a sample bank whose upper macro is clocked on writes alone
lp-equiv-release-fail: $(ECO1_COPY)/design.json $(LP_COPY)/design.json
	$(PYTHON) scripts/lp_equiv.py --name $@ $(LP_EQUIV_ARGS) --job $(LP_EQUIV_JOB) \
	  --patch $(LP_EQUIV_FAIL_PATCH) --expect different --out $(LP_EQUIV_OUT)/fail
