R13 to R17: the 1.2 GHz grade
=============================

The 1.2 GHz grade, ``gpm_1200``, is release 1.2's design built at a
``core_clk`` period of 833 ps in ``build/gpm_1200/``, beside release 1.x.

R13: release 1.1 at 833 ps
--------------------------

``make grade-plan`` timed release 1.1's final database (R11) with the
grade's functional constraints at SS, on extracted wires, before any grade
layout existed. 1,507 endpoints failed::

   class                             ends   wns_ps     tns_ps  depth  cell_ps  wire_ps  skew_ps
   accumulators                       619   -126.5   -45845.8   18.5    683.0      4.7    -32.8
   region prefix                      472   -116.6   -22703.4   13.7    676.1      4.7    -39.1
   pair stage and running minimum     302   -123.0   -20728.1   17.7    719.7      5.7    -37.6
   SRAM reads and writes              102    -97.8    -4029.1   12.9    544.2      9.8    -24.8
   stream and result ports             12    -28.6     -153.8    2.4    222.1     11.1      nan

A first timing also showed scan-in paths between the two clocks failing by
over 300 ps. The chains are stitched by place, so a flop on one clock may
take its scan input from a flop on the other, and at 833 against 2,000 ps the
periods share no edge, so the timer took edges 1 ps apart. In functional mode
``scan_en`` is held at 0, so these paths carry nothing. The grade's
constraints bound them at one ``core_clk`` period with no hold check, as the
other crossings. A false path was tried first, and sign-off's constraint
check refused it as an unbounded crossing (run R14).

R14: first layout
-----------------

The working tree of commit 63607ca, with the scan-in crossings cut by a
false path, synthesized at 833 ps (the synthesis estimate missed by 25 ps)
and ran release 1.x's flow unchanged. It closed at the first try::

   timing: scene func_fast  setup wns 161.9 ps, tns 0.0 ps, hold wns 15.3 ps, tns 0.0 ps
   timing: scene func_slow  setup wns 40.0 ps, tns 0.0 ps, hold wns 35.6 ps, tns 0.0 ps

Sign-off gave 27 of its checks as passed and failed ``constrained`` (the
scan-in crossings) and ``record`` (no figures yet), with +41.6 ps of setup at
SS and +14.8 ps of hold at FF. The own clock check failed at 80.3 ps against
release 1.x's 80 ps, a limit that counts the SRAMs, which are clocked one
buffer level early on purpose, with the registers.

R15: delayed capture leaves
---------------------------

The five worst register paths of R14 captured in the accumulators
(``u_split.sum``) and the pair stage's cost registers, 36 to 49 ps after
their launch by the late launch and early capture arrivals. A trial put one
LVT BUFx4 ahead of each leaf buffer that clocks only those registers (62 of
64 accumulator leaves and all 15 cost leaves) after the tree, before the
repair. It lost 6.7 ps:

==================================  =========  =========
Figure                              R14        R15
==================================  =========  =========
Accumulators after the clock tree   +34.6 ps   +17.2 ps
Pair stage after the clock tree     +28.7 ps   +17.1 ps
Block after the clock tree          +13.9 ps   +17.1 ps
Setup at SS, final                  +40.0 ps   +33.3 ps
Hold at FF, final                   +15.3 ps   +15.4 ps
core_clk spread at SS, with SRAMs   80.3 ps    95.9 ps
==================================  =========  =========

The sums also launch the single-cycle accumulate loop and the paths into the
next stage, and the flow's repair had already met both sides of each stage
at its 40 ps aim, so a later capture edge moved no slack where it was
needed. The trial was not kept. The capture leaves of those stages still
come early against their launch leaves: on R16 the accumulators' late
arrivals average 214.5 ps against 217.5 ps at the picks and 221.3 ps at the
suffixes, and the cost registers' 218.8 ps against 219.9 ps at their launch.

R16: the grade at 63607ca
-------------------------

Commit 63607ca bounds the scan-in crossings. The layout came out as R14's.
``make grade-signoff`` gave ``SIGNOFF FAIL gpm_1200: 28 passed; failed:
record``, and every own check passed but the clock check at 80.3 ps. Commit
3104c3d derives the grade's own clock limits (the whole spread 85 ps, the
registers 67 ps, insertion 270 ps; floorplan and clocking document, section
The 1.2 GHz grade). The flow's timer read the worst hold at FF as 15.3 ps,
sign-off 14.8 ps.

R17: release 1.3
----------------

A clean clone of commit 48a7d54 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in 64 minutes, then ``signoff run --release`` on each
of the three configurations with its own folder, and ``make grade-handoff``.
The clone did not see the locked files beside it until the grade's run
started, so sign-off's lock check was not applicable in the record runs of
``gpm`` and ``gpm_eco1``, and was made in the grade's record run and in every
``--release`` run.

- ``make signoff SIGNOFF_ARGS=--record``: ``SIGNOFF PASS gpm: 27 passed``
  (lock, frozen, antenna, rebuilt, levels, faults and record not
  applicable), whose final DEF has R11's sha256 d5a653e3…d2c1d9ee1;
  ``SIGNOFF PASS gpm_eco1: 28 passed`` (lock, antenna, rebuilt, levels,
  faults and record not applicable); ``SIGNOFF PASS gpm_1200: 28 passed``
  (frozen, antenna, rebuilt, levels, faults and record not applicable); and
  ``signoff: 0 failed`` over the own checks of all three. The grade's own
  checks: floorplan and scan targets, fanout (28 loads), SLVT 11.0%, the
  9-edge depth, clock (80.3 ps against 85 ps), stage balance (prefix 0.8 ps
  above the accumulators), ``equiv-final`` (exit 0, register by register
  against the patched RTL), 2,665 hold cells, SHIFT PASS through 16 chains,
  RESET PASS on the RTL and the final netlist, the gate activity simulation
  and its refusal of both spoiled copies, and ``grade-abstract`` (outline,
  333 pins and the macros unchanged against R11's abstract).
- The grade's final DEF (sha256 7e2507b0…298123304d) and GDS (ddd9579c…fce27c99e)
  equal R16's.
- ``signoff run --release``: ``SIGNOFF PASS gpm: 29 passed`` (frozen,
  antenna, rebuilt, levels and faults not applicable), ``SIGNOFF PASS
  gpm_1200: 29 passed`` (the same) and ``SIGNOFF PASS gpm_eco1: 30 passed``
  (antenna, rebuilt, levels and faults not applicable), each with
  runs/signoff.csv compared.
- ``make grade-handoff`` built every view of the grade into
  ``build/handoff-gpm_1200/`` and read the abstract and both timing models
  back: 331 signal and 2 supply pins, 586 arcs at each corner (205 setup,
  205 hold, 172 clock to output, 2 period, 2 pulse width). Its manifest
  names commit 48a7d54 with runs/signoff.csv renewed by the record.
- CI (``.ci/run`` with an empty HOME on a clean clone of 00dd2ce, whose
  commits after 48a7d54 change only the tool notes) gave ``ci: 12 passed,
  0 failed`` in 14 min 17 s, beside the ECO's release run; the grade's steps
  (``grade-ci``) took 2 min 31 s when run alone.

=====================================  =========  =========  ===========
Figure                                 R11        R12        R17 (grade)
=====================================  =========  =========  ===========
core_clk period                        1,000 ps   1,000 ps   833 ps
Setup at SS, func (sign-off)           +47.2 ps   +47.2 ps   +41.6 ps
Hold at FF (sign-off)                  +15.0 ps   +15.0 ps   +14.8 ps
AHB-Lite input setup at SS             +553.6 ps  +467.0 ps  +533.1 ps
Synthesized cells                      33,968     33,968     34,484
Placed cells                           39,658     39,658     40,592
Hold cells                             2,277      2,277      2,665
Cells by flavor, RVT / LVT / SLVT      -          -          28,476 / 7,631 / 4,485
Utilization                            53.1%      53.1%      53.4%
Global-route overflow, detailed DRC    0, 0       -, 0       0, 0
Signal wire (sign-off)                 306,867    307,171    320,779 um
Power on the workload at SS            73.154 mW  73.155 mW  87.828 mW
Static drop at SS, VDD / VSS           0.44%      0.44%      0.67% / 0.56%
=====================================  =========  =========  ===========

Whole-die DRC
-------------

``make grade-drc-full`` started every one of the kit's 272 rules on the
grade's final GDS (the same stream as R17's) at 4 threads in the background
at 15:24. It finished the first 44 rules in 13 minutes and then stayed in
the first latch-up rule, ACTIVE.LUP.1, which sizes every gate's active area
by 30 um over the whole die. It had not left that rule after 136
minutes (149 in all), when this record was written, and the end of the working session
stopped it. It gave no counts, since the deck writes its report only at the
end. The earlier runs on release 1.x stopped in the same rule.

Not run or not met
------------------

- The whole deck did not finish (above).
- The capture leaves of the accumulators and the pair stage still come
  early against their launch leaves (R15).
- The grade's five worst register paths are accumulator and pair-stage
  captures at +40.0 to +40.5 ps by the flow's timer; sign-off's worst path
  at SS is the ``src_valid`` input at +41.6 ps.
