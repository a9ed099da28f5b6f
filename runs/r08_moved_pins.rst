R08: first build of release 1.1, pins moved
=============================================

Commit 153db3a was built from a clean clone with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``, with the locked limits beside the
clone. It holds every change of release 1.1 but the fixed pins: the mask
generator without the unused size reads, the chains stitched again along the
clock tree, the SRAM clocks one tree level early and the spare cells. The
sign-off command gave ``SIGNOFF PASS gpm: 28 passed`` (frozen, antenna,
rebuilt, levels, faults and record not applicable), and every own check of
``make signoff`` passed, ``equiv-final`` included (exit 0 after 16 s). A
clean clone of the same commit with an empty HOME ran .ci/run: ``ci: 10
passed, 0 failed`` in 1,130 s.

The run was not released. ``make compare-abstract`` against release 1.0's
abstract failed with 235 differences, all of them signal pins that had moved
along their edge, for example::

  compare_abstract: differs: pin core_clk: shapes [('M5', (102.912, 0.0, 102.936, 0.084))] against [('M5', (102.816, 0.0, 102.84, 0.084))]
  compare_abstract: differs: pin src_data[65]: shapes [('M4', (0.0, 96.96, 0.084, 96.984))] against [('M4', (0.0, 77.664, 0.084, 77.688))]
  compare_abstract: FAIL 235 differences in outline or pins

The outline and the macros' places were unchanged. The floorplan stage gave
only the side and stretch of each group of ports, and the pin placer orders
the pins within them by the netlist, which the changed RTL had changed. Commit
4472852 fixes every signal pin from release 1.0's abstract
(``flow/pin_map.tcl``, written by ``scripts/pin_map.py``). Its floorplan
stage reproduces release 1.0's 331 signal pins exactly, and run R09 is the
release build.

=================================  ==============  ==============
Figure                             R07             R08
=================================  ==============  ==============
Setup slack, SS, func              +32.8 ps        +41.0 ps
Hold slack, FF, both modes         +14.0 ps        +15.6 ps
Placed cells                       42,567          39,643
Hold cells                         6,083           2,343
Power on the workload              73.26 mW        73.07 mW
Signal pins moved from 1.0         0               235
=================================  ==============  ==============
