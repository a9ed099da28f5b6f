Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Every fault below was shown with a
failing case, and the design carries its fix. Rows DR-13 to DR-15 come from a
second reading of the plan, about resets and status. Rows DR-16 to DR-20
come from an independent reading of release 1.2's change and its edit plan,
which also compared the flag's and ``read_data[3]``'s next states with the
patched RTL over all 2^25 values of their inputs and registers, unreachable
states included, and ran the host beside the planned gates for 20,000 random
transfers with both resets. That reading found no fault in the RTL change or
the gates. Rows DR-21 to DR-31 come from an independent reading of the 1.2 GHz
grade's plan in the floorplan and clocking document, which recomputed its
budgets from the kit's Liberty files at SS and FF. Rows DR-32 to DR-35 come from an
independent reading of the low-power revision's plan, which recomputed its
gate sizing at SS, FF and TT and its power estimate (54.2 mW, as planned). Rows DR-36 to DR-48 come from
two independent readings of the portrait derivative's plan, which recomputed its wire costs, pin grids,
utilization and clock figures from the kit's LEF, Liberty and extraction rules. Where both readings found
a fault, it has one row. The last column names the testbench run (``+test=NAME``) or the
flow check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - Each candidate waited eight cycles while its eight result words were
       written. Back-to-back 16x8 or 8x16 CUs at L = 8 then took
       6 x (16 + 8) = 144 cycles against the pair stage's 128, and 8x8 at
       L = 4 also took 144, over the goal of 140.
     - A 65 x 22-bit holding register takes the sums at the candidate's last
       chunk and drains into the result bank while the next candidate
       accumulates. A CU takes N*S/L cycles plus the bank turns.
     - test=workload (FIGURE cu8_cycles and cu64_cycles), test=sizes with
       b2b16x8.hex (interval 128 at L = 8), and the throughput table from
       the model.
   * - DR-02
     - high
     - The stage from the read registers to the prefix registers held lane
       select, a 10-bit absolute difference, an 8-value sum to 13 bits and
       about 100 um of wire: 945 to 1,090 ps at SS, while the SRAM stage
       used about 300 ps.
     - The absolute difference moves into the SRAM stage, and the edge-1
       registers hold 160 bits of differences. The complement of a right run
       is folded into the accumulate. Both channels of bank read data lie
       within about 30 um of the difference logic.
     - Per-stage slack at SS on the placed netlist, recorded in runs/. The
       stage balance after routing is checked once the design is routed.
   * - DR-03
     - high
     - The M8 straps run horizontally like the M2 rails and the macros' M4
       stripes, so stacks from M8 reached about 28 of 274 VDD rails, and an
       even M9 pitch could miss the 8.36 um wide 256x32 macro.
     - Stacks run from the M2 rails and from the macro M4 stripes up to M9 at
       every crossing, M8 ties the M9 straps, and every macro lies under at
       least two M9 straps of each net.
     - Power grid check of each net in the CI flow, and sign-off's grid and
       IR checks.
   * - DR-04
     - high
     - The kit's models of fakeram_256x128 and fakeram7_256x32 OR a write into
       the old word, so a candidate written over an older one in a
       prediction bank read back corrupted, and in four-state simulation
       every zero bit read unknown. fakeram7_64x256 has no model at all.
     - The project models all three macros in sim/ with the LEF pins. A
       write replaces the word and a read returns the word before the edge.
     - test=workload, whose twelve back-to-back CUs reuse every bank.
   * - DR-05
     - high
     - With a synchronizer on ``hresetn`` the bus domain left reset two edges
       late, so a MODE write in the first cycle after the reset was answered
       OKAY and lost.
     - The bus domain uses ``hresetn`` directly as a synchronous reset.
       Only ``core_rst_n`` is synchronized.
     - test=bus_reset (MODE written in the first cycle after ``hresetn``
       rises and read back).
   * - DR-06
     - high
     - A reset of one domain alone raced the descriptor handshake. A bus
       reset just after a CU_SIZE OKAY could deliver the descriptor or not,
       a short core reset could pass unseen by the bus side, and the streams,
       framed only by the descriptor count, were misframed for every later
       CU.
     - An hclk copy of the core reset clears the held descriptor and opens
       the CU_SIZE ERROR window. Only that copy resets the handshake source.
       The handshake synchronizers have no reset, the request rises only
       while the acknowledge is low, and the core takes a request only after
       it has seen it low. Both streams restart at a CU boundary. From
       release 1.6 the hclk synchronizer also holds the request that the
       core sees at 0 from the fall until its copy is released, and core_up
       waits for the core synchronizer's release flag, so neither copy's
       release can overtake the other's.
     - test=handshake, test=core_reset and test=bus_reset, each checking
       every later result against the model, and sign-off's crossing check.
   * - DR-07
     - high
     - A value-dependent ERROR with zero wait states ran from ``hwdata`` (in
       at 1.0 ns) to ``hresp`` (out 1.0 ns before the edge), -30 ps. A
       second CU_SIZE write right behind the first also saw desc_free still
       1 and overwrote the held descriptor.
     - MODE and CU_SIZE writes take one wait state. The value and desc_free
       are checked at its end, after the effect of the write before, and
       then the write ends with OKAY or the two-cycle ERROR.
     - test=ahb (MODE = 7, CU_SIZE 64x8 and 8x64, two CU_SIZE writes back to
       back), and the port budgets of ``hresp`` and ``hreadyout`` in
       sign-off timing.
   * - DR-08
     - high
     - With synchronous resets and clock gates driven by valid bits, a result
       held under ``res_ready`` = 0 stayed in a gated queue through a core
       reset and came out as the result of a dropped CU. At power-up the
       gated flops stayed unknown.
     - Every clock gate's enable includes its domain's reset, so no flop
       that needs a reset sits behind a gate the reset cannot open.
     - test=core_reset (a result waiting under ``res_ready`` = 0 when the
       reset comes), test=backpressure, and the four-state reset
       simulation.
   * - DR-09
     - medium
     - The running minimum took only a strictly lower cost, so the winner
       depended on which pairs were scored in the same cycle. With source all 0, candidate 1
       equal to the source and the others all 1 (8x8, N = 6), split 49
       (angleIdx 21, distanceIdx 3) costs 6 for p = 5, but a schedule that
       meets p = 6 first keeps it.
     - Every comparison in the minimum tree and the running minimum takes
       the key {cost, s, p} as one number.
     - test=ties, whose first CU is this case (cost 6, split 49, pair 5 in
       the model), followed by CUs with few distinct sample values.
   * - DR-10
     - medium
     - The pair stage's fill (first reads, cost, two tree stages and the
       running minimum) made the 8x8 interval 135 to 138 cycles when the
       next CU waited for it.
     - Group 0 of the next CU is read during group 7 of this one, the totals
       are double-buffered, the running minimum loads on split 0's first
       half, and a result bank is released at its last read, so the interval
       is 128.
     - test=workload (FIGURE cu8_cycles).
   * - DR-11
     - medium
     - Utilization was taken over the core less the keep-out, where
       sign-off uses the whole core (53.6% against 52.2%), and scan, hold
       delay cells on the SRAM inputs and repair could add 8 to 24% of cell
       area after the outline was sized.
     - One definition, measured by the project's script. The outline is
       fixed at RTL freeze from the first routed cell area, with the hold
       cells budgeted.
     - scripts/check_floorplan.py in CI, and runs/ comparing the frozen and
       final figures.
   * - DR-12
     - low
     - Each split unit loads the chunk total twice, so one total register
       per quadrant of 16 split units drives 33 loads or more.
     - The front end forms suffix sums beside the prefix sums, so no split
       unit reads the chunk total, and the run sums are cloned in ten sets
       by placement cluster (runs/clones.rst).
     - scripts/check_fanout.py on the placed netlist, and sign-off's fanout
       check.
   * - DR-13
     - high
     - The hclk copy of the core reset asserted straight from the pin. With
       a CU_SIZE write in its check cycle and ``core_rst_n`` falling 0.1 ns
       before the hclk edge, the response could turn to ERROR inside the
       output budget, so the master saw OKAY while the slave went on to an
       ERROR cycle in the next transfer. Flops in their setup window could
       disagree, and ``src_ready``, ``pred_ready`` and ``res_valid`` fell in
       mid-cycle.
     - Each reset synchronizer captures the assertion at once and passes it
       through two more flops before any logic or port, so assertion and
       release both arrive at a clock edge. ``core_rst_n`` must stay low for
       at least one hclk period. The two copies therefore reach their logic
       at edges of different clocks, and from release 1.6 the handshake
       orders them as DR-06 gives.
     - test=core_reset (CU_SIZE writes in every hclk cycle around both edges
       of ``core_rst_n``, every response and result checked) and
       test=handshake.
   * - DR-14
     - high
     - The bus domain takes ``hresetn`` into flop inputs, but the pin had
       only a driver and a load, so its release was not timed. A release
       that reached the address flops before the transfer flag could answer
       a MODE write OKAY and lose it.
     - The functional constraints time ``hresetn`` against hclk like the
       other bus inputs (1.0 ns maximum, 0 minimum), and the interface gives
       it as a synchronous input.
     - Timing of the CI flow, which fails on an unconstrained endpoint, and
       test=bus_reset (an access in the first cycle after the reset).
   * - DR-15
     - medium
     - STATUS.busy was not defined. Read right after a CU_SIZE OKAY it could
       show 0 while the descriptor was still on its way, and a driver that
       waited for busy = 0 before a core reset would then drop an accepted
       CU or a result not yet taken.
     - busy reads 1 from the accepted CU_SIZE write, in the very next
       transfer, until that CU's result has transferred on ``res_*``. It is
       the OR of the held descriptor, the handshake and the synchronized
       core busy flag, which rises no later than the acknowledge.
     - test=ahb (STATUS read in the transfer after a CU_SIZE OKAY, and
       polled until the result has transferred).
   * - DR-16
     - medium
     - Release 1.2 came without a testbench change. Release 1.1's bench on
       the patched RTL stopped at "STATUS after illegal CU_SIZE writes:
       expected 00000003, saw 0000000b", which is the correct new value, and
       none of the flag's cases was tested.
     - ``eco/eco1_tb.patch`` keeps the bench's own flag from the responses
       that it sees and checks bit 3 and bits 31:4 of every STATUS read, and
       adds directed cases to the existing runs.
     - test=ahb (every kind of ERROR, a STATUS read in the last ERROR cycle,
       a STATUS read with hsize 1), test=bus_reset, test=core_reset and
       test=handshake, all on the patched copy (``make eco-bench``).
   * - DR-17
     - low
     - The interface said that set and clear never meet at one edge and then
       that clearing first would drop an ERROR. A STATUS read with hsize 1
       taken at edge E begins its own ERROR at E, so it does not clear, and
       the set follows at E+1 with ``bus_ready`` at 0, so no clear can meet it.
       Either order gives the same next state.
     - The row now says that set has priority and that clear priority would
       behave exactly alike.
     - test=ahb (a STATUS read with hsize 1 while the flag is set, then an
       OKAY read).
   * - DR-18
     - low
     - The edit plan gave group 02 at 12.6 um and group 03 at 37 um from the
       host flops, figures of an earlier run of the script that counted only
       ``bus_error`` and ``bus_ready``. The script takes 34 flops and gives
       14.6 and 39.3 um.
     - The plan quotes the lines of the release run's log.
     - ``make eco-layout`` prints the groups, distances and the hclk leaf.
   * - DR-19
     - low
     - The ECO's sign-off configuration had no ``[frozen]`` table and no
       targets of its own, so a moved cell or a rerouted neighbour would have
       passed.
     - ``[frozen]`` keeps base layers, pins, pin order, outline, ports and
       the grid-only layers V7 to M9 against R11's final DEF, and goals hold
       cells added, removed, resized and moved at 0 and rerouted nets at the
       plan's 22.
     - Sign-off's frozen and goals checks on ``signoff/gpm_eco1.toml``.
   * - DR-20
     - low
     - The reset table of the integration notes still gave release 1.1's bus
       domain: it said neither that ``hresetn`` clears STATUS.error nor that a
       core reset keeps it.
     - The table gives both.
     - test=bus_reset and test=core_reset on the patched copy.
   * - DR-21
     - medium
     - The stage budget took 20 ps of setup, 100 ps of clock-to-output and 12 ps
       of clock derates. SDFHx1 (RVT) needs 27 to 37 ps of setup at SS, gives 102
       to 111 ps of clock-to-output at 3 fF with the late derate and 165 to 190
       ps at 20 loads, and the plan's own R13 figures put the derates near 20 ps.
       The table left 651 ps of logic where about 628 ps remain.
     - The table gives 30, 105 and 20 ps and 628 ps of logic, and names the
       loaded launch flops of the prefix, pick and pair classes apart.
     - Run R16: the worst register paths of each class and their clock-to-output
       in the flow's and sign-off's reports.
   * - DR-22
     - high
     - The plan asked about 100 ps less logic of the accumulators and the pair
       stage, where R13's slack asks at least 126.5 and 123.0 ps, and the prefix
       class's 116.6 ps was not named. The worst accumulator path, 142 ps of
       clock-to-output and 747 ps of cells, needs about a fifth of its logic cut,
       so 'synthesis alone' was not shown.
     - The plan states each class's need from R13 and names the levers in order:
       synthesis at 833 ps, LVT and SLVT at synthesis and repair, sizing, and an
       RTL adder change only if a report shows the logic cannot close.
     - Run R14 and R16 closed every class by implementation (+40.0 ps at SS by
       the flow, +41.6 ps by sign-off) with no RTL change.
   * - DR-23
     - medium
     - SRAM reads and writes had no budget row. Reads missed by 97.8 ps where the
       plan asked 50 ps less, and the writes' 150 ps of setup at 1,000 ps becomes
       about -17 ps at 833 ps before the SRAM clock's early lead, while their 50
       ps of hold costs about twice that at SS in hold cells.
     - The plan gives the read and write cases, with hold repaired after setup at
       every stage.
     - Run R16: the difference stage (SRAM reads) ends at +58.5 ps, and sign-
       off's slack check times the SRAM inputs at SS and FF.
   * - DR-24
     - high
     - The plan said the port shares hold, but R13 fails them: the ``src_*``
       output share of 203 ps loses about 12 ps to the launch clock's derate, and
       R13's port paths have 233 ps of cells and wire, -30 ps against the -28.6
       ps reported.
     - The shares are given net of the derates. The flow repairs the port paths
       with the rest, and their hold buffers count against the share.
     - Run R16: sign-off's port setup at SS, worst ``src_valid`` at +41.6 ps and
       ``scan_out[10]`` at +84.2 ps.
   * - DR-25
     - medium
     - ``scan_in`` and ``scan_out`` in functional mode keep the project's own 500
       ps budget, which leaves ``scan_out`` about 191 ps at 833 ps, and R13 lists
       it among the failing outputs. The plan's port table did not list them.
     - The port table lists them with the same 500 ps budget as the source
       stream. It stays a timed budget rather than a false path, so that the
       chain's last flop meets it too.
     - Run R16: sign-off's output setup at SS, ``scan_out[10]`` at +84.2 ps.
   * - DR-26
     - medium
     - The whole-spread limit of 85 ps was derived as 40 + 24 + one buffer delay,
       which is 94 ps with the plan's own 30 ps SRAM lead, and a tree with its
       registers at the 67 ps target and the SRAMs 30 ps early would fail it.
     - The SRAM lead is taken as measured, 18.5 ps at SS on the grade's tree (run
       R16), which gives 40 + 24 + 18.5, rounded to 85 ps. The registers alone
       are reported against 67 ps by ``make clock-spread``.
     - Run R16: ``check_clock.py`` 80.3 ps against 85 ps, and a register spread
       of 61.8 ps.
   * - DR-27
     - medium
     - 'Capture leaves should not be early' had no mechanism: under 5% derates a
       leaf that is nominally level with its launch is 12 to 20 ps early in the
       check, and the tree puts the launch registers one gate level deeper.
     - A trial delayed the accumulator and pair-stage capture leaves by one
       buffer after the tree (run R15). It lost 6.7 ps against the balanced tree,
       because the sums also launch the accumulate loop and the repair had met
       both sides at 40 ps. The target is recorded as not met, with the measured
       arrivals.
     - Runs R15 and R16, in the grade's run record.
   * - DR-28
     - medium
     - The 35% SLVT share was only detected after the run. SLVT cells have the
       footprint of RVT and are about 30% faster, so a repair told it may use
       every flavor has no cost that keeps it off SLVT.
     - The share is checked on the final database by ``check_vt.py`` in ``make
       signoff``, and the run record gives it for each grade run. No run came
       near the cap.
     - Run R16: 11.0% SLVT of 40,592 cells.
   * - DR-29
     - low
     - The budget's 20 ps spread between launch and capture holds within one
       region, but prefix-to-accumulator paths cross the 68 um array and may see
       the whole 67 ps register spread.
     - The balance of the prefix and accumulator stages is checked on extracted
       wires, which carries their real clock arrivals.
     - ``check_stages.py`` on run R16: both stages within 100 ps of the block's
       worst.
   * - DR-30
     - low
     - The grade had no area or utilization budget on the frozen outline, and
       faster cells and more hold cells move the routed figure.
     - The plan holds the grade to the same checked range, 0.45 to 0.56, on
       release 1.x's outline, and the record gives the hold cells against release
       1.x's 2,277.
     - ``check_floorplan.py`` on run R16: 0.534 and 6,977 um2; ``make hold-
       cells``: 2,665.
   * - DR-31
     - low
     - The plan said nothing of clone sets for the grade, whose new synthesis and
       sizing change the placed slack that they rest on.
     - The clone record of the grade gives every set's slack at the grade's
       placement and on its final database.
     - Clone sets of the 1.2 GHz grade, in runs/, and ``check_fanout.py`` on run
       R16 (28 loads at most).
   * - DR-32
     - high
     - The plan sized the SRAM clock gates to ICGx2_ASAP7_75t_L from the
       first entry of its table. Into a macro's 25 fF clock pin it takes
       81.5 ps at SS with 148 ps of slew, and 72 ps of slew at TT, so every
       macro clock pin breaks the 60 ps clock slew limit, and the SRAMs end
       about 28 ps after the registers, a whole spread of about 91 ps against
       80 ps.
     - The gates are sized to ICGx8DC_ASAP7_75t_L (33.9 ps and 40.4 ps of
       slew at SS, 26.3 ps of slew at TT), within 3 ps of the buffer that
       they replace at both corners.
     - The revision's first clock stage (run R18) measured the ICGx2 gate at
       90.5 ps. ``check_clock.py`` and sign-off's clock checks on the
       revision's final database (run R19).
   * - DR-33
     - medium
     - With the ICGx2 gate the SRAM reads lose about 53 ps of setup at SS and
       become the block's worst paths, and the macros' 50 ps of input hold
       needs about 490 more hold cells, so the plan's claim that the read and
       write budgets are release 1.x's did not hold.
     - The same sizing as DR-32 keeps the SRAMs' lead, and with it the
       budgets.
     - Setup at SS and ``make lp-hold-cells`` on run R19, against R12.
   * - DR-34
     - low
     - A core reset in mid-pass reaches the enable registers at the 3rd edge
       after ``core_rst_n`` falls, so a writer's enable can still pass an
       edge in reset. The specification said the SRAM gates stay shut in
       reset, and that every gate's enable includes the reset, and a checker
       written from either fails the core reset run.
     - The specification says that an SRAM gate follows ``ce_in`` in reset
       too, up to the 3rd edge after the fall, and that the reset rule covers
       the register gates alone.
     - ``make lp-gate-sim``, test=core_reset.
   * - DR-35
     - low
     - The enable registers are unknown until the reset reaches them, so each
       SRAM clock is unknown at the first three edges, and a check that fails
       on any unknown clock fails every run at its start.
     - The SRAM gate check starts at the 4th edge after the first fall of
       ``core_rst_n``, as the register gates' check does, and the
       specification gives that window.
     - ``make lp-gate-sim`` in every run.
   * - DR-36
     - medium
     - The plan priced a buffered M4 or M5 net at 0.5 ps/um. With the plan's
       own wire values (19 ohm/um, 0.22 fF/um) and a BUFx12f every 100 um,
       the SS Liberty gives 38 to 51 ps of buffer and 25 ps of wire, 0.65 to
       0.8 ps/um with derates, so every stage cost and the insertion estimate
       were low by a quarter or more.
     - The stage table and the insertion estimate use 0.65 ps/um (LVT) to 0.8
       ps/um (RVT).
     - Setup at SS by path group on the derivative's final database (runs
       R21, R23 and the release run), and ``check_stages.py``.
   * - DR-37
     - medium
     - The read address of edge 0 ends at the macros' heads, where every
       fakeram has its address, enable and clock pins. The source tier's
       heads are at its north end, at least 102 um from any point of the
       band, so edge 0 grows by about 42 um over release 1.x, not 25.
     - The stage table gives 100 um and +26 to +32 ps for edge 0. The SRAM
       inputs keep over 150 ps of setup at SS.
     - Sign-off's setup at SS on the release run.
   * - DR-38
     - medium
     - The plan gave the 256x32 column at x 62.75 and the result banks at
       117.94, which are off the site grid, and a 12.96 um channel, which no
       pair of 256x128 on whole sites can leave (16.72 um is 309.6 sites). A
       check held to 12.96 um exactly would refuse the plan's own placement.
     - The table gives the placed coordinates (62.748, 117.936) and the 12.98
       um channel. ``bank_tiers`` holds the channel to the settings' 12.96 um
       within 0.06 um.
     - ``make tall-check`` and the final floorplan check: ``macros_legal``
       and ``bank_tiers``.
   * - DR-39
     - medium
     - The brief asks for 10 ps of hold at FF on every register and port path
       in both modes. The specification asked it of scan-mode register paths
       only as far as meeting hold, so a shift hop at +2 ps would have
       passed.
     - The specification's hold margin section now asks 10 ps on every
       register and port path in both modes. The flow repairs every scene to
       13 ps.
     - Sign-off's hold at FF in scan mode on the release run of every level.
   * - DR-40
     - medium
     - Utilization was counted two ways. Release 1.x's outline section
       subtracts the whole 900 um2 keep-out square (53.1%), while the check
       and the derivative's plan subtract the 775 um2 that lies in the core
       (52.9%), so the plan's claim that the figure stays at release 1.x's
       did not hold as written.
     - The derivative's section defines the check's count once and gives
       R20's 53.0% by it.
     - ``check_floorplan.py`` ``utilization`` on the final DEF.
   * - DR-41
     - low
     - The prediction tier stands upright, so its read data leave at its
       south end, 125 um from the band, the longest wire of edge 1. Run R21
       read the SRAM stage at 48.6 ps at the flow's final stage, against
       R20's 112 ps.
     - Run R23 turned the tier upside down (R180 and MX, half a step off the
       grid), which raised the SRAM stage to 65.5 ps but brought its clock
       pins next to the root and the whole clock spread to 90.8 ps. The tier
       stays upright, and the plan gives the reason. The SRAM stage stays
       above the block's worst path.
     - The difference group at SS and ``check_clock.py`` on the release run.
   * - DR-42
     - medium
     - The stage table ended edge 2 at the clone sets and named (150, 169) as
       the farthest sum, but the specification registers the one-hot select
       per split at edge 2 in each group's split units across the array, and
       the array reaches beyond that corner. The row offsets that feed all 64
       split selectors, the risk that the requirements name, were left out.
     - Edges 2 and 3 are measured from the derivative's first placement (run
       R21) to the split units' select registers and to the farthest sum, 130
       and 170 um. The stall paragraph says where the controls are
       registered.
     - The prefix and accumulator groups at SS and ``check_stages.py`` on
       every run of the derivative.
   * - DR-43
     - medium
     - The prediction tier's 256x32 face east into the pair stage, not the
       array, so their read bits climb through the pair stage to the band,
       and two items of the congestion list fall on the same place.
     - The table's pin faces are corrected, and the congestion list names the
       crossing. The turned tier puts the upper macro's read pins by the
       band.
     - Global route overflow and router DRC on every routed run of the
       derivative.
   * - DR-44
     - medium
     - The pin table's stretches lay 0.012 um off the M4 and M5 track centres
       (0.012 + 0.048k um). As pin centres they would be off track, where the
       router finds no access.
     - ``flow/pins_tall.tcl`` snaps every pin to its nearest track centre,
       and the table gives the centres.
     - Router DRC and sign-off's routing and LVS checks on the release run.
   * - DR-45
     - medium
     - The skew limit's derivation (40 ps aim, 10% derates on 240 ps, the
       SRAMs' lead) adds to 94 ps, not 80, and the farthest register is 297
       um from the root against about 270 um, not 293 against 270, which
       leaves almost no room under 80 ps at R20's tree skew.
     - The plan keeps the 80 ps limit on the whole spread and names the
       tree's own skew, the spread less its derates, as the figure to watch,
       with the insertion recomputed at 266 ps.
     - ``check_clock.py`` and ``make tall-clock-spread`` on the final
       database. Run R23 measured 90.8 ps, which the runs record answers.
   * - DR-46
     - low
     - The 3.37 um gap between bank 1's 256x128 and the 256x32 column leaves
       a sliver of 22 sites between two row halos, with M1 to M4 blocked on
       both sides.
     - The floorplan removes the rows that lie wholly in the gap, and their
       end caps.
     - The derivative's floorplan DEF has no row in the gap (run R23).
   * - DR-47
     - low
     - Release 1.x's spare grid of 6 columns by 4 rows puts the portrait
       core's groups 25 um apart across and 55 um apart along it.
     - The derivative's settings give 4 columns by 6 rows, about 37 um apart
       each way.
     - ``spare_flops`` in the floorplan check; spare groups in the final DEF.
   * - DR-48
     - low
     - The plan blamed the distance from the root for the input ports' extra
       hold, but the port budgets count from the mean clock arrival. The
       share of wire in the stream registers' clock branches sets it, because
       wire delay shrinks less at FF than buffer delay. Smaller slips: tier
       heights (87.4 and 88.3 um, not 86.2), the nearest corner (71.108,
       219.12), and the result banks said to keep release 1.x's place.
     - The reason and the figures are corrected.
     - ``make tall-hold-cells``: hold cells on input ports against R20's 563.
