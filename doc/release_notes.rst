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

Release 1.3: 1.2 GHz speed grade
--------------------------------

Release 1.3, a speed grade of gpm with ``core_clk`` at 1.2 GHz, is in progress.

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
