# Hosur-GPM

Hosur-GPM is the geometric partition mode search array of a VVC encoder, built as an ASAP7 hard macro,
`gpm`, with ten SRAM macros and about 39,000 placed cells. For each luma CU from 8x8 to 64x64 it takes the
source and up to six merge candidates' predictions on two 80-bit streams, scores all 64 splits of every ordered
candidate pair, and returns the best split, pair and 22-bit cost. An AHB-Lite slave on its own clock holds the
candidate count and CU size.

<img src="doc/gpm_routed.png" alt="Routed layout of release 1.1" height="230"> <img src="doc/gpm_tall_routed.png" alt="Routed layout of the portrait derivative" height="230">

*Routed layouts of release 1.1 (left, landscape) and of the portrait derivative of release 1.6 (right, R28), power
grid hidden.*

## Targets and results

Results are sign-off's figures at SS (0.63 V, 100 C) and FF with 5% OCV, of release 1.6's run R28 (commit
`b4ef45d`): each level's record run from a clean clone, `gpm_eco1` and `gpm_lp` after the fixes of the run's
first pass (Runs, section R27 and R28). SRAM path and SRAM power figures are estimates. A level's limit differs
from release 1.x's only where the Limit column says so.

| Target | Limit | 1.2 design (`gpm_eco1`) | 1.2 GHz grade | Low power | Portrait |
|---|---|---|---|---|---|
| core_clk setup, SS, func | 1.0 GHz (grade 833 ps) | +48.9 ps | +40.9 ps | +48.2 ps | +47.2 ps |
| hclk setup, SS, func | 500 MHz | +530.9 ps | +534.6 ps | +541.7 ps | +532.2 ps |
| Hold, FF, both modes | 10 ps | +15.0 ps | +14.9 ps | +15.1 ps | +15.0 ps |
| Port hold, FF | 10 ps | +30.7 ps (`scan_in[11]`) | +23.8 ps | +23.4 ps | +22.3 ps (`pred_data[41]`) |
| Scan | 16 chains balanced to one flop, shift at 100 MHz | 606 and 607 flops, shift passes, all 10 SRAM clocks see every shift edge | same | same | same |
| Region rate, 8x8 CUs | 1.03, 140 cycles | 1.004, 128 | 1.004, 128 | 1.004, 128 | 1.004, 128 |
| Prediction word to all sums | 9 cycles | 4 edges | 4 edges | 4 edges | 4 edges |
| Region stages after routing | within 100 ps of the worst | 17.0 ps | 4.4 ps | 23.4 ps | 24.4 ps |
| Fanout of region and pair flops | 32 | 27 | 27 | 27 | 27 |
| SLVT share | 35% | 7.9% | 12.5% | 8.7% | 7.4% |
| Static drop, SS, VDD / VSS | 3% per rail (grade: 20% more macro power) | 0.48% / 0.35% | 0.51% / 0.43% | 0.33% / 0.45% | 0.30% / 0.35% |
| Workload power, SS | 58.5 mW (low power and portrait only) | 73.057 mW | 88.017 mW | 53.888 mW | 53.887 mW |
| core_clk spread, SS | 80 ps, registers and SRAMs (grade 85 ps) | 67.8 ps (registers 67.8 ps) | 79.2 ps (registers 64.7 ps) | 78.8 ps (registers 69.2 ps) | 66.5 ps (registers 61.8 ps) |
| Utilization | 53% | 53.0% | 53.3% | 53.0% | 51.9% |
| Outline | 34,451 um2, about 1.5:1 | release 1.x's, 224.64 x 153.36 um | release 1.x's | release 1.x's | 153.36 x 224.64 um (1:1.465) |
| Placed cells, hold cells | about 40,000 | 39,360, 2,302 | 40,090, 2,317 | 39,607, 2,901 | 39,712, 2,900 |
| Keep-out, pin sides, layers | 30 x 30 um north-east; streams west, results and AHB-Lite south; signals M1 to M7 | met | met | met | met (`test_mode` south, by the clock pins) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | 100%; 28, 19 | 100%; 28, 19 | 100%; 27, 19 | 100%; 27, 19 |

Release 1.1 (`gpm`) rebuilds with R11's DEF and passes sign-off in R28 as before (+47.2 ps, +15.0 ps, 73.154 mW).

## Releases

- 1.0, commit `3796bc4`, run R07: the first release.
- 1.1, commit `fe641ae`, run R11: final netlist proved equal to the RTL, fewer hold cells, spare cells.
- 1.2, commit `7083f65`, run R12: the sticky error flag (STATUS bit [3]) on spare cells, metal only.
- 1.3, commit `48a7d54`, run R17: the 1.2 GHz speed grade `gpm_1200`, a drop-in for release 1.2.
- 1.4, commit `c86386f`, run R20: the low-power revision `gpm_lp` at 1.0 GHz, each SRAM clocked only when
  accessed, a drop-in for release 1.2.
- 1.5, commit `233f31a`, run R26: the portrait derivative `gpm_tall`, the revision's RTL on a portrait
  outline of the same area with its own abstract.
- 1.6, commit `b4ef45d`, run R28: the core reset handshake repair in release 1.2's design (`gpm_eco1`, now laid out
  anew), the grade, the low-power revision and the portrait derivative. Release 1.1 keeps both faults.

[Hosur-GPM release notes](doc/release_notes.rst) give each release's build, checks and changes,
[Runs](runs/README.rst) each run, and [Hosur-GPM integration](doc/integration.rst) the chip team's guide.

## Open points

Every level passed sign-off in its release run, and `signoff/pending` is empty. These points stay open:

- the kit's whole rule deck has never run to completion (it stalls in ACTIVE.LUP.1; V7 to V8 alone left 18 V7.M8.AUX.2 markers on release 1.1); sign-off's DRC is the DRC sign-off
- no bench run mixes ERROR traffic with random core resets
- three hand mutants of the flag are proved equal only at the host's ports
- two clock-gate mutants are caught only by the gate activity simulation
- the grade's accumulator and pair-stage capture leaves come early against their launch leaves
- hold at FF rests on a 3 ps extraction allowance, measured at 0.5 ps on the grade
- slow edges at the scan-enable tree's far leaves (284 ps in R11)
- SRAM timing and power rest on typical-only views
- static drop is fed over every M9 pin, since there is no bump map
- the revision's whole `core_clk` spread is 78.8 ps at SS against 80 ps, with its SRAMs up to 9.6 ps after the registers
- the SRAM access count checks only the interval after the last core reset
- hold cells: 2,901 in the revision and 2,900 in the derivative, within 100 of the own check's limit of 3,000; on input
  ports 641, 538, 432 and 552 in the four levels
- a CU_SIZE write checked at the 2nd hclk edge after a core reset falls races only by a metastable capture, which
  simulation does not model, so its test passes on the unrepaired RTL too; so does the short power-up reset
- with a random two-state start, three assertions of the result path fire at the first `core_clk` edge, before any
  reset, on the repaired and the unrepaired RTL alike; the bench starts from zeros
- the hclk counts of busy and desc_free hold only with `core_clk` at least as fast as hclk

## Using the repository

You need the `signoff` command, Python 3.11, the tools that [Tools](tools/README.rst) names, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: model, bench and own checks, and each level's flow through placement with its proof, side by side |
| `make signoff` | Rebuilds and signs off release 1.1, release 1.2's design, the grade, the low-power revision and the portrait derivative |
| `make synth`, `floorplan`, `place`, `clock`, `route`, `eco`, `final`, `handoff` | Release 1.1's stages and hand-off views |
| `make eco1-STAGE`, `grade-STAGE`, `lp-STAGE`, `tall-STAGE` | The same stage or check of release 1.2's design, the grade, the revision or the derivative (`eco1-final`, `tall-handoff`, ...) |
| `make check`, `check-fail`, `tall-landscape-fail` | Floorplan and scan check and its refusals |
| `make shift-sim`, `lp-shift-sim-fail`, `reset-sim`, `gate-sim`, `equiv-final` | Simulations and the final netlist's proof |
| `make picture` | Layout pictures in `doc/` |

The other targets are listed in the release notes of the release that added them. Release 1.2's metal-only ECO
(`eco.mk`) is outside the build from release 1.6 and runs at commit `233f31a`.
