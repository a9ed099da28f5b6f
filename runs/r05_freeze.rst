R05: outline freeze and sign-off pass
=====================================

Commit 22c6639 was built by ``make signoff SIGNOFF_ARGS=--record`` on the
frozen outline (core 220.32 x 149.04 um, die 224.64 x 153.36 um) with the
RTL of the freeze commit 6143660. The sign-off command's verdict was
``SIGNOFF PASS gpm: 28 passed``, with ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable, and every own check of
``make signoff`` passed (``signoff: 0 failed``).

The run was repeated from an empty build folder at commit b6732f0, whose
flow, constraints and RTL are those of 22c6639, with sign-off 1.6d. It gave
the same verdict, every own check passed again, and the 17 figures that it
wrote to runs/signoff.csv were the same to the last digit.

Failed attempts on the way
--------------------------

Two runs on the frozen outline failed before the pass.

- ``electrical`` failed on the port ``src_valid``: it reached logic without
  a buffer. The placement repair had removed the port buffer that
  ``buffer_ports`` had put there. Every signal port net that is not a clock
  is now set do-not-touch once the port buffers stand (commit 19a372f).
- ``drc`` failed with two M8.S.5 markers in sign-off's sample (three over
  the whole die, found by running the deck's V7 to M9 rules on the whole
  GDS). Where a macro or the keep-out cuts an M8 strap, the strap's 80 nm
  end edge asks 80 nm of space, and the stack pad on the rail half a row
  away stood 75 nm off. The straps are now 0.07 um wide on the same centre
  lines, which leaves 80 nm to every pad (commit 22c6639); the whole-die
  run of those rules then found no M8.S.5 marker.

Figures
-------

Sign-off's own figures (runs/signoff.csv holds the recorded set):

================================ ======================================
Figure                           Value
================================ ======================================
Setup slack, SS, func            +36.5 ps
Hold slack, FF, both modes       +4.7 ps
Placed cells                     40,631
Standard-cell area               6,737 um2
Power on the workload            73.1 mW
Static IR drop, SS               0.50% (3.13 mV) on VDD
Wire length                      304,926 um
Timed endpoints                  40,990
Utilization, whole core          51.9%
================================ ======================================

The project's checks: 16 scan chains of 605 and 606 flops with the shift
simulation passing on the final netlist, largest fanout of a region or
pair flop 28, SLVT share about 7.7%, and every region-pipeline stage
within about 1 ps of the block's worst slack. Utilization as the plan
defines it (cells including taps and hold delay cells, and macros, over
the core less the keep-out) is 53.2%.

Weaknesses
----------

- Hold at FF is thin: +4.7 ps, on ``pred_data`` input paths timed
  against their port budget (five of them under 10 ps in func mode). In
  func mode at FF the first register-to-register path in sign-off's hold
  report, the host reset synchronizer's retiming flop, has +18.7 ps.
- The ``scan_en`` port net drives a scan-enable pin and an inverter
  directly, with no buffer between the port and the logic; sign-off did
  not flag it.
- The M9 stack pads do not meet M8.S.6 against each other; sign-off treats
  that shape as part of the stock grid and passes it.
- The whole-die DRC run covered only the V7 to M9 rules; the rest was run
  on sign-off's sample.
- SRAM timing rests on typical-only views derated by 10%.
