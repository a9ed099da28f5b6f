# Hosur-GPM

Hosur-GPM is the geometric partition mode search array of a VVC encoder, built as an ASAP7 hard macro,
`gpm`, with ten SRAM macros and about 39,700 placed cells. For each luma CU from 8x8 to 64x64 it takes the
source and up to six merge candidates' predictions on two 80-bit streams, scores all 64 splits of every ordered
candidate pair, and returns the best split, pair and 22-bit cost. An AHB-Lite slave on its own clock holds the
candidate count and CU size.

![Routed layout of gpm](doc/gpm_routed.png)

*Routed layout of release 1.1, power grid hidden. Release 1.2 adds only wire. The low-power revision's
layout is in [doc/gpm_lp_routed.png](doc/gpm_lp_routed.png).*

## Targets and results

Results are sign-off's figures at SS (0.63 V, 100 C) and FF with 5% OCV, of run R12 (commit `7083f65`) for
release 1.2, of run R17 (commit `48a7d54`) for the grade and of run R20 (commit `c86386f`) for the low-power
revision, except hclk hold from the flow's timer. SRAM path and SRAM power figures are estimates. The grade's
and the revision's limits differ from release 1.x's only where the Limit column says so.

| Target | Limit | 1.0 GHz (release 1.2, run R12) | 1.2 GHz grade (release 1.3, run R17) | Low power, 1.0 GHz (release 1.4, run R20) |
|---|---|---|---|---|
| core_clk setup, SS, func | 1.0 GHz (1.2 GHz grade: 833 ps), 30 ps uncertainty | +47.2 ps | +41.6 ps | +46.0 ps |
| hclk setup, SS, func | 500 MHz | +467.0 ps | +533.1 ps | +531.7 ps |
| core_clk hold, FF, func | 10 ps | +15.0 ps | +14.8 ps | +15.4 ps |
| hclk hold, FF, func | 10 ps | +18.2 ps | +19.4 ps | +18.7 ps (sign-off) |
| core_clk setup, SS, scan | 100 MHz | +5,631.8 ps | +5,694.1 ps | +5,590.2 ps |
| core_clk hold, FF, scan | 10 ps | +15.0 ps (ports +21.3 ps) | +14.8 ps (ports +24.6 ps) | +15.4 ps (ports +21.9 ps) |
| Port hold, FF, func | 10 ps | +21.5 ps (`pred_data[34]`) | +25.3 ps (`scan_in`; streams +26.8 ps) | +22.5 ps (`pred_data[9]`) |
| Scan shift | 100 MHz, 16 chains balanced to one flop | 605 and 606 flops, shift simulation passes | 605 and 606 flops, shift simulation passes | 605 and 606 flops, shift simulation passes |
| Scan enable | planned tree, timed in scan mode | 376 ps port to last SE pin at SS, slew 284 ps | release 1.x's tree, slew 262 ps at most at SS | release 1.x's tree and the SRAM gates' 10 SE pins, slew 283 ps at most at SS |
| Region rate (cu64_cycles x L / 24,576) | 1.03 at most | 1.004 (3,084 cycles, L = 8) | 1.004 (3,084 cycles, L = 8) | 1.004 (3,084 cycles, L = 8) |
| Back-to-back 8x8 CUs | 140 cycles at most | 128 cycles | 128 cycles | 128 cycles |
| Prediction word to all 64 region sums | 9 cycles at most | 4 edges | 4 edges | 4 edges |
| Region stages after routing | within 100 ps of the worst slack | prefix 9.9 ps above the accumulators' worst | prefix 0.8 ps above the accumulators' worst | prefix 14.9 ps above the accumulators' worst |
| Fanout of region and pair flops | 32 loads at most | 28 at most | 28 at most | 26 at most |
| SLVT share | 35% of cells at most | 6.2% | 11.0% | 8.1% |
| Static IR drop, SS | 3% per rail, 256x128, 64x256 and 256x32 macros at 4, 4 and 2 mW (1.2 GHz grade: 4.8, 4.8 and 2.4 mW) | 0.44% (2.75 mV) VDD, 0.35% (2.23 mV) VSS | 0.67% (4.22 mV) VDD, 0.56% (3.54 mV) VSS | 0.58% (3.66 mV) VDD, 0.40% (2.55 mV) VSS |
| Workload power, SS, with the stated macro power | 58.5 mW, low-power revision only | 73.155 mW | 87.83 mW | 54.03 mW (SRAMs clocked 26.1%, 44.8% and 4.1% of cycles) |
| Utilization, core less keep-out | 53% | 53.1% | 53.4% | 53.0% |
| Outline | 34,451 um2, fixed at RTL freeze | die 224.64 x 153.36 um, core 220.32 x 149.04 um (1.48:1) | release 1.x's (`make grade-abstract`: outline, 333 pins and macros unchanged) | release 1.x's (`make lp-abstract`: outline, 333 pins and macros unchanged) |
| Size | about 50,000 cells, corrected to 40,000 | 39,658 placed at L = 8 (2,277 hold, 264 spare, 10 used) | 40,592 placed (2,665 hold, 264 spare, none used) | 39,579 placed (2,608 hold, 264 spare, none used) |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | met, open in the abstract | met | met |
| Pins | streams west, results and AHB-Lite south, scan north | met, as in release 1.0 | met, every pin as in release 1.x | met, every pin as in release 1.x |
| Routing layers | signals on M1 to M7, supplies on M8 and M9 | met | met | met |
| Whole-die V7 to V8 rules | no markers | 18 V7.M8.AUX.2, other rules 0 (R11 GDS, V7 to M9 unchanged in R12) | whole deck: 44 of 272 rules done, then ACTIVE.LUP.1 unfinished at the session's end, no counts | not run; sign-off's DRC only |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (the flag's hand mutants: 8 of 13 caught, 5 proved equal by `make eco-mutants-proof`) | 29 of 30, 19 of 20 (the flag's hand mutants: 8 of 13 caught, 5 proved equal) | 28 of 30, 19 of 20 (1 proved equal; the survivor `u_pred_bank1.ce` stuck at 1 is refused by `make lp-gate-sim-fail`) |

## Releases

- 1.0, commit `3796bc4`, run R07: the first release, its register-paired proof undecided.
- 1.1, commit `fe641ae`, run R11: final netlist proved equal to the RTL, fewer hold cells, spare cells.
- 1.2, commit `7083f65`, run R12: the sticky error flag (STATUS bit [3]) on spare cells, metal only.
- 1.3, commit `48a7d54`, run R17: the 1.2 GHz speed grade `gpm_1200` (release 1.2's function with the flag
  in logic, core_clk at 833 ps), built beside release 1.2 and a drop-in for it.
- 1.4, commit `c86386f`, run R20: the low-power revision `gpm_lp` at 1.0 GHz (release 1.2's function with the
  flag in logic, each SRAM clocked through its own gate only when accessed), 54.03 mW on the workload against
  release 1.2's 73.155 mW, built beside releases 1.2 and 1.3 and a drop-in for release 1.2.

[Hosur-GPM release notes](doc/release_notes.rst) give each release's build, checks and changes, and
[Runs](runs/README.rst) each run. The chip team's guide is [Hosur-GPM integration](doc/integration.rst).

## Open points

Release 1.2 passed sign-off in run R12, the grade in run R17 and the low-power revision in run R20, and
`signoff/pending` is empty. These points stay open:

- 16 V5.M6.AUX.2 markers at release 1.2's new V5 vias
- sign-off's DRC sample covers 50.5% of release 1.2's changed region
- the flag's flop is on no scan chain
- no bench run mixes ERROR traffic with random core resets
- the three hand mutants that the equivalence checker left open are proved equal only at the host's ports
- two clock-gate mutants are caught only by the gate activity simulation
- core_clk register spread grew from 52.5 to 63.4 ps at SS (61.8 ps in the grade)
- the grade's accumulator and pair-stage capture leaves still come early against their launch leaves; a
  trial of delayed capture leaves lost 6.7 ps (run R15)
- hold cells on input ports rose from 337 to 542
- hold at FF rests on a 3 ps extraction allowance, measured at 0.5 ps on the grade (R16)
- whole-die rule runs cover V7 to V8 only, with 18 V7.M8.AUX.2 markers left; the whole deck on the grade's die
  stayed in the latch-up rule ACTIVE.LUP.1 until the session ended (R17)
- slow edges at the scan-enable tree's far leaves (284 ps in R11)
- SRAM timing rests on typical-only views
- IR drop is fed over every M9 pin, since there is no bump map
- the low-power revision's register spread at SS is 75.5 ps against release 1.2's 63.4 ps (its tree is new, and
  the latest leaves are the source word writer's, with no SRAM gate near them), and 563 hold cells sit on input
  ports against 542
- the revision's SRAM power and every saving in it rest on the macros' typical-only views, so they are estimates
- the gate activity simulation checks the SRAM gates in functional mode only, since no bench run raises
  `scan_en`
- the whole deck of the kit's rules was not run to completion on any release (three runs stopped in
  ACTIVE.LUP.1); sign-off's DRC is the DRC sign-off

## Using the repository

You need the `signoff` command, Python 3.11, the tools that [Tools](tools/README.rst) names, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | Model, bench and own checks, flow through placement, equivalence, for release 1.1, the grade and the low-power revision |
| `make signoff` | Rebuilds and signs off release 1.1, its release 1.2 ECO, the 1.2 GHz grade and the low-power revision |
| `make grade-STAGE` (`grade-place`, `grade-final`, `grade-signoff`, `grade-handoff`, ...) | The grade's stages and checks in `build/gpm_1200/` |
| `make grade-plan`, `grade-abstract`, `grade-drc-full`, `grade-ci` | R11 timed at 833 ps, the grade's abstract against R11's, the kit's whole deck on its die, its CI steps |
| `make lp-STAGE` (`lp-place`, `lp-final`, `lp-signoff`, `lp-handoff`, `lp-gate-sim`, ...) | The low-power revision's stages and checks in `build/gpm_lp/` |
| `make lp-abstract`, `lp-equiv-release`, `lp-equiv-release-scan`, `lp-equiv-release-fail`, `lp-clone-slack`, `lp-ci` | The revision's abstract against R11's, its RTL proved equal to release 1.2's, its clone sets, its CI steps |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `eco`, `final` | One stage each |
| `make gds lef liberty sdc`, `handoff` | Hand-off views, read back with a manifest |
| `make eco-copy`, `eco-synth`, `eco-bench`, `eco-layout`, `eco-gds` | The ECO's patched RTL, bench and layout |
| `make base-def`, `eco-figures`, `mask-diff`, `mask-diff-fail`, `eco-drc`, `eco-drc-sample`, `eco-equiv`, `eco-equiv-fail`, `eco-abstract`, `clock-slack` | The ECO's own checks and figures |
| `make eco-mutants`, `eco-mutants-equiv`, `eco-mutants-proof`, `eco-mutants-proof-fail` | The flag's hand mutants, survivor proofs and induction proofs |
| `make gate-sim`, `gate-sim-fail`, `equiv-final`, `hold-cells`, `clock-spread` | Gate activity simulation, final netlist proof, hold cells, clock arrival |
| `make compare-abstract REFERENCE_LEF=... REFERENCE_DEF=...` | Outline, pins and macros against a release |
| `make picture` | The layout pictures in `doc/` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `eco/` | SystemVerilog, one module per file, release 1.2's patches, which the grade builds on, and the low-power revision's patch |
| `tb/`, `sim/`, `model/`, `tests/` | Testbench, SRAM models, reference model, cases and own benches |
| `doc/` | Specification, interface, review, floorplan, integration, release notes |
| `constraints/`, `flow/`, `scripts/` | Constraints by mode (the grade's in `constraints/gpm_1200/`), layout flow in OpenROAD's commands with the grade's settings in `flow/gpm_1200.tcl` and the revision's in `flow/gpm_lp.tcl`, own checks |
| `signoff/`, `runs/` | Sign-off configuration and limits, run records, clone record |
| `tools/` | Everything naming the synthesis, layout, simulation and equivalence tools |
