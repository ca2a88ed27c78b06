Revision 1 metal change
=======================

Revision 1 adds REV at ring address 0x02 and STATUS bit 2 (DROPPED) as a
metal-only change on the base's final database (see the interface
description, Revisions, and the specification, Metal-only changes). The
base's RTL, testbench and scripts are unchanged. ``make eco`` applies
``eco/rtl.patch`` and ``eco/bench.patch`` to a copy, synthesizes the patched
RTL as the reference, synthesizes the changed cones on the spare masters,
maps them onto spares, routes the changed nets and writes the final
database. This record follows the change of commit 7ad37c4 on the base of commit
16b1249 and its sign-off run ``signoff_eco1`` (with ``--record``).

Mapping
-------

The cones are 57 gates, synthesized with every cell barred but the spare
clusters' logic masters: 19 NAND2, 16 NOR2, 12 inverters, 4 AOI21, 3 XOR2,
2 AO22 and 1 OAI21. The two new registers take spare scan flops. Each gate
goes to the nearest free spare of its master, from the centroid of the base
pins and the placed gates on its nets, gates with more placed neighbours
first::

   map: 57 gates and 2 flops placed on spares, 97 nets change

The spares came from 9 of the 56 clusters, all in the south-west corner
around the ring node (clusters 00_00 to 02_02 and 00_03). Of the 59 spares,
39 join a base cell directly. The nearest base cell on their nets lies 5.1
to 42.3 um away, 13.6 um at the median. The other 20 join only other spares.

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Nearest base cell it joins
     - Clock
   * - ``u_ring_node.dropped``
     - ``spare_01_01_flop_0``
     - 8.4 um
     - ``clknet_leaf_12_ring_clk``, the leaf of ``status[0]``
   * - ``u_ring_node.access_expected_last``
     - ``spare_00_02_flop_0``
     - 12.9 um
     - ``clknet_leaf_6_ring_clk``, the leaf of ``request_toggle``

Each flop's clock pin moves from its cluster's tie net to the leaf net of
its nearest neighbour in the handshake, so that the skew to the registers it
reads is that of one leaf. Neither flop is on a scan chain.

Most taps are register outputs (QN) and the old next-state nets of the five
registers whose D pins the cones take over (``status[1:0]``,
``ring_out_data[2:0]``). The mapping takes a tap only from a net routed at
or below M5. The first try took ``ring_in_data[0]`` and ``test_mode`` from
their buffer trees, whose nets run on M6 and M7, and the frozen check then
failed on V5 and M6::

   fail layer/V5: 2 changes: net11162 (VIA56 gone from 27.708 26.64), net7588 (VIA56 gone from 21.468 14.16)

The cones now read the inverted ``ring_in_data[0]`` from an inverter that
the base already has, and the ring node's synchronized reset from the OR of
``test_mode`` and the reset synchronizer that the base already has, both
routed on M2 to M4.

Routing and masks
-----------------

Only the 97 nets whose pins change were unrouted: 59 new nets of the cones
and 38 base nets (the taps, the five old next-state nets, the two clock
leaves and the tie nets of the used clusters). They were routed on M2 to M5
in a scratch database in which every other net was held as special wiring
(71,978 nets, 2,849,186 shapes), which took 18 s and left no violation, and
their routes were spliced into the edited DEF. The final database's check
found no violation::

   Route: 71978 nets held as 2849186 special shapes
   Route: 0 violations left
   Route: 0 violations in the final check

.. figure:: ../doc/eco1_change.png
   :width: 400
   :alt: Revision 1's rerouted nets over the south-west corner

   The 97 rerouted nets (highlighted) over the placed cells of the
   south-west corner, with an SRAM column above, drawn by ``make
   eco-picture`` from revision 1's final DEF in run ``release_1_3``.

The changed nets' wiring uses M1 (pin access) to M5 and V1 to V4, with
487, 557, 324 and 268 vias on V1 to V4. So the masks that change are M1 to
M5 and V1 to V4, nine in all, and the base layers, V5 to M9 and every cell
stay as they are.

Frozen check
------------

Sign-off's frozen check compared the final DEF with the base's final DEF
(sha256 of the run's inputs in its report)::

   PASS  frozen       16 of 16 items passed
        note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=97

Placement, base layers, pins, pin order, outline and ports show no change,
nor do V5, M6, V6, M7, V7, M8, V8 and M9. The clock tree changes only by the
two spare flops that join the ring clock's tree, which the configuration
lists with its reason. The goals hold cells added, removed, moved and
resized at 0, and the check counts the 97 rerouted nets.

Ring paths before and after
---------------------------

``make eco-ring-report`` times the worst path into each register that the
change touches and into the whole ring clock, on the router's extraction,
at SS for setup and at FF for hold (func mode). The ring clock's period is
10 ns.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - All ``ring_clk`` registers
     - +930.8
     - +930.7
     - +11.3
     - +11.0
   * - ``status[0]``
     - +5,747.5
     - +5,534.8
     - +32.5
     - +90.3
   * - ``status[1]``
     - +5,747.8
     - +5,514.2
     - +38.1
     - +95.3
   * - ``ring_out_data[0]``
     - +5,372.2
     - +5,315.5
     - +26.6
     - +49.6
   * - ``ring_out_data[1]``
     - +5,318.9
     - +5,247.7
     - +22.6
     - +55.3
   * - ``ring_out_data[2]``
     - +5,272.8
     - +5,201.8
     - +32.8
     - +68.8
   * - ``dropped`` (spare flop)
     -
     - +5,377.5
     -
     - +56.0
   * - ``access_expected_last`` (spare flop)
     -
     - +5,474.1
     -
     - +84.3

Slacks are in ps. The cones add two to four gates in front of the changed
registers, which costs up to 233 ps of setup out of more than 5 ns and adds
hold margin. No hold or slew repair was needed, so no spare delay cell or
buffer is used. The worst ring path, from the core reset synchronizer, and
the worst ring hold path, into the snapshot copy, are the base's and moved
by at most 0.3 ps.

Sign-off
--------

Run ``signoff_eco1``, the whole run of ``signoff/quilotoa_rtx_eco1.toml``
with ``--record`` at commit 7ad37c4, ended::

   PASS  rtl          6 of 6 items passed, 1150 s
   PASS  equiv        6 of 6 items passed, 1314 s
   PASS  gatesim      24 of 24 items passed, 2265 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quilotoa_rtx_eco1: 30 passed; not applicable: antenna, levels, faults, record

The rtl check proves the changed layout equal to the patched RTL, and the
equiv check to the patched RTL's synthesized netlist, register by register
(11,676 registers, the two spare flops matched to ``dropped`` and
``access_expected_last``). Against the base (run ``signoff_spares``) setup at
SS is +44.1 ps in both, hold at FF +9.4 against +9.5 ps and at SS +27.7
against +29.7 ps, power 58.30 mW in both, and the wire grew by 2,147 um.

Three earlier runs of the change failed, each on a fault of the change's
scripts or cones, and each fault was fixed before the run above:

- The structure check found a spare input on no net::

     fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": spare_00_02_oai21_0.A1

  The mapping joined the output of the flag's spare flop by name and left
  the second new register's output unconnected, so the cone pin that reads
  it had no driver. Each spare flop now drives the cone pin that reads it.
- The coverage run failed in the ``ring`` run (``ring read of 02: status 0,
  expected 3``), because ``make eco`` had not remade the patched copy, and
  the base's testbench ran on the patched RTL. The change's build now
  depends on its patched copy and its synthesis.
- The equivalence check found two registers different from the patched
  netlist::

     fail registers: 2 of 11676 registers' next states differ from the synthesised netlist: u_ring_node.ring_out_data[0], u_ring_node.ring_out_data[2]

  The ring node selects data byte 0 at frame position 7 as well as 3,
  because its byte index is two bits wide. The frame count never reaches 7,
  but the proof compares every state, and the cones returned REV's bit and
  the flag at position 3 alone. They now return them at both, while the
  flag's clear stays at position 3, as in the RTL.

Not checked
-----------

- The two new registers are not on a scan chain, so the scan test does not
  reach them or the 57 cone gates. The chains, their lengths and the shift
  check are the base's.
- The status byte's race of the design review (row 29) is present in both
  revisions and is not tested, because zero-delay simulation cannot show it.
- The ring path table rests on the router's extraction. Sign-off's own slack
  check covers the same paths with its own extraction and is in the run
  above.
