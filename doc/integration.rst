Hosur-GPM integration
=====================

gpm is the geometric partition mode search array of the encoder, built as one flat ASAP7 hard macro with
ten SRAM macros. The chip places four instances, one for each mode-decision pipeline, and each instance abuts
the motion compensation unit that feeds it along its west edge. What the block does at its ports is given in
the Hosur-GPM interface, and its function in the Hosur-GPM specification.

Every table names the run and commit that it comes from. The sections of releases 1.2 to 1.5 give the
figures of those releases' own runs (R12, R17, R20 and R26). Release 1.6 replaces all four databases with
repaired ones, and its section gives what changes for you and the figures of run R28.

Release 1.6
-----------

Release 1.6 repairs the core reset's handshake in ``gpm_eco1`` (release 1.2's design), ``gpm_1200``,
``gpm_lp`` and ``gpm_tall``. Each stays a drop-in for its own level: outline, keep-out, macro places and
every pin with its place, layer and order are unchanged. ``make eco1-abstract``, ``grade-abstract`` and
``lp-abstract`` compare the first three with release 1.1's abstract, and the derivative's outline and pins
come from the same scripts and settings as in release 1.5, held by its floorplan check. The netlists, parasitics, timing models and the abstracts'
obstructions are new, so you must read every view again. ``gpm_eco1`` is no longer release 1.1's database
with metal changes but a layout of its own, and all 264 of its spare cells are free.

Your driver must poll STATUS until core_up reads 1 after a core reset before it writes CU_SIZE, as before. At
the rated clocks core_up returns at the same hclk edge as in earlier releases. With ``core_clk`` slower than
1.5 times hclk it returns later, once the core logic is about to leave reset (Hosur-GPM interface, section
Core reset). Hold ``core_rst_n`` low for at least one hclk period with both clocks running.

.. table:: Release 1.6 at the ports and in timing (run R28)

   ==================================  ============  ============  ============  ============
   Figure                              gpm_eco1      gpm_1200      gpm_lp        gpm_tall
   ==================================  ============  ============  ============  ============
   Commit                              d250f8f       1123b97       b4ef45d       1123b97
   core_clk setup at SS                +48.9 ps      +40.9 ps      +48.2 ps      +47.2 ps
   hclk setup at SS                    +530.9 ps     +534.6 ps     +541.7 ps     +532.2 ps
   Hold at FF, both modes              +15.0 ps      +14.9 ps      +15.1 ps      +15.0 ps
   Worst port hold at FF               +30.7 ps      +23.8 ps      +23.4 ps      +22.3 ps
   Workload power at SS                73.057 mW     88.017 mW     53.888 mW     53.887 mW
   Timing model arcs at SS and FF      586           586           586           586
   ==================================  ============  ============  ============  ============

The commit of each column is the one whose clean clone built it. Every later commit up to ``b4ef45d`` leaves
that level's inputs alone, except that the derivative reads the revision's settings, whose new values it sets
itself, and its DEF rebuilt at ``b4ef45d`` is the same. The port tables of the earlier sections keep their own
releases' figures, and the port budgets and pin places are the same.

Release 1.2
-----------

Release 1.2 adds STATUS bit [3], ``error``, a sticky flag that reads 1 once the block has given an ERROR
response since the later of the last bus reset and the last STATUS read that got OKAY (Hosur-GPM interface,
sections Registers and Requests that meet). Driver software can then check a burst of register accesses with
one STATUS read. Nothing else at the ports or in the registers changes, and the port list is the same.

The release is release 1.1's routed database (run R11) with the flag wired on spare cells, so only metal and
vias change. Ten of the 264 spare cells are used: eight and the spare flop of group 02, and an AOI22 and an
inverter of group 03 (Release 1.2 metal-only ECO). 254 spare cells stay free for later fixes, and 22 of the 24
groups are untouched. No cell is added, removed, moved or resized, fill and taps included.

.. table:: Layers that differ from release 1.1's stream (run R12, commit 7083f65)

   =====  =========  =============  ============  =================
   Layer  GDS layer  Shapes gone    Shapes added  XOR area (um2)
   =====  =========  =============  ============  =================
   M2     20/0       44             46            0.673
   V1     21/0       45             55            0.032
   M3     30/0       11             51            0.645
   V2     25/0       33             56            0.029
   M4     40/0       3              30            0.932
   V3     35/0       3              51            0.023
   M5     50/0       1              20            1.799
   V4     45/0       1              26            0.016
   M6     60/0       0              29            4.076
   V5     55/0       0              16            0.012
   M7     70/0       0              21            1.796
   V6     65/0       0              42            0.043
   =====  =========  =============  ============  =================

Every other layer, the base layers, M1 and the grid's V7 to M9 among them, is unchanged, and every change lies
within x 88.2 to 123.4 um and y 3.4 to 29.6 um. The shapes are counted after merging, over the whole hierarchy.

Over that region and 5 um round it, the kit's rules of these layers, run flat on both streams, give the same
markers as release 1.1's except 16 of V5.M6.AUX.2, one at each new V5 via. Every V5 on an M6 wire of the
block breaks that rule, which sign-off counts among those that stock blocks break too (run R12). If your
chip's DRC waives the rule for release 1.1's GDS, the same waiver covers release 1.2's.

What you must read again:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Release 1.2 against release 1.1
   * - ``gpm.gds``
     - The metal and via layers above. Merge it again, with the SRAM layouts as before.
   * - ``gpm.lef``
     - The outline, the 333 pins and their order, and the macros' places are unchanged
       (``make compare-abstract``). The obstructions on M2 to M7 follow the new wires, so read it again if
       your router uses them.
   * - ``gpm_SS.lib``, ``gpm_FF.lib``
     - Written again from the changed database. The arcs are the same 586 a corner, and the hclk paths into
       ``hrdata[3]`` carry the new logic.
   * - ``gpm.v``
     - The ten spare cells are wired, ``u_host.read_data[3]`` takes its D from the new logic, and the flag's
       nets are named ``eco1_*``.
   * - ``gpm_SS.spef``, ``gpm_FF.spef``
     - Extracted again.
   * - ``gpm_func.sdc``, ``gpm_scan.sdc``
     - The constraints are the same. The files are written again from the changed database.

The flag is held in the spare flop ``spare_02_DFFHQNx1``, clocked from the hclk leaf ``clknet_leaf_1__10886_``.
It has no scan input and is on no chain: it is 1 of the 9,703 functional flops (0.01%), and with the eight flops
of the reset synchronizers it is one of nine that the chains leave out. In scan mode it runs on ``core_clk``
through the test clock mux like the rest of the bus domain, so a test generator must take its state as unknown
after shift. Its output reaches the chains only through the D of ``u_host.read_data[3]``.

The 1.2 GHz grade
-----------------

Release 1.3 adds ``gpm_1200``, a speed grade of the block with ``core_clk`` at 1.2 GHz (833 ps) and release
1.2's function. It takes the same place as release 1.2: the outline, the keep-out, the macro masters and
every signal pin with its place, layer and order are unchanged (``make grade-abstract`` against release
1.1's abstract). ``hclk`` stays at 500 MHz, scan shift at 100 MHz, and every port budget keeps its time, so
at 833 ps the block keeps less of each ``core_clk`` port path and your side keeps what it had. The views of
the grade are built by ``make grade-handoff`` into ``build/handoff-gpm_1200/``, with their manifest and
read-back, beside release 1.2's.

To swap one grade for the other you must read every view again:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - The grade against release 1.2
   * - ``gpm.gds``
     - A new layout below M8: cells, their placement and the wires on M1 to M7 differ. The M8 and M9 grid
       and the pins are release 1.x's. Merge it with the SRAM layouts as before.
   * - ``gpm.lef``
     - The outline, the 333 pins and their order are unchanged. The obstructions on M1 to M7 follow the new
       wires.
   * - ``gpm_SS.lib``, ``gpm_FF.lib``
     - ``core_clk`` at 833 ps, with new insertion delays and port arcs, 586 arcs a corner as before.
   * - ``gpm.v``, ``gpm_SS.spef``, ``gpm_FF.spef``
     - A new netlist and its parasitics. The sticky error flag is ordinary logic, and all 264 spare cells
       are free.
   * - ``gpm_func.sdc``
     - ``core_clk`` at 833 ps and the crossings bounded at 833 ps. ``gpm_scan.sdc`` is the same as
       release 1.2's.

The grade's static drop is computed with the macros' stated power scaled by the clock, 4.8 mW for each
256x128 and 64x256 macro and 2.4 mW for each 256x32.

.. table:: Static drop at SS (run R17, commit 48a7d54)

   ====  ==========  ==========  ==============  ==========  =====================
   Rail  Supply (V)  Power (mW)  Block drop, mV  Limit, mV   Left for the chip, mV
   ====  ==========  ==========  ==============  ==========  =====================
   VDD   0.63        87.8        4.22 (0.67%)    18.90 (3%)  14.68 (2.33%)
   VSS   0.63        87.8        3.54 (0.56%)    18.90 (3%)  15.36 (2.44%)
   ====  ==========  ==========  ==============  ==========  =====================

.. table:: Power on the workload run, func mode, SS, 11,829 ns (run R17, commit 48a7d54)

   =====================================  =====  =====
   Group                                  mW     Share
   =====================================  =====  =====
   Clock tree                             3.54   4.0%
   Registers                              7.52   8.6%
   Logic                                  4.61   5.2%
   SRAMs                                  72.15  82.2%
   SRAMs, of which typical Liberty power  33.75
   SRAMs, of which stated power           38.40
   Total                                  87.83  100%
   =====================================  =====  =====

.. table:: Clock arrival at the registers and SRAM clock pins (run R17, commit 48a7d54)

   ========  ====  ======  =============  ===========  ===========
   Clock     Mode  Corner  Earliest (ps)  Latest (ps)  Spread (ps)
   ========  ====  ======  =============  ===========  ===========
   core_clk  func  SS      154.2          234.5        80.3
   core_clk  func  FF      90.8           143.3        52.5
   core_clk  scan  SS      154.2          234.5        80.3
   core_clk  scan  FF      90.8           143.3        52.5
   hclk      func  SS      76.2           92.3         16.1
   hclk      func  FF      44.6           53.7         9.1
   ========  ====  ======  =============  ===========  ===========

.. table:: Arcs of the timing models (run R17, commit 48a7d54)

   ======  ============  ===========  ===============  ==============  ===========
   Corner  Setup checks  Hold checks  Clock to output  Minimum period  Pulse width
   ======  ============  ===========  ===============  ==============  ===========
   SS      205           205          172              2               2
   FF      205           205          172              2               2
   ======  ============  ===========  ===============  ==============  ===========

.. table:: Clocks in the timing models, at 20 ps input slew (run R17, commit 48a7d54)

   ========  ======  ==================  ==================  ===================
   Clock     Corner  Insertion min (ps)  Insertion max (ps)  Minimum period (ps)
   ========  ======  ==================  ==================  ===================
   core_clk  SS      158.5               217.9               793.0
   hclk      SS      76.5                82.7                492.4
   core_clk  FF      95.0                135.4               570.9
   hclk      FF      46.5                50.1                250.9
   ========  ======  ==================  ==================  ===================

.. table:: Port margins in func mode, in ps (run R17, commit 48a7d54)

   =================  ===  ============  ========  ========  =======  =======
   Interface          Dir  Budget (ns)   Setup SS  Setup FF  Hold SS  Hold FF
   =================  ===  ============  ========  ========  =======  =======
   Source stream      in   0.5           +41.6     +161.6    +60.2    +26.8
   Source stream      out  0.5           +117.1    +195.6    +143.7   +78.5
   Prediction stream  in   0.4           +67.8     +229.7    +71.1    +28.8
   Prediction stream  out  0.4           +113.4    +237.0    +171.2   +91.6
   Result             in   0.45          +45.9     +188.4    +64.1    +27.7
   Result             out  0.45          +158.5    +250.1    +116.2   +53.1
   AHB-Lite           in   1             +533.1    +764.0    +93.2    +39.8
   AHB-Lite           out  1             +723.8    +856.0    +131.3   +58.7
   Scan chains        in   0.5           +59.2     +182.9    +61.2    +25.3
   Scan chains        out  0.5           +84.2     +190.2    +125.5   +65.0
   Core reset         in   not budgeted  +657.0    +741.4    none     none
   =================  ===  ============  ========  ========  =======  =======

The low-power revision
----------------------

Release 1.4 adds ``gpm_lp``, a revision of release 1.2 at 1.0 GHz that draws less power on the same work.
Its function is release 1.2's, sticky error flag included (built in logic), and its ports behave the same in
every cycle. Each SRAM macro is clocked through its own clock gate on its ``ce_in``, so a macro is clocked
only in the cycles that access it. The outline, the keep-out, the macro masters and every signal pin with
its place, layer and order are release 1.x's (``make lp-abstract`` against release 1.1's abstract), so you
can put it where release 1.2 stands. The views are built by ``make lp-handoff`` into
``build/handoff-gpm_lp/``, with their manifest and read-back.

To swap it for release 1.2 you must read every view again:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - The revision against release 1.2
   * - ``gpm.gds``
     - A new layout below M8: cells, their placement and the wires on M1 to M7 differ. The M8 and M9 grid
       and the pins are release 1.x's. Merge it with the SRAM layouts as before.
   * - ``gpm.lef``
     - The outline, the 333 pins and their order are unchanged. The obstructions on M1 to M7 follow the new
       wires.
   * - ``gpm_SS.lib``, ``gpm_FF.lib``
     - ``core_clk`` at 1,000 ps as before, with new insertion delays and port arcs, 586 arcs a corner. The
       clock pins are the same, and the SRAM gates sit inside the block, behind ``core_clk``.
   * - ``gpm.v``, ``gpm_SS.spef``, ``gpm_FF.spef``
     - A new netlist and its parasitics, with ten more clock gates (``*.u_gate*.u_icg``, ICGx8DC) and no
       macro clock buffers. All 264 spare cells are free.
   * - ``gpm_func.sdc``, ``gpm_scan.sdc``
     - The same constraints as release 1.2's. The gates need no exception.

The power on the workload falls from 73.155 mW to 54.031 mW at SS, because the typical Liberty power of the
SRAMs falls from 28.34 to 9.28 mW. The stated macro power (32 mW) is a constant and does not change. Your
chip's supply plan can take the lower figure for the block's share of the drop, and the static drop that the
block leaves for the chip grows a little on VDD.

The block's worst static drop point moved from the SRAM clock buffer at (41.0, 148.8) um in release 1.2 to a
level-3 clock buffer that the new tree placed in the channel between the source and prediction columns, at
(61.1, 94.2) um, so VDD drops 3.66 mV against release 1.2's 2.75 mV although the power is lower.

.. table:: Static drop at SS (run R20, commit c86386f)

   ====  ==========  ==========  ==============  ==========  =====================
   Rail  Supply (V)  Power (mW)  Block drop, mV  Limit, mV   Left for the chip, mV
   ====  ==========  ==========  ==============  ==========  =====================
   VDD   0.63        54.0        3.66 (0.58%)    18.90 (3%)  15.24 (2.42%)
   VSS   0.63        54.0        2.55 (0.40%)    18.90 (3%)  16.35 (2.60%)
   ====  ==========  ==========  ==============  ==========  =====================


.. table:: Power on the workload run, func mode, SS, 14,159 ns (run R20, commit c86386f)

   =====================================  =====  =====
   Group                                  mW     Share
   =====================================  =====  =====
   Clock tree                             2.85   5.3%
   Registers                              6.31   11.7%
   Logic                                  3.59   6.7%
   SRAMs                                  41.28  76.4%
   SRAMs, of which typical Liberty power  9.28
   SRAMs, of which stated power           32.00
   Total                                  54.03  100%
   =====================================  =====  =====

.. table:: Clock arrival at the registers and SRAM clock pins (run R20, commit c86386f)

   ========  ====  ======  =============  ===========  ===========
   Clock     Mode  Corner  Earliest (ps)  Latest (ps)  Spread (ps)
   ========  ====  ======  =============  ===========  ===========
   core_clk  func  SS      168.3          248.2        79.9
   core_clk  func  FF      102.6          154.6        52.0
   core_clk  scan  SS      168.3          248.2        79.9
   core_clk  scan  FF      102.6          154.6        52.0
   hclk      func  SS      76.2           92.6         16.4
   hclk      func  FF      44.5           54.1         9.6
   ========  ====  ======  =============  ===========  ===========

.. table:: Clocks in the timing models, at 20 ps input slew (run R20, commit c86386f)

   ========  ======  ==================  ==================  ===================
   Clock     Corner  Insertion min (ps)  Insertion max (ps)  Minimum period (ps)
   ========  ======  ==================  ==================  ===================
   core_clk  SS      171.6               229.4               959.8
   hclk      SS      76.3                82.8                498.3
   core_clk  FF      106.8               145.5               630.1
   hclk      FF      46.3                50.3                253.6
   ========  ======  ==================  ==================  ===================

.. table:: Port margins in func mode, in ps (run R20, commit c86386f)

   =================  ===  ============  ========  ========  =======  =======
   Interface          Dir  Budget (ns)   Setup SS  Setup FF  Hold SS  Hold FF
   =================  ===  ============  ========  ========  =======  =======
   Source stream      in   0.5           +184.5    +314.3    +66.8    +28.8
   Source stream      out  0.5           +206.5    +326.0    +191.5   +94.6
   Prediction stream  in   0.4           +260.9    +404.1    +56.5    +22.5
   Prediction stream  out  0.4           +235.9    +381.3    +203.8   +100.3
   Result             in   0.45          +176.9    +338.8    +75.8    +32.1
   Result             out  0.45          +201.7    +340.0    +141.0   +62.7
   AHB-Lite           in   1             +531.7    +759.0    +85.7    +32.2
   AHB-Lite           out  1             +740.1    +865.0    +129.8   +58.2
   Scan chains        in   0.5           +212.9    +343.7    +60.7    +24.7
   Scan chains        out  0.5           +181.0    +325.4    +162.4   +72.3
   Core reset         in   not budgeted  +813.3    +906.3    none     none
   =================  ===  ============  ========  ========  =======  =======

The portrait derivative
-----------------------

Release 1.5 adds ``gpm_tall``, the low-power revision's RTL on a portrait outline of the same area, for a
chip that stacks four instances in a column beside its motion compensation units. Its function is the
revision's, cycle for cycle at every port. It is not a drop-in for release 1.x or 1.4: the outline, the
keep-out's place, the macro places and every pin differ, so it has an abstract of its own, and you must read
all of its views as a new block. The views are built by ``make tall-handoff`` into
``build/handoff-gpm_tall/``, with their manifest and read-back.

.. table:: Outline (run R26, commit 233f31a)

   ==============  ========================================================
   Figure          Value
   ==============  ========================================================
   Die             153.36 x 224.64 um, origin at its south-west corner
   Core            149.04 x 220.32 um, from (2.16, 2.16)
   Keep-out        30.00 x 30.00 um, x 123.36 to 153.36, y 194.64 to 224.64
   Standard cells  38,992 placed, 6,647 um2
   SRAM macros     10, 10,135 um2
   ==============  ========================================================

The sample banks stand in two tiers against the west edge, the source tier in the north half and the
prediction tier in the south half, each with its two 256x32 in a column east of them. The result banks stand
on the east edge from the south. The block carries 24 groups of spare cells on a grid of 4 columns by 6 rows.
Floorplan, power grid and clocking, section The portrait derivative, gives the floorplan and its reasons.

Place the derivative in orientation R0 (N) at a multiple of 2.16 um from the chip's origin, for the reasons
that section Origin and orientation gives for release 1.x. The keep-out is the 30 x 30 um square at the
north-east corner of this die, with the same rules as release 1.x's.

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep at the edge of the die, on M4 on the west
edge and on M5 on the south and north edges, each centred on a track (0.012 + 0.048k um from the die's
origin). The east edge has no pins. Unlike release 1.x's, the pins are in bus order, so the map below gives
every pin by its place:

.. table:: Signal pins (run R26, commit 233f31a)

   =================  =====  =====  ====  ================================
   Ports              Edge   Layer  Pins  Extent along the edge, um (pins)
   =================  =====  =====  ====  ================================
   Source stream      west   M4     82    y 140.160 to 217.944 (82)
   Prediction stream  west   M4     82    y 26.160 to 103.944 (82)
   Result             south  M5     35    x 80.016 to 112.680 (35)
   AHB-Lite           south  M5     94    x 2.976 to 47.640 (94)
   hclk               south  M5     1     x 48.576 to 48.600 (1)
   hresetn            south  M5     1     x 48.096 to 48.120 (1)
   core_clk           south  M5     1     x 62.448 to 62.472 (1)
   core_rst_n         south  M5     1     x 61.488 to 61.512 (1)
   scan_in            north  M5     16    x 6.336 to 107.160 (16)
   scan_out           north  M5     16    x 9.696 to 110.520 (16)
   test_mode          south  M5     1     x 49.056 to 49.080 (1)
   scan_en            north  M5     1     x 2.976 to 3.000 (1)
   =================  =====  =====  ====  ================================

.. list-table:: Pin centres by edge (run R26, commit 233f31a)
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports in order
     - Centre, um
   * - west
     - ``src_valid``, ``src_ready``, ``src_data[0]`` to ``src_data[79]``, north to south
     - y = 217.932 - 0.96k for the k-th, k = 0 to 81 (``src_data[i]`` at 216.012 - 0.96i)
   * - west
     - ``pred_valid``, ``pred_ready``, ``pred_data[0]`` to ``pred_data[79]``, north to south
     - y = 103.932 - 0.96k (``pred_data[i]`` at 102.012 - 0.96i)
   * - south
     - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hready``, ``haddr[11:0]``, then ``hwdata[i]`` and ``hrdata[i]`` alternating from
       bit 0, ``hreadyout``, ``hresp``, ``hresetn``, ``hclk``, ``test_mode``, each bus from bit 0, west to
       east
     - x = 2.988 + 0.48k, k = 0 to 96 (``hwdata[i]`` at 16.428 + 0.96i, ``hrdata[i]`` 0.48 um east of it,
       ``hclk`` at 48.588, ``test_mode`` at 49.068)
   * - south
     - ``core_rst_n``, ``core_clk``
     - x = 61.500 and 62.460
   * - south
     - ``res_valid``, ``res_ready``, ``res_split[5:0]``, ``res_pair[4:0]``, ``res_cost[21:0]``, each bus
       from bit 0, west to east
     - x = 80.028 + 0.96k, k = 0 to 34
   * - north
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` by chain from chain 0, west to east
     - x = 2.988 + 3.36k (``scan_in[i]`` at 6.348 + 6.72i, ``scan_out[i]`` at 9.708 + 6.72i)

The motion compensation unit abuts the west edge, so each of its pins must meet the block's pin of the same
name at the same y, on M4. ``test_mode`` stands on the south edge next to ``hclk``, not with the scan pins,
because its loads stand by the clock pins.

What you must redo against release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - The derivative against release 1.4
   * - Abstract
     - A new LEF: 153.36 x 224.64 um, 333 pins at new places on the same layers, new obstructions. The
       keep-out moves with the north-east corner to x 123.36 to 153.36, y 194.64 to 224.64.
   * - Timing models
     - New SS and FF Liberty with 205 setup and 205 hold checks and 172 clock-to-output arcs a corner, and
       the clock insertion below.
   * - Clock insertion
     - ``core_clk`` enters at x 62.46 on the south edge. Its insertion at SS is 191.8 to 233.5 ps in the
       model (release 1.4: 171.6 to 229.4 ps), so the chip's tree must balance the block's pin again. The
       SRAM clocks no longer lead the registers by a buffer delay (the gates hang on their leaves' nets).
   * - Port timing
     - The margins below, against the same budgets. The slowest input is the source stream's at SS
       (+142.3 ps against release 1.4's +184.5 ps).
   * - Power
     - 53.69 mW on the workload at SS against 54.03 mW.
   * - Static drop
     - VDD 2.93 mV and VSS 2.34 mV against 3.66 and 2.55 mV, so the chip keeps 15.97 and 16.56 mV.

.. table:: Static drop at SS (run R26, commit 233f31a)

   ====  ==========  ==========  ==============  ==========  =====================
   Rail  Supply (V)  Power (mW)  Block drop, mV  Limit, mV   Left for the chip, mV
   ====  ==========  ==========  ==============  ==========  =====================
   VDD   0.63        53.7        2.93 (0.47%)    18.90 (3%)  15.97 (2.53%)
   VSS   0.63        53.7        2.34 (0.37%)    18.90 (3%)  16.56 (2.63%)
   ====  ==========  ==========  ==============  ==========  =====================

.. table:: Power on the workload run, func mode, SS, 14,159 ns (run R26, commit 233f31a)

   =====================================  =====  =====
   Group                                  mW     Share
   =====================================  =====  =====
   Clock tree                             2.71   5.0%
   Registers                              6.31   11.8%
   Logic                                  3.40   6.3%
   SRAMs                                  41.27  76.9%
   SRAMs, of which typical Liberty power  9.27
   SRAMs, of which stated power           32.00
   Total                                  53.69  100%
   =====================================  =====  =====

.. table:: Clock arrival at the registers and SRAM clock pins (run R26, commit 233f31a)

   ========  ====  ======  =============  ===========  ===========
   Clock     Mode  Corner  Earliest (ps)  Latest (ps)  Spread (ps)
   ========  ====  ======  =============  ===========  ===========
   core_clk  func  SS      187.5          252.5        65.0
   core_clk  func  FF      113.7          155.1        41.4
   core_clk  scan  SS      187.5          252.5        65.0
   core_clk  scan  FF      113.7          155.1        41.4
   hclk      func  SS      82.7           101.2        18.5
   hclk      func  FF      47.4           58.5         11.1
   ========  ====  ======  =============  ===========  ===========

.. table:: Clocks in the timing models, at 20 ps input slew (run R26, commit 233f31a)

   ========  ======  ==================  ==================  ===================
   Clock     Corner  Insertion min (ps)  Insertion max (ps)  Minimum period (ps)
   ========  ======  ==================  ==================  ===================
   core_clk  SS      191.8               233.5               960.0
   hclk      SS      83.8                91.6                519.9
   core_clk  FF      118.4               145.9               628.7
   hclk      FF      49.6                54.8                262.5
   ========  ======  ==================  ==================  ===================

.. table:: Port margins in func mode, in ps (run R26, commit 233f31a)

   =================  ===  ============  ========  ========  =======  =======
   Interface          Dir  Budget (ns)   Setup SS  Setup FF  Hold SS  Hold FF
   =================  ===  ============  ========  ========  =======  =======
   Source stream      in   0.5           +142.3    +300.3    +70.9    +20.6
   Source stream      out  0.5           +209.2    +323.9    +202.5   +108.3
   Prediction stream  in   0.4           +227.3    +404.0    +71.3    +22.0
   Prediction stream  out  0.4           +285.1    +410.1    +190.0   +93.0
   Result             in   0.45          +197.9    +356.3    +74.2    +29.2
   Result             out  0.45          +169.1    +313.1    +144.3   +64.7
   AHB-Lite           in   1             +544.9    +766.1    +72.8    +27.4
   AHB-Lite           out  1             +739.1    +863.1    +126.6   +56.1
   Scan chains        in   0.5           +216.0    +344.5    +70.8    +23.4
   Scan chains        out  0.5           +173.0    +319.8    +162.3   +73.1
   Core reset         in   not budgeted  +853.0    +924.0    none     none
   =================  ===  ============  ========  ========  =======  =======

Outline
-------

.. table:: Outline (run R12, commit 7083f65)

   ==============  ========================================================
   Figure          Value
   ==============  ========================================================
   Die             224.64 x 153.36 um, origin at its south-west corner
   Core            220.32 x 149.04 um, from (2.16, 2.16)
   Keep-out        30.00 x 30.00 um, x 194.64 to 224.64, y 123.36 to 153.36
   Standard cells  39,658 placed, 6,706 um2
   SRAM macros     10, 10,135 um2
   ==============  ========================================================

The die adds a margin of 2.16 um on each side of the core. The four sample-bank columns stand along the west
side, the two result banks along the east edge, and the north-east corner is kept free for the chip's sensor.
Floorplan, power grid and clocking gives the floorplan and its reasons in its sections Outline and Macros.

The block carries 24 groups of spare cells for metal-only fixes, spread over the rows so that no row site lies
more than 33.0 um from a group, with every input tied to the group's own TIEHI or TIELO and every output open.
You find them in the netlist and the DEF by their names, ``spare_00_*`` to ``spare_23_*``, and their spare
flops are on no scan chain (Floorplan, power grid and clocking, section Spare cells).

Origin and orientation
----------------------

The origin of gpm is the south-west corner of its die. The LEF view has no origin offset and declares no
symmetry.

You must place every instance in orientation R0 (N). Each other orientation breaks one of the fixed edges:

* MX (FS) keeps the streams on the west edge, but it reverses the order of the west pins and moves the
  keep-out to the south-east corner, where the sensor is not.
* MY (FN) and R180 (S) put the stream pins on the east edge, away from the motion compensation unit.
* R90 and R270 put the stream pins on the north or south edge and turn the M9 supply straps across the
  vertical direction of M9.

Place each origin at a multiple of 2.16 um from the chip's origin in x and in y. That step is the least
common multiple of the row height (0.27 um), the site width (0.054 um), the M4 and M5 track pitch
(0.048 um) and the M8 and M9 pitch (0.08 um). With the chip's tracks laid out from its origin with the
platform's offsets, as the block's are, the block's rows then stay on the chip's rows and its pins on the
chip's tracks.

Keep-out
~~~~~~~~

The 30 x 30 um square at the north-east corner of the die, whose position the outline table gives, is
reserved for the chip's thermal and voltage sensor. The block has no cells, rows or M1 to M7 shapes in it,
vias included. Only its M9 supply straps cross the corner.

In the keep-out you may place the sensor's cells and wire them on M1 to M7 with the vias between those
layers. You must not draw on M9 there, because the block's straps occupy it, and you should keep V7, M8 and
V8 free as well, so that nothing of the chip's meets the straps from below.

The abstract leaves the corner open on M1 to M7, because the block's own routing blockages there are taken
out before it is written. A placer still keeps out of the whole outline of a block, so you place the sensor
as a fixed instance inside the corner.

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep at the edge of the die, on M4 on the west
edge and on M5 on the south and north edges. The east edge has no pins. Extents are measured along the edge
from the south-west corner, and each run of pins gives its pin count in parentheses.

.. table:: Signal pins (run R12, commit 7083f65)

   =================  =====  =====  ====  =============================================
   Ports              Edge   Layer  Pins  Extent along the edge, um (pins)
   =================  =====  =====  ====  =============================================
   Source stream      west   M4     82    y 76.704 to 147.288 (82)
   Prediction stream  west   M4     82    y 4.128 to 76.632 (82)
   Result             south  M5     35    x 122.400 to 125.688 (35)
   AHB-Lite           south  M5     94    x 2.016 to 5.496 (37), 92.160 to 102.264 (57)
   hclk               south  M5     1     x 101.568 to 101.592 (1)
   hresetn            south  M5     1     x 100.992 to 101.016 (1)
   core_clk           south  M5     1     x 102.912 to 102.936 (1)
   core_rst_n         south  M5     1     x 104.544 to 104.568 (1)
   scan_in            north  M5     16    x 2.016 to 3.096 (12), 192.288 to 192.600 (4)
   scan_out           north  M5     16    x 108.384 to 110.520 (16)
   test_mode          north  M5     1     x 103.968 to 103.992 (1)
   scan_en            north  M5     1     x 144.480 to 144.504 (1)
   =================  =====  =====  ====  =============================================

The first run of AHB-Lite pins, at the south-west corner, holds the inputs that the slave accepts and ignores
(``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and ``hwdata[31:4]``). They reach no logic, so you may
drive them from the bus or tie them.

West edge
~~~~~~~~~

The motion compensation unit abuts the west edge, so each of its pins must meet the block's pin of the same
name at the same y, on M4. The prediction stream takes the south half of the edge and the source stream the
north half, and both cross the abutment. The order below is the one that the pin placer chose, not the bit
order.

.. table:: Pins on the west edge from south to north (run R12, commit 7083f65)

   =====  =======  =============
   Order  y (um)   Port
   =====  =======  =============
   1      4.140    pred_data[10]
   2      4.236    pred_data[54]
   3      4.332    pred_data[15]
   4      6.636    pred_data[58]
   5      7.884    pred_data[7]
   6      8.268    pred_data[55]
   7      8.364    pred_data[23]
   8      8.652    pred_data[31]
   9      9.324    pred_valid
   10     9.420    pred_data[19]
   11     9.516    pred_data[72]
   12     9.612    pred_data[39]
   13     10.092   pred_data[28]
   14     10.380   pred_data[75]
   15     10.476   pred_data[65]
   16     10.572   pred_data[79]
   17     10.668   pred_data[14]
   18     10.764   pred_data[59]
   19     10.860   pred_data[22]
   20     11.340   pred_data[25]
   21     11.436   pred_data[77]
   22     12.108   pred_data[57]
   23     12.204   pred_data[40]
   24     12.972   pred_data[48]
   25     13.260   pred_data[16]
   26     13.452   pred_data[70]
   27     13.548   pred_data[64]
   28     13.644   pred_data[12]
   29     13.932   pred_data[29]
   30     14.028   pred_data[69]
   31     14.124   pred_data[43]
   32     14.220   pred_data[13]
   33     14.316   pred_data[2]
   34     14.412   pred_data[11]
   35     14.604   pred_data[18]
   36     14.700   pred_data[17]
   37     14.796   pred_data[9]
   38     15.276   pred_data[20]
   39     15.372   pred_data[4]
   40     15.852   pred_data[66]
   41     15.948   pred_data[61]
   42     16.524   pred_data[60]
   43     16.620   pred_data[51]
   44     16.812   pred_data[44]
   45     16.908   pred_data[63]
   46     17.004   pred_data[3]
   47     17.100   pred_data[74]
   48     17.196   pred_data[21]
   49     17.292   pred_data[34]
   50     17.388   pred_data[37]
   51     17.484   pred_data[27]
   52     17.772   pred_data[32]
   53     18.252   pred_data[6]
   54     18.636   pred_data[26]
   55     18.732   pred_data[1]
   56     18.828   pred_data[41]
   57     18.924   pred_data[52]
   58     19.020   pred_data[56]
   59     19.116   pred_data[24]
   60     19.980   pred_data[5]
   61     21.036   pred_data[78]
   62     22.188   pred_data[33]
   63     26.508   pred_data[42]
   64     34.092   pred_data[49]
   65     35.244   pred_data[67]
   66     35.532   pred_data[62]
   67     35.628   pred_data[0]
   68     37.644   pred_data[73]
   69     43.500   pred_ready
   70     54.732   pred_data[76]
   71     56.172   pred_data[36]
   72     62.220   pred_data[53]
   73     63.372   pred_data[68]
   74     69.036   pred_data[46]
   75     69.516   pred_data[71]
   76     76.044   pred_data[8]
   77     76.140   pred_data[50]
   78     76.236   pred_data[47]
   79     76.332   pred_data[45]
   80     76.428   pred_data[38]
   81     76.524   pred_data[35]
   82     76.620   pred_data[30]
   83     76.716   src_ready
   84     76.812   src_valid
   85     77.580   src_data[77]
   86     78.636   src_data[68]
   87     84.972   src_data[62]
   88     85.356   src_data[74]
   89     85.644   src_data[58]
   90     85.932   src_data[64]
   91     86.028   src_data[76]
   92     86.220   src_data[53]
   93     87.180   src_data[52]
   94     87.276   src_data[51]
   95     88.044   src_data[49]
   96     88.524   src_data[72]
   97     96.204   src_data[73]
   98     96.300   src_data[50]
   99     96.972   src_data[65]
   100    97.836   src_data[48]
   101    97.932   src_data[56]
   102    98.028   src_data[67]
   103    98.124   src_data[61]
   104    98.316   src_data[55]
   105    99.372   src_data[79]
   106    100.044  src_data[71]
   107    100.236  src_data[60]
   108    100.332  src_data[70]
   109    100.716  src_data[63]
   110    100.812  src_data[54]
   111    101.100  src_data[57]
   112    102.444  src_data[59]
   113    103.404  src_data[66]
   114    104.076  src_data[78]
   115    121.452  src_data[25]
   116    121.932  src_data[47]
   117    122.700  src_data[44]
   118    122.796  src_data[24]
   119    124.812  src_data[39]
   120    125.196  src_data[1]
   121    125.676  src_data[42]
   122    125.772  src_data[69]
   123    126.636  src_data[13]
   124    126.732  src_data[38]
   125    127.212  src_data[75]
   126    127.500  src_data[21]
   127    127.788  src_data[17]
   128    127.884  src_data[32]
   129    128.268  src_data[19]
   130    128.364  src_data[30]
   131    128.652  src_data[28]
   132    128.844  src_data[45]
   133    129.036  src_data[46]
   134    129.420  src_data[40]
   135    130.572  src_data[29]
   136    130.668  src_data[3]
   137    130.764  src_data[5]
   138    131.052  src_data[2]
   139    132.204  src_data[15]
   140    132.588  src_data[41]
   141    132.684  src_data[8]
   142    133.644  src_data[0]
   143    133.740  src_data[9]
   144    134.220  src_data[12]
   145    134.316  src_data[35]
   146    134.604  src_data[4]
   147    135.180  src_data[10]
   148    135.660  src_data[43]
   149    135.948  src_data[6]
   150    136.140  src_data[20]
   151    136.236  src_data[18]
   152    136.524  src_data[11]
   153    136.620  src_data[23]
   154    136.908  src_data[26]
   155    137.100  src_data[16]
   156    137.196  src_data[37]
   157    137.484  src_data[14]
   158    139.020  src_data[34]
   159    139.116  src_data[31]
   160    139.692  src_data[33]
   161    140.076  src_data[27]
   162    140.652  src_data[7]
   163    146.316  src_data[22]
   164    147.276  src_data[36]
   =====  =======  =============

Power
-----

Supply pins
~~~~~~~~~~~

The supply pins are the M9 straps of the block's grid. They run from south to north over the core, VDD and
VSS alternate every 1.76 um, and the westernmost strap is VDD.

.. table:: Supply pins (run R12, commit 7083f65)

   ===  =====  ======  ==========  ==========  ===================  ==================  =================================================================
   Net  Layer  Straps  Width (um)  Pitch (um)  First centre x (um)  Last centre x (um)  y, um (straps)
   ===  =====  ======  ==========  ==========  ===================  ==================  =================================================================
   VDD  M9     63      0.76        3.52        3.16                 221.40              2.151 to 151.209 (63)
   VSS  M9     62      0.76        3.52        4.92                 219.64              2.120 to 151.240 (52), 2.151 to 151.209 (8), 2.151 to 151.240 (2)
   ===  =====  ======  ==========  ==========  ===================  ==================  =================================================================

The straps end just over 2.1 um inside the die outline, so no supply reaches the block's edges. Join the chip's
grid to every strap of each net from above, through V9 from the Pad layer. The block has no M8 straps. M8
holds only the pads of its via stacks, and the M1 and M2 rails tie the M9 straps together sideways.

Static drop
~~~~~~~~~~~

The limit is 3% static drop per rail at SS for the block and the chip grid together, because the two drops add
at the block's cells. The block's share is its own drop with every M9 strap held at the ideal supply along its
whole length, which is how sign-off analysed it, at the power of the workload run below. What remains is the
budget of the chip grid from the supply to the straps of each instance.

.. table:: Static drop at SS (run R12, commit 7083f65)

   ====  ==========  ==========  ==============  ==========  =====================
   Rail  Supply (V)  Power (mW)  Block drop, mV  Limit, mV   Left for the chip, mV
   ====  ==========  ==========  ==============  ==========  =====================
   VDD   0.63        73.2        2.75 (0.44%)    18.90 (3%)  16.15 (2.56%)
   VSS   0.63        73.2        2.23 (0.35%)    18.90 (3%)  16.67 (2.65%)
   ====  ==========  ==========  ==============  ==========  =====================

A chip grid that reaches each strap at fewer points leaves part of the strap's own resistance in the path,
and that drop counts against the chip's share.

Block power
~~~~~~~~~~~

Sign-off computed the power on the testbench's workload run (four back-to-back 64x64 CUs, then eight 8x8
CUs, each with six candidates) in functional mode at SS. Its activity comes from a simulation without cell
delays, so glitch power is left out. The SRAM figure is the typical power of the macros' Liberty views plus
the power that the specification states for them (4 mW for each fakeram_256x128 and fakeram7_64x256, and
2 mW for each fakeram7_256x32), so it and the drop above are estimates. The four instances draw four times
the total.

.. table:: Power on the workload run, func mode, SS, 14,159 ns (run R12, commit 7083f65)

   =====================================  =====  =====
   Group                                  mW     Share
   =====================================  =====  =====
   Clock tree                             3.12   4.3%
   Registers                              6.29   8.6%
   Logic                                  3.40   4.7%
   SRAMs                                  60.34  82.5%
   SRAMs, of which typical Liberty power  28.34
   SRAMs, of which stated power           32.00
   Total                                  73.16  100%
   =====================================  =====  =====

Routing over the block
----------------------

The block uses M1 to M7 for its cells and wiring, M8 for the pads of its supply stacks and M9 for its supply
straps.

===================  ===============================================  ==========================================
Layers               Over the block                                   Over the keep-out
===================  ===============================================  ==========================================
M1 to M7, V1 to V6   not for the chip, they carry the block's wiring  free for the sensor's cells and wiring
V7, M8, V8           not for the chip, they carry the stack pads      keep free, below the block's straps
M9                   the block's supply pins only                     the block's supply pins only
V9, Pad              free, and the layers that join the supply pins   free
===================  ===============================================  ==========================================

Sign-off's routing check found no net of the block above M7 and no supply above M9 in run R11.

Clocks
------

``core_clk`` enters at the middle of the south edge and ``hclk`` just west of it, as the pin table gives.
One tree reaches every core register and the clock pins of the ten SRAMs, and a small tree behind the test
clock mux clocks the AHB-Lite registers. The two clocks are asynchronous and every crossing is synchronized
inside the block, so the chip needs no phase relation between them.

The clock report of the final database gives the earliest and latest clock arrival at the registers and SRAM
clock pins of each clock, with the 5% derates counted. It does not single out the port registers, which lie
within these ranges.

.. table:: Clock arrival at the registers and SRAM clock pins (run R12, commit 7083f65)

   ========  ====  ======  =============  ===========  ===========
   Clock     Mode  Corner  Earliest (ps)  Latest (ps)  Spread (ps)
   ========  ====  ======  =============  ===========  ===========
   core_clk  func  SS      161.9          238.0        76.1
   core_clk  func  FF      97.3           149.7        52.4
   core_clk  scan  SS      161.9          238.0        76.1
   core_clk  scan  FF      97.3           149.7        52.4
   hclk      func  SS      75.1           91.5         16.4
   hclk      func  FF      44.2           53.6         9.4
   ========  ====  ======  =============  ===========  ===========

The SRAM clock pins are fed one tree level ahead of the registers on purpose, so they set the earliest arrival
of ``core_clk`` (Floorplan, power grid and clocking, section Clocking). Over the registers alone the spread at SS
is 63.4 ps.

Balancing the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port registers. The chip's tree must
therefore clock the registers on the far side of each interface when the block's port registers see the
edge, that is at the arrival at the block's clock pin plus the block's insertion delay. The timing models
carry that insertion delay as minimum and maximum clock tree paths of ``core_clk`` and ``hclk``, and a tree
builder that reads them balances to them.

.. table:: Clocks in the timing models, at 20 ps input slew (run R12, commit 7083f65)

   ========  ======  ==================  ==================  ===================
   Clock     Corner  Insertion min (ps)  Insertion max (ps)  Minimum period (ps)
   ========  ======  ==================  ==================  ===================
   core_clk  SS      166.6               221.3               959.5
   hclk      SS      75.5                82.1                651.3
   core_clk  FF      101.9               141.5               633.7
   hclk      FF      46.1                50.0                318.6
   ========  ======  ==================  ==================  ===================

Any skew between the chip's registers and the block's port registers comes out of the port margins below.
The hold margins at FF are the smallest, so a chip register that sees the clock early is the case to check.

Test clock mux
~~~~~~~~~~~~~~

The AHB-Lite registers are clocked through a test clock mux inside the block (``u_hclk_mux.u_mux``). With
``test_mode`` at 0 it passes ``hclk``, and with ``test_mode`` at 1 it passes ``core_clk``, so that every flop
shifts on one clock. In scan mode ``hclk`` is only a data input of the mux, timed against ``core_clk`` like
any other input, and you should keep it still during shift. The block needs no clock mux of the chip's.

Port timing
-----------

Budgets
~~~~~~~

A budget is the external delay at a port against its clock edge, counted from the mean clock arrival at the
block's port registers. An input budget says how late the data may arrive after the edge, and an output
budget how much of the cycle the chip may use after the block's output. Every minimum is 0 ns. Every input is
driven by a BUFx4_ASAP7_75t_R and every output sees 5 fF. These are the specification's limits, and they do
not change from run to run.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 17 17

   * - Interface
     - Ports
     - Clock
     - Functional mode, in and out (ns)
     - Scan mode, in and out (ns)
   * - Source stream
     - ``src_valid``, ``src_ready``, ``src_data``
     - ``core_clk``
     - 0.5
     - 2.0
   * - Prediction stream
     - ``pred_valid``, ``pred_ready``, ``pred_data``
     - ``core_clk``
     - 0.4
     - 2.0
   * - Result
     - ``res_valid``, ``res_ready``, ``res_split``, ``res_pair``, ``res_cost``
     - ``core_clk``
     - 0.45
     - 2.0
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``,
       ``hready``, ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``, ``hresetn``
     - ``hclk``, and ``core_clk`` in scan mode
     - 1.0
     - 2.0
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 0.5
     - 2.0
   * - Core reset
     - ``core_rst_n``
     - none
     - 1.0 to each reset synchronizer
     - 2.0
   * - Bus clock in scan mode
     - ``hclk``
     - ``core_clk``
     - clock
     - 2.0
   * - Test controls
     - ``test_mode``, ``scan_en``
     - static
     - not timed
     - not timed

In functional mode ``core_rst_n`` reaches only the two reset synchronizers. Each path is bounded by 1.0 ns
without clock latency and has no removal check, because the release is synchronized inside the block. In scan
mode the synchronizers pass the pin straight through and it is timed like any other input. Both modes hold
``test_mode`` and ``scan_en`` by case analysis, so the paths from these pins are not timed.

Margins
~~~~~~~

The margins are the worst slack, per endpoint, of the paths that start or end at an interface's ports in
sign-off's timing reports, with the budget as the external delay. A setup margin is how much later than its
budget the chip's side may be. A hold margin is how far before the edge the chip's data may change, through
clock skew for instance. None of these worst paths starts or ends at an SRAM.

.. table:: Port margins in func mode, in ps (run R12, commit 7083f65)

   =================  ===  ============  ========  ========  =======  =======
   Interface          Dir  Budget (ns)   Setup SS  Setup FF  Hold SS  Hold FF
   =================  ===  ============  ========  ========  =======  =======
   Source stream      in   0.5           +154.1    +302.7    +81.6    +33.5
   Source stream      out  0.5           +166.6    +293.1    +233.8   +112.2
   Prediction stream  in   0.4           +236.5    +396.7    +53.7    +21.5
   Prediction stream  out  0.4           +248.8    +391.9    +222.1   +106.7
   Result             in   0.45          +173.8    +338.9    +61.3    +28.2
   Result             out  0.45          +167.1    +323.9    +137.4   +60.5
   AHB-Lite           in   1             +467.0    +732.9    +92.9    +34.9
   AHB-Lite           out  1             +761.7    +876.5    +130.4   +58.5
   Scan chains        in   0.5           +210.0    +344.0    +65.2    +29.3
   Scan chains        out  0.5           +168.9    +327.7    +170.5   +76.1
   Core reset         in   not budgeted  +850.5    +922.5    none     none
   =================  ===  ============  ========  ========  =======  =======

.. table:: Port margins in scan mode, in ps (run R12, commit 7083f65)

   =================  ===  ===========  ========  ========  =======  =======
   Interface          Dir  Budget (ns)  Setup SS  Setup FF  Hold SS  Hold FF
   =================  ===  ===========  ========  ========  =======  =======
   Source stream      in   2            +7686.3   +7842.9   +83.3    +33.3
   Source stream      out  2            +5681.0   +5801.9   +224.6   +112.4
   Prediction stream  in   2            +7714.3   +7843.8   +55.4    +21.3
   Prediction stream  out  2            +5667.3   +5800.8   +220.5   +106.9
   Result             in   2            +7639.2   +7790.6   +63.0    +28.0
   Result             out  2            +5631.5   +5782.8   +135.7   +60.7
   AHB-Lite           in   2            +7448.6   +7719.6   +76.0    +25.6
   AHB-Lite           out  2            +7762.6   +7880.0   +129.7   +57.9
   Scan chains        in   2            +7711.6   +7843.8   +66.9    +29.1
   Scan chains        out  2            +7667.2   +7827.9   +168.9   +76.3
   Core reset         in   2            +5631.5   +5782.8   +72.5    +27.3
   =================  ===  ===========  ========  ========  =======  =======

The core reset has no hold figure in functional mode because its removal check is dropped there. Setup in
scan mode is large because shift runs at 100 MHz.

``scan_en`` enters a BUFx12f at its pin and reaches the 9,744 SE pins of the scan flops and clock gates
through a tree of four levels. In run R11 it took 376 ps from the port to the latest SE pin at SS on
sign-off's parasitics, with at most 284 ps of slew.

Timing models
~~~~~~~~~~~~~

The Liberty views model functional mode, ``gpm_SS.lib`` at SS (0.63 V, 100 C) and ``gpm_FF.lib`` at FF
(0.77 V, 0 C). Each contains:

* a setup and a hold check on every timed input against its clock, and on ``core_rst_n`` against both
  clocks
* clock-to-output arcs on every output, which include the block's clock insertion
* a minimum period and a minimum pulse width on ``core_clk`` and ``hclk``
* the insertion delay of each clock, as minimum and maximum clock tree paths

.. table:: Arcs of the timing models (run R12, commit 7083f65)

   ======  ============  ===========  ===============  ==============  ===========
   Corner  Setup checks  Hold checks  Clock to output  Minimum period  Pulse width
   ======  ============  ===========  ===============  ==============  ===========
   SS      205           205          172              2               2
   FF      205           205          172              2               2
   ======  ============  ===========  ===============  ==============  ===========

These inputs have no arcs (run R12, commit 7083f65): hburst[2:0], hmastlock, hprot[3:0], htrans[0], hwdata[31:4], scan_en, test_mode.
They are the inputs that the slave ignores and the two test controls.

The views were written from the functional constraints without ``set_driving_cell``, so that the chip's own
drivers count once, and each corner was written by a timer run of its own, so that neither takes its
clock-to-output delays from the other. There is no view of scan mode. Time shift at the chip level against
the scan budgets above.

The SRAM macros have Liberty views at the typical corner only (0.7 V, 25 C), which the block's timing derates
by 10% on both sides at SS and FF. Every figure of a path through an SRAM is therefore an estimate. The port
paths do not pass through an SRAM, but some of the block's internal paths do.

Resets
------

Both resets are active low. ``core_rst_n`` may be asserted and released without reference to either clock,
and you must hold it low for at least one ``hclk`` period (2 ns) with both clocks running. ``hresetn`` is
asserted and released synchronously to ``hclk``, as the AMBA bus reset is. It must change between 0 and
1.0 ns after an ``hclk`` edge, the budget of the bus inputs, and it acts at the first ``hclk`` edge at which
it is sampled low. No port accepts a transfer while the logic behind
it is in reset. The Hosur-GPM interface gives every edge count in full in its section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset alone
     - Core domain
     - Bus domain
     - First access after it ends
   * - ``core_rst_n``
     - In reset from the 2nd ``core_clk`` edge after the fall to the 4th after the rise. Queued
       descriptors, CUs in flight and waiting results are dropped. ``src_ready``, ``pred_ready`` and
       ``res_valid`` are 0 throughout.
     - The ``hclk`` copy of the reset is asserted from the 2nd ``hclk`` edge after the fall to the 4th after
       the rise. It clears the held descriptor, STATUS.core_up reads 0 and CU_SIZE writes get ERROR. MODE,
       ID and every other access are unchanged. STATUS.error (release 1.2) is kept, and those ERRORs set it.
     - Poll STATUS until core_up reads 1. The first CU_SIZE write that can be accepted is checked at the
       next ``hclk`` edge, the 5th after the rise at the rated clocks. Both streams restart at a CU boundary,
       with the first beat of a CU written after the reset.
   * - ``hresetn``
     - Unchanged. A CU_SIZE write answered OKAY before the reset is delivered exactly once, and queued CUs
       finish and deliver their results.
     - From the first edge that samples it low, ``hreadyout`` is 1, ``hresp`` is 0, a transfer in progress
       is abandoned and none is served. MODE returns to 6, and STATUS.error (release 1.2) clears.
     - A transfer whose address phase is in the first ``hclk`` cycle after the rise is served.

In scan mode both reset synchronizers pass ``core_rst_n`` straight through to the logic.

Test
----

``test_mode`` and ``scan_en`` are static controls, and both must be 0 in functional mode. In scan mode
``test_mode`` is 1, the bus domain runs on ``core_clk``, the reset pins reach the logic directly, and
``scan_en`` at 1 shifts. Shift runs at 100 MHz on ``core_clk``.

Every flop but those of the two reset synchronizers and the 24 spare flops (one of which holds STATUS.error from
release 1.2) is on one of 16 chains, and the SRAMs are outside them.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and a buffer drives ``scan_out[i]`` from the chain's last
flop. The scan flops have only an inverted output, so the data inverts at every flop. A chain of even length
therefore passes the data through unchanged and one of odd length inverts it, and a bit reaches
``scan_out[i]`` after exactly as many shift cycles as the chain has flops. No chain ends on the first stage
of a synchronizer.

.. table:: Scan chains, shift simulation SHIFT PASS (run R12, commit 7083f65)

   =====  =====  ========================  ==============  ===============  ================
   Chain  Flops  scan_out against scan_in  scan_in x (um)  scan_out x (um)  Shift simulation
   =====  =====  ========================  ==============  ===============  ================
   0      606    not inverting             192.588         108.684          passed, 256 bits
   1      606    not inverting             2.796           110.316          passed, 256 bits
   2      606    not inverting             2.700           109.068          passed, 256 bits
   3      606    not inverting             2.604           108.588          passed, 256 bits
   4      606    not inverting             2.508           108.780          passed, 256 bits
   5      606    not inverting             2.412           108.876          passed, 256 bits
   6      606    not inverting             2.316           108.972          passed, 256 bits
   7      606    not inverting             2.220           109.740          passed, 256 bits
   8      606    not inverting             2.124           109.932          passed, 256 bits
   9      606    not inverting             2.028           110.508          passed, 256 bits
   10     606    not inverting             192.492         108.396          passed, 256 bits
   11     606    not inverting             192.396         109.164          passed, 256 bits
   12     606    not inverting             192.300         109.356          passed, 256 bits
   13     606    not inverting             3.084           109.452          passed, 256 bits
   14     605    inverting                 2.988           108.492          passed, 257 bits
   15     605    inverting                 2.892           110.124          passed, 257 bits
   =====  =====  ========================  ==============  ===============  ================



The path from ``scan_en`` to the scan-enable pins is not timed in either mode, so give it time to settle
before the first shift edge and before capture. Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is not
one of the timed modes.

The shift simulation (``scripts/shift_sim.py``) ran the final netlist of the hand-off with the kit's cell
models and the project's SRAM models, without delays, with ``test_mode`` and ``scan_en`` at 1 and every
functional input held still. It flushed zeros through every chain and then shifted the longest chain's length
plus 256 random bits into all 16 chains at once, at 10 ns a cycle. A chain passes when its ``scan_out``
follows its ``scan_in`` after exactly its length in cycles, with the polarity that its length gives and no
unknown bit. The simulation does not check capture, delays or the settling of ``scan_en``, and no test
patterns have been generated for the block.

Hand-off views
--------------

``make handoff`` builds ``build/handoff`` from the final database. Each view comes from its own rule
(``gds``, ``lef``, ``liberty``, ``sdc``, ``netlist`` and ``spef``), a stage is rebuilt only when the content
of its inputs has changed, and the files are then copied into one folder. The target then reads the abstract
and both timing models back into the timer and writes ``MANIFEST.txt``.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - File
     - Contents
     - Checked by
   * - ``gpm.gds``
     - The layout, streamed from the final DEF with KLayout and the platform's layer map, with the standard
       cells as instances. The SRAMs have no layout in the kit and stay empty, so their layouts must be
       merged at the chip.
     - Sign-off: the GDS against the database, DRC on a sample of windows, and LVS by tracing the metal to
       the cells' pins, since the kit has no LVS deck. Sign-off's report records the checksum of the GDS
       that it judged, which you can compare with the manifest.
   * - ``gpm.lef``
     - The abstract, written by the router from the final database
     - The read-back only
   * - ``gpm_SS.lib``, ``gpm_FF.lib``
     - The timing models, one timer run a corner, from the functional constraints without
       ``set_driving_cell`` and the final parasitics
     - The read-back only
   * - ``gpm.v``
     - The final netlist, without fill, decap and tap cells
     - The shift and reset simulations. Sign-off's equivalence proof and gate-level simulations ran on its
       own export of the same DEF.
   * - ``gpm_SS.spef``, ``gpm_FF.spef``
     - The parasitics of the final database, extracted with the kit's rules. The kit has one set of rules,
       so the two files are the same.
     - Not checked. Sign-off extracts the DEF itself.
   * - ``gpm_func.sdc``, ``gpm_scan.sdc``
     - The constraints of each mode as the timer holds them on the final database, with propagated clocks
       and each port delay referred to the clock pin of one port register
     - Not checked. Sign-off reads the source constraints.
   * - ``clones.rst``
     - A copy of the clone record (Clone sets)
     - Not checked
   * - ``MANIFEST.txt``
     - The name, size and sha256 of every file above, the commit and whether the working tree held
       changes, and the read-back line of each corner
     - Written last, and only when every file is present and not empty

``make readback`` reads the views in ``READBACK_DIR`` (the hand-off folder by default), one timer run a
corner: the technology and cell LEFs, ``gpm.lef``, the corner's cell Liberty and ``gpm_CORNER.lib``. It
builds a top with one gpm whose pins are ports of the same names, links it and counts the model's arcs. It
fails on a view that is missing or empty, a LEF without the macro gpm, a Liberty without the cell gpm in the
library ``gpm_CORNER``, pins that differ between the two views, or a model without setup or clock-to-output
arcs. For run R12, on the ECO's views, it printed the same lines as for run R11:

.. code-block:: text

   readback: SS gpm.lef gpm 224.64 x 153.36 um, 331 signal and 2 supply pins; gpm_SS.lib gpm 331 pins, the same names; 586 arcs (205 setup, 205 hold, 172 clock to output, 2 period, 2 pulse width)
   readback: FF gpm.lef gpm 224.64 x 153.36 um, 331 signal and 2 supply pins; gpm_FF.lib gpm 331 pins, the same names; 586 arcs (205 setup, 205 hold, 172 clock to output, 2 period, 2 pulse width)

These were not checked:

* the LEF against the GDS
* the timing models against flat timing of a chip that holds the block's netlist and parasitics
* the SPEF against sign-off's own extraction, and the written SDC files against the source constraints
* the GDS with the SRAM layouts merged, and DRC outside the windows that sign-off sampled, apart from the
  region that release 1.2 changed, which ``make eco-drc`` checked for the rules of its layers

Figures of a later run
----------------------

Every table of this guide that names a run is printed from the released database and its sign-off run. For
release 1.2 that is the ECO's::

   python3 scripts/integration_figures.py --run R12 --commit 7083f65 --final build/gpm/eco1 \
     --views build/gpm/eco1/views --signoff build/signoff-eco1 --shift-log build/sim-eco1/shift/shift.log \
     --config signoff/gpm_eco1.toml

Without ``--final``, ``--views`` and ``--signoff`` it prints release 1.1's database, ``build/gpm/final``, with
``build/signoff-full``. For the low-power revision::

   python3 scripts/integration_figures.py --run R20 --commit c86386f --build build/gpm_lp \
     --signoff build/signoff-gpm_lp --shift-log build/gpm_lp/sim/shift/shift.log \
     --config signoff/gpm_lp.toml --limits signoff/gpm_lp.limits.toml

The script refuses a sign-off run that did not judge the DEF of the build. After a new run, print the tables
with that run's name and commit and put them in place of these. The read-back lines come from the manifest of
the new hand-off, and the routing check from sign-off's report. The rules, layers and budgets in the text do
not depend on the run.
