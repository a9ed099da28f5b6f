R02: fanout of the first committed RTL
======================================

The RTL of commit a031340 (result path rewritten, acc_done and the bank
select of the pair stage already copied) placed at -1.2 ps, with the
accumulator stage worst and the prefix stage 85 ps ahead of it:

================ ============ =========
Group            WNS (ps)     TNS (ps)
================ ============ =========
difference       +38.3        0
prefix           +84.0        0
accumulator      -1.2         -1.2
pair             +8.1         0
================ ============ =========

``scripts/check_fanout.py`` on the placed DEF failed:

::

   largest fanout 45, limit 32
   FAIL 41 flops over the limit

Before the copies, ``u_region_path.u_array.acc_done`` had driven 70 loads
and ``u_result_path.u_pair.capture_bank`` 60 to 67, because each mux bit
loads both the select and its inverse. ``acc_done`` now shifts into the
drain select of each field instead of reloading all 64 bits, and the bank
select has one copy per eight bits. The remaining 41 flops were all in the
pair stage (``unit_swap_part1`` with 45 loads, ``select_total``,
``cost_n``). They, and the accumulator stage, were taken up by the clone
sets of R03, recorded with their slack in clones.rst.
