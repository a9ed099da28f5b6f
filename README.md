# Hosur-GPM

Hosur-GPM is the geometric partition mode (GPM) search array of a VVC encoder's mode decision, built as an
ASAP7 hard macro at 1.0 GHz. For each luma CU from 8x8 to 64x64 it takes the source samples and up to six
merge candidates' motion-compensated predictions on two 80-bit valid/ready streams, scores all 64 GPM splits
of every ordered candidate pair, and returns the best split, pair and 22-bit cost on a result stream. An
AHB-Lite slave on its own clock holds the candidate count and the CU size. The block is one level, `gpm`,
with about 42,600 placed cells and ten SRAM macros.

![Routed layout of gpm](doc/gpm_routed.png)

The routed layout, drawn without the power grid: the four sample-bank columns on the west, the two result
banks on the east edge, the region array and pair stage between them, and the sensor keep-out at the
north-east corner.

## Release 1.0

Release 1.0 of gpm is commit `3796bc4`, built as run R07 ([runs/r07_release.rst](runs/r07_release.rst)) from a
clean clone with an empty build folder by `make signoff SIGNOFF_ARGS=--record` and `make handoff`. Sign-off
gave `SIGNOFF PASS gpm: 27 passed` (lock, frozen, antenna, rebuilt, levels, faults and record not applicable;
the lock is compared in the working checkout, where `signoff run --only lock` passes), and
`signoff run --release` on the same database gave `SIGNOFF PASS gpm: 28 passed`. The chip team's guide to the block is
[doc/integration.rst](doc/integration.rst).

`make handoff` builds every hand-off view from the final database into `build/handoff/`: the GDS, the LEF
abstract, SS and FF Liberty (each corner in a session of its own), the final netlist, SPEF of each corner, the
SDC of each mode and a copy of the clone record, with `MANIFEST.txt` giving each file's size and sha256 and
the commit. It reads the abstract and both timing models back with the timer and writes the result into the
manifest. Nothing that it builds is committed.

Open at release: the register-paired proof of the final netlist (`make equiv-final`) is undecided, and stands
in `signoff/pending` (see Status).

## Targets and results

Figures come from the release run R07 in [runs/](runs/README.rst), commit `3796bc4`, at SS (0.63 V, 100 C)
and FF with 5% OCV, as sign-off's own reports give them.

| Target | Limit | Result |
|---|---|---|
| core_clk setup at SS, func | 1.0 GHz, 30 ps uncertainty | +32.8 ps |
| hclk setup at SS, func | 500 MHz | +530.3 ps |
| core_clk hold at FF, func | 10 ps (specification) | +14.4 ps |
| hclk hold at FF, func | 10 ps | +18.9 ps |
| core_clk setup at SS, scan | 100 MHz | +5,566.9 ps |
| core_clk hold at FF, scan | 10 ps on port paths | +14.0 ps (port paths +14.0 ps) |
| Port hold at FF, func | 10 ps | +14.7 ps (`res_ready`) |
| Scan shift | 100 MHz, 16 chains balanced to one flop | 16 chains of 605 and 606 flops; the shift simulation passes on the final netlist |
| Scan enable | a buffer at the port and a planned tree, timed in scan mode | 388 ps from the port to the latest SE pin at SS, slew 307 ps at most |
| Region rate (cu64_cycles x L / 24,576) | at most 1.03 | 1.004 (3,084 cycles, L = 8) |
| Back-to-back 8x8 CUs | at most 140 cycles | 128 cycles |
| Prediction word to all 64 region sums | at most 9 cycles | 4 edges |
| Region stages after routing | within 100 ps of the block's worst slack | prefix 33.7 ps above the accumulators' worst |
| Fanout of region and pair flops | at most 32 loads | 28 at most |
| SLVT share | at most 35% of cells | 5.3% |
| Static IR drop at SS | at most 3% per rail | 0.45% (2.86 mV) on VDD, 0.52% (3.26 mV) on VSS, fed over every M9 supply pin |
| Utilization (cells and macros over the core less the keep-out) | 53% | 53.7% |
| Outline | 34,451 um2, fixed at RTL freeze | die 224.64 x 153.36 um (34,451 um2), core 220.32 x 149.04 um (1.48:1) |
| Size | about 50,000 placed cells (planned) | 42,567 placed cells at L = 8, the top of the range; the planned size is corrected to that |
| Keep-out | 30 x 30 um at the north-east corner, no cells or M1 to M7 shapes | met, and open in the abstract |
| Pins | streams west, results and AHB-Lite south, scan north | met |
| Routing layers | signals on M1 to M7, supplies on M8 and M9 | met |
| Whole-die V7 to V8 rules of the kit's deck | no markers | 18 V7.M8.AUX.2 markers, every other rule 0 (R06 GDS, same grid) |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20; the own gate activity simulation refuses both survivors |

SRAM timing rests on the macros' typical-only views (derated by 10%), so every figure that includes an SRAM
path is an estimate.

## Status

Closed: the specification, interface and review table (DR-01 to DR-15), the bit-exact model, the full RTL at
L = 8, the testbench with coverage and mutants, the gate activity simulation, the constraints of both modes,
the flow from synthesis through scan, the scan-enable tree, clock tree, routing, ECO and GDS to every hand-off
view, RTL freeze, the outline in the locked limits, hold of 10 ps or more at FF on every port path and every
functional register path, and the grid's M8 and M9 rules.

Open:

- `equiv-final`, the register-paired proof of the final netlist against the RTL with `scan_en` at 0, is
  undecided (exit 2): 8 register bits of `u_region_path.u_front_end` that synthesis removed, because nothing
  needed depends on them, have no partner. With those four reads rewired in a diagnostic copy of the
  reference, the R05 netlist proved equal register by register. The one-way proof of the placed netlist and
  sign-off's own equivalence check pass. It stands in `signoff/pending`.

Weak points:

- The two surviving mutants force a clock gate's enable on. The sign-off bench may not reach inside the
  design, so only the own gate activity simulation catches them.
- Hold at FF rests on 3 ps of allowance for sign-off's own extraction, measured on R05.
- 18 V7.M8.AUX.2 markers remain: a 2-cut V7 under a horizontal M8 pad, which the grid generator cannot
  align with the pad's ends.
- The scan-enable tree's far leaves see 307 ps edges from region nets of up to 169 um.
- SRAM timing rests on the macros' typical-only views, and IR drop is fed over every M9 pin, since there is no
  bump map yet.

RTL freeze was declared at commit `6143660`, whose RTL every later run uses.

## Using the repository

The project needs the `signoff` command (the sign-off checks), Python 3.11 and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions. The
ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the
repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test and case files, the own checks on their bad inputs, the bench with coverage and mutants, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF, the gate activity simulation, and the floorplan and scan check (about 15 minutes) |
| `make signoff` | Rebuilds every result from synthesis to GDS, runs the sign-off command in full and every own check |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `eco`, `final` | One stage each, restarted only when the content of its inputs changes |
| `make gds lef liberty sdc` | Hand-off views from the final database |
| `make handoff` | Every hand-off view in `build/handoff/`, read back, with a manifest |
| `make gate-sim`, `gate-sim-fail` | The gate activity simulation, and its refusal of RTL copies with a clock gate held open |
| `make equiv-final` | The register-paired proof of the final netlist (run by `make signoff`) |
| `make picture` | The placed and routed pictures in doc/ |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (`rtl/files.f` gives the order) |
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
