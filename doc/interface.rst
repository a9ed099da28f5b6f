Hosur-GPM interface
===================

The ``gpm`` block takes the source samples and up to six merge candidate
predictions of one luma CU on two valid/ready streams, and returns the best
geometric partition split, the best ordered candidate pair and that pair's
cost on a third. You set the number of candidates and hand over each CU's
size through an AHB-Lite register slave. The function itself is given in the
Hosur-GPM specification. This document gives everything that can be seen at
the ports and registers, and it is the reference for the testbench.

Clocks
------

======== ================================= =================================================
Clock    Frequency                         Clocks
======== ================================= =================================================
core_clk 10 MHz to 1.0 GHz (rated 1.0 GHz, Streams, result, every unit but the register slave
         1.2 GHz for the 1.2 GHz grade)
hclk     Any up to 500 MHz (rated 500 MHz) Register slave, descriptor holding register
======== ================================= =================================================

The two clocks are asynchronous to each other, and the block works at any
pair of frequencies in these ranges. Counts in hclk edges that include steps
of the core (busy and desc_free in STATUS) hold while ``core_clk`` runs at
least as fast as hclk, and grow by the core's ``core_clk`` edges when it runs
slower. Either clock may stop and restart at any time outside a core reset,
and the block then waits and loses nothing. In scan mode (``test_mode`` = 1)
the hclk domain is clocked from ``core_clk`` as well, and shift runs at
100 MHz.

Ports
-----

Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 5 fF. A
budget is the external delay against the port's clock edge, as in the
sign-off limits, with 0 ns as the minimum. Input budgets say how late the
data arrives after the edge, and output budgets how much of the cycle is used
outside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 9 12 53

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - 
     - Datapath clock, 1.0 GHz
   * - ``core_rst_n``
     - 1
     - in
     - none
     - asynchronous
     - Core reset, active low, asserted and released without reference to
       either clock
   * - ``hclk``
     - 1
     - in
     - 
     - 
     - Bus clock, 500 MHz
   * - ``hresetn``
     - 1
     - in
     - hclk
     - 1.0 ns
     - Bus reset, active low, asserted and released synchronously to hclk
   * - ``src_valid``
     - 1
     - in
     - core_clk
     - 0.5 ns
     - Source beat on ``src_data``
   * - ``src_ready``
     - 1
     - out
     - core_clk
     - 0.5 ns
     - The block takes a source beat at this edge. A flop output, never
       dependent on ``src_valid``
   * - ``src_data``
     - 80
     - in
     - core_clk
     - 0.5 ns
     - Eight 10-bit source samples of one row, sample i in bits 10i+9:10i
   * - ``pred_valid``
     - 1
     - in
     - core_clk
     - 0.4 ns
     - Prediction beat on ``pred_data``
   * - ``pred_ready``
     - 1
     - out
     - core_clk
     - 0.4 ns
     - The block takes a prediction beat at this edge. A flop output, never
       dependent on ``pred_valid``
   * - ``pred_data``
     - 80
     - in
     - core_clk
     - 0.4 ns
     - Eight 10-bit prediction samples of one row, same layout as ``src_data``
   * - ``res_valid``
     - 1
     - out
     - core_clk
     - 0.45 ns
     - A result is on ``res_split``, ``res_pair`` and ``res_cost``
   * - ``res_ready``
     - 1
     - in
     - core_clk
     - 0.45 ns
     - The receiver takes the result at this edge
   * - ``res_split``
     - 6
     - out
     - core_clk
     - 0.45 ns
     - Winning split s (merge_gpm_partition_idx)
   * - ``res_pair``
     - 5
     - out
     - core_clk
     - 0.45 ns
     - Winning ordered pair p = 5a + (b < a ? b : b - 1)
   * - ``res_cost``
     - 22
     - out
     - core_clk
     - 0.45 ns
     - Winning cost, unsigned
   * - ``hsel``
     - 1
     - in
     - hclk
     - 1.0 ns
     - Slave select
   * - ``haddr``
     - 12
     - in
     - hclk
     - 1.0 ns
     - Byte address, all 12 bits decoded
   * - ``htrans``
     - 2
     - in
     - hclk
     - 1.0 ns
     - Transfer type, only NONSEQ and SEQ are transfers
   * - ``hwrite``
     - 1
     - in
     - hclk
     - 1.0 ns
     - Write when 1
   * - ``hsize``
     - 3
     - in
     - hclk
     - 1.0 ns
     - Must be 2 (32 bits)
   * - ``hburst``
     - 3
     - in
     - hclk
     - 1.0 ns
     - Accepted and ignored
   * - ``hprot``
     - 4
     - in
     - hclk
     - 1.0 ns
     - Accepted and ignored
   * - ``hmastlock``
     - 1
     - in
     - hclk
     - 1.0 ns
     - Accepted and ignored
   * - ``hready``
     - 1
     - in
     - hclk
     - 1.0 ns
     - Previous transfer on the bus has ended
   * - ``hwdata``
     - 32
     - in
     - hclk
     - 1.0 ns
     - Write data, in the data phase
   * - ``hrdata``
     - 32
     - out
     - hclk
     - 1.0 ns
     - Read data, valid in the data phase of an OKAY read
   * - ``hreadyout``
     - 1
     - out
     - hclk
     - 1.0 ns
     - Transfer ends at this edge when 1
   * - ``hresp``
     - 1
     - out
     - hclk
     - 1.0 ns
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - 1
     - in
     - static
     - 
     - 0 in functional mode. 1 in scan mode, where the hclk domain runs on
       ``core_clk`` and the reset pins reach the logic directly
   * - ``scan_en``
     - 1
     - in
     - static
     - 
     - 0 in functional mode. 1 to shift in scan mode
   * - ``scan_in``
     - 16
     - in
     - core_clk
     - 2.0 ns (scan)
     - Chain inputs, unread in RTL
   * - ``scan_out``
     - 16
     - out
     - core_clk
     - 2.0 ns (scan)
     - Chain outputs, 0 in RTL (the chains are stitched in the layout)

Streams
-------

A beat transfers at a ``core_clk`` edge where valid and ready are both 1. The
block does not need valid to stay high, and it takes no beat while ready is
0. Each beat carries eight samples of one row, left to right. Rows go top to
bottom, so a W x H CU takes W*H/8 beats (two beats a row at W = 16, and one
at W = 8).

The streams carry no framing. The size and N of each CU come from its
CU_SIZE write, and CUs follow in the order of the accepted CU_SIZE writes:

* The source stream carries W*H/8 beats per CU.
* The prediction stream carries N*W*H/8 beats per CU, candidate 0 first, each
  candidate in the same raster order as the source.

``src_ready`` rises only after the CU's descriptor has reached the core and a
source bank is free. ``pred_ready`` rises for a CU once its source bank has
taken the CU's descriptor and a prediction bank is free, so the two streams
of one CU run side by side. You should drive the two streams independently.
The block holds at most two candidates of a CU before that CU's source is
complete, so if one producer feeds both streams in turn, it must send each
CU's source beats before its prediction beats, and a CU's source only after
the prediction beats of the CU two before it.

With both streams and ``res_ready`` never idle, results of back-to-back CUs
follow at the intervals given in the specification's throughput table.

Result
------

The block returns one result per accepted CU, in CU order. ``res_split``,
``res_pair`` and ``res_cost`` hold still while ``res_valid`` is 1, and the
result transfers at an edge where ``res_valid`` and ``res_ready`` are both 1.
``res_valid`` falls without a transfer only when a core reset drops the
result.

The pair gives the two candidates as follows:

* a = p / 5 (integer division) is the candidate used on partition 0.
* r = p mod 5 gives the candidate on partition 1: b = r when r < a, and
  b = r + 1 otherwise.

You can hold ``res_ready`` at 0 for any time. Two results can wait in the
block. Beyond that the pair stage, then the region pass, and at last both
streams stop (their readies fall). The block takes every beat of at least
four CUs, those of the two waiting results included, before the streams stop. No result is lost, reordered or repeated,
and every result still matches the reference model once ``res_ready``
returns.

Registers
---------

The registers are in the hclk domain and take 32-bit accesses only.

====== ======= ====== =================================================================
Offset Name    Access Fields
====== ======= ====== =================================================================
0x000  ID      RO     [7:0] lane count L (4 or 8), [31:8] block code 0x47504D
0x004  MODE    RW     [2:0] N, reset value 6, other bits read 0
0x008  CU_SIZE WO     [1:0] log2(W/8), [3:2] log2(H/8), reads return 0
0x00C  STATUS  RO     [0] desc_free, [1] core_up, [2] busy, [3] error, other bits read 0
====== ======= ====== =================================================================

A MODE write uses ``hwdata[2:0]`` and a CU_SIZE write uses ``hwdata[3:0]``.
Higher bits of ``hwdata`` are ignored.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 88

   * - Field
     - Meaning
   * - desc_free
     - The descriptor holding register is empty. It reads 0 from the edge
       that accepts a CU_SIZE write until the core has acknowledged that
       descriptor, which takes at most 12 hclk cycles from the accepting edge
       while the queue has room, and longer while the core's queue of four
       descriptors is full. A core reset sets it to 1 at the 3rd hclk edge
       after core_rst_n falls.
   * - core_up
     - Both copies of the core reset are released, or about to be. It reads
       0 while a CU_SIZE write would get ERROR because of a core reset (see
       Core reset).
   * - busy
     - An accepted CU has not yet delivered its result. It reads 1 in the
       very next transfer after a CU_SIZE write is accepted, and stays 1
       until the result of every accepted CU has transferred on ``res_*``.
       It falls within five hclk edges after the last such transfer. A core
       reset clears it within five hclk edges after ``core_rst_n`` falls.
   * - error
     - From release 1.2. The block has given an ERROR response to a
       transfer since the later of the last bus reset and the last STATUS
       read that got OKAY. Such a read returns in ``hrdata[3]`` the flag as
       it stood at the end of its address phase and clears it at that same
       edge. Bus responses gives the edge at which an ERROR sets it. In
       releases 1.1 and 1.0 bit 3 reads 0.

Writing CU_SIZE hands the descriptor {N, W, H} to the core, with N taken
from MODE at the edge that accepts the write. The 14 legal sizes are W and H
from 8 to 64 with neither more than four times the other, so every value of
``hwdata[3:0]`` is legal except 64x8 (0x3) and 8x64 (0xC).

With the error flag, driver software can check a burst of register accesses
with one read. You issue the accesses and then read STATUS once. error = 1
means that at least one of them got ERROR since the previous STATUS read.

Bus responses
-------------

A transfer is an address phase with ``hsel``, ``hready`` and ``htrans[1]``
all 1. Reads, and accesses that fail on address or size alone, have zero
wait states. Writes to MODE and CU_SIZE have one wait state, and the block
checks the value, desc_free and core_up at the edge that ends it, after the
effect of any write before it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Access
     - Wait states
     - Response
     - Effect
   * - Read of ID, MODE, CU_SIZE or STATUS
     - 0
     - OKAY
     - ``hrdata`` holds the value at the end of the address phase
   * - Write to MODE with N from 2 to 6
     - 1
     - OKAY
     - MODE.N changes at the end of the wait state
   * - Write to CU_SIZE, legal size, desc_free and core_up 1
     - 1
     - OKAY
     - The descriptor is held. desc_free reads 0 and busy reads 1 from the
       next transfer
   * - Write to MODE with N of 0, 1 or 7
     - 1
     - ERROR
     - None
   * - Write to CU_SIZE with 64x8 or 8x64
     - 1
     - ERROR
     - None
   * - Write to CU_SIZE while desc_free or core_up is 0
     - 1
     - ERROR
     - None
   * - Write to ID or STATUS
     - 0
     - ERROR
     - None
   * - Any access to another offset
     - 0
     - ERROR
     - None
   * - Any access with ``hsize`` other than 2
     - 0
     - ERROR
     - None
   * - IDLE or BUSY, ``hsel`` = 0, or ``hready`` = 0
     - 0
     - OKAY
     - None

The data phase runs over these cycles, one line per hclk cycle:

====================== ======================= ===================
Response               ``hreadyout``           ``hresp``
====================== ======================= ===================
OKAY, zero wait        1                       0
OKAY, one wait         0, 1                    0, 0
ERROR, zero wait       0, 1                    1, 1
ERROR, one wait        0, 0, 1                 0, 1, 1
====================== ======================= ===================

A transfer whose address phase falls in the last cycle of an ERROR response
is taken as usual. A master that wants to cancel it drives IDLE in that
cycle, as AHB-Lite allows.

Every ERROR in the table of accesses sets STATUS.error at the hclk edge that
ends the first cycle of its response (the cycle with ``hreadyout`` = 0 and
``hresp`` = 1). For a zero-wait ERROR that is the cycle after the address
phase, and for a write the cycle after the wait state. No transfer is taken
in that cycle, because ``hreadyout`` is 0. OKAY responses leave the flag as it
is, except that a STATUS read that gets OKAY clears it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two CU_SIZE writes back to back
     - The first gets OKAY. The second is checked two hclk cycles after the
       first was accepted, before the core can acknowledge, so it always
       gets ERROR, and the first descriptor is delivered unchanged. Poll
       desc_free or retry after an ERROR.
   * - CU_SIZE while the core's queue is full
     - desc_free stays 0 until the queue has room, and the write gets ERROR
       until then.
   * - MODE write then CU_SIZE write, back to back
     - The CU takes the new N.
   * - CU_SIZE write then MODE write, back to back
     - The CU keeps the N it was accepted with.
   * - MODE write with CUs held, queued or in flight
     - Those CUs keep their N. Only later CU_SIZE writes see the new value.
   * - STATUS read right after a CU_SIZE OKAY
     - busy = 1 and desc_free = 0.
   * - MODE read right after a MODE write
     - The new value after OKAY, the old value after ERROR.
   * - STATUS read in the last cycle of an ERROR response
     - The flag was set at the start of that cycle, so the read returns
       error = 1 for that ERROR and clears the flag.
   * - MODE or CU_SIZE write with a bad value, then a STATUS read at once
     - The read can be taken no earlier than the last cycle of the write's
       ERROR response. It returns error = 1 and clears the flag.
   * - STATUS read that gets ERROR on its size
     - The read returns no data and does not clear the flag. Its own ERROR
       sets the flag at the edge after the one that takes the read, like any
       other zero-wait ERROR.
   * - STATUS.error set and cleared at one edge
     - This cannot happen. An ERROR sets the flag only while ``hreadyout`` is
       0, and a STATUS read is taken only while it is 1. The only ERROR that
       can begin at the edge that takes a STATUS read is that read's own,
       and a read that gets ERROR does not clear. The flag's logic gives
       the set priority all the same. Clear priority would behave exactly
       alike, because a set needs ``hreadyout`` at 0 and a clear needs it at
       1, so neither order can lose an ERROR.
   * - STATUS read in the first hclk cycle after ``hresetn`` rises
     - error = 0. See Bus reset.
   * - ``res_ready`` low with results waiting
     - Results wait in order, then the pipeline and the streams stop. See
       Result.
   * - A stream beat and a core reset at the same edge
     - See Core reset. Beats up to the second ``core_clk`` edge after
       ``core_rst_n`` falls can transfer, and they belong to dropped CUs.

Resets
------

Edge counts below start from the first edge that meets the flops' setup or
recovery time after the pin changes. A pin change inside that window can
move a count by one edge, and the testbench must accept either count.

Core reset
~~~~~~~~~~

Hold ``core_rst_n`` low for at least one hclk period (2 ns at 500 MHz), with
both clocks running. The reset is captured at once and passes through two more
flops in each domain, so it reaches the logic at a clock edge in both
directions. The hclk side keeps its request to the core low from the fall
until its own copy is released, and it reports core_up only once the core's
copy is one ``core_clk`` edge from release. A descriptor answered before the
reset therefore never reaches the core after it, and every descriptor accepted
after core_up reads 1 does.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal or state
     - Behaviour
   * - Core logic
     - In reset from the 2nd ``core_clk`` edge after ``core_rst_n`` falls to
       the 4th ``core_clk`` edge after it rises.
   * - ``src_ready``, ``pred_ready``, ``res_valid``
     - 0 in every cycle in which the core logic is in reset. No beat or
       result transfers from the 3rd ``core_clk`` edge after the fall.
   * - Queued descriptors, CUs in flight, waiting results
     - All dropped. None of them gives a result.
   * - hclk copy of the reset
     - Asserted from the 2nd hclk edge after the fall to the 4th hclk edge
       after the rise. It clears the held descriptor and the request at the
       3rd hclk edge after the fall.
   * - STATUS.core_up
     - 0 from the 2nd hclk edge after the fall. 1 again from the later of
       the 4th hclk edge after the rise and the 2nd hclk edge after the 3rd
       ``core_clk`` edge after the rise. At the rated clocks, and whenever
       ``core_clk`` runs faster than 1.5 times hclk, that is the 4th hclk
       edge after the rise.
   * - CU_SIZE writes
     - ERROR when the check edge (the end of the wait state) is from the 3rd
       hclk edge after the fall up to and including the edge at which
       core_up rises. A write checked at the 2nd edge after the fall or
       earlier gets OKAY and is dropped with the rest. Such a write ends
       before a STATUS read can return core_up = 0, so every CU whose write
       got OKAY before that read is dropped unless its result has
       transferred, and every later OKAY is kept.
   * - STATUS.error
     - Neither set nor cleared by the core reset itself. The ERROR responses
       of the CU_SIZE writes above set it like any other ERROR. A STATUS read
       in the first hclk cycle after the hclk copy is released returns the
       flag as the accesses before it left it.
   * - MODE, ID, bus responses
     - Unchanged. Every other access works as usual during a core reset.

After the reset, both streams restart at a CU boundary. The block takes no
beat until the descriptor of a CU written after the reset has reached the
core, and it takes that CU's first beat as the first beat of each stream.
You must not resume a stream in the middle of a dropped CU. A result that
waited under ``res_ready`` = 0 when the reset came is gone, and ``res_valid``
stays 0 until the result of a CU written after the reset.

The first CU_SIZE write that can be accepted is the one checked at the hclk
edge after core_up rises, the 5th hclk edge after ``core_rst_n`` rises at the
rated clocks. Its CU streams and delivers its result as in normal operation.

Bus reset
~~~~~~~~~

``hresetn`` is sampled at hclk edges like any other bus input.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal or state
     - Behaviour
   * - Bus response
     - ``hreadyout`` = 1 and ``hresp`` = 0 from the first hclk edge at which
       ``hresetn`` is sampled low. A transfer in progress is abandoned: a
       MODE or CU_SIZE write in its wait state has no effect, and no ERROR
       is completed. Transfers are not served while ``hresetn`` is low.
   * - MODE
     - Returns to 6.
   * - Held descriptor and request
     - Unchanged. A CU_SIZE write that was answered OKAY before the reset is
       delivered exactly once.
   * - Core, streams, results
     - Unchanged. Queued CUs finish and deliver their results.
   * - STATUS
     - desc_free, core_up and busy keep their meaning, since none of them
       is reset by ``hresetn``.
   * - STATUS.error
     - 0 from the first hclk edge at which ``hresetn`` is sampled low. An
       ERROR response that the reset abandons does not set it, even when
       ``hresetn`` is first sampled low at the edge that would end the
       response's first cycle.

The block serves a transfer whose address phase is in the first hclk cycle
after ``hresetn`` rises. A MODE write there takes effect, and a read of MODE
right after it returns the new value.

Scan mode
---------

In scan mode ``test_mode`` is 1, every flop but the reset synchronizers' and
the spare flops is on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
and ``scan_en`` = 1 shifts. ``scan_en`` may change between shift and capture
at the 100 MHz shift rate. Scan mode times it like the other inputs, within 0
to 2.0 ns of ``core_clk``. The reset pins then reach the logic directly, and
the SRAMs are not on the chains. In functional mode both ``test_mode`` and
``scan_en`` must be 0.

From release 1.2 STATUS.error is held in one of the spare flops, which the
metal-only change of that release wired into the register slave. A spare flop
has no scan input, so the flag is on no chain.
