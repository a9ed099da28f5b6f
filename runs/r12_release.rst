R12: release 1.2
================

Release 1.2 adds the sticky error flag, STATUS bit [3], to release 1.1 as a
metal-only change on its spare cells (Release 1.2 metal-only ECO). A clean
clone of commit 81ded2d with an empty build folder and the lock beside it ran
``make signoff SIGNOFF_ARGS=--record``. Both sign-off runs passed and every
own check passed but one: the ECO's own proof (``make eco-equiv``) stopped with
``there is no module 'gpm' to be a top``, because only the first line of the
patched copy's file list reached it. Commit 7083f65 mends that, counts the DRC
markers that lie at the edge of the checked window, and tests the DRC
comparison on a bad input in ``make check-tests``. A new clean clone of
7083f65 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
in 33 minutes, then ``signoff run --release`` on both configurations, each
with its own folder, and ``make handoff``, and ``make clock-slack`` on the
same build. The clone was then brought to commit 72c4d95, whose commits add
the targets ``eco-equiv-fail`` and ``eco-mutants`` and change no design file
and no stage's inputs, and both ran on the same build.

Verdicts of R12:

- ``make signoff SIGNOFF_ARGS=--record`` at 7083f65: ``SIGNOFF PASS gpm: 28
  passed`` on release 1.1's rebuilt database (frozen, antenna, rebuilt,
  levels, faults and record not applicable), whose final DEF has sha256
  d5a653e3079489b1e0346788fb024d23cc876db99b5eab67d3d7aa5d2c1d9ee1, R11's
  (``make base-def``); ``SIGNOFF PASS gpm_eco1: 29 passed`` on the ECO
  (antenna, rebuilt, levels, faults and record not applicable); and
  ``signoff: 0 failed`` over the own checks of both, ``equiv-final`` and
  ``eco-equiv`` among them.
- ``signoff run --release``: ``SIGNOFF PASS gpm: 29 passed`` (frozen,
  antenna, rebuilt, levels and faults not applicable) and ``SIGNOFF PASS
  gpm_eco1: 30 passed`` (antenna, rebuilt, levels and faults not
  applicable), each with runs/signoff.csv compared (``record``).
- ``make handoff`` built every view from the ECO's database and read the
  abstract and both timing models back, 586 arcs at each corner; its
  manifest names commit 7083f65 with runs/signoff.csv renewed by the record.
- ``make eco-equiv``: the ECO's netlist proved equal to the patched RTL
  register by register (``EQUIVALENT``, 12 s). ``make eco-equiv-fail``: the
  same proof against release 1.1's RTL gave ``NOT-EQUIVALENT``, with the
  spare flop left without a partner.
- ``make compare-abstract`` against R11's abstract and final DEF: ``PASS
  outline 224.64 BY 153.36, 333 pins and the macros unchanged``.
- ``SHIFT PASS: 16 chains`` and ``RESET PASS`` on the ECO's netlist and on
  the patched RTL.

The ECO
-------

``flow/eco_spares.tcl`` reads R11's final database, checks each tapped net
by its driver, and takes the two spare groups nearest the host's 34
response and read-data flops (``make eco-layout``)::

   eco: 34 host flops centred at (92.00, 3.84) um
   eco: 24 of 24 spare groups unused
   eco: spare group 02, 14.6 um from the host flops
   eco: spare group 03, 39.3 um from the host flops
   eco: hclk leaf clknet_leaf_1__10886_ of clknet_leaf_1__10886_, clknet_leaf_0__10886_, 4.9 um from the spare flop
   eco: 10 spare cells used, 22 nets touched

``make eco-figures`` compares the DEF before and after:

===========================  ===========================================================
Figure                       R12
===========================  ===========================================================
Spare cells used             10 of 264: group 02 AOI22x1, DFFHQNx1, INVx2 (two),
                             NAND2x1, NOR2x1, OAI22x1, XOR2x2; group 03 AOI22x1, INVx2
Spare cells left             254, and 22 of the 24 groups untouched
Nets added                   10 (``eco1_capture``, ``eco1_capture_n``, ``eco1_error_n``,
                             ``eco1_keep``, ``eco1_next``, ``eco1_next_n``,
                             ``eco1_read3``, ``eco1_read3_n``, ``eco1_set_n``,
                             ``eco1_status_n``)
Nets cut (lost a pin)        5 (``_19079_`` and the four tie nets of groups 02 and 03)
Nets joined (gained a pin)   9 (``_19057_``, ``_19065_``, ``_19070_``, ``_19079_``,
                             ``_36805_``, ``clknet_leaf_1__10886_``, ``net1868``,
                             ``net3227``, ``spare_02_high``)
Nets removed                 0
Existing nets rerouted       12, every one of them a net that gained or lost a pin
Wire                         the 12 rerouted nets went from 52.3 to 200.3 um, the new
                             nets have 155.9 um, 303.9 um added in all; the longest
                             new nets are ``eco1_read3`` (55.2 um), ``eco1_capture``
                             (46.7 um) and ``eco1_keep`` (44.9 um)
===========================  ===========================================================

The 10 new and 12 existing nets are the 22 of the edit plan. The ECO's DEF
has sha256 485ca782d4477911cd181c9527a0a9cbe227fd928ff4734cdb4292bd1148794f
and its GDS a6789b6652a22941cb4531bacc30cc4a6fa8040d679d50f03c3e8bb967d8a088,
the same as the trial build of the working tree before the run.

Sign-off's frozen check against R11's final DEF counts 0 cells added,
removed, resized or moved, 22 nets rerouted (the plan's number) and no
change of base layers, pins, pin order, outline, ports or V7 to M9.

Routing the change
------------------

Three routings of the same 22 nets were judged by the kit's rules over the
changed region, and by sign-off's frozen and goals checks.

========================  ==============  ===========================================
Routing                   Nets rerouted   Kit's rules over the region, against R11
========================  ==============  ===========================================
Plain                     22              M4.S.5 +4 (two short parallel runs)
Triple spacing, M4 to M7  30              M4.S.3 +1, M4.S.4 +1 (a tip-to-tip pair)
Touched nets first        22              no marker added in any rule of the deck's
                                          hierarchical run
========================  ==============  ===========================================

With the spacing rule the router moved eight untouched neighbours
(``_00213_``, ``_00330_``, ``_00619_``, ``_12109_``, ``_12110_``,
``_13263_``, ``_15224_``, ``net3259``), and ``make eco-figures`` listed them.
The third routing, with ``detailed_route -first_nets``, is the release.

Those comparisons ran the kit's deck on a clipped window that kept the via
cells. Sign-off's own DRC on the ECO (in a trial run in the working tree)
then counted two V5.M6.AUX.2 markers more than on R11, at the two V5 vias
of ``eco1_read3`` at (115.596, 27.984) and (115.596, 28.304). Run on a
flattened copy of a 10 um window the deck gave 210 V5.M6.AUX.2 markers, one
for each of the window's 210 V5 vias, and run on the hierarchy only 2, since
it judges a via cell once. ``scripts/drc_rules.py --flat`` now flattens the
window first, as sign-off does. Every V5 on M6 in this layout breaks that
rule, which sign-off counts among the rules that stock blocks break too, so
each V5 that the ECO adds adds a marker.

Keeping the touched nets below M6 would avoid those markers, and it was tried
on R11's database with copies of ``flow/eco_spares.tcl`` that were not
committed. ``set_routing_layers -signal M2-M5`` before the incremental route
opened, or between its start and end, and ``detailed_route
-top_routing_layer M5``, each left over 10,000 router violations (10,692 to
11,192) and rerouted 3,325 and 3,347 existing nets in the two runs that were
counted. Lowering the global guides of the touched nets from M6 and M7 to M4
and M5 left the detailed route on M6 and M7, with the same 303.9 um of wire.
The release keeps the routing above.

What the mask shop sees
-----------------------

``make mask-diff`` XORs the ECO's stream with R11's, layer by layer, and
compares every cell below the top and the 119,049 cell instances of the top
(52 via cells on each side aside):

=====  =========  =============  ============  =================
Layer  GDS layer  Shapes gone    Shapes added  XOR area (um2)
=====  =========  =============  ============  =================
M2     20/0       44             46            0.673
V1     21/0       45             55            0.032
V2     25/0       33             56            0.029
M3     30/0       11             51            0.645
V3     35/0       3              51            0.023
M4     40/0       3              30            0.932
V4     45/0       1              26            0.016
M5     50/0       1              20            1.799
V5     55/0       0              16            0.012
M6     60/0       0              29            4.076
V6     65/0       0              42            0.043
M7     70/0       0              21            1.796
=====  =========  =============  ============  =================

Every other layer is unchanged, M1, the base layers and the grid's V7 to M9
among them, and so are the texts. The changes lie within x 88.195 to 123.372
um and y 3.445 to 29.611 um. ``make mask-diff-fail`` gave the same comparison
a copy of the ECO's stream with a gate shape and a moved cell in that region,
and it refused both.

``make eco-drc`` ran the kit's rules of the 12 changed layers (98 rules) over
the changed region and 5 um round it, x 83.195 to 128.372 um and y 0 to
34.611 um, on both streams, each flattened:

==============  ======  ======  =======================================
Rule            R11     R12     Where
==============  ======  ======  =======================================
V5.M6.AUX.2     2,137   2,153   +16, one at each V5 that the ECO adds
V2.M3.AUX.2     2,426   2,426
M4.S.5          228     228
V4.M5.AUX.2     40      40
M5.S.5          32      32
V1.S.4          14      14
M4.S.3          10      10
M4.S.4          6       6
Other 20 rules  277     277     all within 0.3 um of the window's edge
Total           5,170   5,186
==============  ======  ======  =======================================

The comparison by place found 16 markers at new places and none gone, all
V5.M6.AUX.2. The eight named rules are among the 14 that sign-off counts as
broken by stock blocks too. The other 20 rules (M2.W.1, M2.A.1, V1.W.1,
V1.M1.EN.1 and the rest in ``build/gpm/eco1/drc_compare.txt``) have every
marker within 0.3 um of the window's edge on both streams, where the clip
cuts shapes. So the ECO adds markers only of a stock rule, one for each of its
V5 vias, and none of any other rule.

Sign-off's own DRC ran 258 rules on 74 of the die's 368 windows and counted
50,349 markers of stock rules on the ECO against 50,347 on R11, with no marker
of any other rule on either. ``make eco-drc-sample`` found that 8 of its
windows overlap the changed region and cover 50.5% of it, so half of the
change lies outside sign-off's sample, and only ``make eco-drc`` covers it.

Timing
------

``make clock-slack`` times both databases with the flow's timer and their own
extracted parasitics, scene by scene. In scan mode the bus domain runs on
``core_clk``, so scan has no ``hclk`` row.

==========  ========  ===============  ===============  ==============  ==============
Scene       Clock     Setup R11 (ps)   Setup R12 (ps)   Hold R11 (ps)   Hold R12 (ps)
==========  ========  ===============  ===============  ==============  ==============
func_slow   core_clk  40.5             40.5             37.6            37.6
func_slow   hclk      554.0            465.9            50.3            50.3
func_fast   core_clk  278.8            278.8            15.3            15.3
func_fast   hclk      772.0            731.3            18.3            18.2
scan_slow   core_clk  5,593.7          5,593.4          37.6            37.6
scan_fast   core_clk  5,763.2          5,762.9          15.3            15.3
==========  ========  ===============  ===============  ==============  ==============

``core_clk`` is unchanged in func mode. In scan mode its worst setup path
moves by 0.3 ps, since the host's registers run on it there. ``hclk`` loses
88.1 ps of setup at SS, all on the new path into ``read_data[3]``, whose
logic stands in group 03, 39.3 um from the host. ``hclk`` hold at FF moves by
0.1 ps, on the leaf that now clocks the spare flop too.

Sign-off's own timing of the ECO, worst over both clocks, against its run on
R11's database in the same build:

=====  ======  ===============  ===============  ==============  ==============
Mode   Corner  Setup R11 (ps)   Setup R12 (ps)   Hold R11 (ps)   Hold R12 (ps)
=====  ======  ===============  ===============  ==============  ==============
func   SS      47.2             47.2             37.1            37.1
func   TT      244.7            247.0            23.1            23.1
func   FF      293.1            293.1            15.0            15.0
scan   SS      5,631.8          5,631.5          37.1            37.1
scan   TT      5,728.0          5,727.8          23.1            23.1
scan   FF      5,782.9          5,782.8          15.0            15.0
=====  ======  ===============  ===============  ==============  ==============

The worst output hold paths stay where they were, from ``u_host.read_data[5]``
to ``hrdata[5]``: 57.9 ps in scan and 58.5 ps in func mode at FF, against
57.7 and 58.6 ps in R11. Every hold path in every scene keeps at least 15.0
ps.

The new paths, from ``make eco-layout`` (``build/gpm/eco1/eco_paths.txt``):

==========  ====================  ===============  ==============
Scene       End                   Setup (ps)       Hold (ps)
==========  ====================  ===============  ==============
func_slow   flag D                553.8            136.9
func_slow   read_data[3] D        465.9            166.9
func_slow   from the flag flop    1,655.1          161.0
func_fast   flag D                778.8            57.4
func_fast   read_data[3] D        731.3            78.5
func_fast   from the flag flop    1,824.5          71.4
scan_slow   flag D                7,536.1          119.3
scan_fast   flag D                7,773.2          44.3
scan_fast   read_data[3] D        7,725.7          65.4
scan_fast   from the flag flop    9,824.5          71.4
==========  ====================  ===============  ==============

The least hold on a new path is 44.3 ps, into the flag's D in scan mode at
FF, so no hold fix was needed.

Power and drop
--------------

Sign-off's power run of the workload at SS gives 73.155 mW for the ECO
against 73.154 mW for R11 (switching 4.623 against 4.622 mW, leakage 1.558
mW on both). Static drop is 0.436% (2.75 mV) on VDD and 0.354% (2.23 mV) on
VSS on both, fed over every M9 supply pin.

Hand mutants of the flag
------------------------

Sign-off's draw of mutants on the patched copy put none in the flag's logic,
so ``make eco-mutants`` runs 13 hand mutants of it
(``tests/cases/eco1_mutants/mutants.txt``), each a copy of the patched RTL
through the sign-off bench, and ``make eco-mutants-equiv`` proves each
survivor against the ECO's netlist, which ``make eco-equiv`` proves equal to
the patched RTL.

==================  ========  =================================================
Mutant              Bench     Runs that failed, or the proof of a survivor
==================  ========  =================================================
any_address         caught    ahb
set_any_cycle       caught    ahb, handshake seed 5
set_not_ready       caught    all 12
no_set              caught    core_reset, bus_reset, ahb, handshake (3)
no_clear            caught    core_reset, bus_reset, ahb, handshake (3)
no_bus_reset        caught    bus_reset, handshake (3)
bit3_zero           caught    core_reset, bus_reset, ahb, handshake (3)
bit4_flag           caught    core_reset, bus_reset, ahb, handshake (3)
no_hwrite           survived  EQUIVALENT: a STATUS write is always an access
                              error, so ``!hwrite`` adds nothing
clear_first         survived  EQUIVALENT: set needs ``bus_ready`` at 0 and the
                              clear needs it at 1, so their order is free
no_write_pending    survived  INCONCLUSIVE
no_bus_ready        survived  INCONCLUSIVE
no_access_error     survived  INCONCLUSIVE
==================  ========  =================================================

8 of 13 are caught. For the three unproved survivors the reasons below are
reasoning, not proof, and no bench that keeps to the bus protocol can tell
them from the design:

- ``no_write_pending``: ``write_pending`` is set only together with
  ``bus_ready`` at 0 and cleared in the next cycle, so it is never 1 while
  ``bus_ready`` is 1, and the term adds nothing in a reachable state. The
  prover, which does not know that invariant, left it open.
- ``no_bus_ready``: ``transfer`` needs ``hready``, and while this slave holds
  ``hreadyout`` at 0 it is in the data phase of its own transfer, so the bus's
  ``hready`` is 0 too. Only a master that breaks the protocol could reach the
  difference.
- ``no_access_error``: a STATUS-offset read that gets ERROR would clear the
  flag at its capture edge, but the ERROR's first cycle sets it again at the
  next edge, before any transfer can be taken, so no port sees the one cycle
  in which the two designs differ.

``make eco-mutants`` and ``make eco-mutants-equiv`` therefore end in failure,
and stay so as listed misses.

What was not run or not met
---------------------------

- The ECO adds 16 markers of V5.M6.AUX.2, one at each of its V5 vias. The
  rule is among those that sign-off counts as broken by stock blocks too, and
  every V5 on M6 in the layout breaks it, but the aim that the ECO add no
  marker at all is not met for it. The router could not be held below M6 for
  the touched nets alone (section Routing the change).
- Sign-off's DRC sample covered 50.5% of the changed region. Only the flat
  run of ``make eco-drc`` covers all of it, and only for the 98 rules of the
  changed layers. The whole-die run of the V7 to M9 rules was not repeated,
  since the XOR shows those layers unchanged, and the whole deck was never
  run over the whole die.
- The abstract is not unchanged. ``make compare-abstract`` passes, since it
  holds the outline, the 333 pins and their order and the macros, but the
  obstructions follow the new wires: M2 392 to 393 rectangles, M3 3,230 to
  3,224, M4 2,480 to 2,481, M5 3,817 to 3,824, M6 3,555 to 3,570 and M7
  1,994 to 2,011, for 0.1 to 30 um2 more on each layer; M1, M8, M9 and the
  threshold layers are the same. A chip router that reads the obstructions
  must read the new LEF.
- Sign-off's mutant draw on the patched copy is release 1.1's: it put no
  mutant in the flag's logic, and its two survivors are release 1.1's, in
  clock-gate enables. Of 13 hand mutants of the flag, 5 survive the bench:
  2 prove equal to the patched RTL and 3 are unproved (section Hand mutants
  of the flag), so ``make eco-mutants`` and ``make eco-mutants-equiv`` fail.
- The spare flop that holds the flag has no scan input and is on no chain, so
  scan test does not reach it and a test generator must take it as unknown
  after shift.
- The bench's handshake runs end with random ERROR traffic and bus resets, but
  no run mixes ERROR traffic with random core resets. The core_reset run takes a
  core reset in mid-traffic once, with the flag set.
