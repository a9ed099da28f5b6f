R04: first full pass to GDS and sign-off
========================================

Commit 708d263 was built from a clean folder by ``make signoff`` and went
through every stage to a GDS and the full sign-off run in both modes. Every
check passed but ``record``, which needs a row in runs/signoff.csv that only
a run with ``--record`` writes.

========================== ===================== ==================
Stage                      Setup WNS / TNS (ps)  Hold WNS (ps)
========================== ===================== ==================
place (estimate)           +33.8 / 0             +12.1 (SS only)
clock (estimate)           +34.2 / 0             +10.0
global route, repaired     +21.9                 +10.6
detailed route (extracted) +29.2 / 0             +4.8
eco (extracted)            +29.2 / 0             +10.7
sign-off                   +35.5                 +9.3
========================== ===================== ==================

Sign-off figures: 40,016 placed cells, 6,664 um2 of standard cells, 0
router markers, 0 DRC violations, LVS clean, IR drop 0.43% on VDD and
0.36% on VSS, power 73.0 mW on the workload, clock skew 28 ps and latency
199 ps (sign-off's figures), region_rate 1.0039 and cu8_cycles 128.
Utilization is 50.7% over the whole core and 51.9% over the core less the
keep-out, which is the plan's definition.

Faults met on the way
---------------------

Each was seen in a run of this pass and fixed before the clean build.

- The router could not reach 1,368 SRAM pins (DRT-0073). The macros stood
  on a y that left their M4 pins off the tracks; macro positions now step
  by 2.16 um, a multiple of both the row and the M4 pitch.
- The grid left 1,054 M8 spacing and 4 V8 cut-spacing markers, because the
  M8 strap offset was taken as the strap's edge where the grid generator
  reads its centre line. Now 0.
- Filler placement failed on LVT rows (DPL-0050). Fill now uses all three
  flavours.
- The first sign-off run failed ``electrical`` on 21 ports (haddr and
  others) that reached logic with no buffer. ``buffer_ports`` at placement
  cleared it.
- SRAMs hung straight on a leaf net of the tree arrived up to 320 ps
  against 203 to 252 ps for the registers. Each SRAM now has its own
  buffer fed from the level above the leaf buffers.
- The routed stages first reported placement-estimate slack, because the
  router's timer takes extracted parasitics only through ``-for_timing`` or
  a SPEF. Every routed stage now uses one of the two.

Unchecked
---------

The SRAM views are typical only, so every figure that rests on SRAM timing
is an estimate. The SS and FF SPEF files are the same, because the kit has
one set of extraction rules. Most of the 3,535 hold buffers serve scan-mode
hold at FF.
