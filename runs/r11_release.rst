R11: release 1.1
================

Commit fe641ae was built from a clean clone with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``, with the locked limits beside the
clone, and ``signoff run --release`` and ``make handoff`` followed on the same
database. Release 1.1 sets out to close the register-paired proof of the
final netlist, to cut the hold cells of release 1.0 (run R07) below 3,000 at
their cause, and to add spare cells, with the outline, macros and pins of
release 1.0 and none of its figures worse. Runs R08 and R09 were the first
two builds (runs/r08_moved_pins.rst, runs/r09_pins_fixed.rst). Run R10 built
commit 3fe0a58, whose design files are those of fe641ae. Its final DEF is
byte for byte that of R11, and every figure below holds for both. R10 was not
released because CI failed at its commit: the floorplan check's bad input no
longer moved a pin once the pins were FIXED, and fe641ae mends the spoiler.

Verdicts of R11:

- ``make signoff``: ``SIGNOFF PASS gpm: 28 passed`` (frozen, antenna,
  rebuilt, levels, faults and record not applicable), and ``signoff: 0
  failed`` over the own checks, ``equiv-final`` and ``hold-cells`` included.
- ``signoff run --release``: ``SIGNOFF PASS gpm: 29 passed`` (frozen,
  antenna, rebuilt, levels and faults not applicable), with runs/signoff.csv
  compared (``record``). ``make handoff`` read back the abstract and both
  timing models, 586 arcs at each corner.
- ``make compare-abstract`` against release 1.0's abstract and final DEF:
  ``PASS outline 224.64 BY 153.36, 333 pins and the macros unchanged``.

Where the hold cells sat in release 1.0
---------------------------------------

``make hold-cells`` (``flow/hold_report.tcl``, ``scripts/hold_cells.py``)
follows each hold cell to the endpoints that it serves and takes the worst
hold path through it at FF. The offset is the capture minus the launch clock
arrival, late against early, before the reconvergence credit. On R07's final
database:

========================================  =====  =====  ====  =====  =====  ====
Class                                     Cells  Ends   0-10  10-20  20-30  >=30
========================================  =====  =====  ====  =====  =====  ====
Scan hop (SI), one clock-gate domain      72     65     0     48     24     0
Scan hop (SI), across clock-gate domains  3,085  2,623  0     1,388  1,496  201
Data pin of a functional path             2,461  1,714  0     583    1,867  11
Port path                                 337    155    0     320    17     0
One cell serving SI and data pins         128    126    0     32     96     0
Total                                     6,083  4,634
========================================  =====  =====  ====  =====  =====  ====

No cell had a negative offset. Of the functional end pins, 1,330 were SRAM
write data (``wd_in``), 1,087 register D pins, 35 SRAM addresses and 9 SRAM
enables. Only 7 cells served a hop whose launch and capture flops shared a
leaf buffer. The 201 hops at 30 ps and over ran between ``hclk`` and
``core_clk`` registers, which func mode times as if synchronous. With the
reconvergence credit most hops fall to 10 to 20 ps, so the offsets are half
derate on the unshared part of the tree and half tree skew.

Causes and fixes
----------------

Scan hops across clock gates (3,157 cells with the mixed ones). Placement
stitched the chains in strips by x, so 40% of the hops crossed from one clock
gate's branch to another's, and such a hop met hold only with a delay cell in
about 70% of cases. The clock stage now stitches the chains again once the tree
stands, with whole leaf clusters gate by gate (``restitch_scan_chains`` in
``flow/scan.tcl``). Hops within one clock gate rose from 60.2% to 98.5% and
within one leaf buffer from 50.8% to 96.1%, for 20,167 um of hop wire against
19,392. The chains keep their lengths of 605 and 606 and their ports, and the
shift simulation passes through all 16 on the final netlist. Of the hold
cells on hops between ``hclk`` and ``core_clk`` registers, 8 remain.

SRAM inputs (1,372 cells). The SRAM models ask 50 ps of hold on every input
at every corner, and each SRAM's own clock buffer was fed from the net of the
register leaf buffers, so the SRAM clock came with the latest register clocks
(217 to 237 ps at SS against 210 to 233 ps for the registers). The buffer is
now fed one tree level higher (``macro_clock_levels_early``), and the SRAM
clock arrives 190 to 213 ps at SS, against 209 to 238 ps for the registers. Setup into the SRAMs had over 150 ps to
spare, and the SRAM read paths gain the time.

The rest are functional D paths between clock gates' branches and the input
ports at their 0 ns minimum, which no change of order reaches.

Clock spread
------------

The 56.4 ps that the stage report gave for ``core_clk`` at SS in R07 runs
from the earliest register's early arrival (180.3 ps) to the latest SRAM's
late arrival (236.7 ps). ``make clock-spread`` splits it by sink kind
(``flow/clock_spread.tcl``). Of the 56.4 ps, the late arrivals of the
registers span 22.9 ps and the SRAMs add 3.9 ps above them. The rest, about
30 ps, is the 5% early and late derate on some 200 ps of insertion delay,
which the reconvergence credit returns on every real path down to the buffer
where launch and capture part. The tree builder spent no skew on timing: it
kept 38 of its 40 ps back for routing (CTS-0911). It prices its trunks by their
routing layers rather than by the M5 values that the clock script sets
(EST-0326), so the wire layer does not set the spread either.

In ps, early minimum to late maximum, and the late arrivals' own span:

=========  ========  =========  =================  =================
Scene      Clock     Sinks      R07 spread (late)  R11 spread (late)
=========  ========  =========  =================  =================
func_slow  core_clk  registers  52.5 (22.9)        63.4 (29.5)
func_slow  core_clk  SRAMs      48.3 (19.5)        51.3 (23.3)
func_slow  core_clk  all        56.4               76.1
func_slow  hclk      registers  16.6 (1.8)         16.6 (1.6)
func_fast  core_clk  registers  33.3 (16.3)        45.2 (27.6)
func_fast  core_clk  SRAMs      31.3 (15.0)        36.5 (20.9)
func_fast  core_clk  all        36.2               52.4
func_fast  hclk      registers  9.5 (1.5)          9.4 (1.4)
=========  ========  =========  =================  =================

Scan mode shows the same ``core_clk`` figures as func mode, with the bus
registers among the ``core_clk`` registers. The spread over all sinks grew,
because the SRAMs are now a tree level early on purpose, and the register
spread grew by 10.9 ps at SS with the new netlist, though it stays within
the project's 80 ps limit over all sinks. It is not cut. The tree
builder's own skew at build was 14.3 ps on R07's placement and 19.7 ps on the
new netlist's, and the trials below found no setting that lowers it.

The five worst setup paths at SS land their capture clock 27.0 to 37.4 ps
before their launch clock, derates included, against 34.3 to 38.5 ps in R07.
In R11 all five are accumulator paths into ``u_split.sum``, where R07's
worst two were pair-stage paths, and the worst has +47.2 ps against
+32.8 ps.

Attempts
--------

Each trial below ran the clock stage alone from a saved placement, so its
figures are the flow's, with estimated parasitics. A to M1F started from R07's
placement, X0 to X2 from that of the new netlist.

=====  ==============================================================  ==========  ==========  ========
Trial  Change                                                          Hold cells  Setup (ps)  SS skew
=====  ==============================================================  ==========  ==========  ========
A      none (reproduces R07's clock stage)                             3,325       32.7        64.6
B      BUFx16f and BUFx24 added, BUFx24 at the root                    3,066       28.9        62.1
C      ``-useful_skew 30``                                             3,325       32.7        64.6
D      latencies on sum (30), cost (20), level1 (10) registers,        3,357       34.0        75.2
       ``-latency_as_skew``, ``-max_skew 80``
D2     D with eight buffer sizes                                       3,536       32.3        59.4
E      cost and level1 latencies only, eight sizes                     3,536       32.3        59.4
F      eight buffer sizes                                              2,946       33.3        64.6
M1     SRAM buffers one level early                                    2,610       43.5        67.0
M2     SRAM buffers two levels early                                   2,125       28.4        96.6
M1F    M1 with eight buffer sizes                                      2,267       30.0        89.0
M2F    M2 with eight buffer sizes                                      2,204       29.9        119.3
X0     new netlist, chains stitched again, M1                          739         27.7        79.4
X1     X0 with ``-max_skew 25``                                        739         27.7        79.4
X2     X0 with ``repair_clock_tree -max_skew 20 -no_timing``           718         28.1        79.4
=====  ==============================================================  ==========  ==========  ========

In D to E the tree builder missed the asked latencies by up to their whole
amount (CTS-0941) and lengthened the tree by 30 to 50 ps. C and X1 left the
tree as it was. M2 and the trials with eight sizes passed the project's 80 ps
skew limit or lost setup. M1 alone gained on hold cells and setup together,
and carried through a full run from R07's placement it ended with 5,488 hold
cells and +51.9 ps of flow setup. Stitching the chains again alone, from R07's
placement, ended with 3,580 hold cells and +33.1 ps.

Spare cells placed before global placement, in a trial from R07's floorplan,
moved the registers so far that the tree builder made 654 buffers in place of
455 and the SS skew rose from 56.4 to 76.1 ps. They are placed after
legalization instead.

After the pins were fixed (R09) setup came to +30.4 ps in sign-off, so the
ECO round now aims at 40 ps (``eco_setup_margin``). It resized 845 cells,
without changing the standard-cell area, and lifted the flow's figure from
24.3 to 40.4 ps.

Hold cells of release 1.1
-------------------------

========================================  =====  =====  ====  =====  =====  ====
Class                                     Cells  Ends   0-10  10-20  20-30  >=30
========================================  =====  =====  ====  =====  =====  ====
Scan hop (SI), one clock-gate domain      48     45     0     15     30     3
Scan hop (SI), across clock-gate domains  117    93     1     39     69     8
Data pin of a functional path             1,569  1,192  442   785    329    13
Port path                                 542    185    0     70     137    335
One cell serving SI and data pins         1      1      0     0      1      0
Total                                     2,277  1,516
========================================  =====  =====  ====  =====  =====  ====

The functional end pins are 876 SRAM write data, 685 register D pins and 8
SRAM addresses. The port paths are mostly ``src_data`` and ``pred_data``
bits, whose capture registers now sit 10 ps to over 30 ps after the port's
reference register, against 10 to 30 ps in R07, so the ports rose from 337
cells to 542.

Before and after
----------------

=====================================  ================  ================
Figure                                 R07 (1.0)         R11 (1.1)
=====================================  ================  ================
Setup slack, SS, func                  +32.8 ps          +47.2 ps
Hold slack, FF, func / scan            +14.4 / +14.0 ps  +15.0 / +15.0 ps
Port hold at FF, func / scan           +14.7 / +14.0 ps  +21.5 / +21.3 ps
Synthesized cells                      33,418            33,968
Placed cells                           42,567            39,658
Standard-cell area                     6,917 um2         6,706 um2
Hold cells                             6,083             2,277
Clock-tree cells (buffers and gates)   516               526
Spare cells                            0                 264
Utilization (plan)                     53.7%             53.1%
Power on the workload                  73.26 mW          73.15 mW
Clock power                            3.15 mW           3.12 mW
Static drop, VDD / VSS                 0.45% / 0.52%     0.44% / 0.35%
SLVT share                             5.3%              6.2%
Routed wire                            308,534 um        306,867 um
=====================================  ================  ================

Power by group, from sign-off's table of instances (``scripts/power_groups.py``),
in mW. The table holds the SRAMs' own model power, and sign-off's total adds
32 mW for the SRAMs as the requirements give them (4 mW for each 256x128 and
64x256 macro, 2 mW for each 256x32), so the totals are 41.26 + 32 and
41.15 + 32:

========================  =================  =================
Group                     R07 cells, mW      R11 cells, mW
========================  =================  =================
SRAM models               10, 28.339         10, 28.337
Clock tree and gates      516, 3.152         526, 3.123
Hold cells                6,083, 0.384       2,277, 0.216
Spare cells               0, 0               264, 0.000
Scan-enable tree          533, 0.003         533, 0.003
Flops                     9,702, 6.376       9,702, 6.291
Other logic               25,733, 3.009      26,356, 3.184
========================  =================  =================

The SRAM figures rest on typical-only models and are estimates.

Checks
------

- ``equiv-final`` proved the final netlist equal to the RTL register by
  register (exit 0 after 14 s); its pending row is closed.
- The bench passes on the RTL and the netlists, coverage is 100% of lines and
  branches, and mutants are 29 of 30 and 19 of 20 in control logic with the
  same two survivors, which ``make gate-sim-fail`` refuses.
- The shift, reset and gate activity simulations, the floorplan and scan
  check, fanout (28 at most), SLVT share, stage balance (prefix 9.9 ps above
  the block's worst) and the clock check passed.
- ``make compare-abstract`` passed against release 1.0: outline, every pin's
  layer and shape, and the ten macros' places and orientations.
- The whole-die run of the kit's 40 V7, M8, M9 and V8 rules on R11's GDS
  (``scripts/drc_rules.py``, about an hour) gave 18 markers, all V7.M8.AUX.2,
  and none for any other rule, as on R06's GDS. A whole-die run of all 272 rules
  on R08's GDS was stopped after 143 minutes, still on the latch-up rule
  (ACTIVE.LUP.1, line 186 of the deck's 542). A run of every rule but that one
  on R09's GDS was stopped after 40 minutes at line 162. Neither gave counts. Sign-off's own DRC
  passed on its sample.
