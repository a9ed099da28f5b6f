Hosur-GPM specification
=======================

Hosur-GPM scores the geometric partition mode (GPM) of one luma coding unit
(CU) at a time for a VVC encoder. For each CU you give it the source samples,
up to six motion-compensated merge candidate predictions and the CU size. It
scores all 64 splits for every ordered pair of candidates in one pass and
returns the best split, the best pair and that pair's cost. The block is one
flat ASAP7 hard macro, level and top module ``gpm``, with ``core_clk`` at
1.0 GHz for the datapath and ``hclk`` at 500 MHz for its AHB-Lite registers.

The ports, registers, resets and every ordering rule seen from outside are in
doc/interface.rst. The floorplan, power grid and clock tree are in
doc/floorplan.rst.

Function
--------

A CU is W x H luma samples of 10 bits, with W and H each 8, 16, 32 or 64 and
neither more than four times the other. These are the 14 sizes for which the
standard allows GPM (64x8 and 8x64 are excluded). N candidates take part,
with N from 2 to 6.

For candidate c and split s (merge_gpm_partition_idx, 0 to 63), with
d = \|src - pred_c\| for every sample:

* P0[c][s] is the sum of d over the samples in partition 0 of split s.
* T[c] is the sum of d over the whole CU.

Every ordered pair (a, b) with a != b and both below N is costed for every
split:

    cost(a, b, s) = P0[a][s] + (T[b] - P0[b][s])

so candidate a predicts partition 0 and candidate b predicts partition 1. The
pair index is p = 5a + (b < a ? b : b - 1), from 0 to 29. The winner is the
lowest cost, ties going to the lowest s and then to the lowest p. Every
comparison in the block compares the key {cost, s, p} as one 33-bit unsigned
number, so the winner never depends on the order in which pairs are scored.

Partition 0
~~~~~~~~~~~

A sample is in partition 0 of split s when its blending weight wValue for the
first prediction is 4 or more (of 8). wValue is derived as in the weighted
sample prediction process for geometric partitioning mode of ITU-T H.266
(Versatile video coding), clause 8.5.7.2, for the luma samples of a W x H
block (x from 0 to W-1, y from 0 to H-1):

* angleIdx and distanceIdx come from merge_gpm_partition_idx by Table 36.
* displacementX = angleIdx and displacementY = (angleIdx + 8) % 32.
* partFlip = 0 when 13 <= angleIdx <= 27, and 1 otherwise.
* shiftHor = 0 when angleIdx % 16 == 8, or when angleIdx % 16 != 0 and
  H >= W. Otherwise shiftHor = 1.
* With shiftHor = 0, offsetX = (-W) >> 1 and offsetY = ((-H) >> 1) +
  (angleIdx < 16 ? (distanceIdx * H) >> 3 : -((distanceIdx * H) >> 3)).
* With shiftHor = 1, offsetX = ((-W) >> 1) + (angleIdx < 16 ?
  (distanceIdx * W) >> 3 : -((distanceIdx * W) >> 3)) and offsetY =
  (-H) >> 1.
* weightIdx = (((x + offsetX) << 1) + 1) * disLut[displacementX] +
  (((y + offsetY) << 1) + 1) * disLut[displacementY], with disLut from
  Table 37.
* weightIdxL = partFlip ? 32 + weightIdx : 32 - weightIdx.
* wValue = Clip3(0, 8, (weightIdxL + 4) >> 3).

The right shift of a negative value rounds toward minus infinity, as in the
standard. Because the clip does not touch the value 4, partition 0 is exactly
weightIdxL >= 28, that is weightIdx >= -4 when partFlip = 1 and weightIdx <= 4
when partFlip = 0.

The split table (Table 36 of that clause) is typed in below by runs of
splits.

========= ======== =============
Splits    angleIdx distanceIdx
========= ======== =============
0 to 1    0        1, 3
2 to 5    2        0, 1, 2, 3
6 to 9    3        0, 1, 2, 3
10 to 13  4        0, 1, 2, 3
14 to 17  5        0, 1, 2, 3
18 to 19  8        1, 3
20 to 23  11       0, 1, 2, 3
24 to 27  12       0, 1, 2, 3
28 to 31  13       0, 1, 2, 3
32 to 35  14       0, 1, 2, 3
36 to 37  16       1, 3
38 to 40  18       1, 2, 3
41 to 43  19       1, 2, 3
44 to 46  20       1, 2, 3
47 to 49  21       1, 2, 3
50 to 51  24       1, 3
52 to 54  27       1, 2, 3
55 to 57  28       1, 2, 3
58 to 60  29       1, 2, 3
61 to 63  30       1, 2, 3
========= ======== =============

The displacement table (Table 37 of that clause) lists only the indices that
the split table can reach.

=== ====== === ====== === ====== === ======
idx disLut idx disLut idx disLut idx disLut
=== ====== === ====== === ====== === ======
0   8      8   0      16  -8     24  0
2   8      10  -2     18  -8     26  2
3   8      11  -4     19  -8     27  4
4   4      12  -4     20  -4     28  4
5   4      13  -8     21  -4     29  8
6   2      14  -8     22  -2     30  8
=== ====== === ====== === ====== === ======

As a check on the tables, split 49 has angleIdx 21 and distanceIdx 3, and
split 18 (angleIdx 8, distanceIdx 1) on an 8x8 CU puts rows 0 to 2 in
partition 0.

Runs per row
~~~~~~~~~~~~

weightIdxL is linear in x, so within one row of one split the samples of
partition 0 are a run from the left edge or a run to the right edge, or the
whole row, or none of it. The array never tests single samples. It adds a
row's prefix sum at a column that the mask generator works out per row and
split.

Fold partFlip into signed steps gx = ±disLut[displacementX] and
gy = ±disLut[displacementY] (+ for partFlip = 1, - for partFlip = 0). A
sample is then in partition 0 when

    2x * gx >= By, where By = -4 - (2 * offsetX + 1) * gx - (2 * (y + offsetY) + 1) * gy

* gx > 0: partition 0 is x >= ky with ky = ceil(By / (2gx)), clipped to 0..W.
* gx < 0: partition 0 is x < ky with ky = floor(By / (2gx)) + 1, clipped to
  0..W.
* gx = 0 (angleIdx 8 and 24): the whole row when By <= 0, otherwise none.

Because \|gx\| is 2, 4 or 8, the division is a shift. The row's contribution
to P0 is prefix[ky] for a left run and rowtotal - prefix[ky] for a right run.
In the array each chunk of L lanes adds its own share: prefix[k] of the chunk
for a left run, and the chunk's suffix sum from lane k for a right run, where
k is ky against the chunk's first column, clipped to 0..L.

Arithmetic
~~~~~~~~~~

All arithmetic is unsigned integer with no rounding.

=========================== ======== =============================================
Quantity                    Bits     Range
=========================== ======== =============================================
Sample, difference d        10       0 to 1023
Prefix over L lanes         10+log2L 0 to 8 x 1023 = 8,184 at L = 8
P0, T, cost                 22       0 to 4096 x 1023 = 4,190,208 < 2^22
Split s                     6        0 to 63
Pair p                      5        0 to 29
Key {cost, s, p}            33       compared as one number
=========================== ======== =============================================

T[b] - P0[b][s] is the sum over partition 1 and is never negative. A cost is
the sum of d over partition 0 of one candidate and partition 1 of another, so
it never exceeds 4,190,208 either.

Units
-----

One module per file under rtl/, with the SRAMs, clock gates, synchronizers,
reset synchronizers and the test clock mux behind wrapper modules.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Register slave (hclk)
     - AHB-Lite registers, the descriptor holding register and the source
       side of the descriptor handshake
   * - Descriptor queue
     - Sink of the handshake, four descriptors {N, W, H}
   * - Source and prediction writers
     - Take beats, pair two beats into a 16-sample word (first beat in bits
       79:0), and write the free bank at the word's raster index
   * - Sample banks
     - src0, src1, pred0 and pred1, each 256 words of 160 bits
   * - Region controller
     - Issues word reads 16/L cycles apart, per candidate and CU, once the
       source, the candidate and a result bank are ready, and frees banks at
       their last read
   * - Front end
     - Bank select and absolute difference of 16 samples, lane select, the
       prefix and suffix sums over L lanes and their clone registers
   * - Mask generator
     - Per split and row the column ky and the side, per chunk the select
       index
   * - Region array
     - 64 split accumulators and the total, 22 bits each
   * - Result writer
     - A 65 x 22-bit holding register loaded at each candidate's last chunk
       and drained as eight words into the claimed result bank while the
       next candidate accumulates
   * - Pair stage
     - Reads the result bank, 15 cost units, a two-stage minimum tree, the
       running minimum and a two-entry result queue to ``res_*``

The lane count L is the sizing parameter. It is 4 or 8, and it divides both
the narrowest CU and the 16-sample word. The ID register shows it.

At L = 8, the top of the range, the block holds 33,968 synthesized and
39,658 placed cells in run R11 (release 1.1), with ten SRAM macros. Release
1.0 (run R07) placed 42,567, of which 6,083 were hold cells against 2,277 in
R11. That is the whole design, not a partial one. The planned size of about
50,000 placed cells was an estimate made before the RTL, so the planned size
is corrected to about 40,000.

Region pipeline
~~~~~~~~~~~~~~~

The region pipeline never stalls once a read is issued. Edges are counted in
``core_clk`` from the edge at which the prediction bank samples the read
address (edge 0).

==== ============================================== ==========================================
Edge Registers                                      Logic ahead of them
==== ============================================== ==========================================
1    Difference registers, 16 x 10 bits of d        SRAM access, bank select, absolute difference
2    Prefix and suffix registers in ten clone sets, Lane select, prefix and suffix sums over
     chunk total, and the one-hot select per split  L lanes, column against chunk position
3    65 accumulators of 22 bits                     Distance to the split unit, one-hot select
                                                    of a run sum, carry-select add
==== ============================================== ==========================================

A word is 16/L chunks of L lanes on successive cycles, so its last sample
reaches the sums at edge 2 + 16/L (4 at L = 8, 6 at L = 4). The limit is 9
edges, because the encoder's scheduler compares GPM against the other modes
at a fixed cycle. The accumulate loop and the running minimum stay
single-cycle. Accumulators start a candidate on its first chunk by loading
rather than adding.

Pair stage
~~~~~~~~~~

For each group of eight splits the pair stage reads the N result words of
that group, then scores one split in two cycles with 15 cost units (the 30
ordered pairs). A minimum tree of two stages reduces the 15 keys into the
running minimum, which loads rather than compares on the first half of split
0. A CU takes 128 cycles. Group 0 of the next CU is read from the other
result bank during group 7 of this one, and a result bank is released at its
last read, so back-to-back CUs also follow at 128 cycles.

Memories
--------

============================ ======================================= ================================================
Use                          Macros                                  Word
============================ ======================================= ================================================
Source, banks 0 and 1        fakeram_256x128 + fakeram7_256x32 each  16 samples, bits 127:0 in the first macro,
                                                                     159:128 in the second, 256 words for 64x64
Prediction, banks 0 and 1    the same                                one candidate
Result, banks 0 and 1        fakeram7_64x256 each                    word 8c + g holds P0[c][8g + k] in bits
                                                                     22k+21:22k (k = 0..7), word 8c also T[c] in
                                                                     197:176, words 48 to 63 unused
============================ ======================================= ================================================

Sample i of a word (i from 0 to 15) is in bits 10i+9:10i. At W = 8 a word
spans two rows. The macros have no write mask, so every word is written
whole. The project models all three macros itself in sim/, with the pins of
their LEF views. A write replaces the word, and a read returns the word as it
was before that edge. Their Liberty views are typical only, so timing derates
them by 10%, and every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything but the register slave, which runs on
``hclk``. In scan mode (``test_mode`` = 1) a test clock mux clocks the hclk
domain from ``core_clk``. The two modes are ``func`` and ``scan``.

``core_rst_n`` is asynchronous. A reset synchronizer in each domain captures
its assertion at once in two flops with an asynchronous clear, and two more
plain flops follow before any logic or port uses it. Assertion and release
therefore both reach the logic at a clock edge, and no flop or port sees the
asynchronous edge. In scan mode the synchronizers pass the pin straight
through to the logic. The core copy resets every core flop that needs a reset.
The hclk copy clears the held descriptor and the handshake source, and opens
the CU_SIZE ERROR window. Every other flop has a synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset.

The two copies reach their logic at edges of different clocks, so the
handshake orders them. The hclk synchronizer holds the request that the core
sees at 0 from the fall until its copy is released: its second clear flop
covers the time up to its own release, and the copy itself covers the time
from the 2nd hclk edge after the fall. A CU_SIZE OKAY of the 1st or 2nd hclk
edge after the fall raises the request for one cycle before the hclk copy
clears it, and this hold keeps that request from a core that has already left
reset. The core synchronizer has a release flag, cleared at once by the pin
and set one ``core_clk`` edge before the core logic leaves reset. STATUS.core_up
is the hclk copy's release ANDed with that flag through a two-flop
synchronizer on hclk, so no CU_SIZE write is accepted while the core could
still miss its request. The core arms on the low request two edges after its
release flag rises, before any request that core_up allowed can reach it
through its synchronizer. The order holds at every ratio and phase of the two
clocks. When ``core_clk`` runs faster than 1.5 times hclk the flag is seen
before the hclk copy's own release, so core_up keeps its edge counts.

``hresetn`` is released synchronously to ``hclk``, as the AMBA bus reset is.
The hclk domain uses it directly as a synchronous reset, so the block serves
a transfer in the first cycle after it rises. Timing constrains it against
``hclk`` like the other bus inputs (1.0 ns maximum input delay). It resets
MODE, the bus response and (from release 1.2) STATUS.error, but not the
handshake source.

A descriptor crosses from hclk to ``core_clk`` by a four-phase handshake of
level signals with held data. The source raises its request only while the
synchronized acknowledge is low and lowers it once that is high. The core
takes a request only after it has seen the request low since its own reset,
and only with room in its queue. A core reset puts both sides back in order
as described above. The synchronizer flops of the handshake have
no reset, so a reset of one side alone never makes a false or a double
descriptor. The core raises its busy flag no later than its acknowledge.
STATUS.busy is the OR of the held descriptor, the request, the synchronized
acknowledge and the synchronized core busy flag, so it reads 1 from the
accepted CU_SIZE write until its result has transferred. Every crossing is
bounded by set_max_delay in the constraints.

Every register clock gate's enable includes its domain's reset, so that every
gated register clock runs while the core logic is in reset.

Hold margin
~~~~~~~~~~~

Every port path and every register-to-register path at FF, in both modes,
keeps at least 10 ps of hold slack in the sign-off run. The prediction port
abuts the motion compensation unit, and the chip times the four instances
flat, where a block's hold reads a few ps worse than it does alone, so the
block leaves that much in hand. Scan shift at 100 MHz gives its hops no slack
for free, because hold does not depend on the period.

Clock gating
~~~~~~~~~~~~

The block has 50 clock gates, all on ``core_clk`` and all behind the clock
gate wrapper. The hclk domain has none. A gate latches its enable while the
clock is low, and its test pin is ``scan_en``, so every gated clock runs
while you shift in scan mode.

A gated clock must run only while its unit holds work or while the core
logic is in reset. With the core reset released, a gated clock gives a rising
edge exactly at the ``core_clk`` edges at which the enable in the table below
is 1. No gated clock toggles while every accepted CU has delivered its
result. While the core logic is in reset (see Core reset in
doc/interface.rst), every gated clock runs with ``core_clk``.

The last column gives the rising edges of each gated clock for one CU of S
samples and N candidates at L lanes. The pair stage counts CUs from 0 after a
core reset, and a CU's parity is the lowest bit of that count. In a run with
no core reset after the first, each gated clock gives exactly the sum of its
figures over the run's CUs, counted from the 5th ``core_clk`` edge after
``core_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 30 7 25 20 18

   * - Gate
     - Copies
     - Open while, besides reset
     - Clocks
     - Edges per CU
   * - ``u_region_path.u_front_end.u_difference_gate``
     - 1
     - A word is read or its chunks shift (``read_valid`` or ``advance``)
     - Difference registers
     - N x S / L
   * - ``u_region_path.u_front_end.g_set[k].u_prefix_gate``, k from 0 to 9
     - 10
     - A chunk is valid (``chunk_valid``)
     - Prefix or suffix registers of clone set k
     - N x S / L
   * - ``u_region_path.u_array.g_group[g].u_stage_gate``, g from 0 to 3
     - 4
     - A chunk is valid (``chunk_valid``)
     - Select and first-chunk registers of the group's 16 split units, and
       in group 0 the total's first-chunk flag
     - N x S / L
   * - ``u_region_path.u_array.g_group[g].u_sum_gate``
     - 4
     - The group's chunk is in the accumulate stage (``sum_valid[g]``)
     - The group's 16 accumulators, and in group 0 the total
     - N x S / L
   * - ``u_result_path.u_writer.u_hold_gate``
     - 1
     - A candidate's sums are final (``acc_done``)
     - Holding register
     - N
   * - ``u_result_path.u_pair.g_buffer[b].g_cand[c].u_sums_gate``, b from 0
       to 1, c from 0 to 5
     - 12
     - A word of candidate c is captured into group buffer b
     - Eight P0 sums of candidate c
     - 4 if c < N, else 0
   * - ``u_result_path.u_pair.g_buffer[b].g_cand[c].u_total_gate``
     - 12
     - Word 8c of a CU of parity b is captured
     - T[c]
     - 1 if c < N and the CU's parity is b, else 0
   * - ``u_result_path.u_pair.u_select_gate``
     - 1
     - The sequencer is on the first half of a split
     - Split selects
     - 64
   * - ``u_result_path.u_pair.u_split_gate``
     - 1
     - The select stage is on the first half of a split
     - Partition sums of every candidate
     - 64
   * - ``u_result_path.u_pair.u_cost_gate``
     - 1
     - The unit stage is valid (``unit_valid``)
     - 15 cost units
     - 128
   * - ``u_result_path.u_pair.u_level1_gate``
     - 1
     - The cost stage is valid (``cost_valid``)
     - First level of the minimum tree
     - 128
   * - ``u_result_path.u_pair.u_level2_gate``
     - 1
     - The first tree level is valid (``level1_valid``)
     - Second level of the minimum tree
     - 128
   * - ``u_result_path.u_pair.u_running_gate``
     - 1
     - The second tree level is valid (``level2_valid``)
     - Running minimum
     - 128

These clocks are internal, and the top-level testbench works at the ports
alone. Note that a gate of the region path that fails to stop changes no port,
because every flop behind those gates is loaded again before its value is next
used. The gate activity simulation (``make gate-sim``) checks this section
instead. It repeats every testbench run on the RTL with a checker that counts
the rising edges of all 50 gated clocks, and a run fails when a gated clock
toggles while the block is idle, when a gated clock misses an edge inside a
core reset, or when a count differs from the sum of the table's figures over
the CUs written after the last core reset. A count may exceed that sum by one
when ``core_rst_n`` rises within 100 ps of a ``core_clk`` edge.
``make gate-sim-fail`` runs the same check on two copies of the RTL, one with a
prefix gate and one with a stage gate held open, and passes only when the check
fails in every run.

SRAM clock gates of the low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power revision (``gpm_lp``, release 1.4) adds ten clock gates, one in
front of each SRAM macro's ``clk`` pin, also behind the clock gate wrapper.
Its ports, registers and cycle timing are release 1.2's. Each gate's enable
is its macro's ``ce_in``, and its test pin is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Gate
     - Copies
     - Clocks
   * - ``u_src_bank{b}.u_gate_lo``, ``u_pred_bank{b}.u_gate_lo``, b = 0, 1
     - 4
     - The bank's fakeram_256x128 (``u_ram_lo``)
   * - ``u_src_bank{b}.u_gate_hi``, ``u_pred_bank{b}.u_gate_hi``, b = 0, 1
     - 4
     - The bank's fakeram7_256x32 (``u_ram_hi``)
   * - ``u_result_path.g_bank[b].u_bank.u_gate``, b = 0, 1
     - 2
     - The result bank's fakeram7_64x256

In functional mode a macro's clock gives a rising edge exactly at the
``core_clk`` edges at which its ``ce_in`` is 1, and at no other time. A macro
does nothing at an edge with ``ce_in`` low and holds ``rd_out``, so the gates
change no port's behaviour in any cycle. Unlike the register gates, the SRAM
gates do not open for a core reset. They follow ``ce_in`` in reset too, so a
macro can still be clocked up to the 3rd ``core_clk`` edge after
``core_rst_n`` falls, while the reset reaches the enable registers, and at no
edge after it. A write there is harmless, because the writers start again at
word 0 and the full flags clear. In scan mode the gates are open while ``scan_en`` is 1,
so the macros are clocked on every shift cycle as in release 1.2, and in a
capture cycle each gate follows its ``ce_in``.

The gate activity simulation of the revision (``make lp-gate-sim``) runs a
second checker beside the first. From the 4th ``core_clk`` edge after
``core_rst_n`` first falls, in functional mode and in core reset alike, it
fails a run when a macro's clock misses an edge at which its ``ce_in`` is 1,
gives one at which ``ce_in`` is 0 or away from a ``core_clk`` edge, or is
unknown. The first three edges are left out because the enable registers
are unknown until the reset reaches them. It also counts each macro's
accesses from the 4th edge after the last release of ``core_rst_n`` and
compares them with the CUs written after it. A CU of S samples and N
candidates gives its source bank S/16 writes and N x S/16 reads, each
candidate's prediction bank S/16 writes and S/16 reads, and its result bank
16 N accesses. Source and result banks alternate by CU and prediction banks by
candidate, across CUs, each from bank 0 after a core reset. It reports each
macro's clocked share of the run. ``make lp-gate-sim-fail`` adds copies with one SRAM gate
held open, one held shut and one bank's ``ce`` held at 1, which the check
must refuse in every run.

Throughput
----------

A candidate's region pass takes S/L cycles for a CU of S samples. The
prediction stream brings one beat of eight samples a cycle, S/8 cycles a
candidate, into the two prediction banks in turn. Each bank turn is budgeted
at 4 cycles (the full flag to the first read, and the free flag to the first
beat written into the bank again). A candidate therefore takes
max(S/L, (S/L + S/8 + 4) / 2) cycles, which is S/8 + 2 at L = 8 and S/4 at
L = 4. A CU takes N times that, or the pair stage's 128 cycles if that is
longer.

The table below gives the interval between results of back-to-back CUs with
N = 6, with both streams and ``res_ready`` never idle. It is generated by the
reference model (``python3 model/gpm_model.py --throughput``).

=======  =======  ===============  ============  ===============  ============
CU size  Samples  Region pass L=4  Interval L=4  Region pass L=8  Interval L=8
=======  =======  ===============  ============  ===============  ============
8x8      64       96               128           48               128
8x16     128      192              192           96               128
16x8     128      192              192           96               128
8x32     256      384              384           192              204
16x16    256      384              384           192              204
32x8     256      384              384           192              204
16x32    512      768              768           384              396
32x16    512      768              768           384              396
16x64    1024     1536             1536          768              780
32x32    1024     1536             1536          768              780
64x16    1024     1536             1536          768              780
32x64    2048     3072             3072          1536             1548
64x32    2048     3072             3072          1536             1548
64x64    4096     6144             6144          3072             3084
=======  =======  ===============  ============  ===============  ============

The workload run of the testbench measures the 64x64 and 8x8 intervals and
prints them as ``FIGURE cu64_cycles`` and ``FIGURE cu8_cycles``, with
``FIGURE lanes``. The goals are cu64_cycles x L / 24,576 <= 1.03 and
cu8_cycles <= 140. The table gives 1.004 and 128 at L = 8, and 1.000 and 128
at L = 4.

Reference model and test cases
------------------------------

model/gpm_model.py is a bit-exact model of the function above, written in
Python 3 with the standard library only. It scores any CU, gives the 65 sums
of every candidate for debugging, and computes the throughput table. Run
``python3 model/gpm_model.py tests/cases/NAME.hex --sums`` to rescore a case
file and print its sums, and ``python3 model/test_model.py`` for the model's
own test.

model/make_cases.py writes the test cases in tests/cases/ with fixed seeds
(``python3 model/make_cases.py``). The files are generated and committed
with their generator, and each says so in its first lines.

=============== =====================================================================
File            Contents
=============== =====================================================================
workload.hex    4 back-to-back 64x64 CUs, then 8 back-to-back 8x8 CUs, N = 6, random
sizes.hex       every size twice (random, then a planted split and pair), N from 2 to 6
ties.hex        the DR-09 case first, then CUs with few distinct values and equal
                candidates, so that costs tie across splits and pairs
smoke.hex       six small CUs (8x8, 16x8, 8x16, 16x16) with N from 2 to 6
b2b16x8.hex     six back-to-back 16x8 CUs with N = 6
extremes.hex    \|d\| = 1023 everywhere on 64x64 (the largest sums), and other limits
=============== =====================================================================

A case file holds one 80-bit word a line in hex, read with ``$readmemh``, and
``//`` comment lines. Word 0 is the number of CUs. Each CU then has a header
word, its W*H/8 source beats and its N*W*H/8 prediction beats, candidate 0
first, each beat exactly as sent on its stream. A planted CU has one
candidate close to the source on partition 0 of a chosen split and another
close to it on partition 1, so that the split and pair under test win.

============ ========================
Header bits  Field
============ ========================
39:18        expected cost
17:13        expected pair p
12:7         expected split s
6:5          log2(H/8)
4:3          log2(W/8)
2:0          N
============ ========================

RTL freeze
----------

The RTL is frozen as committed in 6143660, the first RTL to go through every
stage to GDS and the full sign-off run. From then on an RTL change needs a
reason from a report, a review row or a failing test, and each change is
recorded in runs/ with that reason. The outline was fixed at the same point
(doc/floorplan.rst, section Outline).

One change has been made since freeze, for the register-paired proof of the
final netlist (``make equiv-final``). On release 1.0's final netlist that
proof ended undecided (exit 2), because eight bits of the front end's
position registers had no partner in the netlist. Synthesis had removed them:
``position_log_w`` of position sets 9 and 25 and ``position_log_h`` of sets 0
and 18. Those sets serve splits 18, 19, 50 and 51 (angleIdx 8 and 24, gx = 0)
and splits 0, 1, 36 and 37 (angleIdx 0 and 16, gy = 0). The bias of the
weight derivation has no width term when gx = 0 and no height term when
gy = 0, so the size bias of these splits is the same at every width or height. The mask generator now reads the width only
where gx is not 0 and the height only where gy is not 0. The function is
unchanged, and release 1.0's final netlist proves equal to the changed RTL
register by register. Synthesis of the changed RTL gives a different netlist,
which release 1.1 lays out. The figures before and after are in the clone
record (runs/clones.rst, section Position sets after freeze).

Release 1.2 adds STATUS.error (Hosur-GPM interface, section Registers) and
leaves the frozen RTL as it is, so that make still rebuilds release 1.1. The
change is a patch that make applies to a copy of the RTL. The layout is
release 1.1's, changed in metal only on its spare cells (Release 1.2
metal-only ECO).
