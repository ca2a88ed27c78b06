Fixed pin plan against release 1.0
==================================

Release 1.0 gave each port group its edge at the floorplan and let the pin
placer choose every position, and the placement stage placed the pins again
after a first spread of the cells. No bus was in bit order, the NACK and trim
pins were interleaved on the west edge, ``window_data`` spread over 100 um of
the east edge, the scan inputs sat in both corners of the south edge, and
every new layout moved every pin. The NIC top level connects four engines and
needs pins that stay where they are.

Change
------

``flow/pin_plan.tsv`` now places every signal pin, and the floorplan applies
it once with fixed pins. Each bus is contiguous and in bit order with its
valid and ready just before bit 0, at a pitch of 0.192 um on M4 (west, east)
or M5 (south). The receive groups face the ingest unit's skid buffers, the
output groups the arbiter's output registers, the ring groups, the ring clock
and the resets the ring node, and ``clk`` stays at the centre of the south
edge with the test controls beside it. The positions come from the release
1.0 placement: the centroids of the skid and output registers, and for each
scan pair the centre of its chain's band.

The placement stage no longer places pins. The scan stitch now gives each
chain a band from west to east and runs it up the west half and down the east
half, so that both ends lie at the south edge below the chain's pair, where
the old stitch ran each chain across the whole core. Constraints, port
budgets, the outline and the RTL are unchanged.

Setup
-----

The before column is the release 1.0 database (commit 2a4ab5f, runs
``signoff_clean`` and ``release_1_0``). The after column is the database that
``make gds views`` built from commit d207b2c, judged by a whole sign-off run
with ``--record`` in a clone of that commit (run ``signoff_pins``, 38
minutes), followed by ``make checks`` on the same database. Placed cells and utilization of release 1.0 come from ``signoff run
--only placement`` on its database. The port table comes from ``make
port-report``, which times each interface at SS (setup) and FF (hold) in
``func`` with the flow's extracted wires, one corner a session, so its slacks
differ by some picoseconds from sign-off's, which extracts its own.

Sign-off verdict of ``signoff_pins``::

   SIGNOFF PASS quilotoa_rtx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   slack setup/func/SS pass 0.038946 ns (at least 0), g_lane[0].u_lane.g_pair[0].u_state_ram.u_macro/rd_out[0] to g_lane[0].u_lane.u_list.above_q[3]$_DFFE_PP_/D
   slack output_setup/func/SS pass 0.30838 ns (at least 0), u_out_arb.u_window.out_data[12]$_DFFE_PP_/QN to window_data[12]
   slack hold/func/FF pass 0.013031 ns (at least 0), g_lane[3].u_lane.ram_addr[7]$_SDFF_PP0_/QN to g_lane[3].u_lane.g_pair[0].u_list_ram.u_macro/addr_in[7]
   ir drop/VDD pass 1.1257 % (at most 2.5), 7.88 mV at clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro11001 (84.996, 166.05)
   ir drop/VSS pass 1.0346 % (at most 2.5), 7.24 mV at clkbuf_leaf_284_clk (187.056, 69.66)

Record is not applicable in a ``--record`` run, which writes the figures
instead of comparing them.

Port paths
----------

Worst slack of each interface, in ps, from ``make port-report``:

.. list-table::
   :header-rows: 1

   * - Interface
     - Path
     - Setup at SS, 1.0
     - Setup at SS, pin plan
     - Hold at FF, 1.0
     - Hold at FF, pin plan
   * - NACK
     - ``nack_valid``, ``nack_data`` in
     - +156.1
     - +167.1
     - +15.3
     - +18.3
   * - NACK
     - ``nack_ready`` out
     - +325.0
     - +337.9
     - +56.0
     - +49.4
   * - Trim
     - ``trim_valid``, ``trim_data`` in
     - +178.9
     - +198.3
     - +16.3
     - +17.7
   * - Trim
     - ``trim_ready`` out
     - +392.5
     - +383.0
     - +54.2
     - +54.9
   * - Burst
     - ``burst_ready`` in
     - +392.4
     - +370.7
     - +24.8
     - +29.6
   * - Burst
     - ``burst_valid``, ``burst_data`` out
     - +328.9
     - +387.6
     - +46.6
     - +57.8
   * - Window
     - ``window_ready`` in
     - +275.0
     - +300.4
     - +24.1
     - +29.5
   * - Window
     - ``window_valid``, ``window_data`` out
     - +263.6
     - +266.5
     - +52.6
     - +40.5
   * - Ring in
     - ``ring_in_*`` in
     - +5265.5
     - +5280.4
     - +20.0
     - +24.6
   * - Ring out
     - ``ring_out_*`` out
     - +5776.1
     - +5778.6
     - +53.3
     - +47.1

Every interface keeps its budget. Setup improved on eight of ten paths, most
on the burst outputs (+58.7 ps), whose pins now lie together in front of the
output registers where release 1.0 spread them over 45 um. Hold improved on
the inputs, which need less padding now that the input registers sit at one
place. ``burst_ready`` lost 21.7 ps of setup and the window outputs 12.1 ps of
hold, both well inside their budgets.

Whole block
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Pin plan
     - Source
   * - Setup slack, func, SS
     - +41.4 ps
     - +38.9 ps
     - sign-off, slack
   * - Setup slack, shift, SS
     - +958 ps
     - +980 ps
     - sign-off, slack
   * - Hold slack, worst (FF)
     - +13.8 ps
     - +13.0 ps
     - sign-off, slack
   * - Signal wire length
     - 454,713 um
     - 446,210 um (-1.9%)
     - sign-off, routing
   * - Hold buffers
     - 5,941
     - 5,433
     - ``make port-report``
   * - Placed cells
     - 73,626
     - 73,501
     - sign-off, placement
   * - Utilization of the core, placed
     - 55.52%
     - 55.49%
     - sign-off, placement
   * - Standard-cell area
     - 10,357 um2
     - 10,348 um2
     - sign-off
   * - Virus power, SRAMs included
     - 58.90 mW
     - 59.05 mW
     - sign-off, power
   * - Static IR drop at the virus power
     - VDD 1.10%, VSS 0.98%
     - VDD 1.13%, VSS 1.03%
     - sign-off, ir
   * - Clock insertion, ``clk``, SS / TT / FF
     - 243 / 183 / 150 ps
     - 238 / 178 / 145 ps
     - ``check-clock``
   * - Clock skew, ``clk``, SS / TT / FF
     - 32.1 / 26.8 / 24.8 ps
     - 24.8 / 20.5 / 18.8 ps
     - ``check-clock``
   * - Port registers from the mean arrival, SS / TT / FF
     - 9.2 / 6.8 / 7.5 ps
     - 9.9 / 6.6 / 4.9 ps
     - ``check-clock``
   * - Farthest scan chain end from its scan pin (Manhattan)
     - 205 um (chain 1's tail)
     - 43.6 um (chain 15's tail)
     - ``check-pin-plan`` with ``--chains``
   * - SLVT share of instances
     - 7.47%
     - 9.20%
     - ``check-vt-share``

The fixed plan costs nothing that a limit sees. The worst setup path, inside
lane 0 from its state SRAM into the list update, lost 2.5 ps. The worst hold
path is now an SRAM address input of lane 3 at +13.0 ps, where release 1.0
had a scan link at +13.8 ps. Both lie inside the lanes, away from the pins.
Wire length fell by 1.9% and hold buffers by 508. The buffers were not
classed by endpoint for this run, so the share of the port paths and the
scan links in that saving is not known. The drop rose by 0.03 and 0.05 points
with 0.15 mW more power. The clock tree came out shorter and tighter, and the
repair used more SLVT cells (9.20% against 7.47%, limit 35%).

What was not checked
--------------------

The pin positions were chosen from the release 1.0 placement and were not
searched further, so another plan could do better. The port table uses the
flow's extraction, and sign-off gives only the worst port path of each kind.
