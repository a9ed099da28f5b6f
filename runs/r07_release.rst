R07: release 1.0
================

Commit 3796bc4 was built from a clean clone with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``, and ``make handoff`` then built the
hand-off folder from the same database. It differs from R06 only in keeping
the scan-enable tree's buffers at their planned sizes. The sign-off command's
verdict was ``SIGNOFF PASS gpm: 27 passed``, with ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable. The lock is compared in the working checkout, where ``signoff run
--only lock`` passes. ``signoff run --release`` on the same database gave
``SIGNOFF PASS gpm: 28 passed`` (lock, frozen, antenna, rebuilt, levels and faults not applicable). Of the own checks of ``make signoff`` only ``equiv-final``
failed, undecided as in R06, and it stands in signoff/pending.

Scan enable
-----------

With its buffers kept, the tree runs from a BUFx12f at the port through 4
quadrant and 16 region BUFx12f to 512 leaf BUFx4f and the 9,744 SE pins. On
sign-off's parasitics (``flow/scan_enable_report.tcl``) it takes 388 ps at SS
from the port to the latest SE pin, 229 to 2,394 ps of arrival at FF including
the 2 ns budget, with at most 307 ps of slew, and leaves +7,460 ps of setup and
+150 ps of hold at SS, +83 ps of hold at FF. The slowest stage is a leaf
(211 ps at SS): the region nets reach 32 leaves over up to 169 um, and their
far leaves see the slow edges. Smaller regions, 16 leaves each, would be the
next step.

Timing by clock and mode
------------------------

From sign-off's own reports (``scripts/timing_record.py`` on
build/signoff-full), in ps:

====  ======  =====  ========  ================
Mode  Corner  Check  Clock     Worst slack (ps)
====  ======  =====  ========  ================
func  SS      setup  core_clk  32.8            
func  SS      setup  hclk      530.3           
func  SS      hold   core_clk  36.6            
func  SS      hold   hclk      51.8            
func  FF      setup  core_clk  297.6           
func  FF      setup  hclk      759.0           
func  FF      hold   core_clk  14.4            
func  FF      hold   hclk      18.9            
scan  SS      setup  core_clk  5566.9          
scan  SS      hold   core_clk  36.6            
scan  FF      setup  core_clk  5757.4          
scan  FF      hold   core_clk  14.0            
====  ======  =====  ========  ================

====  =========  ===============================================  ====================
Mode  Start      End                                              Port hold at FF (ps)
====  =========  ===============================================  ====================
func  res_ready  u_result_path.u_queue.head_valid$_SDFFE_PP0P_/D  14.7                
scan  hwdata[2]  u_host.held_descriptor[2]$_DFFE_PP_/D            14.0                
====  =========  ===============================================  ====================

Five worst setup paths, func mode at SS:

============================================  ============================================  ===========  ==========  ==============================================================================================
Start                                         End                                           Group        Slack (ps)  What sets it                                                                                  
============================================  ============================================  ===========  ==========  ==============================================================================================
...ult_path.u_pair.split_part0[3][0]$_DFF_P_  ....u_pair.g_unit[2].u_cost.cost[21]$_DFF_P_  pair         32.8        data 876.0 ps in 27 stages to D, slowest SDFHx1_SL 69.2 ps, capture clock -38.0 ps from launch
...p[0].g_unit[12].u_split.pick_q[2]$_DFF_P_  ...oup[0].g_unit[12].u_split.sum[20]$_DFF_P_  accumulator  33.7        data 894.1 ps in 28 stages to D, slowest SDFHx1_L 108.1 ps, capture clock -38.5 ps from launch
...p[0].g_unit[12].u_split.pick_q[2]$_DFF_P_  ...oup[0].g_unit[12].u_split.sum[21]$_DFF_P_  accumulator  35.9        data 893.6 ps in 28 stages to D, slowest SDFHx1_L 108.1 ps, capture clock -38.5 ps from launch
...ult_path.u_pair.split_part0[0][0]$_DFF_P_  ....u_pair.g_unit[2].u_cost.cost[20]$_DFF_P_  pair         36.7        data 874.2 ps in 29 stages to D, slowest SDFHx1_SL 56.9 ps, capture clock -36.3 ps from launch
...up[3].g_unit[1].u_split.pick_q[2]$_DFF_P_  ...roup[3].g_unit[1].u_split.sum[21]$_DFF_P_  accumulator  40.5        data 875.3 ps in 27 stages to D, slowest SDFHx1_L 108.7 ps, capture clock -34.3 ps from launch
============================================  ============================================  ===========  ==========  ==============================================================================================

Five worst hold paths, func mode at FF:

============================================  ============================================  ==========  ==========  ============================================================================================
Start                                         End                                           Group       Slack (ps)  What sets it                                                                                
============================================  ============================================  ==========  ==========  ============================================================================================
...ult_path.u_pair.split_part1[1][2]$_DFF_P_  ...ult_path.u_pair.split_part1[4][1]$_DFF_P_  pair        14.4        data 31.2 ps in 2 stages to SI, slowest SDFHx1_L 31.1 ps, capture clock +21.4 ps from launch
...r.g_buffer[0].g_cand[5].total[12]$_DFF_P_  ...r.g_buffer[0].g_cand[3].total[12]$_DFF_P_  pair        14.7        data 37.8 ps in 2 stages to SI, slowest SDFHx1_R 37.7 ps, capture clock +21.1 ps from launch
...ath.u_pair.select_onehot[4][9]$_SDFF_PP0_  ...ath.u_pair.select_onehot[1][8]$_SDFF_PP0_  pair        14.7        data 30.9 ps in 2 stages to SI, slowest SDFHx1_L 30.8 ps, capture clock +19.0 ps from launch
res_ready                                     ...sult_path.u_queue.head_valid$_SDFFE_PP0P_  input port  14.7        data 47.4 ps in 5 stages to D, slowest OA332x1_R 20.1 ps, capture clock +20.9 ps from launch
...ath.u_pair.select_onehot[1][8]$_SDFF_PP0_  ...ath.u_pair.select_onehot[2][8]$_SDFF_PP0_  pair        14.8        data 28.9 ps in 2 stages to SI, slowest SDFHx1_L 28.9 ps, capture clock +19.7 ps from launch
============================================  ============================================  ==========  ==========  ============================================================================================

Five worst hold paths, scan mode at FF:

============================================  ============================================  ==========  ==========  ============================================================================================
Start                                         End                                           Group       Slack (ps)  What sets it                                                                                
============================================  ============================================  ==========  ==========  ============================================================================================
hwdata[2]                                     u_host.held_descriptor[2]$_DFFE_PP_           input port  14.0        data 49.8 ps in 4 stages to D, slowest BUFx2_R 18.9 ps, capture clock +21.0 ps from launch  
...ult_path.u_pair.split_part1[1][2]$_DFF_P_  ...ult_path.u_pair.split_part1[4][1]$_DFF_P_  pair        14.4        data 31.2 ps in 2 stages to SI, slowest SDFHx1_L 31.1 ps, capture clock +21.4 ps from launch
...r.g_buffer[0].g_cand[5].total[12]$_DFF_P_  ...r.g_buffer[0].g_cand[3].total[12]$_DFF_P_  pair        14.7        data 37.8 ps in 2 stages to SI, slowest SDFHx1_R 37.7 ps, capture clock +21.1 ps from launch
...ath.u_pair.select_onehot[4][9]$_SDFF_PP0_  ...ath.u_pair.select_onehot[1][8]$_SDFF_PP0_  pair        14.7        data 30.9 ps in 2 stages to SI, slowest SDFHx1_L 30.8 ps, capture clock +19.0 ps from launch
res_ready                                     ...sult_path.u_queue.head_valid$_SDFFE_PP0P_  input port  14.7        data 47.4 ps in 5 stages to D, slowest OA332x1_R 20.1 ps, capture clock +20.9 ps from launch
============================================  ============================================  ==========  ==========  ============================================================================================


Setup is set by the pair stage's cost units and the accumulators, 27 to 29
stages of 874 to 894 ps that each land 34 to 39 ps early on their capture
clock. Hold is set by scan-shift hops into SI, and by ``res_ready`` and the
AHB-Lite inputs at their 0 ns minimum, all above the specification's 10 ps.
The next step on the pair group would be to let the tree builder delay the
cost units' capture clocks by part of the 38 ps that they lose, which could
lift that group to about +60 ps, leaving the accumulators (+33.7 ps, 38.5 ps
early) to be skewed alike.

Before and after
----------------

================================ ============== ============== ==============
Figure                           R05            R06            R07
================================ ============== ============== ==============
Setup slack, SS, func            +36.5 ps       +41.9 ps       +32.8 ps
Hold slack, FF, both modes       +4.7 ps        +13.4 ps       +14.0 ps
Port hold at FF, func / scan     +4.7 / +15.9   +15.3 / +13.4  +14.7 / +14.0
Placed cells                     40,631         42,432         42,567
Standard-cell area               6,737 um2      6,889 um2      6,917 um2
Hold cells                       4,143          6,050          6,083
Power on the workload            73.1 mW        73.3 mW        73.3 mW
Static drop, VDD / VSS           0.46% / 0.50%  0.51% / 0.53%  0.45% / 0.52%
Utilization (plan)               53.2%          53.6%          53.7%
SLVT share                       7.7%           not taken      5.3%
scan_en, port to SE at SS        unbuffered     390 ps         388 ps
Whole-die M8 and M9 markers      64,159         0              not run
================================ ============== ============== ==============

The grid of R07 is that of R06, so the whole-die run of the V7 to V8 rules
was not repeated. Sign-off's own DRC passed on its sample.

Checks
------

- Mutants 29 of 30 and 19 of 20 in control logic, with the two survivors of
  R05, which the own gate activity simulation refuses (``make gate-sim-fail``).
- Coverage 100% of lines and branches; the 12 bench runs pass on the RTL and
  both netlists.
- Shift simulation of 16 chains of 605 and 606 flops, the reset simulation
  and the gate activity simulation passed.
- The clock check, the stage check (prefix 33.7 ps above the block's worst,
  limit 100 ps), fanout (28 at most) and SLVT share passed.
- The hand-off read-back of the abstract and both timing models passed, with
  586 arcs at each corner.
