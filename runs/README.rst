Runs
====

Each row is one run of the flow that decided something. The figures come
from the run's own reports: setup slack at SS in func mode, hold slack at FF
over both modes, global-route overflow, router markers after detailed
routing, cell count and standard-cell area in um2 (taps and fill excluded). Placement and
clock-stage slacks are the router's estimates with ideal or estimated
parasitics; routed slacks are extracted, and the sign-off rows are the
sign-off command's own figures. A dash marks a stage that the run did not
reach.

===== ========== ============= ========= ======== ========= ======== ===== ======== ======= ========================
Run   Commit     Stage reached WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Cells    Area    Record
===== ========== ============= ========= ======== ========= ======== ===== ======== ======= ========================
R01   (tree)     placement     +7.4      0        -5.6      -        -     38,337   5,787   r01_trial_placement.rst
R02   a031340    placement     -1.2      -1.2     -5.4      -        -     33,241   5,248   r02_first_placement.rst
R03   6143660    placement     +33.8     0        +12.1     -        -     33,418   5,372   clones.rst
R04   708d263    sign-off      +35.5     0        +9.3      0        0     40,016   6,664   r04_first_full_pass.rst
R05   22c6639    sign-off      +36.5     0        +4.7      0        0     40,631   6,737   r05_freeze.rst
R06   08a0de7    sign-off      +41.9     0        +13.4     0        0     42,432   6,889   r06_closure.rst
R07   3796bc4    sign-off      +32.8     0        +14.0     0        0     42,567   6,917   r07_release.rst
R08   153db3a    sign-off      +41.0     0        +15.6     0        0     39,643   6,687   r08_moved_pins.rst
R09   93579fc    sign-off      +30.4     0        +15.0     0        0     39,658   6,706   r09_pins_fixed.rst
R10   3fe0a58    sign-off      +47.2     0        +15.0     0        0     39,658   6,706   r11_release.rst
R11   fe641ae    sign-off      +47.2     0        +15.0     0        0     39,658   6,706   r11_release.rst
R12   7083f65    ECO sign-off  +47.2     0        +15.0     -        0     39,658   6,706   r12_release.rst
R13   63607ca    R11 at 833 ps -126.5    -93460   -         -        -     -        -       r17_grade.rst
R14   (tree)     sign-off      +41.6     0        +14.8     0        0     40,592   6,806   r17_grade.rst
R15   (tree)     final         +33.3     0        +15.4     0        0     -        -       r17_grade.rst
R16   63607ca    sign-off      +41.6     0        +14.8     0        0     40,592   6,806   r17_grade.rst
R17   48a7d54    sign-off      +41.6     0        +14.8     0        0     40,592   6,806   r17_grade.rst
R18   (tree)     clock         +30.7     0        +13.1     -        -     33,403   5,373   r18_lp.rst
R19   (tree)     sign-off      +46.0     0        +15.4     0        0     39,579   6,695   r18_lp.rst
R20   c86386f    sign-off      +46.0     0        +15.4     0        0     39,579   6,695   r18_lp.rst
R21   (tree)     final         +41.2     0        +15.3     0        0     -        -       r21_tall.rst
R22   (tree)     sign-off      +48.5     0        +14.8     0        0     39,239   6,679   r21_tall.rst
R23   (tree)     sign-off      +50.1     0        +15.1     0        0     39,249   6,669   r21_tall.rst
R24   (tree)     final         +40.6     0        +15.4     0        0     -        -       r21_tall.rst
R25   b1e221d    sign-off      +47.2     0        +14.7     0        0     38,992   6,647   r21_tall.rst
R26   233f31a    sign-off      +47.2     0        +14.7     0        0     38,992   6,647   r21_tall.rst
R27   (tree)     sign-off      +46.0     0        +15.2     0        0     -        6,665   r27_reset.rst
R28   b4ef45d    sign-off      +40.9     0        +14.9     0        0     40,090   6,790   r27_reset.rst
===== ========== ============= ========= ======== ========= ======== ===== ======== ======= ========================

Cells and area are the synthesized netlist's for the placement runs and
the placed standard cells (without taps and fill) for the sign-off runs.
R01 placed an RTL snapshot of the working tree that was never committed as
such; its result path was rewritten before the RTL's first commit. The hold
figures of R01 to R03 are at SS before the clock tree. R12 is release 1.1's database with the metal-only ECO of
release 1.2; its incremental global route reports no overflow figure, and its
router markers are those of the ECO's detailed route. R13 to R17 are the
1.2 GHz grade at 833 ps: R13 times R11's routed database with the grade's
constraints, R14 and R15 ran on working trees of commit 63607ca, and R15
reached the final stage only, so its figures are the flow's. R18 to R20 are the
low-power revision at 1,000 ps: R18 reached the clock stage on the working
tree before commit 1d22128, with the first gate size, so its figures are the flow's and
its cells the synthesized netlist's, and R19 ran on a working tree of commit
a3b458f. R21 to R26 are the portrait derivative at 1,000 ps: R21 and R24 reached
the final stage only, so their figures are the flow's, R21 and R22 ran on the
working tree that became commit 959077f, R23 and R24 on working trees
between commits 0012c00 and b1e221d, and R24 stands for five clock trials, of
which the row gives the last. R27 and R28 are release 1.6's four repaired
levels: R27 ran on working trees between commits 8f65ece and 1123b97 without
the bench groups, and its row is ``gpm_eco1``'s; R28's row is the grade's, the
worst setup of the four, whose figures for every level are in its record.
