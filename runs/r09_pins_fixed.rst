R09: release 1.1 with the pins fixed, setup short of release 1.0
=================================================================

Commit 93579fc was built from a clean clone with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``, with the locked limits beside the
clone. It differs from run R08 in the fixed pins (``flow/pin_map.tcl``) and
a script that splits the power by group. The sign-off command gave ``SIGNOFF
PASS gpm: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record
not applicable), every own check of ``make signoff`` passed, and ``make
compare-abstract`` against release 1.0 passed::

  compare_abstract: PASS outline 224.64 BY 153.36, 333 pins and the macros unchanged

The run was not released, because setup at SS came to +30.4 ps, short of
release 1.0's +32.8 ps, which release 1.1 must not fall below. With the pins
back in release 1.0's places the placement and the tree changed, and one
accumulator path lost about 10 ps against run R08::

  ...p[1].g_unit[10].u_split.pick_q[5]$_DFF_P_  ...oup[1].g_unit[10].u_split.sum[20]$_DFF_P_  accumulator  30.4  data 897.2 ps in 30 stages to D, slowest SDFHx1_R 145.4 ps, capture clock -29.0 ps from launch

The route stage had met the flow's setup margin of 10 ps with 24.3 ps, so the
ECO round, which repairs to the same margin, left the path alone. The slowest
stage is the launching flop itself, an x1 scan flop driving the select logic
of its unit. Commit 3fe0a58 has the ECO round aim at 40 ps (``eco_setup_margin``).
From R09's routed database that round gave the flow +40.4 ps, sign-off's slack
check +47.2 ps and its power check 73.15 mW, with 2,277 hold cells as before.
Run R10 builds that commit from a clean clone.

=================================  ==============  ==============  ==============
Figure                             R07             R08             R09
=================================  ==============  ==============  ==============
Setup slack, SS, func              +32.8 ps        +41.0 ps        +30.4 ps
Hold slack, FF, both modes         +14.0 ps        +15.6 ps        +15.0 ps
Placed cells                       42,567          39,643          39,658
Hold cells                         6,083           2,343           2,277
Power on the workload              73.26 mW        73.07 mW        73.15 mW
Signal pins moved from 1.0         0               235             0
=================================  ==============  ==============  ==============
