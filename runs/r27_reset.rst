R27 and R28: the core reset repair
==================================

A core reset could hand the core a descriptor that it had dropped, or leave a
descriptor accepted after core_up unseen. Both copies of the reset reach their
logic two edges of their own clock after the pin falls, and nothing ordered one
against the other. A CU_SIZE write checked at the 1st hclk edge after the fall
raises the request one edge later, before the hclk copy clears it, and a core
that had already left reset and armed took that request. With a slow
``core_clk`` the hclk copy was released long before the core's, so core_up read
1 and a request rose while the core was still in reset. The core then never
saw the request low, never armed, and stopped for good. A third fault was in
the checks only: ``a_units_busy_across_cu`` looks 18 cycles back, and its
disable term sees only the present cycle, so the look-back reached across a
reset.

The repair is ``eco/reset_rtl.patch``, applied after release 1.2's patches
(and the revision's). The hclk synchronizer holds the request that the core
sees at 0 from the fall until its copy is released, using its second clear
flop up to its own release and its copy from the 2nd edge after the fall. The
core synchronizer has a release flag, cleared by the pin and set one edge
before its logic leaves reset, and core_up is the hclk copy's release ANDed
with that flag through two flops on hclk. The assertion counts the cycles
since the reset and holds off until 18 have passed. At the rated clocks every
edge count of the interface is kept.

On release 1.2's database the repair would need a second metal-only change,
with two spare flops on hclk and new gates at both synchronizers. ``gpm_eco1``
is laid out anew from the patched RTL with release 1.1's settings instead
(``make eco1-STAGE``). The
grade, the revision and the derivative are laid out again from their patched
copies. Release 1.1 keeps its frozen RTL and rebuilds with R11's DEF.

R27: trial layouts
------------------

The working tree between commits 8f65ece and 1123b97 laid out the four
levels from copies without the testbench patch and signed off everything but
the bench groups (``--only`` without lock, design, bench, coverage, mutants
and gatesim). Each reached the final database with no overflow and no router
markers, and each passed all 21 groups run. The first crossing check of
``gpm_eco1`` failed on the request's new gate::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_host_reset_sync.clear_sync (hclk) to u_desc_queue.u_req_sync.sync_meta (core_clk), u_host_reset_sync.retime_second (hclk) to u_desc_queue.u_req_sync.sync_meta (core_clk).

``signoff/gpm_reset.toml`` now lists both as a reset crossing with its reason,
and the check passed (``11 of 11 items passed``).

=========== ========== ========= ========= ==========
Level       Setup (ps) Hold (ps) Power     Cell area
=========== ========== ========= ========= ==========
gpm_eco1    +46.0      +15.2     73.059 mW 6,664.9
gpm_1200    +40.9      +14.9     88.017 mW 6,789.8
gpm_lp      +46.3      +14.9     53.791 mW 6,646.4
gpm_tall    +47.2      +15.0     53.887 mW 6,716.8
=========== ========== ========= ========= ==========

Tests
-----

The first version of the tests added seven runs, and sign-off's design check
refused the bench (``fail bench/runs: 19 runs (at most 12)``). The tests now
run inside ``+test=core_reset``, which changes both clock periods at run time.
Each part was run alone on release 1.2's RTL (without the repair) and failed
there, except as noted:

================================== ==================================================================
Part                               Line on release 1.2's RTL
================================== ==================================================================
Race, 1st edge, 0.833/2.0 ns       ``src_ready 1 pred_ready 0 at core_clk edge 8 after core_rst_n
                                   rose, with no CU written since``
Race, 2nd edge, 0.833/2.0 ns       passes (see below)
Race, 1.0/2.3 ns                   ``src_ready 1 pred_ready 0 at core_clk edge 8 after core_rst_n
                                   rose, with no CU written since``
Race, 1.0/5.0 ns                   ``src_ready 1 pred_ready 0 at core_clk edge 10 after core_rst_n
                                   rose, with no CU written since``
Slow core, 9 ns                    ``STATUS 00000003 at hclk edge 5 after core_rst_n rose, core logic
                                   not yet out of reset: expected core_up 0``
Slow core, 100 ns                  the same line
Pair stage reset, 140 to 160       ``Assertion failed in gpm_tb.dut.u_result_path.u_pair.
cycles                             a_units_busy_across_cu``
================================== ==================================================================

A write checked at the 2nd hclk edge never fails on release 1.2's RTL in
zero-delay simulation: the hclk copy clears the held descriptor at the edge
after, before its request can rise. Only a metastable capture that moves the
hclk copy by one edge makes that case race, and simulation does not model it.
The test checks the drop all the same. Every run starts with a power-up reset
of about 11 ``core_clk`` cycles, shorter than the assertion's look-back, with
zeros as the start state, and it did not fire on release 1.2's RTL either.
The race at 2.1 ns found no hit in 600 trials, so no run uses it.

On the repaired RTL the whole bench passes on copies of ``gpm_eco1`` and
``gpm_lp`` (``PASS bench 16 of 16``, ``PASS design 14 of 14``).

R28: release 1.6
----------------

A clean clone of commit 1123b97, with the locked files beside it and an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record`` beside CI.
Sign-off passed on every level, but two own clock checks failed:

- ``gpm_eco1``: ``FAIL core_clk in func_slow: skew 80.1 ps over 80 ps``. With
  release 1.1's BUFx12f the earliest SRAM clock led the earliest register by
  8.8 ps (168.6 against 177.4 ps). ``flow/gpm_eco1.tcl`` hangs the SRAM clocks
  on BUFx8 buffers, still one level early, and the whole spread became
  67.8 ps, all of it the registers' (commit d250f8f).
- ``gpm_lp``: ``FAIL core_clk in func_slow: skew 102.8 ps over 80 ps``, with a
  register spread of 84.7 ps. Its SRAM gates hung one level above their
  nearest leaves, and as in the derivative's R23 and R24 a gate on a net high
  in the tree made that subtree late. The revision's settings now hang each
  gate on its nearest leaf's input net, at the leaf, as the derivative's did,
  and the whole spread became 78.8 ps (registers 69.2 ps, SRAMs up to 9.6 ps
  after them, commit b4ef45d). The revision's sign-off in this first pass was
  killed for want of memory, with three sign-off runs and two flows side by
  side, and was not counted.

``make eco1-signoff SIGNOFF_ARGS=--record`` on a clean clone of d250f8f and
``make lp-signoff SIGNOFF_ARGS=--record`` on a clean clone of b4ef45d then
rebuilt and signed off those two levels. The derivative's settings read the
revision's file, but it sets both values itself: rebuilt at b4ef45d, its final
DEF is the first pass's byte for byte (7299d76f…). ``signoff run --release``
ran on each configuration in its own folder once its record run had passed.

- ``SIGNOFF PASS gpm: 28 passed`` (R11's DEF, d5a653e3…d2c1d9ee1), ``SIGNOFF
  PASS gpm_eco1: 28 passed`` (d9be93bc…), ``SIGNOFF PASS gpm_1200: 28 passed``
  (40b2e7e5…), ``SIGNOFF PASS gpm_lp: 28 passed`` (c6b1d2a0…) and ``SIGNOFF PASS gpm_tall:
  28 passed`` (7299d76f…), each record run with the lock compared, and every
  own check of the five levels passed in its final run, with ``make
  tall-landscape-fail`` and the shift simulations' refusals.
- ``signoff run --release``: ``SIGNOFF PASS`` for ``gpm``, ``gpm_eco1``, ``gpm_1200``, ``gpm_lp`` and ``gpm_tall``, 29 passed each.
- ``make eco1-handoff`` and ``make grade-handoff`` read back 586 arcs at each
  corner, and so did ``make lp-handoff`` and ``make tall-handoff``.

============================  ============  ============  ============  ============
Figure                        gpm_eco1      gpm_1200      gpm_lp        gpm_tall
============================  ============  ============  ============  ============
core_clk setup at SS          +48.9 ps      +40.9 ps      +48.2 ps      +47.2 ps
hclk setup at SS              +530.9 ps     +534.6 ps     +541.7 ps     +532.2 ps
Hold at FF, both modes        +15.0 ps      +14.9 ps      +15.1 ps      +15.0 ps
Port hold at FF               +30.7 ps      +23.8 ps      +23.4 ps      +22.3 ps
Workload power at SS          73.057 mW     88.017 mW     53.888 mW     53.887 mW
Whole spread at SS            67.8 ps       79.2 ps       78.8 ps       66.5 ps
Register spread at SS         67.8 ps       64.7 ps       69.2 ps       61.8 ps
Hold cells, on input ports    2,302, 641    2,317, 538    2,901, 432    2,900, 552
Placed cells, SLVT            39,360, 7.9%  40,090, 12.5% 39,607, 8.7%  39,712, 7.4%
Static drop, VDD / VSS        0.48 / 0.35%  0.51 / 0.43%  0.33 / 0.45%  0.30 / 0.35%
Signal wire                   310,653 um    319,400 um    308,561 um    300,032 um
Mutants, control              28, 19        28, 19        27, 19        27, 19
============================  ============  ============  ============  ============

Against release 1.5 (R26) the derivative has 831 more hold cells (2,069
then), while its setup is unchanged, its hold 0.3 ps better and its power
0.193 mW higher. The extra hold cells were not traced by end pin, and each level stays under the
own check's limit of 3,000. The reset repair itself adds two synchronizer
flops, one release flag and a few gates to each level.
