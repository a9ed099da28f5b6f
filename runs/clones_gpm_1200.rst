Clone sets of the 1.2 GHz grade
==================================  =====  ===========  ==========
Set                                 Flops  Placed (ps)  Final (ps)
==================================  =====  ===========  ==========
``prefix_q`` (run-sum sets, left)   312    +14.7        +45.1
``suffix_q`` (run-sum sets, right)  728    +7.7         +40.0
``src_select``                      32     -35.4        +63.7
``pred_select``                     32     +64.1        +102.1
``position_*``                      390    +22.2        +45.8
``unit_forward``                    30     +358.3       +347.5
``unit_reverse``                    30     +356.4       +328.9
``select_half``                     4      +454.8       +449.5
``select_total``                    12     +48.0        +62.8
``cost_present``                    30     +33.7        +48.1
``fetch_bank``                      3      +303.1       +303.1
``capture_bank``                    27     +351.9       +311.6
``seq_buffer``                      1      +241.2       +261.0
``seq_select_buffer``               1      +413.5       +386.4
==================================  =====  ===========  ==========

The largest fanout is 28 loads on the placed and the final database, against
the limit of 32. Only ``src_select`` misses at placement. Its paths run from
the source banks' read data through the select multiplexers into the front
end's ``held`` registers, where the SRAM access time, not the select's load,
sets the delay. Sizing after the clock tree takes it to +63.7 ps, so no new
set was made.
