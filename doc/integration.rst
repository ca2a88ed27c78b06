Quilotoa-RTX integration
========================

Quilotoa-RTX (``quilotoa_rtx``) is a flat ASAP7 block of 70,519 placed cells
with four lanes and eight SRAMs. It runs on the 850 MHz core clock ``clk``
and on the 100 MHz register-ring clock ``ring_clk``, and it carries 16 scan
chains. It takes NACK records and trim notices on its west edge and sends
retransmit bursts and window updates from its east edge, and you reach its
registers over the ring on its south edge. The ports and the record formats
are given in the Quilotoa-RTX interface, and this guide adds what you need to
place, feed, clock and test the block in the NIC top level.

You receive revision 2, which release 1.6 hands off as it was released in 1.4.
Release 1.5 added a 950 MHz grade of revision 2's logic (see 950 MHz grade).
Release 1.6 changes no RTL and no layout: it traced every random draw of
revision 2's bench that failed over seeds, core periods and ring clock phases
to the bench's scoreboard, corrected revision 2's bench, which the grade also
runs, and added directed cases of the order in which records, drains and ring
commands meet (``runs/random_phase.rst``). The NIC top level therefore takes
revision 2 at 850 MHz, or the grade at 950 MHz, as before; there is no
revision 3. Revision 0 is the base layout, with 56 clusters of spare cells.
Revision 1 is a metal-only change of it that adds REV and STATUS bit 2 on the
register ring. Revision 2 is a second metal-only change, laid on revision 1,
that registers the core's ready for the ring's status decisions, withholds a
launch from a core that is not ready, keeps the core's snapshot shut during a
core reset and makes REV read 2 (see Register ring). All four were built by
``make signoff`` from a clean checkout of commit 64246d7 (run
``release_1_6``), and the whole sign-off run of each gave SIGNOFF PASS as a
release run. The routed databases of revisions 0, 1 and 2 (``6_final.def``,
sha256 724254f0efde, c5a77b89bb89 and 1f186630deb2) are those of release 1.4
and of the recorded runs ``signoff_spares``, ``signoff_eco1`` and
``signoff_eco2``, and the grade's (0b77d20538a2) is that of run
``signoff_950b``. The figures below were measured on revision 2's database
in run ``signoff_eco2``, in the project's checks of its development build
(``make eco2-checks``), or by the report that they name on the same
database. Where a figure equals that of revision 1 in run ``release_1_3``,
the text says so. Figures that rest on the SRAMs' typical-only views are
estimates and are marked so.

Release 1.4 has the RTL, outline, pin plan, port budgets, bumps, grid and
constraints of release 1.3, and its revisions 0 and 1 are those of release
1.3. The revisions are built as follows:

- The base layout holds 1,008 spare cells (98.8 um2) in 56 clusters on a
  21 um grid. Their inputs are tied low and their outputs open, and their
  flops take no clock and join no chain.
- Revision 1 uses 57 spare gates and two spare flops, and its wires change
  only M1 to M5 and V1 to V4. Its cells, their places, the pins, the
  abstract's outline and every layer from V5 up are those of revision 0.
  The two spare flops join the ``ring_clk`` tree at existing leaves.
- Revision 2 uses 12 more spare gates, from 5 clusters, and one more spare
  flop (``spare_00_01_flop_0``, which holds ``core_ready_last``). It reroutes
  43 nets, whose wires change only M1 to M5 and V1 to V4. Its cells, their
  places, the pins, the abstract's outline and every layer from V5 up are
  those of revision 1. The new flop joins the ``ring_clk`` tree at the
  existing leaf ``clknet_leaf_13_ring_clk``, and revision 2 splices the
  three spare flops of revisions 1 and 2 into scan chain 15 (see Scan and
  test).

Revision 2 closes the status race (Quilotoa-RTX design review, row 29), the
snapshot taken in a core reset (row 30), the launch into a core that is not
ready (row 34), the false drop of a split reset (row 35) and the registers of
revisions 1 and 2 left off the scan chains (row 36). Revisions 0 and 1 are
unchanged, so each keeps the faults of its own logic.

Releases 1.0 (commit 2a4ab5f), 1.1 (commit ae94bf8) and 1.2 (commit
f6eb9a0) can still be rebuilt from their commits. Release 1.3 is commit
67c993a (run ``release_1_3``).

Outline
-------

The block is a rectangle with its origin at the lower-left corner of the die.
All coordinates below are in micrometres from that origin, with the block
placed in orientation N (R0).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 208.548 x 167.400 um, 34,911 um2, from (0, 0) to (208.548, 167.400)
   * - Core
     - 206.388 x 165.240 um, from (1.080, 1.080) to (207.468, 166.320)
   * - Rows
     - 0.270 um high on the ``asap7sc7p5t`` site (0.054 um), 612 from the
       bottom to the top of the core, cut around the SRAMs
   * - SRAMs
     - Four columns against the north core edge, each a ``fakeram_256x128``
       list SRAM above a ``fakeram_256x64`` state SRAM
   * - South strip
     - The rows below the SRAM columns, with the ring node, the test logic
       and the clock entry

The outline was frozen at the RTL freeze from the scan-inserted netlist at a
starting utilization of 52%, and ``check-utilization`` gives 52.1% on the
floorplan of the release database. The Quilotoa-RTX specification derives it
(Floorplan, and RTL freeze).

Pins
----

Signal pins lie on three edges, and the north edge has none. The pin plan
(``flow/pin_plan.tsv``) gives every signal pin its place, and the floorplan
stage places each pin there once, fixed. No later stage moves a pin, so the
positions below hold for every layout of this outline, and a change of them
is a change of the plan. The CI floorplan check and ``make checks`` hold the
placed and the final DEF to the plan pin by pin.

Pins on the west and east edges are M4 rectangles of 0.084 x 0.024 um, and
pins on the south edge are M5 rectangles of 0.024 x 0.084 um, 0.084 um deep
into the die. Each touches the die edge with its centre on a routing track of
its layer (M4: y = 0.012 + 0.048k, M5: x = 0.012 + 0.048k), and neighbours
in a group stand 0.192 um (four tracks) apart, centre to centre. Each bus is
contiguous and in bit order, with bit 0 at the south end on the west and east
edges and at the west end on the south edge, and its valid and ready pins
come just before bit 0.

The groups face the logic they feed or are fed by:

- The NACK and trim groups face the skid buffers of the ingest unit, which
  stand in the ingest region beside lane 0's state SRAM. Trim lies below
  NACK, with a gap of ten pitches.
- The window and burst groups face the output registers of the arbiter beside
  lane 3's state SRAM. Window lies below burst.
- The ring in and ring out groups, ``ring_clk`` and both resets face the ring
  node and the reset synchronizers in the west half of the south strip.
- ``clk`` enters at the centre of the south edge, with ``scan_en`` and
  ``test_mode`` beside it, since both fan out to the whole core.
- Each chain's ``scan_in`` and ``scan_out`` stand side by side at the centre
  of the chain's band of flops (see Scan and test), and chain 15's pair at
  the west side of the ring node.

The table is generated from the plan by ``make pin-table``. Positions are the
pin centres along the edge (y on the west and east edges, x on the south
edge), in um.

.. include:: pin_plan.rst

That makes 148 pins on the west edge (y = 42.012 to 71.964), 116 on the east
edge (y = 40.044 to 63.852) and 56 on the south edge (x = 7.788 to 187.404).

Release 1.0 left the positions to the pin placer, so its buses were out of
bit order and its pins differ from these. A top level built against the
views of release 1.0 must be routed to the pins again.

Power grid and bumps
--------------------

The block is fed from bumps on a 50 um grid, VDD and VSS alternating in a
checkerboard. With the block at N, the bump centres lie at 25 + 50i um from
the die origin in both directions, which gives four bump columns and three
rows on this outline. The analysis takes a 16 um landing pad for each bump.

The drop figures hold only for this alignment. You must place each instance
so that its origin lies on the top level's 50 um bump grid with a VDD bump at
(25, 25) in the block's own coordinates. The die (208.548 x 167.400 um) is
not a multiple of 50 um, so four instances abutted at the die pitch would
see other bump positions. The third of them, for example, would have its
first bump row at y = 40.2 um, and its south strip would lie farther from a
bump than the analysis assumed. An instance off the grid needs its own drop
analysis.

.. list-table::
   :header-rows: 1

   * - Bump row (y)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125 um
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25 um
     - VDD
     - VSS
     - VDD
     - VSS

Above M7 the block's grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Strap centres
   * - M9
     - vertical
     - 1.6 um
     - 6.25 um
     - VDD at x = 4.688 + 6.25k (33 straps), VSS at x = 7.813 + 6.25k
       (32 straps), each from y = 1.071 to 166.329
   * - M8
     - horizontal
     - 1.6 um
     - 6.25 um
     - VDD at y = 4.688 + 6.25k (26 straps), VSS at y = 7.813 + 6.25k
       (26 straps), each from x = 1.808 to 207.552

The M9 straps are the block's VDD and VSS pins in the abstract. A VDD strap
sits 1.562 um left of each bump column, so a pad covers two straps of its
net (at x - 1.562 and x + 4.688 for a VDD bump, x - 4.688 and
x + 1.562 for a VSS bump). Below M8 the grid carries M7 straps (0.544 um at
10.8 um), M6 and M5 straps (at 5.4 um), the M1 and M2 rails, and M5 straps
over the SRAMs' M4 supply pins. The Quilotoa-RTX specification gives the
reasons (Power grid and IR drop). The grid is the same as in release 1.0, and
the strap counts above were counted again in the final DEF of release 1.1.

The drop analysis fed each net only at the feed points that the power grid
stage writes into the sign-off settings. Each bump gives four points, 2 um
and 6 um above and below its centre, on each of the two straps of its net
under the pad, so 8 points a bump and 48 a net. Your top must therefore
provide these twelve bumps with the nets in the table, over a block placed at
N with the bump centres at 25 + 50i um from its origin in x and in y. A
flipped or rotated placement, or a bump grid at another offset, swaps or
moves the nets under the pads, and the drop must then be analysed again with
the new feed points.

The block routes signals on M2 to M7 (the clock on M4 to M7) above the cells'
M1, and M8 and M9 carry the supply grid alone. The abstract obstructs every
layer from M1 to M9 over the whole outline, so you must not route over the
block on any of them. Your connection to the block's supplies is through the
bumps, or through the M9 pins.

Clocks
------

Both clock pins are on the south edge on M5, ``clk`` at x = 104.268 um and
``ring_clk`` at x = 21.036 um. Each drives a separate tree, which the clock
tree stage balanced over the registers and the eight SRAM clock pins (each
SRAM is driven by a buffer at leaf depth). The registers on port paths sit
on branches balanced to the same arrival as the rest.

Port budgets count from the mean clock arrival at the block's registers, so
you should clock the transmit scheduler, the receive pipeline and the window
controller at the same insertion delay as the block's port registers. The
figures below are measured from the clock pin, without the analysis derates.

.. list-table:: Clock tree of ``clk``
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Insertion delay, latest sink
     - 252.2 ps
     - 190.4 ps
     - 155.9 ps
     - ``check-clock``
   * - Earliest sink
     - 228.0 ps
     - 169.3 ps
     - 136.3 ps
     - ``check-clock``
   * - Skew over 11,255 register and SRAM clock pins
     - 24.2 ps
     - 21.1 ps
     - 19.6 ps
     - ``check-clock``
   * - Mean arrival, all sinks
     - 241.1 ps
     - 180.4 ps
     - 146.5 ps
     - ``check-clock``
   * - Mean arrival, 414 port registers
     - 237.9 ps
     - 177.7 ps
     - 144.5 ps
     - ``make port-clock``, below
   * - Farthest port register from the mean of all sinks
     - 13.1 ps
     - 10.1 ps
     - 8.5 ps
     - ``check-clock``

The limits are 350 ps of insertion delay and 80 ps of skew at each corner, and
59 ps (5% of the period) between a port register and the mean. The
``check-clock`` figures of the table come from ``make eco2-checks`` on
revision 2's database, and each equals that of revision 1 in run
``release_1_3``. The sign-off report of run ``signoff_eco2`` gives a mean
clock arrival of 233.7 ps at SS, 175.8 ps at TT and 143.5 ps at FF, and port
registers in ``func`` at most 12.4 ps from it. The sign-off extracts the
routed database again with different settings and counts a different set of
port registers, so its means lie up to 7.4 ps below the check's. The check's
figures are taken on the SPEF that you receive, and are the ones your timing
at the top will reproduce.

The port registers of each interface, and the mean of their clock arrival,
are:

.. list-table:: Clock arrival at the port registers
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Interface
     - Registers
     - SS, mean (range)
     - TT, mean (range)
     - FF, mean (range)
   * - NACK records
     - 197
     - 239.5 (236.6 to 240.9) ps
     - 178.5 (175.3 to 180.9) ps
     - 144.8 (141.4 to 147.4) ps
   * - Trim notices
     - 101
     - 236.4 (231.4 to 242.3) ps
     - 177.4 (174.2 to 180.9) ps
     - 144.8 (141.4 to 147.4) ps
   * - Bursts
     - 66
     - 235.3 (228.1 to 242.1) ps
     - 175.6 (170.3 to 180.8) ps
     - 142.3 (138.0 to 146.4) ps
   * - Window updates
     - 50
     - 237.9 (228.5 to 244.9) ps
     - 178.4 (171.9 to 183.4) ps
     - 145.3 (140.4 to 149.2) ps
   * - Register ring (``ring_clk``)
     - 103
     - 151.2 (149.2 to 155.5) ps
     - 111.6 (110.5 to 114.8) ps
     - 88.9 (88.3 to 91.3) ps

The four core interfaces hold the 414 port registers of ``check-clock``
between them, and no register serves two interfaces.

The check does not print the mean arrival of the port registers alone, so
``make port-clock`` measures it with OpenSTA in the router's Tcl shell
(``scripts/reports/port_clock.tcl``), one corner a session, because OpenSTA
mixes corners that are loaded together. Each session reads the kit's LEFs,
that corner's cell Liberty and the SRAMs' Liberty, the final database and
that corner's SPEF, and then the functional constraints with the tree taken
as built. It sets the clocks propagated and removes the derates, as the
check does. For each interface it collects the registers that the input
ports reach (``get_fanout -endpoints_only -only_cells``) and those that
drive the output ports (``get_fanin -startpoints_only -only_cells``), leaves
out clock gates, and averages ``arrival_max_rise`` over their clock pins.
The table comes from ``make port-clock`` with ``PORT_STAGES`` set to
revision 2's build folder (``build/quilotoa_rtx_eco2``). The figures of the
four core interfaces differ from those of revision 1 by 0.1 ps at most. The
ring's 103 port registers include the two spare flops that revision 1
clocks, because they read ``ring_in_valid``. Revision 2's spare flop reads
no ring input and drives no ring output, so it is not a port register.

The ring clock's tree is small: 430 sinks, three of them the spare flops of
revisions 1 and 2, 155.5 ps of insertion delay at SS (114.8 ps at TT,
91.8 ps at FF) and 6.8 ps of skew at SS (4.5 ps at TT, 3.7 ps at FF), from
``check-clock``. Its mean arrival is 150.2 ps at SS, 111.7 ps at TT and
90.1 ps at FF.

The timing models carry the insertion delay of both clocks as clock tree path
tables, indexed by the slew at the clock pin, so your timing at the top sees
it without the block's SPEF.

The ring clock is asynchronous to ``clk`` and needs no phase or frequency
relation to it. The only signals that cross are a request and an acknowledge
toggle, the core-ready flag and the reset copies, each through a two-stage
synchronizer, and the command and snapshot words, which are held while the
toggles differ. ``ring_clk`` runs at 100 MHz in both modes.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous at the pin. Each is synchronized into its domain by a
two-stage synchronizer that asserts at once and releases on the domain's clock,
and the registers use the synchronized reset synchronously. Both clocks must
therefore run while their resets are asserted, and each pin must stay low for
at least two cycles of the clock of its domain.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``rst_n`` is asserted
     - While ``ring_rst_n`` is asserted
   * - ``nack_ready``, ``trim_ready``
     - Low from the first ``clk`` edge, and until the clearing sweep ends
     - Unaffected
   * - ``burst_valid``, ``window_valid``
     - Low from the first ``clk`` edge, and until the clearing sweep ends
     - Unaffected, records and bursts keep flowing
   * - ``burst_data``, ``window_data``
     - Not reset, and they can change while their valid is low
     - Unaffected
   * - ``nack_*``, ``trim_*``, ``burst_ready``, ``window_ready`` inputs
     - Ignored, because the readies are low and nothing is sent
     - Taken as usual
   * - ``ring_out_valid``, ``ring_out_data``
     - Frames keep passing, and core accesses return status 1 (core not
       ready) until the sweep ends, in revision 2 for one ``ring_clk`` edge
       longer
     - Low and 0 from the first ``ring_clk`` edge
   * - ``ring_in_*``
     - Taken as usual
     - Ignored, and a frame cut by the reset is lost

A reset of either domain also clears both ends of the toggle handshake, so a
command or snapshot in flight is dropped. A core reset keeps CMD_BASE,
CMD_NEXT and the last snapshot in the ring registers, and a ring reset keeps
the core's slots, queues and counters.

The two resets can be asserted and released in any order. Within each domain
the release runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - After the pin rises
   * - Core (``rst_n``)
     - The synchronizer releases the core on the second ``clk`` edge. Each
       lane then clears its 256 rows, and ``nack_ready`` and ``trim_ready``
       rise together. The bench measured 260 ``clk`` cycles from the rise of
       ``rst_n`` to the rise of both readies, in each of the 16 core resets
       of the twelve bench runs of ``signoff_pins``. The ring sees the end of
       the sweep as STATUS bit 0, in revision 2 one ``ring_clk`` edge later
       (see Register ring).
   * - Ring (``ring_rst_n``)
     - The node takes its first byte at the third rising edge of
       ``ring_clk`` when the pin rises a setup time ahead of an edge. Allow
       one edge more (the fourth) for the synchronizer.

The handshake between the domains leaves reset in a fixed order. The ring
end leaves with the ring's synchronized reset, but not before the second
``ring_clk`` edge after the core's releases, and the core end follows two
``clk`` edges after the ring end. Ring commands therefore reach the core only
once both clocks run. ``test_mode`` must be low
in the functional mode, because it holds both synchronized resets inactive.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk`` (``ring_in_valid``,
``ring_in_data[7:0]`` in, ``ring_out_valid``, ``ring_out_data[7:0]`` out,
both timed against ``ring_clk`` with 4.0 ns outside the block). The node
registers each byte and passes it on one cycle later. A frame is seven bytes
with valid high on every byte, and frames may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Header: op in bits 7:6 (1 read, 2 write, 3 completed, 0 empty) and hop
       count in bits 5:0
   * - 1
     - Register address
   * - 2
     - Status, 0 on the way to the target and filled in by it (0 done, 1 core
       not ready, 2 busy, 3 no such register or a write to a read-only one)
   * - 3 to 6
     - Data, least significant byte first

A node that receives a read or write with a hop count above 0 decrements it
and passes the frame on, and the node that receives it at 0 is the target.
The frame, the registers (ID reads 0x51525458) and the counters are
specified in the Quilotoa-RTX interface (Register ring).

Read REV (0x02) to tell the revisions apart: revision 0 answers status 3,
and revisions 1 and 2 answer status 0 with their number (1 or 2) in data
byte 0. In both, STATUS bit 2 tells you that a reset of the core dropped a
core access. Read STATUS after each core access, once bit 1 is clear: bit 2
clear means the access completed, and bit 2 set means that it was dropped
and must be repeated. The read clears bit 2. After a ring reset, repeat any
access that was in flight, because a ring reset clears bit 2 without
reporting it.

Revision 2 registers the core's ready in the ring node
(``core_ready_last``), and STATUS bit 0 and every status decision read that
register. Ready therefore reaches them one ``ring_clk`` edge later than in
revisions 0 and 1, both when a core reset starts and when its sweep ends,
and the status byte and the ring node's own status always take the same
value. A CMD_EXEC or SNAP write is launched at its last byte only if the
core was ready at the edge before. A write that was answered 0 but whose
core left ready before its last byte (a short core reset, for example) is
withheld and reported in bit 2 as a drop, so a write answered 0 either
completes or sets bit 2. A core reset with no access pending sets no bit.
A snapshot whose acknowledge meets the clearing edge of a core reset holds
the counts taken before the reset, whereas revisions 0 and 1 may copy counts
read during the reset, and such a snapshot must then be taken again. The
Quilotoa-RTX interface gives every case (Revisions, Resets).

Scan and test
-------------

All registers are scan flops except the eight flops of the four reset
synchronizers, and the SRAMs are not on the chains. Chains 0 to 14 hold the
``clk`` registers and chain 15 holds the ``ring_clk`` registers, and no chain
mixes the two clocks. The chains are stitched by location after the first
global placement. Each takes an equal share of its clock's flops as a band
from west to east, so that chain 0 lies furthest west of the ``clk`` chains,
climbs the west half of its band in rows 2.16 um apart and comes down the
east half. Both ends of a chain therefore lie near the south edge, below its
scan pair. After the clock tree is built, each chain is ordered again so that
it takes the flops of one clock-tree leaf in a row, with its flops, head and
tail unchanged. The lengths and inversions below were traced in revision 2's
final netlist by ``check-scan-shift`` (``make eco2-checks``), which then
shifted a pattern through each chain in simulation without a wrong bit. Some
links pass through a pair of inverters that the layout added, so a chain
inverts once for each flop and twice for each pair. Revision 1 leaves the
chains as the base has them, and chains 0 to 14 of revision 2 are those of
revision 1 in run ``release_1_3``, each with the polarity that it had in
release 1.1.

Revision 2 splices the three spare flops of revisions 1 and 2 into chain 15,
each between two consecutive flops of its own ``ring_clk`` leaf, with its SE
on the nearest ``scan_en`` net. Chain 15 therefore grows from 423 to 426
flops, and its ``scan_out`` is now true against ``scan_in``, where revisions 0
and 1 deliver it inverted. Your pattern tools must take revision 2's chain
order from ``build/quilotoa_rtx_eco2/4_1_scan_chains.txt``, because patterns
written for revision 0 or 1 don't fit chain 15. The three new links have at
least +36.6 ps of hold slack at FF in ``shift`` (``make eco2-ring-report``,
on the router's extraction).

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 749
     - 749
     - inverted
   * - 1
     - ``clk``
     - 750
     - 756
     - true
   * - 2
     - ``clk``
     - 749
     - 749
     - inverted
   * - 3
     - ``clk``
     - 750
     - 760
     - true
   * - 4
     - ``clk``
     - 749
     - 749
     - inverted
   * - 5
     - ``clk``
     - 750
     - 758
     - true
   * - 6
     - ``clk``
     - 749
     - 753
     - inverted
   * - 7
     - ``clk``
     - 750
     - 752
     - true
   * - 8
     - ``clk``
     - 749
     - 753
     - inverted
   * - 9
     - ``clk``
     - 750
     - 758
     - true
   * - 10
     - ``clk``
     - 749
     - 753
     - inverted
   * - 11
     - ``clk``
     - 750
     - 758
     - true
   * - 12
     - ``clk``
     - 749
     - 751
     - inverted
   * - 13
     - ``clk``
     - 750
     - 756
     - true
   * - 14
     - ``clk``
     - 750
     - 750
     - true
   * - 15
     - ``ring_clk``
     - 426
     - 426
     - true

ASAP7's scan flop has only an inverted output, so each stage inverts. A
chain delivers its input inverted when it holds an odd number of inversions,
and your pattern tools must account for it.

You hold ``test_mode`` high for the whole test, so that both synchronized
resets stay inactive and the reset pins reach only the synchronizers' flops.
To shift, you raise ``scan_en`` and pulse both clocks together at 100 MHz from
one tester clock. ``scan_en`` selects the scan input of every flop and opens
every clock gate through its test enable. To capture, you lower ``scan_en``
after the last shift edge, pulse exactly one of the two clocks once while the
other stays low, and raise ``scan_en`` again before the next shift edge. Each
pattern therefore captures either the ``clk`` chains or the ``ring_clk``
chain, and paths between the two domains are tested only from the last shift
edge. The Quilotoa-RTX specification gives the reasons (Scan, Test clocking).

Each scan port is timed against the clock of its chain with 4.0 ns outside
the block at 10 ns. ``scan_en`` gets the same 4.0 ns, counted from ``clk`` at
its mean register arrival, with a minimum of 0, so your tester or top-level
test logic must change it within 4.0 ns of a shift or capture edge and never
ahead of it. It is timed in ``shift`` to all 11,983 of its loads, the scan
enables of 11,669 flops and the test enables of 314 clock gates, and reaches
the 431 loads on ``ring_clk`` as an ordinary path at 10 ns, because both
clocks come from the same tester edge. ``test_mode`` is a constant in both
modes. The layout built the ``scan_en`` tree for a capture edge at the core
period, with 368 buffers and 367 inverters in 11 levels and at most 64 loads
a net. Revision 2 connects its three spliced flops to nets of that tree and
adds no buffer.

.. list-table:: ``scan_en`` in ``shift`` on revision 2's database
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - Worst setup slack at an SE pin
     - +5,458 ps
     - +5,679 ps
   * - Worst hold slack at an SE pin
     - +36.1 ps
     - +21.4 ps
   * - Delay from the port to the SE pins, earliest to latest
     - 93 to 380 ps
     - 55 to 229 ps
   * - Latest arrival at an SE pin from the clock edge
     - 4,633 ps
     - 4,383 ps

Every figure of the table comes from ``make scan-enable-report`` with
``SCAN_ENABLE_STAGES`` set to revision 2's build folder, which reads the
flow's own SPEF. The delays and the latest arrivals equal those of revision
1, and the worst setup slack at FF now lies at a spliced flop
(``spare_00_02_flop_0``). Sign-off's slack check, in which every timing item
passed in both modes at SS, TT and FF (run ``signoff_eco2``), times the same
pins. The worst capture path inside a clock has +8.76 ns of setup slack at
SS (the same report), and the worst hold slack in ``shift`` is +9.4 ps at FF
(sign-off), as on revision 1.

Views
-----

You receive the views of revision 2 in ``build/quilotoa_rtx_eco2/handoff/``,
which ``make handoff`` fills from revision 2's final database, with a
manifest of their SHA-256 sums. All come from the database that run
``release_1_4`` judged. ``make handoff-rev1`` fills
``build/quilotoa_rtx_eco1/handoff/`` with revision 1's views and ``make
handoff-base`` fills ``build/quilotoa_rtx/handoff/`` with revision 0's, in
the same way. The three packages have the same pins and abstract outline,
and their timing models differ only on the ring paths that the changes
touch.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - How it was made
   * - ``views/quilotoa_rtx.lef``
     - Abstract of the final database, with the pins and the M9 supply
       straps as pins and every layer from M1 to M9 obstructed over the
       outline
   * - ``views/quilotoa_rtx_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode, one corner in each session
       (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), from that corner's
       Liberty, the final SPEF and the functional constraints without their
       ``set_driving_cell`` lines, with the clocks propagated. The driving
       cell is left out because the model would otherwise count it into
       every input arc. Loading several corners in one session gave the fast
       model the slow clock-to-output, so each corner is written in a
       separate session.
   * - ``views/quilotoa_rtx_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the ``shift`` mode, written in the same way from the
       shift constraints without their ``set_driving_cell`` lines, for
       timing the scan chains and ``scan_en`` through the block
   * - ``views/quilotoa_rtx.v``
     - Final netlist, with the scan chains stitched and the clock trees
       built
   * - ``views/quilotoa_rtx_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the routed design. The kit has one set of extraction
       rules, so the three files are the same (sha256 b2499296e045 in
       revision 2's development build).
   * - ``6_final.gds``
     - Layout merged from the final DEF and the standard cells' layouts.
       The SRAMs have no layout in the kit and stay empty cells, which you
       must replace with the memory layouts.
   * - ``views/quilotoa_rtx_func.sdc``, ``views/quilotoa_rtx_shift.sdc``
     - Constraints of the two modes, written with the tree built and the
       clocks propagated, so that the port delays refer to a register pin at
       the mean clock arrival. The shift constraints name the core and ring
       registers in full for the core-to-ring bound, so the shift file is
       about 1.9 MB.

You time the functional mode with the functional models and the shift mode
with the shift models. Each model's port arcs (setup and hold at the inputs,
clock to output at the outputs) agree with flat timing of the routed database
at the same corner within 1.13 ps for each of the nine port groups of the
functional models at SS, TT and FF, the resets and scan ports included
(``check-timing-model`` on revision 2's database in ``make eco2-checks``,
limit 5 ps). The largest difference is +1.13 ps, on ``window_data[45]`` at
SS, as on revision 1. The shift models agree with flat timing in ``shift``
within 0.66 ps for the scan ports and ``scan_en`` at SS, TT and FF, the
largest difference being +0.66 ps on ``scan_out[14]`` at SS and at most
0.15 ps on ``scan_en`` (the same check). The models are written without the
analysis derates, so apply your own derates to them. A reset input's arc is
a recovery check against the model's clock pin, because a Liberty arc can't
ignore clock latency as the block's maximum delay on the reset pins does. On
revision 2's database sign-off found +44.1 ps of setup slack in ``func`` at
SS and +9.4 ps of hold slack at FF (run ``signoff_eco2``), as on revision 1.

Both modes share the structure below and differ in their periods and case
analysis.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.176 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns
   * - Uncertainty, both clocks
     - Setup 35 ps, hold 8 ps
     - Setup 35 ps, hold 8 ps
   * - Derates
     - Cells and nets 0.95 early and 1.05 late, SRAMs 0.90 and 1.10 with
       their setup checks at 1.10
     - The same
   * - Case analysis
     - ``scan_en`` 0, ``test_mode`` 0
     - ``test_mode`` 1, ``scan_en`` timed as an input
   * - Drivers and loads
     - ``BUFx2_ASAP7_75t_R`` on all inputs, 5 fF on all outputs
     - The same

The SRAMs get twice the cells' derate because their views are typical only.
Their hold checks are left as characterized, because an early derate there
would relax them.

Each port budget is the delay outside the block, counted from the register
pin at the mean clock arrival. The minimum is 0 for all ports.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``nack_valid``, ``nack_data`` in, ``nack_ready`` out
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``trim_valid``, ``trim_data`` in, ``trim_ready`` out
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``burst_ready`` in, ``burst_valid``, ``burst_data`` out
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``window_ready`` in, ``window_valid``, ``window_data`` out
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``clk``
     - 470.4 ps (40% of the period)
     - 4.0 ns
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_en`` in
     - ``clk``
     - held at 0
     - 4.0 ns

The inside of each budget is the period less the outside delay and the setup
uncertainty, so a burst gets 1.176 - 0.470 - 0.035 = 0.67 ns inside the block.
The ready inputs are the tightest paths at the ports, because each drives the
load enable of its stream's output register. The Quilotoa-RTX specification
gives the split of each interface (Timing).

Every interface keeps its budget on revision 2's database. The worst output
path in ``func`` at SS has +268.3 ps of slack (``window_data[10]``), and the
worst hold path to an output has +40.2 ps at FF (``window_data[29]``), from
``make port-report`` on the flow's own SPEF with ``PORT_STAGES`` set to
revision 2's build folder. The worst setup and hold slack of each interface on
the release 1.1 database, from ``make port-report``, are given in the record
Fixed pin plan against release 1.0 (Port paths). They were not measured again
on this release.

The constraints hold these exceptions, each in both modes:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Paths
     - Exception
     - Reason
   * - ``clk`` to ``ring_clk`` and ``ring_clk`` to ``clk``
     - Maximum delay of 1.176 ns without clock latency, no hold check
     - Every crossing is a bit synchronizer or held data that a synchronized
       toggle qualifies. The bound makes held data settle before the toggle
       that follows it, and hold has no meaning between unrelated edges. In
       ``shift`` the ``clk`` to ``ring_clk`` bound runs from the ``clk``
       registers to the ``ring_clk`` registers, so that ``scan_en`` reaches
       the ring chain as an ordinary path.
   * - From ``rst_n`` and ``ring_rst_n``
     - Maximum delay of 1.176 ns without clock latency, no hold check
     - Both pins are asynchronous and reach only the asynchronous clears of
       the reset synchronizers.

There are no multicycle paths and no other false paths.

Power and IR drop
-----------------

Power and static drop come from the sign-off command's power and ir checks,
at TT, for two workloads. The virus runs all lanes inserting and draining
back to back on alternating-polarity PSNs, with every SRAM accessed in every
cycle of its window and the ring shifting. The sustained workload carries
1,000 loss events and 562 bursts every 1,000 cycles. Each is measured over
the window that the bench prints, from the point where the lists and queues
have filled to the end of the offered traffic (4,116 ns for the virus and
9,408 ns for the sustained workload). The whole sign-off run measures the
virus, and ``make ir-signoff-sustained`` runs the same two checks on the
sustained workload with the same SRAM power and feed points.

The figures below come from revision 2's database: the virus from the whole
sign-off run ``signoff_eco2``, and the sustained workload from the sustained
run (``make eco2-ir-signoff-sustained``) of run ``release_1_4`` on the same
database. The virus figures equal those of revision 1 in run
``release_1_3`` (58.30 mW in total against 58.31 mW), and revision 0
differs from revision 1 by less than 0.01 mW and 0.01 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Virus
     - Sustained
   * - Power, SRAMs included
     - 58.3 mW
     - 51.4 mW
   * - SRAMs (estimate: stated access power and Liberty power)
     - 38.7 mW
     - 38.6 mW
   * - Standard cells
     - 19.6 mW (clock 3.9, registers 7.7, logic 8.0)
     - 12.7 mW
   * - Static drop, VDD
     - 1.12% (7.82 mV)
     - 1.04% (7.31 mV)
   * - Static drop, VSS
     - 1.02% (7.16 mV)
     - 0.93% (6.51 mV)

The project check ``check-power-ratio`` gives the standard-cell power of
both workloads from RTL activity: 24.50 mW for the virus and 16.07 mW for the
sustained workload, a ratio of 1.524 (at least 1.25), on revision 2's
database in ``make eco2-checks``. On revision 1 in run ``release_1_3`` it
gave 24.79 mW, 16.36 mW and 1.515. It counts activity differently from the
sign-off power check, so its figures differ from the table's.

The limit is a static drop of 3% per rail at 1.2 times the virus power, which
is 2.5% at the virus power. At 1.2 times revision 2's virus power the block's
own drop, from the bump pads to the cells, is 9.38 mV (1.34%) on VDD and 8.59
mV (1.23%) on VSS, 45% and 41% of the limit. That leaves 11.62 mV on VDD and
12.41 mV on VSS for the package and the grid above the bumps. Budget your own
drop against these figures, because the drops of the levels add.

The virus's worst VDD drop lies at the clock buffer of lane 1's list SRAM
(85.0, 166.1 um), under the north edge, where the strip above the top bump
row (y = 125 um) is fed from below only, and its worst VSS drop at a cell
near the block's centre (84.6, 73.4 um), as on revision 1. The sustained
workload's worst drops on revision 2 lie at the same clock buffer of lane
1's list SRAM (85.0, 166.1 um on VDD and 85.0, 165.8 um on VSS), and per
milliwatt the two workloads differ by about 6%. Note that sign-off counts every SRAM at
its full access power, although the sustained workload enables them on 75%
of the cycles (87.5% in lane 3), so the sustained SRAM power is counted high
by up to about 4.2 mW.

.. figure:: ir_virus.png
   :width: 400
   :alt: Static drop of the virus workload

   Static drop of the virus workload (run ``release_1_4``, revision 2).

.. figure:: ir_sustained.png
   :width: 400
   :alt: Static drop of the sustained workload

   Static drop of the sustained workload (run ``release_1_4``, revision 2).

Release 1.4 targets and results
-------------------------------

The table gives every target of the block with the figures of revisions 0
and 2. Every figure comes from run ``release_1_4`` at commit 80813bb, from
the sign-off reports of revisions 0 and 2, their sustained runs or the
project check that its row names, run on the same routed databases. The hold
buffers, the ``scan_en`` figures and the spare distances come from the
reports that their rows name, run on the same databases in the development
build. Figures that rest on the SRAMs' typical-only models (timing of paths
through them, their power) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 20 18

   * - Target
     - Limit
     - Revision 0
     - Revision 2
     - Source
   * - Core clock ``clk`` at 850 MHz, setup at SS (``func``)
     - slack at least 0 (bar for release 1.3: +30 ps)
     - +44.1 ps
     - +44.1 ps
     - sign-off, slack
   * - Scan shift at 100 MHz, setup at SS (``shift``)
     - slack at least 0
     - +968 ps
     - +968 ps
     - sign-off, slack
   * - Hold, both modes, all corners
     - slack at least 0
     - +9.5 ps (FF)
     - +9.4 ps (FF)
     - sign-off, slack
   * - ``scan_en`` to every scan flop and clock gate (``shift``)
     - slack at least 0
     - setup +5,458 ps (SS), hold +22.0 ps (FF)
     - setup +5,458 ps (SS), hold +21.4 ps (FF)
     - ``make scan-enable-report``
   * - Hold buffers
     - at most 1,760 (release 1.2 plus 10%)
     - 1,606
     - 1,606 (the changes add no cell)
     - ``make hold-report``
   * - Instances
     - about 50,000 (ceiling 100,000)
     - 62,408 after synthesis, 70,519 placed
     - the same 70,519 placed
     - sign-off, size and placement
   * - Spare cells
     - about 1% of the standard cells, a whole cluster within 20 um of
       every cell
     - 1,008 cells, 98.8 um2 (0.96%), within 18.0 um
     - 69 gates and 3 flops used by revisions 1 and 2, 936 left
     - floorplan and scan check, ``runs/eco1.rst``
   * - Metal change against the database below it
     - no cell added, removed, moved or resized, no layer above M5
     - the base, not a metal change
     - no cell changed, 43 nets rerouted on M1 to M5, V5 to M9 unchanged
       (revision 1: 97 nets)
     - sign-off, frozen
   * - Equal to its RTL
     - proved
     - the base RTL
     - revision 2's patched RTL
     - sign-off, rtl and equiv
   * - Clock insertion delay, ``clk``, every corner
     - at most 350 ps
     - 252 (SS), 190 (TT), 156 ps (FF)
     - 252 (SS), 190 (TT), 156 ps (FF)
     - ``check-clock``
   * - Clock skew over register and SRAM clock pins, ``clk``
     - at most 80 ps
     - 24.2 (SS), 21.1 (TT), 19.6 ps (FF)
     - 24.2 (SS), 21.1 (TT), 19.6 ps (FF)
     - ``check-clock``
   * - Port registers from the mean clock arrival
     - at most 59 ps
     - 13.0 (SS), 10.1 (TT), 8.5 ps (FF)
     - 13.1 (SS), 10.1 (TT), 8.5 ps (FF)
     - ``check-clock``
   * - Static IR drop at the virus power, per rail
     - at most 2.5% (3% at 1.2 times)
     - VDD 1.12% (7.8 mV), VSS 1.02% (7.2 mV)
     - VDD 1.12% (7.8 mV), VSS 1.02% (7.2 mV)
     - sign-off, ir
   * - Power of the virus run, SRAMs included
     - reported
     - 58.3 mW (SRAMs 38.7 mW, an estimate)
     - 58.3 mW (SRAMs 38.7 mW, an estimate)
     - sign-off, power
   * - SRAM accesses in the virus window
     - every SRAM each cycle
     - 100% for each of the eight
     - 100% for each of the eight
     - sign-off, bench
   * - Virus standard-cell power against the sustained run's
     - at least 1.25 times
     - 1.515 (24.78 against 16.36 mW)
     - 1.524 (24.50 against 16.07 mW)
     - ``check-power-ratio``
   * - Sustained workload: power and static IR drop
     - reported beside the virus
     - 51.4 mW (standard cells 12.7, SRAMs 38.6, estimates), IR drop VDD 1.04% (7.3 mV), VSS 0.93% (6.5 mV)
     - 51.4 mW (standard cells 12.7, SRAMs 38.6, estimates), IR drop VDD 1.04% (7.3 mV), VSS 0.93% (6.5 mV)
     - sign-off, power and ir with ``-D workload=sustained``
   * - Hand-off timing models against flat timing
     - within 5 ps
     - within 1.12 ps, both modes, SS, TT and FF
     - within 1.13 ps, both modes, SS, TT and FF
     - ``check-timing-model``
   * - SLVT share of instances
     - at most 35%
     - 9.15%
     - 9.15%
     - ``check-vt-share``
   * - Starting utilization
     - 52%
     - 52.11%
     - 52.11%
     - ``check-utilization``
   * - Die area at RTL freeze
     - at most 34,911 um2
     - 34,911 um2 (208.548 x 167.400 um)
     - the same
     - sign-off, goals
   * - Sustained workload
     - at least 1,000 events and 500 bursts per 1,000 cycles
     - 1,000 and 562
     - 1,000 and 562
     - sign-off, bench
   * - First burst to an idle connection
     - at most 16 cycles
     - 12 cycles
     - 12 cycles
     - sign-off, bench
   * - Line and branch coverage
     - at least 90%
     - 100%, 99.7%
     - 100%, 99.7%
     - sign-off, coverage
   * - Mutants caught, all and control
     - the sign-off bars
     - 100%, 100%
     - 100%, 100%
     - sign-off, mutants
   * - DRC and router violations
     - 0
     - 0, 0
     - 0, 0
     - sign-off, drc and routing
   * - Scan shift through all 16 chains
     - every chain shifts
     - 16 of 16 (423 to 750 flops)
     - 16 of 16 (426 to 750 flops)
     - ``check-scan-shift``
   * - Control outputs known after reset
     - none unknown
     - none unknown (RTL and netlist)
     - none unknown (RTL and netlist)
     - ``check-fourstate``
   * - Pins where the pin plan puts them
     - every signal pin
     - 320 of 320
     - 320 of 320
     - ``check-pin-plan``
   * - Scan chain ends from their scan pins
     - at most 60 um
     - 43.6 um
     - 43.6 um
     - ``check-pin-plan --chains``

950 MHz grade
-------------

The 950 MHz grade is revision 2's RTL at a core period of 1.052 ns,
synthesized and laid out afresh on the outline, pin plan, bumps and power grid
of the 850 MHz revisions. The sections Outline, Pins, and Power grid and bumps
therefore hold for it as they stand. Its power grid stage writes the same bump
feed points, and sign-off compares them with the committed ones. Its resets,
register ring and scan protocol behave as revision 2's, but its cells, clock
trees, scan chains and port timing are its own, so the measured figures of the
other sections do not apply to it. Its sign-off figures are listed beside
revision 2's in Quilotoa-RTX, Targets. REV reads 2 on the grade, as on
revision 2, so the register ring does not tell the two apart.

The grade's constraints differ from revision 2's in the core period, in
the four core interfaces' budgets, which keep their share of the period, and
in the maximum delay of the clock crossings and the reset pins, which stays
one core period (1.052 ns). The ring, the scan ports in ``shift`` and
``scan_en`` keep their 4.0 ns at 10 ns. The functional ports keep their
``func`` budgets in ``shift``.

.. list-table:: What differs in the grade
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Revision 2
     - 950 MHz grade
   * - ``clk`` period in ``func``
     - 1.176 ns
     - 1.052 ns
   * - NACK records, outside delay
     - 590 ps
     - 528 ps
   * - Trim notices, outside delay
     - 530 ps
     - 475 ps
   * - Bursts, outside delay
     - 470 ps
     - 421 ps
   * - Window updates, outside delay
     - 530 ps
     - 475 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in ``func`` (40% of the period)
     - 470.4 ps
     - 420.8 ps
   * - Port registers from the mean clock arrival, limit (5% of the period)
     - 59 ps
     - 52.6 ps
   * - Clock crossings and reset pins, maximum delay
     - 1.176 ns
     - 1.052 ns
   * - Stated SRAM access power, list and state SRAM
     - 3.0 and 1.8 mW
     - 3.35 and 2.01 mW

The grade's clock tree is built as for the 850 MHz part, with no skew on
purpose, but its cells are its own, so its arrivals are too. You must clock
the partners of the four core interfaces at the grade's mean arrival at its
port registers, which is about 16 ps earlier at SS than revision 2's, and
balance the top level's tree with the grade's own views. The figures below
come from the project's checks on the grade's database in the development
build (run ``grade_second``), and are measured from the clock pin without
the analysis derates.

.. list-table:: What the top level sees on the grade
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, latest sink
     - 237.5 ps
     - 177.4 ps
     - 144.6 ps
   * - ``clk`` skew
     - 24.6 ps
     - 18.5 ps
     - 16.6 ps
   * - Mean arrival, all sinks (revision 2)
     - 225.5 ps (241.1)
     - 167.8 ps (180.4)
     - 135.9 ps (146.5)
   * - Mean arrival, 414 port registers (``make grade-ports``)
     - 223.8 ps
     - 166.4 ps
     - 135.0 ps
   * - Farthest port register from the mean of all sinks
     - 8.5 ps
     - 6.2 ps
     - 5.0 ps

Port paths of the grade at SS in ``func`` (``make grade-ports``), as slack
against the grade's budgets: NACK inputs +105.5 ps, trim inputs +143.9 ps,
``burst_ready`` +278.6 ps, ``window_ready`` +258.3 ps, and the outputs
+240.2 ps or more. Hold at every port is +13.4 ps or more at FF (trim
inputs). The grade's hold buffers number 1,500 (revision 2: 1,606).

The SRAM access power is scaled by 950/850 in both workloads. ``make
handoff-950`` fills ``build/quilotoa_rtx_950/handoff/`` with the grade's
views, in the same files and with the same manifest as revision 2's package.
Your pattern tools must take the grade's chain order from
``build/quilotoa_rtx_950/4_1_scan_chains.txt``, because its chains were
stitched and ordered in its own layout.

Estimates and gaps
------------------

The following figures rest on estimates:

- The SRAMs come with a typical Liberty view only, which all corners use.
  Paths through them (the read cycle after the SRAM clock-to-output, about
  218 ps plus 10%), their clock pin arrivals and their power are estimates,
  which the derates above only partly cover.
- The SRAM power counts a stated access power of 3.0 mW for each list SRAM
  and 1.8 mW for each state SRAM at full access rate, 19.2 mW for the eight.
  The power that the SRAMs' Liberty gives comes on top of it, which is why
  the virus figure reaches 38.7 mW in run ``signoff_eco2``, so the SRAM power
  and the drop near the SRAMs are likely counted high.
- Activity comes from simulation without cell delays, so glitch power is left
  out.

The following were not checked:

- The kit has no LVS deck. The sign-off traced the metal and vias to the
  cells' pins instead.
- The kit has no antenna rules, so no antenna check was made.
- The kit has one set of extraction rules, so all corners use the same
  parasitics, and the SS and FF timing carries no RC corner.
- The SRAMs have no layout, so the GDS and its DRC stop at their LEF pins.
- ``test_mode`` is a constant in both modes, so no path from it is signed
  off. Capture is signed off at 10 ns only, so no capture at the core period
  (at speed) is signed off.
- The SPEF that you receive is the layout flow's extraction. The sign-off
  extracted the routed database again with different settings, and its slack
  and clock figures rest on that second extraction.
- The status race that revision 2 closes (Quilotoa-RTX design review, row
  29) can't be shown in zero-delay simulation, and the sign-off bench may
  not reach inside the design. A race model outside sign-off (``make
  eco2-race-case``) forces the synchronized reset and deposits the status
  register. It covers one timing of the race, in which the status register
  sees the core reset one edge before the status byte. Revision 1 fails it
  and revision 2 passes.

Building and checking
---------------------

The commands below build and check every design of the release. The
sign-off command and the tools that they need are listed in Quilotoa-RTX,
Building and testing.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``signoff run signoff/quilotoa_rtx.toml --only lock,design,bench``
     - The test command: the lock, the design description and the twelve
       bench runs on the RTL (``signoff/quilotoa_rtx_eco1.toml`` and
       ``signoff/quilotoa_rtx_eco2.toml`` for revisions 1 and 2, after
       ``make eco-source`` and ``make eco2-source``)
   * - ``make bench``
     - The same with coverage and mutants, then ``make bench-random-start``
   * - ``make bench-random-start``
     - Four bench runs from eight random register start values of the RTL
   * - ``make sweep``
     - Revision 2's random run over 480 draws of seed, core period and ring
       clock phase, outside CI (``make sweep-ci``: 8 draws, in CI)
   * - ``make order-cases``
     - Revision 2's order cases at four ring phases, and with each bench
       correction taken out, where they must fail
   * - ``make bench-script-cases``
     - The slot trace and the sweep on bad inputs, which they must fail
   * - ``make detail_place``
     - Synthesis, floorplan, power grid, scan swap, global placement, scan
       stitch, resize and detailed placement
   * - ``make equivalence``
     - Equivalence of the placed netlist with the RTL
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make floorplan-check``
     - Floorplan and scan targets, after a bad case that must fail
   * - ``make gds views``
     - Clock tree with the scan chains ordered by leaf, routing, ECO, fill,
       final database, GDS and the hand-off views (LEF, Liberty per corner
       and mode, netlist, SPEF, SDC)
   * - ``make eco``
     - Revision 1 on the base's final database: the patched copy
       (``make eco-source``), its synthesis (``make eco-synth``), the cones
       on the spare masters, the mapping onto spares, the edits, the routing
       of the changed nets and the final database; ``make eco-gds
       eco-views`` add its GDS and hand-off views
   * - ``make eco-bench``
     - The lock, the design description and the twelve runs of revision 1's
       patched testbench on its patched RTL
   * - ``make eco-ring-report``
     - The worst setup (SS) and hold (FF) path into each register that the
       change touches, on the base and on revision 1
   * - ``make eco2``
     - Revision 2 on revision 1's final database (``make eco2-gds
       eco2-views`` add its GDS and hand-off views)
   * - ``make eco2-signoff``
     - The whole sign-off run of revision 2
   * - ``make eco2-checks``
     - The project's checks on revision 2's database, the scan enable report
       among them
   * - ``make eco2-bench``
     - The lock, the design description and the runs of revision 2's
       patched testbench on its patched RTL
   * - ``make eco2-ring-report``
     - The worst setup (SS) and hold (FF) path into each register that the
       changes touch and into the snapshot gate, on revisions 1 and 2
   * - ``make eco2-race-case``
     - Revision 2's bench with the status race model, which must fail on
       revision 1's RTL and pass on revision 2's
   * - ``make eco2-picture``
     - The picture of revision 2's change, its rerouted nets over the placed
       cells
   * - ``make grade``
     - The 950 MHz grade from revision 2's patched sources (``make
       grade-source``) through synthesis, placement, clock tree and routing
       to its final database, in ``build/quilotoa_rtx_950`` (``make
       grade-gds grade-views`` add its GDS and hand-off views)
   * - ``make grade-place``
     - The grade through detailed placement, as CI runs it
   * - ``make grade-early``, ``make grade-floorplan-check``, ``make
       grade-equivalence``
     - The early sign-off, the floorplan checks and the equivalence of the
       placed netlist, on the grade
   * - ``make grade-bench``
     - The lock, the design description and the bench runs of revision 2 at
       the grade's clock period
   * - ``make grade-signoff``
     - The whole sign-off run of the grade, its sustained workload and its
       checks
   * - ``make grade-checks``
     - The project's checks on the grade's database, with the port registers
       held to 52.6 ps of the mean arrival, and its ``scan_en`` report
   * - ``make grade-ports``
     - The clock arrival at the port registers and the port paths of the
       grade
   * - ``make signoff``
     - Revisions 0 to 2 and the 950 MHz grade, two whole runs at a time. For
       each, the whole sign-off run on the routed design, sign-off's power
       and ir on the sustained workload, then the project's own checks
       (``make checks``, ``make eco-checks``, ``make eco2-checks``, ``make
       grade-checks``). Revision 2's whole run waits for the base's and the
       grade's for revision 2's. ``SIGNOFF_OPTIONS=--release`` makes every
       whole run a release run
   * - ``make check-cases``
     - Each project check on its bad case, which it must fail
   * - ``make ir-signoff-sustained``
     - ``signoff run`` with ``-D workload=sustained --only power,ir`` into
       ``build/signoff/quilotoa_rtx-sustained``, failing when a check fails
       or a figure is missing (``ir-signoff-virus`` does the same for the
       virus)
   * - ``make ir-report``
     - Drop maps and per-rail figures of both workloads, from the whole
       sign-off run and the sustained run
   * - ``make handoff``
     - The hand-off package of revision 2's signed-off database, with a
       manifest of sums, refused when a view is missing or from another
       database (``make handoff-cases`` shows both refusals on the base);
       ``make handoff-rev1``, ``make handoff-base`` and ``make
       handoff-950`` package revisions 1 and 0 and the grade in the same way
   * - ``make port-report``
     - The worst setup (SS) and hold (FF) path of each interface of the final
       database, against an earlier report given as ``PORT_BEFORE``
   * - ``make pin-table``
     - The pin plan's table for the integration notes, generated from the plan
   * - ``make hold-report``
     - The hold buffers of the final database by endpoint class and by the
       stage that inserted them, against sign-off's hold slack, then the scan
       links' skew, SI hold and clock-to-Q, and the corner that needs each pad
   * - ``make scan-enable-report``
     - The ``scan_en`` tree, its arrival and slack at every SE pin in the
       shift mode at SS and FF, and the worst capture path at the shift
       clock, after a held-``scan_en`` case that it must refuse
   * - ``make model``
     - The Murphi models of the protocol (outside CI)
   * - ``make ci``
     - The bench, synthesis to detailed placement, equivalence, the early
       sign-off and the floorplan checks of the base
   * - ``.ci/run``
     - What CI runs on every landing, which adds revision 1's and 2's
       benches, revision 2's race case and the grade's placement, early
       sign-off and floorplan checks

``build/`` holds every output and is never committed.

Documents and pictures
----------------------

- The Quilotoa-RTX specification (``doc/spec.rst``) gives the floorplan, the
  spare cells, clocking, budgets, the RTL freeze and the procedure for a
  metal-only change.
- The Quilotoa-RTX interface (``doc/interface.rst``) gives the ports, record
  formats, slot rules, the ring frame, registers and counters, and what
  revisions 1 and 2 change.
- The Quilotoa-RTX design review (``doc/design_review.rst``) holds the review
  table, each finding with its fix and the test or run that covers it.
- The pin plan's tables (``doc/pin_plan.rst``) are generated from
  ``flow/pin_plan.tsv`` by ``make pin-table`` and included under Pins.
- The Quilotoa-RTX testbench (``tb/README.rst``) describes the bench and its
  known weaknesses.
- ``runs/`` holds the table of runs and a record of each run that decided
  something, among them the spare cells (``runs/spares.rst``), the metal
  changes (``runs/eco1.rst``, ``runs/eco2.rst``), the 950 MHz grade
  (``runs/grade_950.rst``, with its worst path of each class in
  ``runs/grade_950_paths.rst``), the power ratio check
  (``runs/power_ratio_rev2.rst``), the traces of the random draws
  (``runs/random_phase.rst``) and release 1.6 (``runs/release_1_6.rst``). The release record (``runs/releases.rst``)
  gives every release from 1.0 on with its commit, its runs, its verdicts and
  what changed.
- ``eco/`` holds revision 1's RTL and testbench patches, its cones and taps,
  and the scripts of the metal changes, and ``eco/rev2/`` holds revision 2's
  patches, cones, taps and make include.
- ``grade/`` holds the 950 MHz grade's constraint patch, its source script,
  its layout settings and its make include.
- ``tools/`` names the tools, their versions and which one runs each step.

The drop maps ``doc/ir_virus.png`` and ``doc/ir_sustained.png`` show the two
workloads on revision 2's database, from sign-off's ir checks in run
``release_1_4``, drawn by ``scripts/reports/ir_map.py`` (``make ir-report``
draws the base's). The routed layout picture ``doc/quilotoa_rtx.png`` shows
the base from run ``release_1_3``, which is the same database.
``doc/eco1_change.png`` shows revision 1's rerouted nets (``make
eco-picture``, run ``release_1_3``), and ``doc/eco2_change.png`` shows
revision 2's (``make eco2-picture``, development build of the same
database). ``doc/quilotoa_rtx_950.png`` shows the routed 950 MHz grade
(``make grade-picture``, run ``grade_second``, the database that run
``release_1_5`` and ``release_1_6`` rebuilt).
