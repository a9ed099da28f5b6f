# Hosur-GPM

Hosur-GPM is the geometric partition mode (GPM) search array of a VVC encoder's mode decision, built as an
ASAP7 hard macro at 1.0 GHz. For each luma CU from 8x8 to 64x64 it takes the source samples and up to six
merge candidates' motion-compensated predictions on two 80-bit valid/ready streams, scores all 64 GPM splits
of every ordered candidate pair, and returns the best split, pair and 22-bit cost on a result stream. An
AHB-Lite slave on its own clock holds the candidate count and the CU size. The block is one level, `gpm`,
with about 39,700 placed cells and ten SRAM macros.

![Routed layout of gpm](doc/gpm_routed.png)

The routed layout, drawn without the power grid: the four sample-bank columns on the west, the two result
banks on the east edge, the region array and pair stage between them, and the sensor keep-out at the
north-east corner. It is drawn from release 1.1's database; release 1.2 adds 303.9 um of wire on M2 to M7 within
x 88 to 124 um and y 3 to 30 um, and moves no cell.

## Release 1.2

Release 1.2 of gpm is commit `7083f65`, run R12 ([runs/r12_release.rst](runs/r12_release.rst)). It adds
STATUS bit [3], `error`, a sticky flag that reads 1 once the block has given an ERROR response since the later
of the last bus reset and the last STATUS read that got OKAY, so that driver software can check a burst of
register accesses with one read ([doc/interface.rst](doc/interface.rst), sections Registers and Requests that
meet). It is made the way a late fix after tape-out preparation is made: release 1.1's RTL, testbench and flow
stay as they are, and `make signoff` still rebuilds R11's database, whose final DEF it checks by sha256. The RTL
and testbench changes are patches in `eco/`, which make applies to a copy in `build/eco1/`, and
`flow/eco_spares.tcl` wires the flag on ten spare cells of R11's routed database and routes only the 22 nets
that it touches ([doc/eco1.rst](doc/eco1.rst)). No cell is added, removed, moved or resized, and only the metal
and via layers M2 to M7 and V1 to V6 change.

From a clean clone with an empty build folder, `make signoff SIGNOFF_ARGS=--record` rebuilt release 1.1's
database with the final DEF of R11 (sha256 `d5a653e3…d2c1d9ee1`) and gave `SIGNOFF PASS gpm: 28 passed`, built
the ECO on it and gave `SIGNOFF PASS gpm_eco1: 29 passed`, and every own check of both passed, among them the
ECO netlist's register-paired proof against the patched RTL (`make eco-equiv`), the mask XOR, the shift
simulation through all 16 chains and the four-state reset simulation. `signoff run --release` gave `SIGNOFF PASS
gpm: 29 passed` and `SIGNOFF PASS gpm_eco1: 30 passed`, and `make handoff` built every view from the ECO's
database and read them back. The ECO's own targets stand in `signoff/gpm_eco1.toml` as goals, and sign-off's
frozen check met them: 0 cells added, removed, moved or resized, and the 22 rerouted nets of the edit plan.

Against release 1.1 (run R11), on the same build:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Spare cells free | 264 in 24 groups | 254, with 22 groups untouched |
| Functional flops | 9,702 | 9,703 (the flag, on no scan chain) |
| Signal wire | 306,867 um | 307,171 um (sign-off); 303.9 um added on 22 nets |
| Changed mask layers | - | M2 to M7 and V1 to V6 |
| core_clk setup at SS, hold at FF (func) | +47.2 ps, +15.0 ps | +47.2 ps, +15.0 ps |
| hclk setup at SS, func | +553.6 ps | +467.0 ps (the new path into `read_data[3]`) |
| Power on the workload at SS | 73.154 mW | 73.155 mW |
| Static IR drop at SS, VDD | 0.436% | 0.436% |
| Kit's rules over the changed region and 5 um, flat | 5,170 markers | 5,186: +16 V5.M6.AUX.2, a rule that stock blocks break too, one at each added V5 |

The ECO does not meet the aim of adding no DRC marker at all: every V5 via on an M6 wire breaks V5.M6.AUX.2,
and the router could not keep the touched nets below M6. The abstract's outline, pins and macros are unchanged,
but its obstructions on M2 to M7 follow the new wires, so a chip router must read the new LEF.

The chip team's guide, [doc/integration.rst](doc/integration.rst), has the register change, the changed mask
layers, the spare cells left and the views to read again in its section Release 1.2.

## Release 1.1

Release 1.1 of gpm is commit `fe641ae`, built as run R11 ([runs/r11_release.rst](runs/r11_release.rst)) from a
clean clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record` and `make handoff`. Sign-off
gave `SIGNOFF PASS gpm: 28 passed` (frozen, antenna, rebuilt, levels, faults and record not applicable) and
every own check of `make signoff` passed, the register-paired proof of the final netlist included.
`signoff run --release` on the same database gave `SIGNOFF PASS gpm: 29 passed` (frozen, antenna,
rebuilt, levels and faults not applicable), with runs/signoff.csv compared. The chip team's guide to the block is
[doc/integration.rst](doc/integration.rst).

Against release 1.0 it changes:

- the mask generator no longer reads a size term that a split's zero step makes unused, so the final netlist
  proves equal to the RTL register by register (`make equiv-final`, exit 0)
- the clock stage stitches the 16 scan chains again along the clock tree, and the SRAMs are clocked one tree
  level ahead of the registers, which cut the hold cells from 6,083 to 2,277 (`make hold-cells`)
- 24 groups of spare cells (264 cells) stand over the core for metal-only fixes
- the ECO round aims at 40 ps of setup, and setup at SS rose from +32.8 to +47.2 ps
- every signal pin is fixed where release 1.0 had it; `make compare-abstract` found the outline, all 333 pins
  and the ten macros' places unchanged

The whole-die run of the kit's 40 V7, M8, M9 and V8 rules on R11's GDS (`scripts/drc_rules.py`, about an hour)
gave 18 markers, all V7.M8.AUX.2, and none for any other rule, as on R06's GDS with the same grid. Sign-off's
own DRC passed on its sample.

`make handoff` builds every hand-off view from the final database into `build/handoff/`: the GDS, the LEF
abstract, SS and FF Liberty (each corner in a session of its own), the final netlist, SPEF of each corner, the
SDC of each mode and a copy of the clone record, with `MANIFEST.txt` giving each file's size and sha256 and
the commit. It reads the abstract and both timing models back with the timer and writes the result into the
manifest. Nothing that it builds is committed.

Release 1.0 was commit `3796bc4`, run R07 ([runs/r07_release.rst](runs/r07_release.rst)), with `SIGNOFF PASS
gpm: 27 passed` and `--release` `SIGNOFF PASS gpm: 28 passed`; its register-paired proof was undecided.

## Targets and results

Figures come from the release run R12 in [runs/](runs/README.rst), commit `7083f65`, on the released database,
release 1.1's layout with the metal-only change of release 1.2, at SS (0.63 V, 100 C) and FF with 5% OCV, as
sign-off's own reports give them; the hclk hold figure comes from the flow's timer (`make clock-slack`), which
times each clock alone.

| Target | Limit | Result |
|---|---|---|
| core_clk setup at SS, func | 1.0 GHz, 30 ps uncertainty | +47.2 ps (release 1.0: +32.8 ps) |
| hclk setup at SS, func | 500 MHz | +467.0 ps (release 1.1: +553.6 ps) |
| core_clk hold at FF, func | 10 ps (specification) | +15.0 ps |
| hclk hold at FF, func | 10 ps | +18.2 ps |
| core_clk setup at SS, scan | 100 MHz | +5,631.8 ps |
| core_clk hold at FF, scan | 10 ps | +15.0 ps (port paths +21.3 ps) |
| Port hold at FF, func | 10 ps | +21.5 ps (`pred_data[34]`) |
| Scan shift | 100 MHz, 16 chains balanced to one flop | 16 chains of 605 and 606 flops, stitched again along the clock tree; the shift simulation passes on the final netlist |
| Scan enable | a buffer at the port and a planned tree, timed in scan mode | 376 ps from the port to the latest SE pin at SS, slew 284 ps at most |
| Region rate (cu64_cycles x L / 24,576) | at most 1.03 | 1.004 (3,084 cycles, L = 8) |
| Back-to-back 8x8 CUs | at most 140 cycles | 128 cycles |
| Prediction word to all 64 region sums | at most 9 cycles | 4 edges |
| Region stages after routing | within 100 ps of the block's worst slack | prefix 9.9 ps above the accumulators' worst |
| Fanout of region and pair flops | at most 32 loads | 28 at most |
| SLVT share | at most 35% of cells | 6.2% |
| Static IR drop at SS | at most 3% per rail | 0.44% (2.75 mV) on VDD, 0.35% (2.23 mV) on VSS, fed over every M9 supply pin |
| Utilization (cells and macros over the core less the keep-out) | 53% | 53.1% |
| Outline | 34,451 um2, fixed at RTL freeze | die 224.64 x 153.36 um (34,451 um2), core 220.32 x 149.04 um (1.48:1) |
| Size | about 50,000 placed cells (planned) | 39,658 placed cells at L = 8, the top of the range, with 2,277 hold cells and 264 spare cells, 10 of them used by release 1.2; the planned size is corrected to about 40,000 |
| Keep-out | 30 x 30 um at the north-east corner, no cells or M1 to M7 shapes | met, and open in the abstract |
| Pins | streams west, results and AHB-Lite south, scan north | met, every signal pin where release 1.0 had it |
| Routing layers | signals on M1 to M7, supplies on M8 and M9 | met |
| Whole-die V7 to V8 rules of the kit's deck | no markers | 18 V7.M8.AUX.2 markers, every other rule 0 (R11 GDS; release 1.2 leaves V7 to M9 unchanged) |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20; the own gate activity simulation refuses both survivors. Hand mutants of the release 1.2 flag: 8 of 13 caught, 2 of the 5 survivors proved equal to the patched RTL, 3 unproved (`make eco-mutants`, `eco-mutants-equiv`, run R12) |

SRAM timing rests on the macros' typical-only views (derated by 10%), so every figure that includes an SRAM
path is an estimate.

## Status

Closed: the specification, interface and review table (DR-01 to DR-20), the bit-exact model, the full RTL at L
= 8, the testbench with coverage and mutants, the gate activity simulation, the constraints of both modes, the
flow from synthesis through scan, the scan-enable tree, clock tree, routing, ECO and GDS to every hand-off
view, RTL freeze, the outline in the locked limits, hold of 10 ps or more at FF on every port path and every
register path in both modes, the grid's M8 and M9 rules, the register-paired proof of the final netlist, the
hold cells under 3,000, spare cells, and fixed pins; for release 1.2, the sticky error flag as RTL and
testbench patches, its metal-only ECO on ten spare cells with its own sign-off configuration and goals, the ECO
netlist's register-paired proof against the patched RTL, the mask XOR, the kit's rules over the changed region,
and the hand-off from the ECO's database. Nothing stands in `signoff/pending`.

Weak points:

- Release 1.2 adds 16 markers of V5.M6.AUX.2, one at each V5 via of its new wires. The rule is one that stock
  blocks break too (every V5 on an M6 wire breaks it), but the ECO's aim of no added marker is not met for it.
- Sign-off's DRC sample covered 50.5% of the region that release 1.2 changed; the own flat run of the changed
  layers' rules (`make eco-drc`) covers all of it.
- The flag's spare flop has no scan input and is on no chain, and no bench run mixes ERROR traffic with random
  core resets.
- Three hand mutants of the flag survive the bench and stay unproved by the equivalence check; by reasoning, no
  port can tell them from the design (runs/r12_release.rst, section Hand mutants of the flag).
- The two surviving mutants force a clock gate's enable on. The sign-off bench may not reach inside the
  design, so only the own gate activity simulation catches them.
- The spread of `core_clk` at the registers grew with the new netlist, from 52.5 to 63.4 ps at SS, derates
  included; the trials of run R11 found no setting of the tree builder that lowers it. The five worst setup
  paths still land their capture clock 27 to 37 ps early.
- Hold cells on input ports rose from 337 to 542, because the stream capture registers sit later on the tree
  than the port's reference register.
- Hold at FF rests on 3 ps of allowance for sign-off's own extraction, measured on R05.
- The whole-die rule runs cover the V7 to V8 rules only; runs of the whole deck were stopped unfinished after 40
  and 143 minutes and gave no counts. 18 V7.M8.AUX.2 markers remain: a 2-cut V7 under a horizontal M8 pad,
  which the grid generator cannot align with the pad's ends.
- The scan-enable tree's far leaves see slow edges, 284 ps at most in R11, from region nets that reach 32
  leaves each.
- SRAM timing rests on the macros' typical-only views, and IR drop is fed over every M9 pin, since there is no
  bump map yet.

RTL freeze was declared at commit `6143660`. Release 1.1 changes the RTL once since, in the mask generator, with
the reason in the specification's section RTL freeze. Release 1.2 leaves `rtl/` and `tb/` as they are and changes
the RTL and testbench only by the patches in `eco/`.

## Using the repository

The project needs the `signoff` command (the sign-off checks), Python 3.11 and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions. The
ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the
repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test and case files, the own checks on their bad inputs, the bench with coverage and mutants, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF, the gate activity simulation, and the floorplan and scan check (about 15 minutes) |
| `make signoff` | Rebuilds release 1.1 from synthesis to GDS, runs the sign-off command in full and every own check, then builds the release 1.2 ECO on it and signs that off with `signoff/gpm_eco1.toml` and the ECO's own checks |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `eco`, `final` | One stage each, restarted only when the content of its inputs changes |
| `make gds lef liberty sdc` | Hand-off views from the final database |
| `make handoff` | Every hand-off view of the released (ECO) database in `build/handoff/`, read back, with a manifest |
| `make eco-copy`, `eco-synth`, `eco-bench` | The RTL and testbench patches of `eco/` applied to a copy in `build/eco1/`, its resynthesis (the equivalence reference) and its bench (run by `make ci`) |
| `make eco-layout`, `eco-gds` | The spare-cell change on release 1.1's final database, with its timing and stream |
| `make base-def`, `eco-figures`, `mask-diff`, `mask-diff-fail`, `eco-drc`, `eco-drc-sample`, `eco-equiv`, `eco-equiv-fail`, `eco-abstract`, `clock-slack` | The ECO's own checks and figures (all but `eco-equiv-fail` and `clock-slack` run by `make signoff`; `eco-equiv-fail` proves the ECO netlist against release 1.1's RTL and must fail) |
| `make eco-mutants`, `eco-mutants-equiv` | 13 hand mutants of the flag's logic, each a copy of the patched RTL through the sign-off bench, and the proof of each survivor against the ECO netlist; each fails while a mutant survives or stays unproved, as 3 do (runs/r12_release.rst) |
| `make gate-sim`, `gate-sim-fail` | The gate activity simulation, and its refusal of RTL copies with a clock gate held open |
| `make equiv-final` | The register-paired proof of the final netlist (run by `make signoff`) |
| `make hold-cells`, `clock-spread` | The hold cells of the final design by class, and the clock arrival by sink kind (run by `make signoff`) |
| `make compare-abstract REFERENCE_LEF=... REFERENCE_DEF=...` | The outline, pins and macro places against an earlier release |
| `make picture` | The placed and routed pictures in doc/ |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (`rtl/files.f` gives the order), as frozen for release 1.1 |
| `eco/` | The RTL and testbench patches of release 1.2 |
| `sim/` | Simulation models of the three SRAM macros |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | Generated case files, bad inputs of the own checks, and the scan and reset benches |
| `doc/` | Specification, interface, design review, floorplan and clocking |
| `constraints/` | Timing constraints of the `func` and `scan` modes |
| `flow/` | The layout flow, in OpenROAD's commands, with its settings |
| `scripts/` | Own checks and side scripts of the flow |
| `signoff/` | The sign-off configuration and the locked limits |
| `runs/` | The table of runs, a record of each run that decided something, and the clone record |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
