# Hosur-GPM

Hosur-GPM is the geometric partition mode (GPM) search array of a VVC encoder's mode decision, built as an
ASAP7 hard macro at 1.0 GHz. For each luma CU from 8x8 to 64x64 it takes the source samples and up to six
merge candidates' motion-compensated predictions on two 80-bit valid/ready streams, scores all 64 GPM splits
of every ordered candidate pair, and returns the best split, pair and 22-bit cost on a result stream. An
AHB-Lite slave on its own clock holds the candidate count and the CU size. The block is one level, `gpm`,
with about 40,000 placed cells and ten SRAM macros.

![Routed layout of gpm](doc/gpm_routed.png)

The routed layout, drawn without the power grid: the four sample-bank columns on the west, the two result
banks on the east edge, the region array and pair stage between them, and the sensor keep-out at the
north-east corner.

## Targets and results

Figures come from the full sign-off run of run R05 in [runs/](runs/README.rst), commit `22c6639`, at
SS (0.63 V, 100 C) with 5% OCV unless stated.

| Target | Limit | Result |
|---|---|---|
| core_clk setup at SS | 1.0 GHz, 30 ps uncertainty | +36.5 ps (func) |
| hclk setup at SS | 500 MHz | met (part of the above) |
| Hold at FF, both modes | 8 ps uncertainty | +4.7 ps (thin) |
| Scan shift | 100 MHz, 16 chains balanced to one flop | 16 chains of 605 and 606 flops; the shift simulation passes on the final netlist |
| Region rate (cu64_cycles x L / 24,576) | at most 1.03 | 1.004 (3,084 cycles, L = 8) |
| Back-to-back 8x8 CUs | at most 140 cycles | 128 cycles |
| Prediction word to all 64 region sums | at most 9 cycles | 4 edges |
| Region stages after routing | within 100 ps of the block's worst slack | every stage within about 1 ps of the worst |
| Fanout of region and pair flops | at most 32 loads | 28 at most |
| SLVT share | at most 35% of cells | about 7.7% |
| Static IR drop at SS | at most 3% per rail | 0.50% (3.13 mV) on VDD, fed over every M9 supply pin |
| Utilization (cells and macros over the core less the keep-out) | 53% | 53.2% (51.9% over the whole core) |
| Outline | about 1.5:1, fixed at RTL freeze | die 224.64 x 153.36 um (34,451 um2), core 220.32 x 149.04 um (1.48:1) |
| Keep-out | 30 x 30 um at the north-east corner, no cells or M1 to M7 shapes | met |
| Pins | streams west, results and AHB-Lite south, scan north | met |
| Routing layers | signals on M1 to M7, supplies on M8 and M9 | met |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 in control logic |

SRAM timing rests on the macros' typical-only views (derated by 10%), so every figure that includes an SRAM
path is an estimate.

## Status

`make signoff SIGNOFF_ARGS=--record` on commit `22c6639` (run R05) rebuilt every result from synthesis to
GDS and ended in `SIGNOFF PASS gpm: 28 passed`, in both modes (func and scan) at every corner; `frozen`,
`antenna`, `rebuilt`, `levels`, `faults` and `record` were not applicable to that run. Every own check of
`make signoff` passed.

Closed: the specification, interface and review table (DR-01 to DR-15), the bit-exact model, the full RTL at
L = 8, the testbench with coverage and mutants, the constraints of both modes, the flow from synthesis through
scan, clock tree, routing, ECO and GDS to every hand-off view (GDS, LEF, SS and FF Liberty, netlist, SPEF,
SDC), RTL freeze and the outline.

Open and weak points, none of them a sign-off miss:

- Hold at FF has only +4.7 ps to spare, on a few `pred_data` input paths timed against their port budget; in
  func mode at FF the first register-to-register path in sign-off's hold report has +18.7 ps.
- SRAM timing rests on the macros' typical-only views.
- IR drop is fed over every M9 supply pin, since there is no bump map yet.
- The `scan_en` port drives a scan-enable pin and an inverter without a buffer between.
- Two mutants survive; both force a clock gate's enable on, which changes power but no result.
- Equivalence of the placed netlist with the RTL is proven one way, with `scan_en` held at 0: every power-up
  of the netlist acts as one of the RTL, with registers not paired one to one. The stricter register-by-register
  proof was not run.

RTL freeze was declared at commit `6143660`, whose RTL every later run uses. From then on an RTL change needs
a reason from a report, a review row or a failing test, and is recorded in runs/. The outline was fixed at the
same point.

A sign-off miss would stand in `signoff/pending`, one row each with its figure; there is none, so the file is absent.

## Using the repository

The project needs the `signoff` command (the sign-off checks), Python 3.11 and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their versions. The
ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the
repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test and case files, the own checks on their bad inputs, the bench with coverage and mutants, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF, and the floorplan and scan check (about 15 minutes) |
| `make signoff` | Rebuilds every result from synthesis to GDS, runs the sign-off command in full and every own check |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `eco`, `final` | One stage each, restarted only when the content of its inputs changes |
| `make gds lef liberty sdc` | Hand-off views from the final database |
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
