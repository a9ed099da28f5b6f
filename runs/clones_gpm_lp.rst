Clone sets of the low-power revision
====================================

The revision keeps release 1.x's clone sets. The table gives the worst setup
slack at SS in functional mode of any path from a set's flops to a register,
on the revision's placed database with estimated wires and on its final
database with its extracted parasitics (``make lp-clone-slack``, run R19).

==================================  =====  ===========  ==========
Set                                 Flops  Placed (ps)  Final (ps)
==================================  =====  ===========  ==========
``prefix_q`` (run-sum sets, left)   312    +57.1        +53.5
``suffix_q`` (run-sum sets, right)  728    +27.7        +51.0
``src_select``                      32     +103.6       +140.0
``pred_select``                     32     +83.7        +152.2
``position_*``                      390    +35.0        +120.5
``unit_forward``                    30     +520.2       +511.7
``unit_reverse``                    30     +516.9       +504.1
``select_half``                     4      +622.1       +557.9
``select_total``                    12     +104.3       +106.2
``cost_present``                    30     +86.3        +82.5
``fetch_bank``                      3      +457.7       +537.8
``capture_bank``                    27     +523.8       +454.9
``seq_buffer``                      1      +443.0       +449.1
``seq_select_buffer``               1      +596.4       +571.6
==================================  =====  ===========  ==========

The largest fanout is 26 loads on the placed and the final database, against
the limit of 32, and every set meets setup at placement, so no new set was
made. The SRAM gates sit in the clock path alone and change no set's loads.
A set's last flop on a chain also drives ``scan_out``, and that port path is
left out of the table.
