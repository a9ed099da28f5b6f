R18 to R20: the low-power revision
==================================

The low-power revision, ``gpm_lp``, is release 1.2's design at 1.0 GHz with
each SRAM macro clocked through its own gate on ``ce_in``, built in
``build/gpm_lp/`` beside release 1.x. Its plan and budgets are in the
floorplan and clocking document, section The low-power revision, and the
review of the plan is DR-32 to DR-35.

R18: gates of the wrapper's size
--------------------------------

The first clock stage of the revision sized each SRAM gate to
``ICGx2_ASAP7_75t_L``, as the plan first said. The gate took 90.5 ps at SS
into the macro's clock pin, with 160 ps of slew, where release 1.x's buffer
takes about 35 ps, so the SRAMs came last instead of first::

   1   25.5  159.7   90.5 1228.1 ^ u_pred_bank0.u_gate_hi.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                     119.9    2.9 1231.0 ^ u_pred_bank0.u_ram_hi/clk (fakeram7_256x32)

The plan had read the gate's delay from the first entry of its Liberty table,
at 1.4 fF. At the pin's 25.5 fF and 40 ps of input slew the table gives 85 ps
for ICGx2, 187 ps for the wrapper's ICGx1 and 36.5 ps for
``ICGx8DC_ASAP7_75t_L``, against 34.8 ps for ``BUFx12f_ASAP7_75t_L``. The
revision's settings now size the gates to ICGx8DC (DR-32, DR-33). With it the
SRAMs are again the earliest sinks at FF (111.8 ps against 104.5 ps for
release 1.1 at the same stage).

R19: first sign-off
-------------------

The working tree of commit a3b458f ran the revision's flow to the final
database in 7 minutes and ``make lp-signoff``. Sign-off gave ``SIGNOFF FAIL
gpm_lp (not signed off): 28 passed; failed: record`` (no recorded figures
yet), and every own check passed. The workload power was 54.031 mW. The final
DEF (sha256 70fddcfc…4e1ab2aa) and GDS (0fee8f8c…ef04a2824) came out the same
when the stages were run again from synthesis.

R20: release 1.4
----------------

A clean clone of commit c86386f, with the locked files beside it and an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record`` in 97 minutes
beside CI, then ``signoff run --release`` on each of the four configurations
with its own folder, and ``make lp-handoff``.

- ``SIGNOFF PASS gpm: 28 passed``, ``SIGNOFF PASS gpm_eco1: 29 passed``,
  ``SIGNOFF PASS gpm_1200: 28 passed`` and ``SIGNOFF PASS gpm_lp: 28
  passed`` (frozen, antenna, rebuilt, levels, faults and record not
  applicable; the ECO has a frozen table), and ``signoff: 0 failed`` over the
  own checks of all four. Every record run compared the lock: ``PASS lock 3
  of 3 items passed`` (``2 of 2`` for ``gpm_eco1``).
- Final DEFs: release 1.1 d5a653e3…d2c1d9ee1 (R11's), the grade
  7e2507b0…298123304d (R17's) and the revision 70fddcfc…4e1ab2aa (R19's),
  whose GDS is 0fee8f8c…ef04a2824.
- ``signoff run --release``: gpm 29, gpm_eco1 30 and gpm_1200 29 passed;
  gpm_lp 29 passed (frozen, antenna, rebuilt, levels and faults not applicable).
- CI (``.ci/run`` with an empty HOME on a clean clone of c86386f) gave ``ci:
  13 passed, 0 failed`` in 19 min 37 s beside the record run. The first CI
  run, on 32b4e66, failed ``model-test``, whose comparison of the generated
  case files did not leave out the proof's case folder, and c86386f fixes it.

==========================================  ================  ================
Figure                                      R12               R20
==========================================  ================  ================
Power on the workload at SS                 73.155 mW         54.031 mW
SRAMs, typical Liberty power                28.337 mW         9.278 mW
Flops                                       6.291 mW          6.307 mW
Clock tree and gates                        3.123 mW          2.851 mW
Other logic                                 3.184 mW          3.310 mW
Hold cells                                  0.216 mW          0.281 mW
Internal, switching, leakage                34.98, 4.62,      15.89, 4.55,
                                            1.56 mW           1.60 mW
Clocked share, source / prediction /        100%              26.1% / 44.8% /
result macros                                                 4.1%
Clock gates, flops behind one               50, 81.4%         60, 81.4%
Clock-tree cells                            523               496
core_clk insertion at SS, latest            238.0 ps          248.2 ps
Register spread at SS                       63.4 ps           75.5 ps
SRAMs' lead at SS (latest register less     24.8 ps           30.6 ps
latest SRAM)
Hold cells, on input ports                  2,277, 542        2,608, 563
core_clk setup at SS, func                  +47.2 ps          +46.0 ps
core_clk hold at FF                         +15.0 ps          +15.4 ps
hclk setup at SS / hold at FF               +467.0 / +18.2    +531.7 / +18.7
Scan mode setup at SS / hold at FF          +5,631.8 / +15.0  +5,590.2 / +15.4
Placed cells, area                          39,658, 6,706     39,579, 6,695
SLVT share                                  6.2%              8.1%
Utilization (final)                         53.1%             53.0%
Static drop at SS, VDD / VSS                0.44% / 0.35%     0.58% / 0.40%
Depth, stage balance (prefix above          4 edges, 9.9 ps   4 edges, 14.9 ps
accumulators)
Fanout                                      28                26
Signal wire, overflow, router DRC           307,171 um, 0, 0  310,470 um, 0, 0
Shift and reset simulations                 pass              pass (16 chains)
Equivalence                                 paired, pass      paired final netlist
                                                              and RTL to release
                                                              1.2's, pass
Abstract against R11                        unchanged         unchanged
==========================================  ================  ================

The five worst setup paths at SS in functional mode run from the pair
stage's ``split_part`` registers into ``cost[20]`` and ``cost[21]``, +46.0
to +47.7 ps, with their capture clock 37 to 39 ps early. The five worst hold
paths at FF are scan hops into SI pins at +15.4 to +15.6 ps in both modes,
and the worst port hold is ``pred_data[9]`` at +22.5 ps. The setup margin is
1.2 ps below R12's on paths that no SRAM gate touches, so no margin was given
up for power.

The register spread rose because the latest leaves, the source word writer's
``in_data`` registers, come 10.2 ps later on the new tree; no SRAM gate hangs
on their branches (their feed nets load only BUFx8 leaf buffers). The hold
cells on input ports rose by 21 with the same tree. Both figures come from a
new synthesis and placement, which also took 565 fewer synthesized cells.

Not run or not met
------------------

- The gate activity simulation checks the SRAM gates in functional mode
  only. No bench run raises ``scan_en``.
- The count of SRAM accesses against the CUs (commit 01eb248) checks only the
  interval after the last core reset release.
- The whole deck of the kit's rules was not run. Sign-off's DRC is the DRC
  sign-off.
