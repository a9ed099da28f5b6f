Hosur-GPM release notes
=======================

gpm, the geometric partition mode search array of the encoder, is handed to chip integration as one ASAP7
hard macro with ten SRAM macros. Every release comes with its GDS, LEF, SS and FF Liberty, final netlist,
SPEF, the SDC of each mode and the clone record. Releases 1.1 and 1.2 keep the outline, the pins and the
macro places of release 1.0, so you can put a later release where an earlier one stood and read its views
again. What the block does at its ports is given in the Hosur-GPM interface, and how you place and connect it
in Hosur-GPM integration.

Every figure below names the run that made it, and the run's record in Runs gives the reports behind it.
Figures of paths through an SRAM rest on the macros' typical-only Liberty views, derated by 10%, and are
estimates in every release. Static drop is computed with every M9 supply pin fed, because there is no bump
map yet. An open point of one release stays open in the later ones unless their section closes it.

Release 1.6: core reset repair
------------------------------

Release 1.6 of gpm is commit ``b4ef45d``, run R28 (R27 and R28: the core reset repair). It repairs the
core reset's handshake in every level that releases 1.2 to 1.5 carried: ``gpm_eco1`` (release 1.2's design),
``gpm_1200``, ``gpm_lp`` and ``gpm_tall``. Each is a drop-in for its own level of the earlier releases, with
the same outline, keep-out, macro places and pins, but a new netlist and new views, which you must read
again. Release 1.1 (``gpm``) keeps its frozen RTL, both faults included, and still rebuilds with R11's DEF.

Before the repair a core reset could deliver a CU that it had dropped, or stall the block for good:

- A CU_SIZE write answered OKAY at the 1st hclk edge after ``core_rst_n`` fell raised the request one edge
  later, before the hclk copy of the reset cleared it. A core that had already left reset took it, and that
  CU took the beats of the next CU written after the reset. With hclk slower than 500 MHz or the 1.2 GHz
  grade's clock this happened for some phases of a short reset.
- With ``core_clk`` slower than about 200 MHz, STATUS.core_up read 1 before the core logic had left reset. A
  CU_SIZE write accepted then was never taken, STATUS.busy stayed 1 and every later CU_SIZE got ERROR.
- The pair stage's assertion ``a_units_busy_across_cu`` looked 18 cycles back across a reset and fired after
  a core reset or a short power-up reset. Results were right.

The repair is ``eco/reset_rtl.patch``, applied after release 1.2's patches and, for the revision and the
derivative, after the revision's. The hclk synchronizer holds the request that the core sees at 0 from the
fall until its own copy is released, and STATUS.core_up waits for a release flag of the core's synchronizer.
The assertion holds off until 18 cycles after a reset. At the rated clocks every edge count of the interface
is kept. The interface now gives each clock's range (``core_clk`` from 10 MHz, hclk at any frequency up to
500 MHz) and core_up's edge for every pair of frequencies (Hosur-GPM interface, sections Clocks and Core
reset), and it answers six questions that its text had left open: desc_free's bound and its edge in a core
reset, stopped clocks, one producer for both streams, the beats taken while results wait, and which CUs a
core reset drops.

``gpm_eco1`` is laid out anew by ``make eco1-STAGE`` in ``build/gpm_eco1/`` from the patched RTL, with release
1.1's constraints and settings and its own ``flow/gpm_eco1.tcl``, which hangs the SRAM clocks on BUFx8
buffers (R28). The metal-only change of release 1.2 (``eco.mk``, ``flow/eco_spares.tcl``, Release 1.2
metal-only ECO) is outside the build and CI and runs at commit ``233f31a``. Its spare cells are all free again,
and the flag's flop is on a scan chain.

Tests
~~~~~

The bench's twelve runs are sign-off's limit, so ``eco/reset_tb.patch`` extends ``+test=core_reset``, which
changes both clock periods at run time after its own content:

- CU_SIZE writes checked at the 1st and at the 2nd hclk edge after resets of one hclk period plus 10 to
  310 ps, at four phases, with ``core_clk`` at 833 ps and hclk at 2.0 ns, and with hclk at 2.3 and 5.0 ns. Each
  write must get OKAY and be dropped, and a 16x8 CU written once core_up reads 1 must give the model's result.
- Three 6 ns resets with ``core_clk`` at 9 ns and at 100 ns. A CU written as soon as core_up reads 1 must
  stream and finish, and later writes must be accepted.
- Resets of 2 ns at every delay from 140 to 160 ``core_clk`` cycles after a CU's last prediction beat, with
  results held, and no assertion may fire.

The bench also keeps its own account of the CUs that a reset drops, and after every core reset checks that no
beat is taken before a new CU is written and that core_up follows the interface. Run alone on release 1.2's
RTL, every part fails except the race at the 2nd hclk edge (Runs, section R27 and R28).

Build and sign-off
~~~~~~~~~~~~~~~~~~

A clean clone of commit ``1123b97``, with the locked files beside it and an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record``. Sign-off passed on every level, but the project's clock check refused two
whole ``core_clk`` spreads at SS: ``gpm_eco1`` at 80.1 ps, where release 1.1's SRAM clock buffers led the
registers by 8.8 ps, and ``gpm_lp`` at 102.8 ps, where an SRAM gate hung on a net high in the tree. Commit
``d250f8f`` puts ``gpm_eco1``'s SRAM clocks on BUFx8 buffers, and ``b4ef45d`` hangs the revision's gates on
their nearest leaf's input net, as the derivative's are. Clean clones of those commits then rebuilt and signed
off the two levels with ``make eco1-signoff`` and ``make lp-signoff``. The derivative, rebuilt at ``b4ef45d``,
gives the first pass's final DEF byte for byte (Runs, section R28).

Every level gave ``SIGNOFF PASS`` (28 passed each, the lock compared in every record run), and every own check
of the five passed in its final run: release 1.1 (``gpm``, R11's DEF ``d5a653e3…d2c1d9ee1``), ``gpm_eco1``
(``d9be93bc…``), ``gpm_1200`` (``40b2e7e5…``), ``gpm_lp`` (``c6b1d2a0…``) and ``gpm_tall`` (``7299d76f…``). ``signoff run
--release`` gave ``SIGNOFF PASS`` for ``gpm``, ``gpm_eco1``, ``gpm_1200``, ``gpm_lp`` and ``gpm_tall``, 29 passed each.

=====================================  ============  ============  ============  ============
Figure (R28)                           gpm_eco1      gpm_1200      gpm_lp        gpm_tall
=====================================  ============  ============  ============  ============
core_clk setup at SS                   +48.9 ps      +40.9 ps      +48.2 ps      +47.2 ps
Hold at FF, both modes                 +15.0 ps      +14.9 ps      +15.1 ps      +15.0 ps
Workload power at SS                   73.057 mW     88.017 mW     53.888 mW     53.887 mW
Whole core_clk spread at SS            67.8 ps       79.2 ps       78.8 ps       66.5 ps
Hold cells                             2,302         2,317         2,901         2,900
=====================================  ============  ============  ============  ============

CI (``.ci/run`` with an empty HOME on a clean clone) adds ``gpm_eco1``'s flow through placement, its proof,
sign-off's early run and its floorplan checks, and runs the repaired bench in ``eco1-bench``. At commit ``b4ef45d`` it gave ``ci: 38 passed, 0 failed`` in 1,030 s, beside the release runs.

Open points
~~~~~~~~~~~

- A CU_SIZE write checked at the 2nd hclk edge races only when a metastable capture moves the hclk copy by
  one edge, which simulation does not model, so its part passes on the unrepaired RTL too. The short
  power-up reset (about 11 cycles in every run) does not fire the assertion on the unrepaired RTL either,
  because the bench starts from zeros.
- With a random two-state start, three assertions of the result path (``a_claim_free_bank``,
  ``a_write_claimed_bank``, ``a_no_overrun``) fire at the first ``core_clk`` edge, before any reset reaches the
  logic, on the repaired and the unrepaired RTL alike. Their guard takes the synchronizer's random start for
  a reset. The bench is not affected.
- The hclk counts of busy and desc_free hold while ``core_clk`` runs at least as fast as hclk.
- Hold cells: 2,901 in the revision and 2,900 in the derivative, within 100 of the own check's limit of 3,000.
  The derivative had 2,069 in R26, and the rise was not traced by end pin.
- The revision's whole ``core_clk`` spread is 78.8 ps at SS against 80 ps, with its SRAMs up to 9.6 ps after
  the registers.
- The open points of release 1.5 stay open, except that the flag's flop is now on a chain and release 1.2's
  DRC markers and sample belong to its metal-only change alone.

Release 1.5: portrait derivative
--------------------------------

Release 1.5 of gpm is commit ``233f31a``, run R26 (R21 to R26: the portrait derivative). It adds
``gpm_tall``, the low-power revision's RTL on a portrait outline of release 1.x's area, 153.36 x 224.64 um,
for a chip that stacks four instances in a column. The streams enter on the west edge, now the long one, the
results and AHB-Lite leave on the south edge, now the short one, and the sensor keeps the north-east corner.
Its function is the revision's cycle for cycle, with the locked bench, its cases, release 1.2's patches and
the revision's patch. It is not a drop-in for release 1.x: it has its own abstract, pins and timing models
(Hosur-GPM integration, section The portrait derivative). Releases 1.2, 1.3 and 1.4 are rebuilt and signed
off beside it with their final DEFs byte for byte.

The derivative is built by ``make tall-STAGE`` in ``build/gpm_tall/`` from the revision's copy of the RTL.
It reads release 1.x's constraints, the project's settings, the revision's and then its own
(``flow/gpm_tall.tcl``), and has its own sign-off configuration (``signoff/gpm_tall.toml``) with the locked
limits of ``signoff/gpm_tall.limits.toml``.

The layout
~~~~~~~~~~

The plan (Floorplan, power grid and clocking, section The portrait derivative) was reviewed before the build
(DR-36 to DR-48). The sample banks stand in two upright tiers on the west edge, each a pair of 256x128 across
a channel with its two 256x32 in a column beside it, and the band between the tiers holds the difference
registers. ``flow/macros_tiers.tcl`` and ``flow/pins_tall.tcl`` place them and every pin by query, the pins
in bus order on the track centres. The layout runs changed the plan in three places:

- ``test_mode`` stands on the south edge by the clock pins, where its loads are. From the north edge its
  net broke the slew limit in sign-off (R22).
- ``core_clk`` enters at x 62.46, where the farthest sinks to the north-west and north-east lie equally far.
- Each SRAM clock gate hangs on its nearest leaf buffer's input net, at that leaf, instead of one level above
  it as in the revision. Hung one level up, the four source gates loaded one net high in the tree and its
  subtree came 40 ps late, so the whole ``core_clk`` spread reached 90.8 to 101.4 ps (R23, R24) against the
  limit of 80 ps. On the leaves' nets it is 65.0 ps at SS (R25, R26).

A turned prediction tier (R23) brought the SRAM reads 35 um nearer the band but moved its clock pins next to
the root, and it was dropped. Both kinds of layout checks run on the derivative: ``make tall-check`` holds
it to its own outline, ratio, keep-out, pin sides, tiers and chains, and ``make tall-landscape-fail`` sees
the same check refuse the revision's landscape placement.

Build and sign-off
~~~~~~~~~~~~~~~~~~

From a clean clone of commit ``233f31a`` with the locked files beside it and an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's database with R11's final DEF (sha256
``d5a653e3…d2c1d9ee1``), release 1.2's ECO on it, the grade (``7e2507b0…298123304d``, R17's), the revision
(``70fddcfc…4e1ab2aa``, R20's) and the derivative (``d862bf4b…``, R25's) in 147 minutes. It gave ``SIGNOFF
PASS`` for ``gpm`` (28 passed), ``gpm_eco1`` (29 passed), ``gpm_1200`` (28 passed), ``gpm_lp`` (28 passed)
and ``gpm_tall`` (28 passed), each record run with the lock compared (``PASS lock 3 of 3 items passed``, 2
of 2 for ``gpm_eco1``), and every own check of the five passed. ``signoff run --release`` gave ``SIGNOFF
PASS`` for ``gpm`` (29 passed), ``gpm_eco1`` (30 passed), ``gpm_1200`` (29 passed), ``gpm_lp`` (29 passed)
and ``gpm_tall`` (29 passed). ``make tall-handoff`` built the derivative's views into
``build/handoff-gpm_tall/`` with the clone record and the manifest, and read back the abstract and both
timing models, 586 arcs at each corner (205 setup, 205 hold, 172 clock to output) on 331 signal pins.

Figures against R20
~~~~~~~~~~~~~~~~~~~

The derivative's figures are sign-off's on R26 (the same database as R25). Runs, section R21 to R26, gives
the full table with cells by kind and threshold, hold cells by end pin and the worst paths.

=====================================  ==================  ==================
Figure                                 R20 (revision)      R26 (portrait)
=====================================  ==================  ==================
Die                                    224.64 x 153.36 um  153.36 x 224.64 um
Workload power at SS                   54.031 mW           53.694 mW
core_clk setup at SS                   +46.0 ps            +47.2 ps
Hold at FF, both modes                 +15.4 ps            +14.7 ps
Port hold at FF                        +22.5 ps            +20.6 ps
core_clk spread at SS, whole           79.9 ps             65.0 ps
Hold cells, on input ports             2,608, 563          2,069, 581
Placed cells, SLVT                     39,579, 8.1%        38,992, 8.3%
Static drop, VDD / VSS                 0.58% / 0.40%       0.46% / 0.37%
Depth, stage balance, fanout           4, 14.9 ps, 26      4, 9.3 ps, 27
Utilization                            53.0%               52.8%
=====================================  ==================  ==================

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- The SRAM gates in scan mode. The shift simulation now counts the clock edges at every SRAM macro's clock
  pin and fails unless each sees every shift edge while ``scan_en`` is high. It passes on the final netlists
  of every level, and ``make lp-shift-sim-fail`` and ``make tall-shift-sim-fail`` see it refuse a copy of the
  revision's and the derivative's final netlists with the test pin of ``u_src_bank0.u_gate_lo`` tied low
  (807 of 862 edges reached its macro).
- The specification's hold margin now covers register paths in scan mode too (DR-39), which every level meets.
- CI runs the levels' groups side by side and adds the derivative's flow through placement, its proof,
  sign-off's early run and its floorplan checks, in 14 min 34 s on a clean clone of commit 233f31a with an empty HOME, beside the release run (33 steps passed).

Open points
~~~~~~~~~~~

- Hold cells on input ports: 581 in the derivative, against R20's 563.
- The revision's register spread stays 75.5 ps at SS. The derivative's is 65.0 ps, against R20's 75.5 ps and R12's 63.4 ps, so that open point does not carry over to it.
- The lock gives no per-mode hold margin, no scan-port budgets in scan mode and no bump map. Static drop is
  fed over every M9 pin.
- No bench run mixes ERROR traffic with random core resets, because the bench stays locked.
- The kit's whole rule deck is not run again. Sign-off's DRC stands as the DRC sign-off.

Release 1.4: low-power revision
-------------------------------

Release 1.4 of gpm is commit ``c86386f``, run R20 (R18 to R20: the low-power revision). It adds
``gpm_lp``, a revision of release 1.2 at 1.0 GHz that takes 54.03 mW on the testbench's workload at SS,
against release 1.2's 73.155 mW and the target of 58.5 mW. Its function is release 1.2's, sticky error flag
included (built in logic by synthesis), and every port behaves as release 1.2's in every cycle. It is a
drop-in for release 1.2: its outline, keep-out, macro masters and every signal pin with its place, layer and
order are release 1.x's. Its abstract's routing obstructions, its timing models and its netlist differ, so
you must read all of its views. Releases 1.2 and 1.3 are rebuilt and signed off beside it.

The revision is built by ``make lp-STAGE`` in ``build/gpm_lp/`` from a copy of the RTL and testbench with
release 1.2's patches and its own (``eco/lp_rtl.patch``). It reads release 1.x's constraints, the project's
settings and then its own (``flow/gpm_lp.tcl``), and has its own sign-off configuration
(``signoff/gpm_lp.toml``).

The change
~~~~~~~~~~

Each of the ten SRAM macros is clocked through its own clock gate, behind the project's clock-gate wrapper,
whose enable is the macro's ``ce_in`` and whose test pin is ``scan_en`` (Hosur-GPM specification, section
SRAM clock gates of the low-power revision). R12's power table gave 60.34 of the 73.16 mW to the SRAMs, of
which 28.34 mW was the macros' typical Liberty power, charged on every clock edge although a source bank is
accessed in 26.1% of the workload's cycles, a prediction bank in 44.8% and a result bank in 4.1%. The plan
(Floorplan, power grid and clocking, section The low-power revision) estimated 54.2 mW from that alone and
took no other lever. The flow hangs each gate where release 1.x put the macro's clock buffer, one tree level
above the nearest register leaf and 2 um from the macro's clock pin, sized to ``ICGx8DC_ASAP7_75t_L``, so the
SRAMs keep their early clock (DR-32, DR-33, run R18).

Build and sign-off
~~~~~~~~~~~~~~~~~~

From a clean clone of commit ``c86386f`` with the locked files beside it and an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's database with R11's final DEF (sha256
``d5a653e3…d2c1d9ee1``), release 1.2's ECO on it, the grade (final DEF ``7e2507b0…298123304d``, R17's) and the
revision in 97 minutes. It gave ``SIGNOFF PASS`` for ``gpm`` (28 passed), ``gpm_eco1`` (29 passed),
``gpm_1200`` (28 passed) and ``gpm_lp`` (28 passed), each record run with the lock compared, and every own
check of the four passed. The revision's own checks include the register-paired proof of its final netlist
against its RTL, the proof of its RTL against release 1.2's at every port (``make lp-equiv-release``, with
``scan_en`` held at 0 and free), the shift simulation through all 16 chains, the four-state reset
simulation, the gate activity simulation of all 60 gates with its refusal of five spoiled copies, and ``make
lp-abstract``. ``signoff run --release`` gave ``SIGNOFF PASS`` for ``gpm`` (29 passed), ``gpm_eco1`` (30
passed), ``gpm_1200`` (29 passed) and ``gpm_lp`` (29 passed). ``make lp-handoff`` built the revision's views
into ``build/handoff-gpm_lp/`` and read back the abstract and both timing models, 586 arcs at each corner.

.. table:: The low-power revision against release 1.2 (runs R12 and R20)

   =====================================  ================  ======================
   Figure                                 Release 1.2, R12  Low-power, R20
   =====================================  ================  ======================
   Power on the workload at SS            73.155 mW         54.031 mW
   SRAMs, typical Liberty power           28.34 mW          9.28 mW
   Clock tree and gates                   3.12 mW           2.85 mW
   Registers                              6.29 mW           6.31 mW
   Logic, hold cells included             3.40 mW           3.59 mW
   Internal, switching, leakage           34.98, 4.62,      15.89, 4.55,
                                          1.56 mW           1.60 mW
   core_clk setup at SS, func             +47.2 ps          +46.0 ps
   core_clk hold at FF                    +15.0 ps          +15.4 ps
   hclk setup at SS (AHB-Lite inputs)     +467.0 ps         +531.7 ps
   Placed cells                           39,658            39,579
   Standard-cell area                     6,706 um2         6,695 um2
   Hold cells, of them on input ports     2,277, 542        2,608, 563
   Clock gates, flops behind one          50, 81.4%         60, 81.4%
   SLVT share                             6.2%              8.1%
   core_clk spread at SS, with SRAMs      76.1 ps           79.9 ps
   Register spread at SS                  63.4 ps           75.5 ps
   Signal wire (sign-off)                 307,171 um        310,470 um
   Static drop at SS, VDD / VSS           0.436% / 0.35%    0.58% / 0.40%
   =====================================  ================  ======================

The setup margin at SS is 1.2 ps below R12's. The worst paths are pair-stage cost registers, which no SRAM gate
touches, and the difference comes from a new synthesis and placement, not from a margin given up for power.

Open at release 1.4
~~~~~~~~~~~~~~~~~~~

- The register spread at SS rose from 63.4 to 75.5 ps. The latest registers are the source word writer's
  ``in_data`` registers on the west edge, as in release 1.2, now 10.2 ps later, and no SRAM gate hangs on
  their branches. The whole spread, 79.9 ps, meets the 80 ps limit.
- 563 hold cells sit on input ports against release 1.2's 542.
- The SRAM gates are checked in functional mode only, because no bench run raises ``scan_en``.
- The proof of the revision's RTL against release 1.2's takes each clock gate as the enable of what it
  clocks, so the gates' latches and glitches are left to timing.
- The kit's whole deck was not run to completion on any release. Three runs stopped in ACTIVE.LUP.1, and
  sign-off's DRC is the DRC sign-off.

Release 1.3: 1.2 GHz speed grade
--------------------------------

Release 1.3 of gpm is commit ``48a7d54``, run R17 (R13 to R17: the 1.2 GHz grade). It adds a second speed
grade, ``gpm_1200``, with ``core_clk`` at 1.2 GHz (833 ps) at SS, 0.63 V, 100 C, and every other target as
in release 1.2. Its function is release 1.2's, sticky error flag included, but the flag is built in logic by
synthesis rather than on spare cells. Release 1.2 stays the 1.0 GHz part and is rebuilt and signed off
beside it. The grade is a drop-in: its outline, keep-out, macro masters and every signal pin with its place,
layer and order are release 1.x's, so you can put either grade in the same place. Its abstract's routing
obstructions, its timing models and its netlist differ, so you must read all of its views.

The grade is built by ``make grade-STAGE`` in ``build/gpm_1200/`` from a copy of the RTL and testbench with
release 1.2's patches applied. It has its own functional constraints (``constraints/gpm_1200/``), its own
settings read after the project's (``flow/gpm_1200.tcl``) and its own sign-off configuration
(``signoff/gpm_1200.toml``), and release 1.1's build reads none of them. The scan constraints are shared,
since scan shift stays at 100 MHz.

Closing the grade
~~~~~~~~~~~~~~~~~

Timed at 833 ps, release 1.1's database failed 1,507 endpoints, down to -126.5 ps in the accumulators
(run R13). The Floorplan, power grid and clocking document, section The 1.2 GHz grade, gives the classes and
the budgets derived from them, and the design review rows DR-21 to DR-31 its faults. The grade closed by
implementation alone, with no RTL change: synthesis at 833 ps, which its own estimate put 25 ps short, and the
flow of release 1.x with its setup and hold repair and ECO round, took it to +40.0 ps of setup at SS by the
flow's timer on the first layout (run R14). Two changes of the constraints were needed. Crossings are bounded
at one ``core_clk`` period, 833 ps. The scan-in pins that take a chain from a flop of the other clock get the
same bound and no hold check, because the two periods no longer share edges and the timer would otherwise time
them over 1 ps (they carry nothing while ``scan_en`` is held at 0).

A trial that delayed the accumulators' and the pair stage's capture leaves by one buffer after the tree, so
that they are no longer early against their launch leaves, lost 6.7 ps (run R15). The sums also launch the
accumulate loop, and the repair had already met both sides of each stage at 40 ps. The grade keeps release
1.x's tree, on which those capture leaves still come early, and this stays open.

Build and sign-off
~~~~~~~~~~~~~~~~~~

From a clean clone with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's
database with R11's final DEF (sha256 ``d5a653e3…d2c1d9ee1``), built release 1.2's ECO on it and the grade
beside them in 64 minutes, and gave ``SIGNOFF PASS`` for ``gpm`` (27 passed), ``gpm_eco1`` (28 passed) and
``gpm_1200`` (28 passed), with every own check of the three passing. The grade's own checks include the
register-paired proof of its final netlist against the patched RTL, the shift simulation through all 16
chains, the four-state reset simulation and ``make grade-abstract``. ``signoff run --release`` gave
``SIGNOFF PASS gpm: 29 passed``, ``SIGNOFF PASS gpm_1200: 29 passed`` and ``SIGNOFF PASS gpm_eco1: 30 passed``, each with its figures
compared with runs/signoff.csv. ``make grade-handoff`` built the grade's views into
``build/handoff-gpm_1200/`` and read back the abstract and both timing models, 586 arcs at each corner.

Against release 1.1 (R11) and release 1.2 (R12):

.. table:: The 1.2 GHz grade against release 1.x (runs R11, R12 and R17)

   =====================================  ================  ================  ======================
   Figure                                 Release 1.1, R11  Release 1.2, R12  1.2 GHz grade, R17
   =====================================  ================  ================  ======================
   core_clk period                        1,000 ps          1,000 ps          833 ps
   core_clk setup at SS, func             +47.2 ps          +47.2 ps          +41.6 ps
   core_clk hold at FF                    +15.0 ps          +15.0 ps          +14.8 ps
   hclk setup at SS (AHB-Lite inputs)     +553.6 ps         +467.0 ps         +533.1 ps
   Placed cells                           39,658            39,658            40,592
   Standard-cell area                     6,706 um2         6,706 um2         6,806 um2
   Hold cells                             2,277             2,277             2,665
   SLVT share                             6.2%              6.2%              11.0%
   core_clk spread at SS, with SRAMs      76.1 ps           76.1 ps           80.3 ps
   Register spread at SS                  63.4 ps           63.4 ps           61.8 ps
   Signal wire (sign-off)                 306,867 um        307,171 um        320,779 um
   Power on the workload at SS            73.154 mW         73.155 mW         87.828 mW
   Static drop at SS, VDD                 0.436%            0.436%            0.669%
   =====================================  ================  ================  ======================

The static drop of the grade is computed with the macros' stated power scaled by the clock (4.8 mW for each
256x128 and 64x256 macro, 2.4 mW for each 256x32). On run R16 the flow's timer read the worst hold at FF as
15.3 ps and sign-off as 14.8 ps, so the 3 ps allowance for sign-off's own extraction, set on R05, holds for
both grades with 2.5 ps to spare.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

- The accumulators' and pair stage's capture leaves come early against their launch leaves by 3 to 7 ps on
  the mean, and more in the worst paths once the derates count. The trial of run R15 did not mend it.
- The kit's whole deck on the grade's final GDS (``make grade-drc-full``) finished 44 of its 272 rules in 13
  minutes and then did not leave the first latch-up rule, ACTIVE.LUP.1, before the end of the working
  session, as on release 1.x. It gave no counts (R13 to R17: the 1.2 GHz grade, section Whole-die DRC).
- The three hand mutants of the release 1.2 flag that the equivalence checker left open are now proved equal
  by induction at depth 1 (``make eco-mutants-proof``), but at the ports of the bus slave, ``gpm_host``,
  not of ``gpm``. A proof at ``gpm``'s ports ran out of its 600 s budget twice. No mutant proved different,
  so the bench has no miss to list.

Release 1.2
-----------

Release 1.2 of gpm is commit ``7083f65``, run R12 (R12: release 1.2). It adds STATUS bit [3], ``error``, a
sticky flag that reads 1 once the block has given an ERROR response since the later of the last bus reset and
the last STATUS read that got OKAY. Your driver software can then check a burst of register accesses with one
STATUS read (Hosur-GPM interface, sections Registers and Requests that meet).

The flag is made the way a late fix after tape-out preparation is made. Release 1.1's RTL and testbench in
``rtl/`` and ``tb/`` and its flow stay as they are, and ``make signoff`` still rebuilds R11's database, whose
final DEF it checks by sha256. The RTL and testbench changes are patches in ``eco/``, which make applies to a
copy in ``build/eco1/``. ``flow/eco_spares.tcl`` wires the flag on ten spare cells of R11's routed database
and routes only the 22 nets that it touches (Release 1.2 metal-only ECO). No cell is added, removed, moved or
resized. Only the metal and via layers M2 to M7 and V1 to V6 change, within x 88 to 124 um and y 3 to 30 um.
The ECO has its own sign-off configuration, ``signoff/gpm_eco1.toml``, with the same limits and its own
targets as goals.

Build and sign-off
~~~~~~~~~~~~~~~~~~

From a clean clone with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's
database with the final DEF of R11 (sha256 ``d5a653e3…d2c1d9ee1``) and built the ECO on it. Every own check
of both passed, among them the ECO netlist's register-paired proof against the patched RTL
(``make eco-equiv``), the mask XOR, the shift simulation through all 16 chains and the four-state reset
simulation. ``make eco-equiv-fail`` runs the same proof against release 1.1's RTL and must fail, which shows
that the proof can refuse. ``make handoff`` built every view from the ECO's database and read them back.

======================================  ====================  ====================================
Command (run R12)                       Database              Verdict
======================================  ====================  ====================================
``make signoff SIGNOFF_ARGS=--record``  release 1.1, rebuilt  ``SIGNOFF PASS gpm: 28 passed``
``make signoff SIGNOFF_ARGS=--record``  ECO                   ``SIGNOFF PASS gpm_eco1: 29 passed``
``signoff run --release``               release 1.1, rebuilt  ``SIGNOFF PASS gpm: 29 passed``
``signoff run --release``               ECO                   ``SIGNOFF PASS gpm_eco1: 30 passed``
======================================  ====================  ====================================

Sign-off's frozen check met the ECO's own targets: 0 cells added, removed, moved or resized, and the 22
rerouted nets of the edit plan. Nothing stands in ``signoff/pending``. The table of the Design review now
runs from DR-01 to DR-20. DR-16 to DR-20 come from a reading of release 1.2's change and its edit plan, each
with its fix and test.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Figures of release 1.1 (run R11) and release 1.2 (run R12), on the same build:

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Spare cells free
     - 264 in 24 groups
     - 254, with 22 groups untouched
   * - Functional flops
     - 9,702
     - 9,703 (the flag, on no scan chain)
   * - Signal wire
     - 306,867 um
     - 307,171 um (sign-off), 303.9 um added on 22 nets
   * - Changed mask layers
     - \-
     - M2 to M7 and V1 to V6
   * - core_clk setup at SS, hold at FF (func)
     - +47.2 ps, +15.0 ps
     - +47.2 ps, +15.0 ps
   * - hclk setup at SS, func
     - +553.6 ps
     - +467.0 ps (the new path into ``read_data[3]``)
   * - Power on the workload at SS
     - 73.154 mW
     - 73.155 mW
   * - Static IR drop at SS, VDD
     - 0.436%
     - 0.436%
   * - Kit's rules over the changed region and 5 um, flat
     - 5,170 markers
     - 5,186 (+16 V5.M6.AUX.2, a rule that stock blocks break too, one at each added V5)

The abstract keeps its outline, pins and macros, but its obstructions on M2 to M7 follow the new wires, so
your chip router must read the new LEF. Hosur-GPM integration lists the register change, the changed mask
layers, the spare cells left and the views to read again in its section Release 1.2.

Hand-off
~~~~~~~~

``make handoff`` builds every hand-off view from the final database into ``build/handoff/``, for release 1.2
from the ECO's database. You get the GDS, the LEF abstract, SS and FF Liberty (each corner in a session of its
own), the final netlist, SPEF of each corner, the SDC of each mode and a copy of the clone record.
``MANIFEST.txt`` gives each file's size and sha256 and the commit. The target reads the abstract and both
timing models back with the timer and writes the result into the manifest. Nothing that it builds is
committed.

Open points
~~~~~~~~~~~

- Release 1.2 adds 16 markers of V5.M6.AUX.2, one at each V5 via of its new wires. Every V5 on an M6 wire
  breaks the rule, and stock blocks break it too, but the ECO's aim of no added marker is not met for it. The
  router could not keep the touched nets below M6.
- Sign-off's DRC sample covered 50.5% of the region that release 1.2 changed. The flat run of the changed
  layers' rules (``make eco-drc``) covers all of it.
- The spare flop that holds the flag has no scan input and is on no chain, so a test generator must take it
  as unknown after shift.
- The bench's handshake runs mix random ERROR traffic with bus resets, but no run mixes it with random core
  resets.
- Of the 13 hand mutants of the flag (``make eco-mutants``, ``eco-mutants-equiv``, run R12), 8 are caught, 2
  of the 5 survivors prove equal to the patched RTL, and 3 survive the bench and stay unproved by the
  equivalence check. By reasoning, no port can tell those three from the design (R12: release 1.2, section
  Hand mutants of the flag). Both targets fail while they stay unproved.

Release 1.1
-----------

Release 1.1 of gpm is commit ``fe641ae``, built as run R11 (R11: release 1.1) from a clean clone with an
empty build folder by ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff``. Sign-off gave
``SIGNOFF PASS gpm: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable), and
every own check of ``make signoff`` passed, the register-paired proof of the final netlist included.
``signoff run --release`` on the same database gave ``SIGNOFF PASS gpm: 29 passed`` (frozen, antenna,
rebuilt, levels and faults not applicable), with runs/signoff.csv compared.

Against release 1.0, release 1.1 changes these points:

- The mask generator no longer reads a size term that a split's zero step makes unused, so the final netlist
  proves equal to the RTL register by register (``make equiv-final``, exit 0). This is the one change of the
  RTL since freeze, and its reason is given in the Hosur-GPM specification, section RTL freeze.
- The clock stage stitches the 16 scan chains again along the clock tree, and the SRAMs are clocked one tree
  level ahead of the registers. This cut the hold cells below 3,000, from 6,083 to 2,277
  (``make hold-cells``).
- 24 groups of spare cells (264 cells) stand over the core for metal-only fixes.
- The ECO round aims at 40 ps of setup, and setup at SS rose from +32.8 to +47.2 ps.
- Every signal pin is fixed where release 1.0 had it. ``make compare-abstract`` found the outline, all 333
  pins and the ten macros' places unchanged.

The whole-die run of the kit's 40 V7, M8, M9 and V8 rules on R11's GDS (``scripts/drc_rules.py``, about an
hour) gave 18 markers, all V7.M8.AUX.2, and none for any other rule, as on R06's GDS with the same grid.
Sign-off's own DRC passed on its sample.

Open points
~~~~~~~~~~~

- The spread of ``core_clk`` at the registers grew with the new netlist, from 52.5 to 63.4 ps at SS, derates
  included. The trials of run R11 found no setting of the tree builder that lowers it. The five worst setup
  paths still land their capture clock 27 to 37 ps early.
- Hold cells on input ports rose from 337 to 542, because the stream capture registers sit later on the tree
  than the port's reference register.
- The whole-die rule runs cover the V7 to V8 rules only. Runs of the whole deck were stopped unfinished after
  40 and 143 minutes and gave no counts. 18 V7.M8.AUX.2 markers remain, each a 2-cut V7 under a horizontal M8
  pad, which the grid generator cannot align with the pad's ends.
- The scan-enable tree's far leaves see slow edges, 284 ps at most in R11, from region nets that reach 32
  leaves each.

Release 1.0
-----------

Release 1.0 was commit ``3796bc4``, run R07 (R07: release 1.0), with ``SIGNOFF PASS gpm: 27 passed`` and,
under ``--release``, ``SIGNOFF PASS gpm: 28 passed``. Its register-paired proof of the final netlist was
undecided, and release 1.1 closed it.

RTL freeze was declared at commit ``6143660``. Release 1.0 holds the specification, the interface and the
design review, the bit-exact model, the full RTL at L = 8, and the testbench with coverage and mutants. It
also holds the gate activity simulation, the constraints of both modes, and the flow from synthesis through
scan, the scan-enable tree, the clock tree, routing and ECO to the GDS and every hand-off view. Its outline
stands in the locked limits, hold is 10 ps or more at FF on every port path and every register path in both
modes, and the grid meets its M8 and M9 rules.

Open points
~~~~~~~~~~~

- Two mutants survive the sign-off bench, and both force a clock gate's enable on. The sign-off bench may not
  reach inside the design, so only the own gate activity simulation catches them (``make gate-sim-fail``).
- Hold at FF rests on 3 ps of allowance for sign-off's own extraction, measured on R05. Every stage repairs
  hold to 13 ps against the specification's 10 ps (Floorplan, power grid and clocking, section Clocking).
