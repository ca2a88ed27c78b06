Revision 2 metal change
=======================

Revision 2 is a second metal-only change, laid on revision 1's final
database. It closes the status race of design review row 29, keeps the
snapshot taken in a core reset out of COUNT0 to COUNT7 (row 30), withholds a
launch from a core that is not ready (row 34), ends the false drop of a split
reset (row 35), makes REV read 2, and splices the registers of revisions 1
and 2 into scan chain 15 (row 36). The interface description (Revisions,
Resets, Where requests meet) gives the outcomes. ``make eco2`` applies
``eco/rtl.patch`` and ``eco/rev2/rtl.patch`` (and both bench patches) to a
copy, synthesizes the patched RTL as the reference, synthesizes the cones on
the spare masters that revision 1 leaves free, maps them, moves the loads and
splices the chain, routes the changed nets and writes the final database.
The figures below come from the development build of that change (the
patches, cones and taps of commit 597a46c), whose final DEF has sha256
1f186630deb2, from its sign-off run ``signoff_eco2`` (with ``--record``,
bench patch in an earlier form than the committed one) and from the reports
that each section names, run on that database.

First form
----------

The first form rebuilt the changed decisions whole from register outputs:
the status decision of COUNT reads and CMD_EXEC and SNAP writes, the launch
and the REV byte. Synthesis gave 70 gates (22 NOR2, 20 NAND2, 11 inverters
and others). Revision 1 had taken 15 of the 16 NOR2 and 18 of the 24 NAND2
spares within 40 um of the ring node, so the mapping went to 20 clusters,
up to 71 um away, and sign-off's electrical check failed at SS (run
``so_eco2_dev``, electrical, slack and frozen only)::

   fail slew/func/SS: 12 pins over; worst spare_05_01_nor2_0/A 0.5035 ns (at most 0.32), spare_04_00_nor2_1/B 0.5027 ns (at most 0.32)

The worst net was ``position[1]``'s output, an SDFHx1 that had gained loads
about 100 um away, and two more nets (a spare NOR2x1's output and a port
buffer's) spanned 134 to 146 um. The change was then made on the nets where
the old logic already forms the terms.

Mapping
-------

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - How it joins
   * - ``core_ready_last`` (row 29)
     - ``spare_00_01_flop_0``, one inverter
     - The flop's D takes the base's ``core_ready_ring`` net (``_027256_``,
       the AO32 of the synchronized ready and the handshake reset). Its
       inverted output, through one inverter, takes over that net's two
       loads, an AND3 and an inverter that lead to every status decision
       and to STATUS bit 0.
   * - Launch into a ready core (row 34)
     - An inverter and a NAND2
     - The XNOR that flips ``request_toggle`` reads the launch term gated
       by ``core_ready_last`` in place of ``_025037_``.
   * - ``snap_outstanding`` next state (row 34)
     - NAND2, NOR2, AO22, NAND2, inverter
     - Rebuilt from the SNAP address and last-byte terms, ``ring_in_valid``,
       the handshake reset, the acknowledge and the register, and drives
       its D pin. ``launch_snap`` itself runs on M6 and M7 and is not
       touched.
   * - Expectation from the launch on (row 35)
     - An inverter and an AOI21
     - Gates revision 1's ``access_expected`` next state with the
       register's own output or the launch, and drives the spare flop's D.
   * - REV reads 2
     - AOI21, inverter, a pin of revision 1's AO22
     - Revision 1's AO22 on data bit 0 takes its REV term's input from its
       cluster's tie net, and data bit 1 gains the same term.
   * - Snapshot gate (row 30)
     - No spare
     - The base NAND2 that drives the gate's enable takes ``snap_take``'s
       inverted output on both inputs, so the enable is ``snap_take``.

Synthesis of the cones gave 12 gates (5 inverters, 3 NAND2, 2 AOI21, 1
NOR2, 1 AO22)::

   map: 12 gates and 1 flops placed on spares, 3 flops spliced into chains, 43 nets change

The new gates come from 5 clusters (00_01, 00_02, 00_03, 00_04 and 02_01).
Ten of them join a base cell, the nearest of which lies 11.9 to 42.3 um
away, and two join only other spares. Cluster
00_03, 40 um north of the ring node, took six of them, because the tapped
nets of the ``snap_outstanding`` and expectation terms lie between the ring
node and the core's snapshot register. Within 40 um of the ring node and of
the snapshot gate (the same 8 clusters), 136 spares stood free in the base,
81 after revision 1 and 75 after revision 2: 10 inverters, 6 NAND2, 1 NOR2,
3 AOI21, 7 OAI21, 6 XOR2, 5 AO22, 16 buffers, 16 delay cells and 5 flops.
A third change of this size near the ring node would have to reach further
for NOR2 and NAND2.

Scan chain 15
-------------

Each of the three spare flops joins chain 15 between two consecutive flops
of its own ``ring_clk`` leaf. Its SE takes the nearest ``scan_en`` net routed
at or below M5, and its clock pin stays on that leaf.

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Between
     - Hold at FF in shift, in and out
   * - ``dropped``
     - ``spare_01_01_flop_0``
     - ``status[1]`` and ``status[0]``
     - +54.3 and +53.2 ps
   * - ``access_expected_last``
     - ``spare_00_02_flop_0``
     - ``acknowledge_seen`` and ``snap_outstanding``
     - +57.1 and +53.6 ps
   * - ``core_ready_last``
     - ``spare_00_01_flop_0``
     - ``address[7]`` and ``address[6]``
     - +36.6 and +53.6 ps

The links' hold comes from ``make eco2-ring-report`` (router extraction, FF,
shift). No delay cell was needed. ``check-scan-shift`` traced the chains of
the final netlist:

============  ===============  ===============  ========================
Chain 15      Flops            Inversions       ``scan_out`` vs ``scan_in``
============  ===============  ===============  ========================
Revision 1    423              423              Inverted
Revision 2    426              426              True
============  ===============  ===============  ========================

::

   check_scan_shift: chain 15: 426 flops, 426 inversions, clocked by ring_clk
   check_scan_shift: chain 15: length 426, 421 bits compared, 0 wrong (0 unknown): pass

Chains 0 to 14 are unchanged. ``make scan-enable-report`` on revision 2
counts 426 ``ring_clk`` SE pins, all timed, with hold of +93.1 ps at FF.

Routing and masks
-----------------

Only the 43 nets whose pins change were unrouted: 13 new nets and 30 nets of
revision 1 (taps, the moved nets, the chain links, the ``scan_en`` nets, the
clock leaf and the used clusters' tie nets). They were routed on M2 to M5 in
a scratch database with every other net held as special wiring, with no
violation. The changed nets' wiring uses M1 to M5 and V1 to V4 (260, 316,
171 and 136 vias). The masks that change against revision 1 are M1 to M5 and
V1 to V4, and against the base the same nine, since revision 1 changed those
alone.

.. figure:: ../doc/eco2_change.png
   :width: 400
   :alt: Revision 2's rerouted nets over the south-west corner

   The 43 rerouted nets (highlighted), drawn by ``make eco2-picture`` from
   revision 2's final DEF.

Frozen check
------------

Sign-off's frozen check compared the final DEF with revision 1's final DEF::

   PASS  frozen       16 of 16 items passed, 660 s
        note: clock_tree: frozen.except allows 1 changes

Its figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 43. Placement, base layers, pins, pin order,
outline, ports and every layer from V5 to M9 show no change. The clock tree
changes only by ``spare_00_01_flop_0`` joining ``clknet_leaf_13_ring_clk``,
which ``except`` names.

Ring and snapshot paths before and after
----------------------------------------

``make eco2-ring-report`` (router extraction, func) on revision 1 and
revision 2, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS rev. 1
     - Setup SS rev. 2
     - Hold FF rev. 1
     - Hold FF rev. 2
   * - All ``ring_clk`` registers
     - +930.7
     - +932.7
     - +11.0
     - +10.9
   * - ``status[0]``
     - +5,534.8
     - +5,529.7
     - +90.3
     - +94.4
   * - ``status[1]``
     - +5,514.2
     - +5,509.3
     - +95.3
     - +99.4
   * - ``ring_out_data[0]``
     - +5,315.5
     - +5,315.4
     - +49.6
     - +50.1
   * - ``ring_out_data[1]``
     - +5,247.7
     - +5,137.7
     - +55.3
     - +102.6
   * - ``ring_out_data[2]``
     - +5,201.8
     - +5,201.6
     - +68.8
     - +69.3
   * - Snapshot gate enable (``clk``)
     - +608.4
     - +820.7
     - +99.4
     - +93.8
   * - ``dropped``
     - +5,377.5
     - +5,318.6
     - +56.0
     - +58.0
   * - ``access_expected_last``
     - +5,474.1
     - +5,390.1
     - +84.3
     - +70.7
   * - ``core_ready_last``
     -
     - +9,754.0
     -
     - +46.9

The snapshot gate's enable lost its path from the core reset synchronizer
and gained 212 ps of setup. The changed ring registers lose at most 110 ps
of their more than 5 ns.

Race case and short resets
--------------------------

``make eco2-race-case`` builds revision 2's bench with the race model
(``QRTX_STATUS_RACE``) and runs ``+test=core_reset`` on revision 1's patched
RTL and on revision 2's. Revision 2 passes::

   status race, CMD_EXEC write: status decision 0 with the core reset forced
   status race, CMD_EXEC write: status byte 0, STATUS reads 00000005
   idle node, core reset clearing request_toggle one edge before acknowledge_seen: STATUS reads 00000001
   BENCH PASS

Revision 1 fails, among its first 20 errors with these (the REV reads and
STATUS bit 0 fail as they must, since both revisions read differently)::

   ERROR SNAP write with the core clock running and the core reset clearing at R6+3: COUNT3 reads 0, expected 1 from the snapshot before the reset
   ERROR CMD_EXEC write with a 2-cycle core reset first seen at R3: status 0, but STATUS bit 2 reads 0 once the core is ready
   ERROR CMD_EXEC write with a 2-cycle core reset first seen at R3: 1 window updates of slot 203, expected none
   ERROR SNAP write with a 2-cycle core reset first seen at R3: COUNT3 reads 0, expected 1 from before the write
   ERROR status race, CMD_EXEC write: answered done, but STATUS reads 00000001 once the core is ready, bit 2 clear
   BENCH FAIL

With its error limit raised, the same run on revision 1 also gives the SNAP
form of the race and the false drop of an idle node::

   ERROR status race,     SNAP write: answered done, but STATUS reads 00000001 once the core is ready, bit 2 clear
   ERROR idle node, core reset clearing request_toggle one edge before acknowledge_seen: STATUS reads 00000005 once the core is ready, expected 00000001

The short resets and the snapshot case also run in the default build, so
every sign-off bench run of revision 2 includes them.

Sign-off
--------

Run ``signoff_eco2``, the whole run of ``signoff/quilotoa_rtx_eco2.toml``
with ``--record``, ended::

   PASS  rtl          6 of 6 items passed, 1369 s
   PASS  equiv        6 of 6 items passed, 1838 s
   PASS  gatesim      24 of 24 items passed, 1840 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quilotoa_rtx_eco2: 30 passed; not applicable: antenna, levels, faults, record

The rtl check proves the changed layout equal to revision 2's patched RTL,
and the equiv check to its synthesized netlist. Against revision 1 (run
``release_1_3``) setup at SS is +44.1 ps in both, at FF +357.1 against
+356.3 ps, hold at SS +27.4 against +27.7 ps and at FF +9.4 ps in both, in
both modes. Power is 58.31 mW against 58.30, and the IR drop of the virus
workload 1.12% (VDD) and 1.02% (VSS) in both.

Not checked
-----------

- The race model of row 29 runs outside sign-off (``make eco2-race-case``),
  because sign-off's bench may not reach inside the design. It covers one
  timing, in which the status register sees the reset one edge before the
  status byte.
- The ring path table rests on the router's extraction. Sign-off's own
  slack check covers the same paths with its own extraction.
- The taps name nets as synthesis named them in the frozen base. A change of
  the base would need new taps.
