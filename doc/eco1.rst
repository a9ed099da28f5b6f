Release 1.2 metal-only ECO
==========================

Release 1.2 adds the sticky error flag, STATUS bit [3] ``error``, to release
1.1 (commit fe641ae, run R11) without changing a cell. The RTL and testbench
changes stand as patches in ``eco/``, and ``flow/eco_spares.tcl`` wires the
flag on spare cells of R11's routed database. The interface gives the flag's
behaviour, and the register change is one flop and its next-state logic in
``gpm_host``.

The flag's next state is the RTL's, term by term:

====================== ==========================================================
Term                   Meaning
====================== ==========================================================
set                    ``bus_error & !bus_ready``, the first cycle of an ERROR
                       response
status read            ``transfer & bus_ready & !write_pending & !hwrite &
                       !access_error & haddr[3:2] == 3``, an OKAY read of STATUS
next state             0 in bus reset, else 1 on set, else 0 on a status read,
                       else held
read data bit 3        ``error`` on a STATUS transfer, as ID's 1 and 0 elsewhere
====================== ==========================================================

Set needs ``bus_ready`` at 0 and a status read needs it at 1, so the two never
meet, and the next state can be written as
``rst & (set | error) & !status_read``.

Nets of release 1.1
-------------------

The netlist already holds every term that the flag needs. Each is named by
the cell that drives it, which the script checks by master and pin before it
connects anything.

===========  ====================  ==========================================================
Net          Driver                Function
===========  ====================  ==========================================================
``_19065_``  INV ``_44819_``       ``!(bus_ready & transfer)``, the read-data load enable inverted
``_19070_``  AND2 ``_44824_``      ``haddr[3] & haddr[2]``
``_36805_``  OA331 ``_61002_``     ``rst & (write_pending | bus_ready) & (transfer & hwrite |
                                   transfer & access_error | write_pending | !bus_ready)``,
                                   which for a taken transfer is ``hwrite | access_error |
                                   write_pending``
``net3227``  INV ``_37185_``       ``bus_error``
``net1868``  INV ``rebuffer1868``  ``!bus_ready``
``_19057_``  INV ``_44811_``       ``!hresetn`` (the bus domain's synchronous reset)
``_19079_``  AO21 ``_44833_``      next state of ``read_data[3]`` in release 1.1
===========  ====================  ==========================================================

Cells
-----

The script takes the nearest unused spare groups to the centre of the host's
34 response and read-data flops. Every group of release 1.1 is unused. Group
02, 14.6 um away, holds the flag and its next-state logic, and its flop is
clocked from ``clknet_leaf_1__10886_``, the hclk leaf with a pin 4.9 um from
it. Group 03, the second nearest at 39.3 um, ORs the flag into the read data's
bit 3. No other group is touched.

================================ ===================================== =====================
Cell                             Function                              Output net
================================ ===================================== =====================
``spare_02_INVx2_0``             ``!(haddr[3] & haddr[2])``            ``eco1_status_n``
``spare_02_NOR2x1``              ``bus_ready & transfer & STATUS``     ``eco1_capture``
``spare_02_INVx2_1``             its complement                        ``eco1_capture_n``
``spare_02_NAND2x1``             ``!set``                              ``eco1_set_n``
``spare_02_AOI22x1``             ``rst & (set | error)``               ``eco1_keep``
``spare_02_OAI22x1``             complement of the next state          ``eco1_next_n``
``spare_02_XOR2x2``              next state (B tied high)              ``eco1_next``
``spare_02_DFFHQNx1``            the flag, on the nearest hclk leaf    ``eco1_error_n``
``spare_03_AOI22x1``             ``!(next_1.1 | capture & keep)``      ``eco1_read3_n``
``spare_03_INVx2_0``             next state of ``read_data[3]``        ``eco1_read3``
================================ ===================================== =====================

The flop's D is ``(capture_n | _36805_) & keep``. With a taken STATUS transfer
``_36805_`` is 0 only for an OKAY read, so that read clears the flag, while a
STATUS access that gets ERROR keeps it and the set follows one edge later.
``capture & keep`` is ``rst & bus_ready & transfer & STATUS & error``, since set
is 0 whenever ``bus_ready`` is 1, so bit 3 is loaded with the flag exactly where
the RTL loads it. The reset is the host's own: the flag is cleared through
``rst`` in its D logic at an hclk edge, like every other bus-domain register.
The spare flop has no scan input and joins no chain.

Nets
----

The change touches 22 nets, and only these may be rerouted:

- 10 new nets, the outputs above.
- 8 nets of release 1.1 that gain or lose pins: ``_19065_``, ``_19070_``,
  ``_36805_``, ``net3227``, ``net1868``, ``_19057_``, ``_19079_`` (which leaves
  ``read_data[3]``'s D for group 03) and the hclk leaf net that takes the
  flop's clock.
- The tie nets ``spare_02_high``, ``spare_02_low``, ``spare_03_high`` and
  ``spare_03_low``, which lose the inputs that now carry logic. The XOR2's B
  input moves from the low tie to the high one.

The script drops the old wires of these nets and routes them alone, with the
rest of the routing loaded as it stands. The router takes the touched nets
first and keeps them away from their neighbours where it can. The kit's deck
flags two wires on adjacent M4 to M7 tracks that run side by side for less
than 44 nm or end tip to tip closer than 40 nm, rules that the router does not
model. A first routing without that preference added two short runs next to
old wires (M4.S.5), and a rule of triple spacing on the touched nets made the
router move eight untouched neighbours and still added a tip-to-tip marker
(M4.S.3). Routed first, the touched nets add no marker of these rules, and no
other net moves.

They do add one marker of V5.M6.AUX.2 for each of their 16 V5 vias. That rule
asks a V5 to be exactly as wide as the M6 wire across its length, but the
deck measures it on the vertical edges of M6, which a horizontal M6 wire has
only at its ends, so every V5 on an M6 wire in the layout breaks it, and
sign-off counts the rule among those that stock blocks break too. Keeping the
touched nets below M6 was tried on R11's database: a lower layer range for the
global route, set before or within the incremental route, and a top layer for
the detailed route each made the router route thousands of untouched nets
again and leave over 10,000 violations, and lowering the global guides of the
touched nets left them on M6 and M7, with the same 303.9 um of wire (Run R12, section Routing the
change).
