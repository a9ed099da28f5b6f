R06: hold at the ports, the scan-enable tree and the grid rules
===============================================================

Commit 08a0de7 was built from a clean clone with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``. The sign-off command's verdict was
``SIGNOFF PASS gpm: 27 passed``, with ``lock``, ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the clone
has no locked copy beside it, so the lock was compared in the working
checkout instead, where ``signoff run --only lock`` passes). Of the own checks
of ``make signoff`` one failed, ``equiv-final``, which stands in
signoff/pending (see below). ``signoff run --release`` on the same database
gave ``SIGNOFF PASS gpm: 28 passed``. The RTL is that of the freeze commit
6143660.

Hold at the ports
-----------------

In R05 sign-off found +4.7 ps of hold at FF on ``pred_data[58]``, where the
flow's own timer had +11.6 ps after the ECO round. Two causes added up.

- Port budgets count from the register whose clock arrival lies nearest the
  mean over all scenes that stand when the constraints are read. The flow
  read both corners into one mode, so its reference register (arrival about
  121 ps at FF) sat about 5 ps later than the one that sign-off picks at FF
  alone (``suffix_q[22]``, 117.6 ps). A session of the flow at FF alone gave
  +6.9 ps on the same path.
- Sign-off extracts the layout afresh. On the same path its capture clock
  arrived 2.3 ps later than in the flow, which left +4.7 ps.

The ECO round also aimed at only 5 ps. Each scene now has a mode of its own,
and the routing, ECO and final stages define the fast functional scene first
and read its constraints before any other scene stands, so its budgets count
from the FF mean as sign-off's do. Every stage, the ECO round included,
repairs hold to 13 ps, 3 ps past the specification's 10 ps. The placement
stage buffers the ports before any hold repair, so the order of port buffering
and repair was not a cause.

The hold cells grew from 4,143 to 6,050. Most of the growth serves scan-shift
hops (Q to SI), which the timer checks in functional mode too, so the 10 ps
that the specification asks of every register-to-register path in functional
mode applies to them; the rest comes from the capture paths that scan mode now
times (see below).

Scan enable
-----------

Global placement had put its own buffers on ``scan_en``, and the repair after
it added inverter pairs, so the port drove one SE pin and an inverter
directly. Right after the chains are stitched the flow now takes those 552
cells out and builds a tree cut by place: a BUFx12f at the port, 4 quadrant
and 16 region BUFx12f, and 512 leaf BUFx4f, each leaf driving at most 24 of
the 9,744 SE pins (9,694 scan flops and 50 clock gates). Scan mode no longer
holds ``scan_en`` by case analysis, so both shift and capture are timed, and
the enable is timed as an input with the 0 to 2.0 ns budget of the other
inputs.

In this run the repair saw ``scan_en`` as a constant in functional mode and
shrank the tree's buffers (a quadrant buffer became BUFx2). On sign-off's
parasitics the tree took 390 ps from the port buffer to the latest SE pin at
SS, with 230 ps of slew, and left +7,394 ps of setup and +112.7 ps of hold
in scan mode (``flow/scan_enable_report.tcl``). Commit 3796bc4 keeps the
tree's buffers at their sizes, and run R07 gives the figures.

Grid against the deck's M8 and M9 rules
---------------------------------------

A whole-die run of the kit's V7, M8, M9 and V8 rules (``scripts/drc_rules.py``)
on the R05 GDS found five classes, all from the project's own grid:

- M8.W.2: the M8 pad of every stack via was 0.188 x 0.040 um, as high as the
  V8 cut, where the deck asks 0.06 um for edges under 0.4 um.
- M8.S.6: a pad's 188 nm edge asks 120 nm, and the 0.07 um straps midway
  between rails stood 80 nm from the pads half a row away. Half a row is
  0.135 um, which leaves no room for both.
- M8.S.8: edges of 1 um or more ask 1 um, which no long M8 strap keeps from
  the pads on the rails.
- M9.S.8: the 0.96 um straps stood 0.80 um apart.
- V7.M8.AUX.2: the deck treats M8 as vertical and passes a V7 only where one
  of its vertical edges lines up with the M8 edge.

The M8 straps are gone, every M9 via gets a 0.188 x 0.06 um M8 pad, and the
M9 straps are 0.76 um wide at the same pitch, so neighbours stand 1.0 um
apart. Two straps of each net still cover every macro (2 x 3.52 + 0.76 =
7.80 um against 8.36 um). A 2-cut V7 under a horizontal pad still fails
V7.M8.AUX.2, since ``-cut_pitch`` cannot give V8 a different pitch from V7.

============ ============ ============
Rule         R05 (whole)  R06 (whole)
============ ============ ============
M8.W.2       57,828       0
M8.S.6       2,063        0
M8.S.8       4,144        0
M9.S.8       124          0
V7.M8.AUX.2  23           18
Others       0            0
============ ============ ============

Sign-off's static drop stayed well inside 3%: 0.51% (3.23 mV) on VDD and
0.53% (3.33 mV) on VSS, against 0.46% (2.91 mV) and 0.50% (3.13 mV) in R05.

Timing by clock and mode
------------------------

From sign-off's own reports (``scripts/timing_record.py`` on
build/signoff-full), in ps:

====  ======  =====  ========  ================
Mode  Corner  Check  Clock     Worst slack (ps)
====  ======  =====  ========  ================
func  SS      setup  core_clk  41.9            
func  SS      setup  hclk      529.4           
func  SS      hold   core_clk  37.4            
func  SS      hold   hclk      51.8            
func  FF      setup  core_clk  300.5           
func  FF      setup  hclk      758.8           
func  FF      hold   core_clk  14.4            
func  FF      hold   hclk      18.8            
scan  SS      setup  core_clk  5587.0          
scan  SS      hold   core_clk  37.4            
scan  FF      setup  core_clk  5758.6          
scan  FF      hold   core_clk  13.4            
====  ======  =====  ========  ================

====  =========  ===============================================  ====================
Mode  Start      End                                              Port hold at FF (ps)
====  =========  ===============================================  ====================
func  res_ready  u_result_path.u_queue.head_valid$_SDFFE_PP0P_/D  15.3                
scan  hresetn    u_host.held_valid$_DFFE_PP_/D                    13.4                
====  =========  ===============================================  ====================

Five worst setup paths, func mode at SS:

============================================  ============================================  ===========  ==========  ==============================================================================================
Start                                         End                                           Group        Slack (ps)  What sets it                                                                                  
============================================  ============================================  ===========  ==========  ==============================================================================================
...p[1].g_unit[11].u_split.pick_q[1]$_DFF_P_  ...oup[1].g_unit[11].u_split.sum[20]$_DFF_P_  accumulator  41.9        data 884.2 ps in 28 stages to D, slowest SDFHx1_R 149.7 ps, capture clock -32.7 ps from launch
...p[1].g_unit[11].u_split.pick_q[1]$_DFF_P_  ...oup[1].g_unit[11].u_split.sum[21]$_DFF_P_  accumulator  45.3        data 882.3 ps in 28 stages to D, slowest SDFHx1_R 149.7 ps, capture clock -32.7 ps from launch
...ult_path.u_pair.split_part1[1][0]$_DFF_P_  ....u_pair.g_unit[6].u_cost.cost[20]$_DFF_P_  pair         47.5        data 862.4 ps in 26 stages to D, slowest SDFHx1_SL 74.8 ps, capture clock -37.6 ps from launch
...ult_path.u_pair.split_part0[3][0]$_DFF_P_  ....u_pair.g_unit[2].u_cost.cost[21]$_DFF_P_  pair         47.7        data 862.2 ps in 27 stages to D, slowest SDFHx1_SL 69.4 ps, capture clock -37.1 ps from launch
...ult_path.u_pair.split_part1[1][0]$_DFF_P_  ....u_pair.g_unit[6].u_cost.cost[21]$_DFF_P_  pair         49.4        data 872.7 ps in 26 stages to D, slowest SDFHx1_SL 74.8 ps, capture clock -37.6 ps from launch
============================================  ============================================  ===========  ==========  ==============================================================================================

Five worst hold paths, func mode at FF:

============================================  ============================================  ======  ==========  ============================================================================================
Start                                         End                                           Group   Slack (ps)  What sets it                                                                                
============================================  ============================================  ======  ==========  ============================================================================================
...roup[2].g_unit[2].u_split.first_q$_DFF_P_  ...up[2].g_unit[2].u_split.pick_q[7]$_DFF_P_  prefix  14.4        data 29.3 ps in 2 stages to SI, slowest SDFHx1_L 29.3 ps, capture clock +20.5 ps from launch
...roup[2].g_unit[6].u_split.first_q$_DFF_P_  ...p[2].g_unit[12].u_split.pick_q[4]$_DFF_P_  prefix  14.5        data 29.6 ps in 2 stages to SI, slowest SDFHx1_L 29.5 ps, capture clock +21.0 ps from launch
...ir.g_buffer[0].g_cand[4].total[4]$_DFF_P_  ...ir.g_buffer[1].g_cand[2].total[6]$_DFF_P_  pair    14.7        data 39.6 ps in 2 stages to SI, slowest SDFHx1_R 39.5 ps, capture clock +23.0 ps from launch
...r.g_buffer[0].g_cand[5].total[12]$_DFF_P_  ...r.g_buffer[0].g_cand[3].total[12]$_DFF_P_  pair    15.0        data 37.4 ps in 2 stages to SI, slowest SDFHx1_R 37.4 ps, capture clock +20.6 ps from launch
...roup[3].g_unit[7].u_split.first_q$_DFF_P_  ...oup[3].g_unit[15].u_split.first_q$_DFF_P_  prefix  15.0        data 29.3 ps in 2 stages to SI, slowest SDFHx1_L 29.2 ps, capture clock +19.0 ps from launch
============================================  ============================================  ======  ==========  ============================================================================================

Five worst hold paths, scan mode at FF:

============================================  ============================================  ==========  ==========  ============================================================================================
Start                                         End                                           Group       Slack (ps)  What sets it                                                                                
============================================  ============================================  ==========  ==========  ============================================================================================
hresetn                                       u_host.held_valid$_DFFE_PP_                   input port  13.4        data 50.1 ps in 4 stages to D, slowest AND2x2_R 18.5 ps, capture clock +21.8 ps from launch 
haddr[0]                                      u_host.write_to_cu_size$_DFFE_PP_             input port  13.4        data 50.5 ps in 5 stages to D, slowest OR5x1_R 15.5 ps, capture clock +22.2 ps from launch  
hwdata[0]                                     u_host.mode_n[0]$_SDFFE_PP0P_                 input port  14.0        data 51.1 ps in 4 stages to D, slowest BUFx4_R 20.8 ps, capture clock +22.1 ps from launch  
...roup[2].g_unit[2].u_split.first_q$_DFF_P_  ...up[2].g_unit[2].u_split.pick_q[7]$_DFF_P_  prefix      14.4        data 29.3 ps in 2 stages to SI, slowest SDFHx1_L 29.3 ps, capture clock +20.5 ps from launch
hwdata[0]                                     u_host.held_descriptor[0]$_DFFE_PP_           input port  14.5        data 50.7 ps in 4 stages to D, slowest BUFx4_R 20.8 ps, capture clock +21.3 ps from launch  
============================================  ============================================  ==========  ==========  ============================================================================================


The worst setup paths end in the accumulators and the pair stage's cost
units, 25 to 28 stages of 862 to 884 ps, and each lands 33 to 38 ps early on
its capture clock. The worst hold paths are scan-shift hops, a clock-to-Q of
about 30 ps into SI with the capture clock 19 to 23 ps late; in scan mode the
AHB-Lite inputs against their 0 ns minimum come next. The next step on the
accumulator group would be to let the tree builder skew the split units'
capture clocks by the 33 ps that they now lose. That would lift the group to
about +75 ps, and the block's worst would then be the pair stage's +47.5 ps
unless its cost units, which lose 37 ps, are skewed alike.

Before and after
----------------

================================ ============== ==============
Figure                           R05            R06
================================ ============== ==============
Setup slack, SS, func            +36.5 ps       +41.9 ps
Hold slack, FF, both modes       +4.7 ps        +13.4 ps
Port hold at FF, func / scan     +4.7 / +15.9   +15.3 / +13.4
Placed cells                     40,631         42,432
Standard-cell area               6,737 um2      6,889 um2
Hold cells                       4,143          6,050
Power on the workload            73.1 mW        73.3 mW
Static drop, VDD / VSS           0.46% / 0.50%  0.51% / 0.53%
Timed endpoints                  40,990         50,734
Exceptions                       13             12
Utilization (plan)               53.2%          53.6%
Whole-die M8 and M9 markers      64,159         0
================================ ============== ==============

Checks
------

- Mutants: 29 of 30, and 19 of 20 in control logic, the same survivors as
  R05. Both force a clock gate's enable on. The sign-off bench may not reach
  inside the design, so a check of gated clocks cannot live there. The own
  gate activity simulation (``make gate-sim``) counts the edges of all 50
  gated clocks through every bench run against the specification's Clock
  gating section and passed, and ``make gate-sim-fail`` showed it refusing
  each surviving mutant, applied as a patch to a copy of the RTL, in all 12
  runs.
- ``equiv-final``, the register-paired proof of the final netlist against the
  RTL with ``scan_en`` at 0, was undecided (exit 2 after 55 s): 8 register
  bits of ``u_region_path.u_front_end`` that synthesis removed, because
  nothing needed depends on them, have no partner. It stands in
  signoff/pending.
- Shift simulation of the 16 chains and the reset simulation passed on the
  final netlist; sign-off's own equivalence, gate-level and LVS checks passed.

Weaknesses
----------

- The scan-enable tree's buffers were shrunk by repair in this run (fixed for
  R07).
- The 18 V7.M8.AUX.2 markers remain, one per via variant.
- Hold at FF rests on 3 ps of allowance for sign-off's own extraction, read
  on R05 only.
- SRAM timing rests on typical-only views derated by 10%.
