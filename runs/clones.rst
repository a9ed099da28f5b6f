Clone sets
==========

The first placement of the eight-lane RTL (commit b92bb7c) failed the fanout
limit of 32 loads on 41 flops, all in the pair stage, and left the
accumulator stage at -2.5 ps while the prefix stage had 92 ps to spare. The
sets below were taken from that placement and from the placements that
followed, each time looking at where the loads of a register lie. Every
figure comes from ``make place`` at SS with ideal clocks. Loads are counted by
``scripts/check_fanout.py`` through buffers and inverters, and the slack of a
set is the worst setup slack of any path that starts at one of its flops.
Both columns were placed with the same flow scripts.

Stage timing
------------

============= ============= ============
Group         Before (ps)   After (ps)
============= ============= ============
difference    5.3           63.5
prefix        92.3          68.3
accumulator   -2.5          33.8
pair          33.3          40.5
design        -2.5          33.8
hold          11.9          12.1
============= ============= ============

The prefix and accumulator stages are now 34.5 ps apart, against 94.8 ps
before. The fanout check went from ``FAIL 41 flops over the limit`` (largest
45) to ``largest fanout 28, limit 32, PASS``. Synthesis gives 33,418 cells
and 9,702 flops against 33,241 and 8,908 before, and placement leaves 35,937
standard cells against 36,070.

Sets
----

================================= ================================= ======= ======= ========= =========
Registers before                  Registers after                   Loads   Loads   Slack     Slack
                                                                    before  after   before    after
================================= ================================= ======= ======= ========= =========
``prefix_q`` and ``total_q``,     ten run-sum sets by cluster,      26      19      -2.5      37.5
one set per split group (4)       ``prefix_q`` or ``suffix_q``
``src_select``, ``pred_select``,  two per lane, one per five bits   32      16      5.3       88.7
one per lane (16 each)            (32 each)
``position_*``, 16 sets           32 sets, one per two split units  31      23      92.3      68.3
``unit_swap_part0/1``, one per    ``unit_forward``,                 45      19      41.6      536.4
unit each (30)                    ``unit_reverse``, two per unit
                                  each (60)
``select_half`` (1)               one per four cost units (4)       33      19      685.6     552.9
``select_total``, one per         two per candidate, one per half   45      23      88.7      104.2
candidate (6)                     word (12)
``cost_n``, one per four units    ``cost_present``, two per unit    40      28      35.6      77.3
(4 x 3 bits)                      (30)
``fetch_bank`` (1)                ``fetch_bank`` and two copies     35      16      485.8     473.3
                                  for ``capture_bank``
``seq_buffer`` (1)                ``seq_buffer`` and                29      21      418.1     403.3
                                  ``seq_select_buffer``
================================= ================================= ======= ======= ========= =========

The position sets were doubled for ``position_log_h``, which had 31 loads in
the mask generators. Their paths lost slack although their loads fell,
because synthesis built the mask generators of this netlist from slower
cells, and they remain the worst paths of the prefix group. The sets with
hundreds of picoseconds of slack were cloned for the fanout limit alone.

Run-sum sets
~~~~~~~~~~~~

A set of eight 13-bit sums per split group drove the split units of that
group, which the placer spread over a radius of 20 to 26 um. The worst
accumulator path started at ``g_set[0].prefix_q[2]``, reached the pick logic
through a buffer of 14 loads and 13.3 fF at 154 ps, and then spent 685 ps in
the three-operand add of a right run. The front end now
forms suffix sums beside the prefix sums, so a right run picks suffix[k]
instead of subtracting prefix[k] from the total. The sums are registered in
ten sets, each serving the units of one group and one run side that lie
together. The table gives the split units of each set, with their centre and
largest distance from it, in the placement before and after.

==== ====== ======= ================================ ================ ================
Set  Group  Side    Splits                           Before (um)      After (um)
==== ====== ======= ================================ ================ ================
0    0      right   0 to 3, 8 to 11                  (178, 76), 8     (175, 68), 13
1    0      right   4 to 7, 12 to 15                 (185, 110), 9    (179, 124), 11
2    1      left    18, 19, 25 to 27                 (151, 59), 9     (145, 68), 14
3    1      left    20 to 24                         (149, 85), 32    (157, 103), 12
4    1      right   16, 17, 28 to 31                 (147, 82), 26    (173, 105), 10
5    2      right   32 to 35, 40 to 43               (142, 94), 11    (157, 66), 15
6    2      right   36 to 39, 44 to 47               (144, 126), 11   (156, 123), 11
7    3      left    50 to 54                         (162, 110), 25   (145, 95), 31
8    3      right   48, 49, 56 to 59                 (164, 92), 9     (173, 85), 16
9    3      right   55, 60 to 63                     (170, 123), 13   (169, 126), 8
==== ====== ======= ================================ ================ ================

Sets 3, 4 and 7 hold five or six units each, so their spread costs little.
The mapping is ``SPLIT_RUN_SET`` in ``rtl/gpm_pkg.sv``, and it must be taken
again from the placement if the floorplan of the array changes.

Pair stage
~~~~~~~~~~

Each of the 15 cost units selected its two operands by one half flop per
operand, and every bit of a 22-bit select loads the flop and its inverse, so
these flops had 45 loads. The cost unit now adds both orders of its pair and
selects the sum with an AND-OR, driven by a forward and a reverse flop for
each half word. The half flops left the adder inputs, and each drives at
most 19 loads. The total select and the candidate count of the key builder
were split the same way, by half word and by half key.

Other changes in the same runs
------------------------------

These changes are not clone sets but moved the same paths:

- The accumulate adds the 13-bit run sum to the low bits and picks the upper
  nine bits or their increment by its carry, so the ripple is 13 bits long.
- The minimum tree compares the four keys of each node side by side and
  selects the winner one-hot, one comparator deep instead of two.
- The bank selects of the front end load on every cycle, because the
  difference is used only in the cycle after a read. This took 32 enable
  loads off ``u_region_ctrl.rd_valid`` (86 to 52 loads).

What was not checked
--------------------

The figures are from placement with ideal clocks. The clock tree, hold
repair and routing were not run on these sets, and the stage balance after
routing is still to be measured. Synthesis sizes every path to its own
estimate of the layout, so the placed slack of a group moves by some 40 ps
between netlists that differ elsewhere. The margin of 30 ps in every group
therefore rests on this netlist and placement.

Position sets after freeze
--------------------------

Eight bits of the position sets never reached a netlist: ``position_log_w``
of sets 9 and 25 (bits 19:18 and 51:50) and ``position_log_h`` of sets 0 and
18 (bits 1:0 and 37:36). Sets 9 and 25 serve splits 18, 19, 50 and 51, whose
angleIdx of 8 or 24 gives an x step of 0. Sets 0 and 18 serve splits 0, 1, 36
and 37, whose angleIdx of 0 or 16 gives a y step of 0. The bias table of such a
split holds one value for every width, or for every height, so synthesis
removed these registers as unused. The RTL still read them, and the
register-paired proof of release 1.0's final netlist (``make equiv-final``)
ended undecided (exit 2) because they had no partner in the netlist.

The mask generator now reads the width as 0 where the x step is 0, and the
height as 0 where the y step is 0. The registers are then unread in the RTL as
well, and the proof takes them as unused, like the row registers of sets 0 and
18 and the column registers of sets 9 and 25, whose terms have always folded
to 0. All figures below come from ``make synth`` and ``make equiv-final`` on
the RTL of commit 3796bc4 (before) and on the changed RTL (after), both
proving the final netlist of run R07.

================================= ================== ==================
Figure                            Before             After
================================= ================== ==================
Synthesized cells                 33,418             33,968
Flops                             9,702              9,702
Standard-cell area (um2)          5,372.2            5,419.5
SLVT share of cells               6.0%               7.3%
Synthesis estimate, spare (ps)    0                  3
Paired proof of R07's netlist     exit 2 after 55 s  exit 0 after 17 s
================================= ================== ==================

Synthesis of the changed RTL keeps and removes exactly the same registers,
but it maps and sizes the logic differently throughout the design. There are
550 more cells, mostly OR2 (235 more), inverters (207 more) and two-input NOR
and XOR gates, with 100 fewer AND2. Of the flops, 441 LVT and SLVT ones became
RVT. The latest path of the estimate moved from the core reset synchronizer to
the pair stage. The netlist therefore no longer matches release 1.0's cell for
cell, although its function does.

The changed RTL has been through the testbench, coverage, mutants and the
gate activity simulation. Release 1.0's database stays built from the frozen
RTL, and the proof above ties it to the changed RTL. Release 1.1 (run R11)
lays out the new netlist with the same clones: no region or pair flop drives
more than 28 loads (limit 32), the prefix stage ends 9.9 ps above the block's
worst routed slack (limit 100 ps), and the register-paired proof of R11's
final netlist passes (exit 0 after 14 s).
