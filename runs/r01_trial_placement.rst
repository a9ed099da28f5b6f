R01: first placement and the lane count
=======================================

The first complete RTL at eight lanes was synthesized at SS and placed on
the designed floorplan. Synthesis gave 38,337 cells (8,890 flops) and
5,787 um2 of standard cells beside 10,135 um2 of macros, with 8.3% SLVT.
The core was sized from that area with allowances of 12% for scan, 10% for
repair, 1% for taps and 450 um2 for hold cells at 53%, which gave
226.80 x 151.20 um.

================ ============ =========
Group            WNS (ps)     TNS (ps)
================ ============ =========
difference       +25.1        0
prefix           +46.1        0
accumulator      +7.4         0
pair             +15.7        0
================ ============ =========

Lane count
----------

The region path alone synthesized to 19,040 cells at L = 8 and 16,334 at
L = 4, with the rest of the block unchanged by L. Placement, the clock tree
and hold repair add about a fifth to the synthesized count (R04: 33,418
synthesized, 40,016 placed), so L = 8 lands near 40,000 placed cells and,
by the same factor, L = 4 near 37,000 (an estimate; L = 4 was not placed). L = 8 is nearer the planned 50,000 and meets the region
rate goal (cu64_cycles 3,084, region_rate 1.004), while L = 4 would take
6,144 cycles for a 64x64 CU. L stays 8.

Notes
-----

The placer pulled the difference logic east into the array rather than
into the gap between the two bank channels that the plan names. Slack was
positive, so no region was set. The hold figure (-5.6 ps) is at SS before
the clock tree and was not acted on.
