Quilotoa-RTX integration
========================

Quilotoa-RTX (``quilotoa_rtx``) is a flat ASAP7 block of 70,588 placed cells
with four lanes and eight SRAMs. It runs on the 850 MHz core clock ``clk``
and on the 100 MHz register-ring clock ``ring_clk``, and it carries 16 scan
chains. It takes NACK records and trim notices on its west edge and sends
retransmit bursts and window updates from its east edge, and you reach its
registers over the ring on its south edge. The ports and the record formats
are given in the Quilotoa-RTX interface, and this guide adds what you need to
place, feed, clock and test the block in the NIC top level.

You receive revision 3 at 850 MHz, or the 950 MHz grade, which carries the
same logic at a 1.052 ns core period (see 950 MHz grade). Revision 3 is
revision 2's logic with three mends, which close rows 53 to 55 of the
Quilotoa-RTX design review:

- A go-back slot owes PSNs only while its resume PSN is behind its next PSN
  after every update, so a record that later moves the next PSN can't make
  the slot send PSNs that no record reported lost.
- A window resend issues only in a slot that neither the queue head nor a
  drain can use, so a saturated lane keeps its queue and drain rates whatever
  ``window_ready`` does.
- ``nack_ready`` and ``trim_ready`` are cleared asynchronously by the
  synchronized core reset, so they are low at every ``clk`` edge at which the
  core is in reset.

The Quilotoa-RTX interface gives each case (Revisions, Resets). Revision 3 is
not a metal change. It is synthesized and laid out afresh at 1.176 ns on the
outline, pin plan, bumps and M8/M9 grid of the base layout, with sign-off
configuration ``signoff/quilotoa_rtx_rev3.toml`` and build folder
``build/quilotoa_rtx_rev3``. The grade is laid out afresh in the same way in
``build/quilotoa_rtx_950``. Both carry the base's 56 clusters of spare cells
(1,008 cells, 98.8 um2), all of them unused, for a later metal change.

``make signoff`` builds and signs off these two parts. Release 1.7 is commit
3dde572, and its release run ``release_1_7`` builds both from a clean
checkout of that commit with ``make signoff SIGNOFF_OPTIONS=--release``.
The release record (``runs/releases.rst``) gives the verdicts of run
``release_1_7`` and the sha256 sums of its final DEFs. The figures below were
measured on the same databases: sign-off's in runs ``signoff_rev3``
(revision 3) and ``signoff_950c`` (grade), with the bench, coverage, mutants
and gate simulation in runs ``signoff_rev3_bench`` and
``signoff_950c_bench``, and the project's in ``make
rev3-checks``, ``make grade-checks``, ``make rev3-ports``, ``make
grade-ports``, ``make rev3-paths`` and ``make grade-paths``, or in the report
that they name. Figures that rest on the SRAMs' typical-only views are
estimates and are marked so.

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

The outline was frozen at the RTL freeze from the base's scan-inserted
netlist at a starting utilization of 52% (Quilotoa-RTX specification,
Floorplan, and RTL freeze). Every part keeps it, so that the pins, bumps and
grid below hold for all of them. Revision 3's mends add 119 um2 of cells at
synthesis, so ``check-utilization`` gives 52.50% on revision 3's floorplan
(``make rev3-checks``), and 52.79% on the grade's, which is synthesized at
the shorter period (``make grade-checks``). Both lie outside the check's
window of 52 +/- 0.5%, and the check fails both parts. The floorplan checks
in CI report the same item as waived, with that reason.

Pins
----

Signal pins lie on three edges, and the north edge has none. The pin plan
(``flow/pin_plan.tsv``) gives every signal pin its place, and the floorplan
stage places each pin there once, fixed. No later stage moves a pin, so the
positions below hold for every layout of this outline, and a change of them
is a change of the plan. The floorplan checks (``make rev3-floorplan-check``
and ``make grade-floorplan-check``, in CI) hold the placed DEF to the plan
pin by pin, and ``check-pin-plan`` in ``make rev3-checks`` and ``make
grade-checks`` holds the final DEF to it.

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
     - VDD at y = 4.688 + 6.25k (26 straps) from x = 1.808 to 207.552,
       VSS at y = 7.813 + 6.25k (26 straps) from x = 7.013 to 202.363

The M9 straps are the block's VDD and VSS pins in the abstract. A VDD strap
sits 1.562 um left of each bump column, so a pad covers two straps of its
net (at x - 1.562 and x + 4.688 for a VDD bump, x - 4.688 and
x + 1.562 for a VSS bump). Below M8 the grid carries M7 straps (0.544 um at
10.8 um), M6 and M5 straps (at 5.4 um), the M1 and M2 rails, and M5 straps
over the SRAMs' M4 supply pins. The Quilotoa-RTX specification gives the
reasons (Power grid and IR drop). The strap counts and extents above are
those of the final DEFs of revision 3 and the grade, which have the same
grid.

The drop analysis fed each net only at the feed points that the power grid
stage writes into the sign-off settings, and sign-off checks that the stage
wrote the committed ones. Each bump gives four points, 2 um and 6 um above
and below its centre, on each of the two straps of its net under the pad, so
8 points a bump and 48 a net. Your top must therefore provide these twelve
bumps with the nets in the table, over a block placed at N with the bump
centres at 25 + 50i um from its origin in x and in y. A flipped or rotated
placement, or a bump grid at another offset, swaps or moves the nets under
the pads, and the drop must then be analysed again with the new feed points.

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
figures below are measured from the clock pin, without the analysis derates,
on revision 3. The grade's are given under 950 MHz grade.

.. list-table:: Clock tree of ``clk`` on revision 3
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Insertion delay, latest sink
     - 250.5 ps
     - 188.0 ps
     - 153.3 ps
     - ``check-clock``
   * - Earliest sink
     - 218.4 ps
     - 162.7 ps
     - 129.7 ps
     - ``check-clock``
   * - Skew over 11,251 register and SRAM clock pins
     - 32.1 ps
     - 25.3 ps
     - 23.6 ps
     - ``check-clock``
   * - Mean arrival, all sinks
     - 234.7 ps
     - 174.8 ps
     - 141.5 ps
     - ``check-clock``
   * - Mean arrival, 414 port registers
     - 231.2 ps
     - 172.7 ps
     - 140.2 ps
     - ``make rev3-ports``, below
   * - Farthest port register from the mean of all sinks
     - 15.6 ps
     - 10.6 ps
     - 7.7 ps
     - ``check-clock``

The limits are 350 ps of insertion delay and 80 ps of skew at each corner, and
59 ps (5% of the period) between a port register and the mean. The
``check-clock`` figures of the table come from ``make rev3-checks``. The
sign-off report of run ``signoff_rev3`` gives a mean clock arrival of
225.8 ps at SS, 168.9 ps at TT and 137.3 ps at FF, and port registers in
``func`` at most 12.7 ps from it. The sign-off extracts the routed database
again with different settings and counts a different set of port registers,
so its means lie up to 8.9 ps below the check's. The check's figures are
taken on the SPEF that you receive, and are the ones your timing at the top
will reproduce.

The port registers of each interface, and the mean of their clock arrival,
are:

.. list-table:: Clock arrival at the port registers of revision 3
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Interface
     - Registers
     - SS, mean (range)
     - TT, mean (range)
     - FF, mean (range)
   * - NACK records
     - 197
     - 234.4 (227.7 to 242.0) ps
     - 174.3 (170.1 to 178.9) ps
     - 140.8 (137.9 to 143.9) ps
   * - Trim notices
     - 101
     - 226.9 (219.1 to 231.8) ps
     - 169.9 (164.3 to 173.6) ps
     - 138.0 (133.9 to 141.1) ps
   * - Bursts
     - 66
     - 232.2 (227.6 to 239.4) ps
     - 174.5 (171.0 to 179.8) ps
     - 142.7 (139.1 to 146.7) ps
   * - Window updates
     - 50
     - 225.8 (221.2 to 234.6) ps
     - 169.8 (167.1 to 175.2) ps
     - 138.9 (137.3 to 142.0) ps
   * - Register ring (``ring_clk``)
     - 103
     - 132.0 (130.9 to 132.6) ps
     - 97.5 (96.8 to 98.5) ps
     - 77.8 (76.9 to 79.7) ps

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
``make rev3-ports`` runs it on revision 3's build folder, and ``make
grade-ports`` on the grade's, each followed by ``make port-report``.

The ring clock's tree is small: 430 sinks, 133.6 ps of insertion delay at SS
(99.7 ps at TT, 80.7 ps at FF) and 5.3 ps of skew at SS (5.2 ps at TT,
5.1 ps at FF), from ``check-clock``. Its mean arrival is 130.7 ps at SS,
96.7 ps at TT and 77.8 ps at FF.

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
two-stage synchronizer that asserts at once and releases on the domain's clock.
The registers use the synchronized reset synchronously, except the
``nack_ready`` and ``trim_ready`` registers, which the synchronized core reset
clears asynchronously. Both clocks must therefore run while their resets are
asserted, and each pin must stay low for at least two cycles of the clock of
its domain.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``rst_n`` is asserted
     - While ``ring_rst_n`` is asserted
   * - ``nack_ready``, ``trim_ready``
     - Low at every ``clk`` edge from the fall of ``rst_n``, and until the
       clearing sweep ends
     - Unaffected
   * - ``burst_valid``, ``window_valid``
     - Low from the first ``clk`` edge, and until the clearing sweep ends
     - Unaffected, records and bursts keep flowing
   * - ``burst_data``, ``window_data``
     - Not reset, and they can change while their valid is low
     - Unaffected
   * - ``nack_*``, ``trim_*``, ``burst_ready``, ``window_ready`` inputs
     - Ignored, because the readies are low and nothing is sent. A record
       offered at the first ``clk`` edge is not taken.
     - Taken as usual
   * - ``ring_out_valid``, ``ring_out_data``
     - Frames keep passing, and core accesses return status 1 (core not
       ready) until the ring node's registered ready sees the end of the
       sweep (see Register ring)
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
       ``rst_n`` to the rise of both readies, in each of the 71 core resets
       of the twelve bench runs, in runs ``signoff_rev3_bench`` and
       ``signoff_950c_bench``.
       The ring sees the end of the sweep as STATUS bit 0 one ``ring_clk``
       edge after its synchronizer does (see Register ring).
   * - Ring (``ring_rst_n``)
     - The node takes its first byte at the third rising edge of
       ``ring_clk`` when the pin rises a setup time ahead of an edge. Allow
       one edge more (the fourth) for the synchronizer.

The release at the clear pins of the two ready registers is timed as
recovery and removal from the core reset synchronizer. On revision 3 these
two registers hold the worst recovery slack (+876.5 ps at SS) and the worst
removal slack (+73.4 ps at FF) of the block (run ``signoff_rev3``).

The handshake between the domains leaves reset in a fixed order. The ring
end leaves with the ring's synchronized reset, but not before the second
``ring_clk`` edge after the core's releases, and the core end follows two
``clk`` edges after the ring end. Ring commands therefore reach the core only
once both clocks run. ``test_mode`` must be low in the functional mode,
because it holds both synchronized resets inactive.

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

Read REV (0x02) to tell the parts apart: revision 0 answers status 3, and
revisions 1 to 3 answer status 0 with their number in data byte 0. Revision
3 and the grade both read 3, so the ring does not tell the grade from
revision 3 (see 950 MHz grade).

STATUS bit 2 tells you that a reset of the core dropped a core access. Read
STATUS after each core access, once bit 1 is clear: bit 2 clear means the
access completed, and bit 2 set means that it was dropped and must be
repeated. The read clears bit 2. After a ring reset, repeat any access that
was in flight, because a ring reset clears bit 2 without reporting it.

The ring node registers the core's ready (``core_ready_last``), and STATUS
bit 0 and every status decision read that register. Ready therefore reaches
them one ``ring_clk`` edge after the synchronizer, both when a core reset
starts and when its sweep ends, and the status byte and the ring node's own
status always take the same value. A CMD_EXEC or SNAP write is launched at
its last byte only if the core was ready at the edge before. A write that was
answered 0 but whose core left ready before its last byte (a short core
reset, for example) is withheld and reported in bit 2 as a drop, so a write
answered 0 either completes or sets bit 2. A core reset with no access
pending sets no bit. A snapshot whose acknowledge meets the clearing edge of
a core reset holds the counts taken before the reset. The Quilotoa-RTX
interface gives every case, and how revisions 0 to 2 differ (Revisions,
Resets).

Scan and test
-------------

All registers are scan flops except the eight flops of the four reset
synchronizers and the ``nack_ready`` and ``trim_ready`` registers. Those ten
are flops with an asynchronous reset (``DFFASRHQNx1_ASAP7_75t_L``), which have
no scan form, and the SRAMs are not on the chains either. Chains 0 to 14 hold
the 11,237 scan flops on ``clk`` and chain 15 holds the 426 on ``ring_clk``,
and no chain mixes the two clocks.

The chains are stitched by location after the first global placement. Each
takes an equal share of its clock's flops as a band from west to east, so
that chain 0 lies furthest west of the ``clk`` chains, climbs the west half
of its band in rows 2.16 um apart and comes down the east half. The stitch
then moves the chain's flop nearest its ``scan_out`` pin to the end of the
chain. Both ends of every chain therefore lie near the south edge, within
46.4 um of its scan pins on revision 3 and 34.7 um on the grade
(``check-pin-plan``, limit 60 um). After the clock tree is built, each chain
is ordered again so that it takes the flops of one clock-tree leaf in a row,
with its flops, head and tail unchanged.

The lengths and inversions below were traced in the final netlists by
``check-scan-shift`` (``make rev3-checks``, ``make grade-checks``), which
then shifted a pattern through each chain in simulation without a wrong bit.
Some links pass through a pair of inverters that the layout added, so a
chain inverts once for each flop and twice for each pair. The two parts have
the same chain lengths and polarities, but their chains hold other flops in
another order.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions, revision 3
     - Inversions, grade
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 1
     - ``clk``
     - 749
     - 753
     - 753
     - inverted
   * - 2
     - ``clk``
     - 749
     - 751
     - 749
     - inverted
   * - 3
     - ``clk``
     - 749
     - 751
     - 755
     - inverted
   * - 4
     - ``clk``
     - 749
     - 755
     - 753
     - inverted
   * - 5
     - ``clk``
     - 749
     - 759
     - 749
     - inverted
   * - 6
     - ``clk``
     - 749
     - 749
     - 753
     - inverted
   * - 7
     - ``clk``
     - 750
     - 754
     - 752
     - true
   * - 8
     - ``clk``
     - 749
     - 755
     - 755
     - inverted
   * - 9
     - ``clk``
     - 749
     - 755
     - 751
     - inverted
   * - 10
     - ``clk``
     - 749
     - 751
     - 755
     - inverted
   * - 11
     - ``clk``
     - 749
     - 753
     - 749
     - inverted
   * - 12
     - ``clk``
     - 749
     - 763
     - 755
     - inverted
   * - 13
     - ``clk``
     - 749
     - 753
     - 749
     - inverted
   * - 14
     - ``clk``
     - 750
     - 756
     - 756
     - true
   * - 15
     - ``ring_clk``
     - 426
     - 426
     - 426
     - true

ASAP7's scan flop has only an inverted output, so each stage inverts. A
chain delivers its input inverted when it holds an odd number of inversions,
and your pattern tools must account for it.

Your pattern tools must take revision 3's chain order from
``build/quilotoa_rtx_rev3/4_1_scan_chains.txt`` and the grade's from
``build/quilotoa_rtx_950/4_1_scan_chains.txt``, because each part's chains
are stitched and ordered in its own layout. A part whose REV reads 2 is
revision 2, whose chain order is rebuilt at commit 64246d7 (release 1.6).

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
ahead of it. It is timed in ``shift`` to all 11,962 of its loads, the scan
enables of 11,663 flops and the test enables of 299 clock gates, and reaches
the 431 loads on ``ring_clk`` as an ordinary path at 10 ns, because both
clocks come from the same tester edge. ``test_mode`` is a constant in both
modes. The layout built the ``scan_en`` tree for a capture edge at the core
period, with at most 64 loads a net. On revision 3 it holds 199 buffers and
402 inverters in 12 levels, and on the grade 206 buffers and 376 inverters in
10 levels.

.. list-table:: ``scan_en`` in ``shift``
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Revision 3, SS
     - Revision 3, FF
     - Grade, SS
     - Grade, FF
   * - Worst setup slack at an SE pin
     - +5,462.0 ps
     - +5,686.1 ps
     - +5,480.5 ps
     - +5,686.3 ps
   * - Worst hold slack at an SE pin
     - +35.3 ps
     - +27.9 ps
     - +56.1 ps
     - +34.5 ps
   * - Delay from the port to the SE pins, earliest to latest
     - 52.5 to 362.9 ps
     - 30.9 to 212.0 ps
     - 110.3 to 354.5 ps
     - 69.4 to 203.0 ps
   * - Latest arrival at an SE pin from the clock edge
     - 4,609.9 ps
     - 4,359.6 ps
     - 4,594.8 ps
     - 4,347.3 ps

Every figure of the table comes from ``make scan-enable-report``, which
``make rev3-checks`` and ``make grade-checks`` run on each part's build
folder and which reads the flow's own SPEF. Sign-off's slack check, in which
every timing item passed in both modes at SS, TT and FF (runs
``signoff_rev3`` and ``signoff_950c``), times the same pins. The worst
capture path inside a clock has +8.85 ns of setup slack at SS on revision 3
and +8.84 ns on the grade (the same report), and the worst hold slack in
``shift`` is +6.7 ps at FF on revision 3 and +10.6 ps on the grade
(sign-off).

Views
-----

You receive the views of revision 3 in ``build/quilotoa_rtx_rev3/handoff/``,
which ``make handoff`` fills from revision 3's final database, and those of
the grade in ``build/quilotoa_rtx_950/handoff/``, which ``make handoff-950``
fills in the same way. Each package holds a manifest of the SHA-256 sums of
its files (``MANIFEST.sha256``) and the sums of the database that it comes
from (``database.sha256``), and it is refused unless every view was built
from the database that the whole sign-off run judged. For release 1.7 that
is run ``release_1_7`` at commit 3dde572. The two packages have the same pins
and abstract outline, and each has its own timing models. A part whose REV
reads 2 needs revision 2's views, which are rebuilt at commit 64246d7
(release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - How it was made
   * - ``lef/quilotoa_rtx.lef``
     - Abstract of the final database, with the pins and the M9 supply
       straps as pins and every layer from M1 to M9 obstructed over the
       outline
   * - ``lib/quilotoa_rtx_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode, one corner in each session
       (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), from that corner's
       Liberty, the final SPEF and the functional constraints without their
       ``set_driving_cell`` lines, with the clocks propagated. The driving
       cell is left out because the model would otherwise count it into
       every input arc. Loading several corners in one session gave the fast
       model the slow clock-to-output, so each corner is written in a
       separate session.
   * - ``lib/quilotoa_rtx_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the ``shift`` mode, written in the same way from the
       shift constraints without their ``set_driving_cell`` lines, for
       timing the scan chains and ``scan_en`` through the block
   * - ``netlist/quilotoa_rtx.v``
     - Final netlist, with the scan chains stitched and the clock trees
       built
   * - ``spef/quilotoa_rtx_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the routed design. The kit has one set of extraction
       rules, so the three files of each part are the same.
   * - ``gds/6_final.gds``
     - Layout merged from the final DEF and the standard cells' layouts.
       The SRAMs have no layout in the kit and stay empty cells, which you
       must replace with the memory layouts.
   * - ``sdc/quilotoa_rtx_func.sdc``, ``sdc/quilotoa_rtx_shift.sdc``
     - Constraints of the two modes, written with the tree built and the
       clocks propagated, so that the port delays refer to a register pin at
       the mean clock arrival. The shift constraints name the core and ring
       registers in full for the core-to-ring bound, so the shift file is
       about 1.9 MB.
   * - ``signoff/report.json``, ``signoff/timing.txt``
     - Sign-off's report of the whole run, and its slack items with the
       worst setup and hold path of each mode and corner
   * - ``ir/virus/``, ``ir/sustained/``
     - The voltage files of both workloads from sign-off, and the report of
       the sustained run

You time the functional mode with the functional models and the shift mode
with the shift models. Each model's port arcs (setup and hold at the inputs,
clock to output at the outputs) agree with flat timing of the routed database
at the same corner, for each of the nine port groups of the functional models
at SS, TT and FF, the resets and scan ports included (``check-timing-model``,
limit 5 ps). On revision 3 they agree within 0.84 ps, the largest difference
being +0.84 ps on ``window_data[2]`` at SS (``make rev3-checks``), and on the
grade within 0.58 ps (``make grade-checks``). The shift models agree with
flat timing in ``shift`` within 0.57 ps for the scan ports and 0.26 ps for
``scan_en`` on revision 3, and within 0.51 ps and 0.11 ps on the grade (the
same check). The models are written without the analysis derates, so apply
your own derates to them. A reset input's arc is a recovery check against the
model's clock pin, because a Liberty arc can't ignore clock latency as the
block's maximum delay on the reset pins does. Sign-off found +45.5 ps of
setup slack in ``func`` at SS and +6.7 ps of hold slack at FF on revision 3
(run ``signoff_rev3``), and +30.7 ps and +10.6 ps on the grade (run
``signoff_950c``).

Both modes share the structure below and differ in their periods and case
analysis. The periods and budgets are revision 3's, and the grade's are given
under 950 MHz grade.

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
Each ready input drives the load enables of its stream's output and skid
registers, and it can't be registered first without sending a record twice
or halving the stream. The Quilotoa-RTX specification gives the split of
each interface (Timing).

Every interface keeps its budget on both parts. The table gives the worst
setup slack at SS and the worst hold slack at FF of each interface in
``func``, from ``make rev3-ports`` and ``make grade-ports`` on the flow's own
SPEF, each against its own part's budgets. The NACK inputs have the least
setup slack on both parts.

.. list-table:: Port paths in ``func``
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Ports
     - Revision 3, setup (SS)
     - Revision 3, hold (FF)
     - Grade, setup (SS)
     - Grade, hold (FF)
   * - ``nack_valid``, ``nack_data`` in
     - +110.9 ps
     - +10.3 ps
     - +79.1 ps
     - +20.3 ps
   * - ``nack_ready`` out
     - +315.2 ps
     - +59.4 ps
     - +265.5 ps
     - +50.4 ps
   * - ``trim_valid``, ``trim_data`` in
     - +172.7 ps
     - +20.2 ps
     - +109.1 ps
     - +17.6 ps
   * - ``trim_ready`` out
     - +378.4 ps
     - +56.7 ps
     - +289.0 ps
     - +60.8 ps
   * - ``burst_ready`` in
     - +341.9 ps
     - +34.2 ps
     - +232.7 ps
     - +31.4 ps
   * - ``burst_valid``, ``burst_data`` out
     - +382.4 ps
     - +59.6 ps
     - +343.4 ps
     - +48.2 ps
   * - ``window_ready`` in
     - +308.8 ps
     - +34.5 ps
     - +246.9 ps
     - +35.2 ps
   * - ``window_valid``, ``window_data`` out
     - +320.6 ps
     - +57.7 ps
     - +299.3 ps
     - +44.9 ps
   * - ``ring_in_*`` in
     - +5,167.9 ps
     - +16.1 ps
     - +5,400.3 ps
     - +17.2 ps
   * - ``ring_out_*`` out
     - +5,768.6 ps
     - +55.7 ps
     - +5,774.8 ps
     - +48.3 ps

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
9,408 ns for the sustained workload at 1.176 ns). The whole sign-off run
measures the virus, and ``make rev3-ir-signoff-sustained`` (``make
grade-ir-signoff-sustained`` for the grade) runs the same two checks on the
sustained workload with the same SRAM power and feed points. ``make signoff``
runs both, and the hand-off package carries their voltage files.

The virus figures below come from the whole sign-off runs ``signoff_rev3``
and ``signoff_950c``, and equal those of run ``release_1_7``. The sustained
figures come from the sustained runs of ``release_1_7``, whose drop maps are
``doc/ir_virus.png`` and ``doc/ir_sustained.png`` for revision 3.

.. list-table:: Virus workload
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 3
     - 950 MHz grade
   * - Power, SRAMs included
     - 59.4 mW (sustained 52.0 mW)
     - 66.7 mW (sustained 58.5 mW)
   * - SRAMs (estimate: stated access power and Liberty power)
     - 38.8 mW
     - 43.1 mW
   * - Standard cells
     - 20.6 mW (clock 4.1, registers 8.1, logic 8.4)
     - 23.6 mW (clock 4.8, registers 9.1, logic 9.6)
   * - Static drop, VDD
     - 1.16% (8.11 mV)
     - 1.24% (8.69 mV)
   * - Static drop, VSS
     - 1.06% (7.43 mV)
     - 1.10% (7.72 mV)
   * - Static drop of the sustained workload, VDD and VSS
     - 0.95% and 0.98%
     - 1.16% and 1.04%

The project check ``check-power-ratio`` gives the standard-cell power of
both workloads from RTL activity: 24.44 mW for the virus and 15.14 mW for the
sustained workload on revision 3, a ratio of 1.614 (at least 1.25, ``make
rev3-checks``), and 27.34 mW, 17.08 mW and 1.601 on the grade (``make
grade-checks``). It counts activity differently from the sign-off power
check, so its figures differ from the table's.

The limit is a static drop of 3% per rail at 1.2 times the virus power, which
is 2.5% at the virus power. At 1.2 times revision 3's virus power the block's
own drop, from the bump pads to the cells, is 9.74 mV (1.39%) on VDD and
8.91 mV (1.27%) on VSS, 46% and 42% of the limit. That leaves 11.26 mV on VDD
and 12.09 mV on VSS for the package and the grid above the bumps. On the
grade the block's own drop at 1.2 times its virus power is 10.42 mV (1.49%)
on VDD and 9.26 mV (1.32%) on VSS, which leaves 10.58 mV and 11.74 mV. Budget
your own drop against the figures of the part that you place, because the
drops of the levels add.

On revision 3 the virus's worst VDD drop lies at a ``clk`` leaf buffer beside
the pin edge of lane 1's list SRAM (85.0, 132.6 um), and its worst VSS drop
at a register in the ingest region west of lane 0's column (21.9, 137.2 um).
Both lie in the strip above the top bump row (y = 125 um), which is fed from
below only. On the grade both worst drops lie at the clock buffer of lane 1's
list SRAM (85.0, 166.1 um on VDD and 85.0, 165.8 um on VSS), under the north
edge. Note that sign-off counts every SRAM at its full access power, although
the sustained workload enables them on 75% of the cycles (87.5% in lane 3),
so the sustained SRAM power is counted high by up to about 4.2 mW on
revision 3 and 4.7 mW on the grade.

Targets and results
-------------------

The table gives every target of the block with the figures of revision 3 and
the grade. Sign-off's figures come from runs ``signoff_rev3`` and
``signoff_950c``, and the project's from the target or check that the row
names, run on the same routed databases. The bench, coverage, mutant and
gate simulation figures come from runs ``signoff_rev3_bench`` and
``signoff_950c_bench``. Figures
that rest on the SRAMs' typical-only models (timing of paths through them,
their power) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 16 21 21 18

   * - Target
     - Limit
     - Revision 3
     - 950 MHz grade
     - Source
   * - Core clock setup at SS (``func``), at 850 and 950 MHz
     - slack at least 0
     - +45.5 ps
     - +30.7 ps
     - sign-off, slack
   * - Scan shift at 100 MHz, setup at SS (``shift``)
     - slack at least 0
     - +944.8 ps
     - +802.5 ps
     - sign-off, slack
   * - Hold, both modes, all corners
     - slack at least 0
     - +6.7 ps (FF)
     - +10.6 ps (FF)
     - sign-off, slack
   * - Recovery and removal, all corners
     - slack at least 0
     - recovery +876.5 ps (SS), removal +73.4 ps (FF)
     - recovery +625.1 ps (SS), removal +149.8 ps (FF)
     - sign-off, slack
   * - ``scan_en`` to every scan flop and clock gate (``shift``)
     - slack at least 0
     - setup +5,462.0 ps (SS), hold +27.9 ps (FF)
     - setup +5,480.5 ps (SS), hold +34.5 ps (FF)
     - ``make scan-enable-report``
   * - Hold buffers
     - at most 1,760
     - 1,558
     - 1,574
     - ``make rev3-ports``, ``make grade-ports``
   * - Instances
     - about 50,000 (ceiling 100,000)
     - 63,169 after synthesis, 70,588 placed
     - 64,142 after synthesis, 72,602 placed
     - sign-off, size and placement
   * - Spare cells
     - about 1% of the standard cells, a whole cluster within 20 um of
       every cell
     - 1,008 cells, 98.8 um2 (0.97%), none used
     - 1,008 cells, 98.8 um2 (0.95%), none used
     - placement log
   * - Equal to its RTL
     - proved
     - revision 3's patched RTL
     - revision 3's patched RTL
     - sign-off, rtl and equiv
   * - Clock insertion delay, ``clk``, every corner
     - at most 350 ps
     - 250.5 (SS), 188.0 (TT), 153.3 ps (FF)
     - 242.2 (SS), 180.9 (TT), 148.7 ps (FF)
     - ``check-clock``
   * - Clock skew over register and SRAM clock pins, ``clk``
     - at most 80 ps
     - 32.1 (SS), 25.3 (TT), 23.6 ps (FF)
     - 27.0 (SS), 21.7 (TT), 20.5 ps (FF)
     - ``check-clock``
   * - Port registers from the mean clock arrival
     - at most 5% of the period (59 ps, grade 52.6 ps)
     - 15.6 (SS), 10.6 (TT), 7.7 ps (FF)
     - 12.8 (SS), 10.2 (TT), 8.9 ps (FF)
     - ``check-clock``
   * - Static IR drop at the virus power, per rail
     - at most 2.5% (3% at 1.2 times)
     - VDD 1.16% (8.1 mV), VSS 1.06% (7.4 mV)
     - VDD 1.24% (8.7 mV), VSS 1.10% (7.7 mV)
     - sign-off, ir
   * - Power of the virus run, SRAMs included
     - reported
     - 59.4 mW (SRAMs 38.8 mW, an estimate)
     - 66.7 mW (SRAMs 43.1 mW, an estimate)
     - sign-off, power
   * - SRAM accesses in the virus window
     - every SRAM each cycle
     - 100% for each of the eight
     - 100% for each of the eight
     - sign-off, bench
   * - Virus standard-cell power against the sustained run's
     - at least 1.25 times
     - 1.614 (24.44 against 15.14 mW)
     - 1.601 (27.34 against 17.08 mW)
     - ``check-power-ratio``
   * - Hand-off timing models against flat timing
     - within 5 ps
     - within 0.84 ps, both modes, SS, TT and FF
     - within 0.58 ps, both modes, SS, TT and FF
     - ``check-timing-model``
   * - SLVT share of instances
     - at most 35%
     - 8.16% (5,759 of 70,596)
     - 12.21% (8,869 of 72,610)
     - ``check-vt-share``
   * - Starting utilization
     - 52% (+/- 0.5%)
     - 52.50%, fails (see Outline)
     - 52.79%, fails (see Outline)
     - ``check-utilization``
   * - Die area at RTL freeze
     - at most 34,911 um2
     - 34,911 um2 (208.548 x 167.400 um)
     - the same
     - sign-off, size
   * - Sustained workload
     - at least 1,000 events and 500 bursts per 1,000 cycles
     - 1,000 and 562
     - 1,000 and 562
     - sign-off, bench
   * - First burst to an idle connection
     - at most 16 cycles
     - 12 cycles (go-back slot 14)
     - 12 cycles (go-back slot 14)
     - sign-off, bench
   * - Line and branch coverage
     - at least 90%
     - 100%, 99.7%
     - 100%, 99.7%
     - sign-off, coverage
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 100% (30 of 30), 100% (20 of 20)
     - 100% (30 of 30), 100% (20 of 20)
     - sign-off, mutants
   * - Gate simulation, synthesized and final netlists
     - every bench run passes
     - 12 of 12 from four start states
     - 12 of 12 from four start states
     - sign-off, gatesim
   * - Faults of revision 2 (design review, rows 53 to 55)
     - every case fails on revision 2's RTL and passes
     - 13, 1 and 6 cases of ``goback_resume``, ``resend_slots`` and
       ``reset_edge``
     - the same RTL
     - ``make rev3-cases``
   * - DRC and router violations
     - 0
     - 0, 0
     - 0, 0
     - sign-off, drc and routing
   * - Scan shift through all 16 chains
     - every chain shifts
     - 16 of 16 (426 to 750 flops)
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
     - 46.4 um
     - 34.7 um
     - ``check-pin-plan --chains``

The sustained workload's power and drop (52.0 mW, 0.95% and 0.98% on
revision 3, 58.5 mW, 1.16% and 1.04% on the grade, run ``release_1_7``) are
reported by ``make rev3-ir-signoff-sustained`` and ``make
grade-ir-signoff-sustained`` (see Power and IR drop), and carried in the
hand-off package.

950 MHz grade
-------------

The 950 MHz grade is revision 3's RTL at a core period of 1.052 ns,
synthesized and laid out afresh on the outline, pin plan, bumps and power
grid of revision 3 (configuration ``signoff/quilotoa_rtx_950.toml``). The
sections Outline, Pins, and Power grid and bumps therefore hold for it as
they stand. Its resets, register ring and scan protocol behave as revision
3's, but its cells, clock trees, scan chains and port timing are its own, and
the other sections give its measured figures beside revision 3's. REV reads
3 on the grade, as on revision 3, so the NIC must know from its own build
which part it carries.

The grade's constraints differ from revision 3's in the core period, in
the four core interfaces' budgets, which keep their share of the period, and
in the maximum delay of the clock crossings and the reset pins, which stays
one core period (1.052 ns). The ring, the scan ports in ``shift`` and
``scan_en`` keep their 4.0 ns at 10 ns. The functional ports keep their
``func`` budgets in ``shift``.

.. list-table:: What differs in the grade
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Revision 3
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

The grade's clock trees are built as for the 850 MHz part, with no skew on
purpose, but their cells are their own, so their arrivals are too. You must
clock the partners of the four core interfaces at the grade's mean arrival at
its port registers, which is about 5.5 ps earlier at SS than revision 3's,
and clock the ring's partner at the grade's ring arrival, which is about
21 ps later at SS. Balance the top level's trees with the grade's own views.
The figures below come from ``make grade-checks`` and ``make grade-ports``
on the grade's database, and are measured from the clock pin without the
analysis derates.

.. list-table:: What the top level sees on the grade
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, latest sink
     - 242.2 ps
     - 180.9 ps
     - 148.7 ps
   * - ``clk`` skew
     - 27.0 ps
     - 21.7 ps
     - 20.5 ps
   * - ``clk`` mean arrival, all sinks (revision 3)
     - 229.7 ps (234.7)
     - 170.6 ps (174.8)
     - 137.8 ps (141.5)
   * - ``clk`` mean arrival, 414 port registers (revision 3)
     - 225.7 ps (231.2)
     - 167.4 ps (172.7)
     - 134.8 ps (140.2)
   * - Farthest port register from the mean of all sinks
     - 12.8 ps
     - 10.2 ps
     - 8.9 ps
   * - ``ring_clk`` mean arrival, 103 port registers (revision 3)
     - 153.4 ps (132.0)
     - 113.6 ps (97.5)
     - 91.2 ps (77.8)
   * - ``ring_clk`` insertion delay and skew
     - 156.9 and 5.2 ps
     - 117.0 and 5.8 ps
     - 94.9 and 6.6 ps

The port paths of the grade are given with revision 3's under Views. The
grade's hold buffers number 1,574 (revision 3: 1,558).

The SRAM access power is scaled by 950/850 in both workloads. ``make
handoff-950`` fills ``build/quilotoa_rtx_950/handoff/`` with the grade's
views, in the same files and with the same manifest as revision 3's package.
Your pattern tools must take the grade's chain order from
``build/quilotoa_rtx_950/4_1_scan_chains.txt`` (see Scan and test).

Estimates and gaps
------------------

The following figures rest on estimates:

- The SRAMs come with a typical Liberty view only, which all corners use.
  Paths through them (the read cycle after the SRAM clock-to-output, about
  218 ps plus 10%), their clock pin arrivals and their power are estimates,
  which the derates above only partly cover.
- The SRAM power counts a stated access power of 3.0 mW for each list SRAM
  and 1.8 mW for each state SRAM at full access rate, 19.2 mW for the eight
  (21.4 mW on the grade). The power that the SRAMs' Liberty gives comes on
  top of it, which is why the SRAMs reach 38.8 mW at the virus in run
  ``signoff_rev3`` (43.1 mW in run ``signoff_950c``), so the SRAM power and
  the drop near the SRAMs are likely counted high.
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
- The status race that revision 2 closed, and revision 3 keeps closed
  (Quilotoa-RTX design review, row 29), can't be shown in zero-delay
  simulation, and the sign-off bench may not reach inside the design. A race
  model outside sign-off (``make eco2-race-case``, in CI) forces the
  synchronized reset and deposits the status register. It covers one timing
  of the race, in which the status register sees the core reset one edge
  before the status byte, on revision 2's ring node, which revision 3 keeps
  but for its REV value. Revision 1 fails it and revision 2 passes.
- The reset edge cases of revision 3's bench run in zero-delay simulation. A
  reset that falls within the recovery or removal time of ``clk`` is not
  simulated, and only sign-off's recovery and removal checks cover it.

Building and checking
---------------------

The commands below build and check both parts of the release. The sign-off
command and the tools that they need are listed in Quilotoa-RTX, Building
and testing.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make rev3-source``
     - Revision 3's sources in ``build/quilotoa_rtx_rev3/src``: the base RTL
       and testbench with the patches of revisions 1, 2 and 3 applied in turn
       (``eco/``, ``eco/rev2/``, ``rev3/``)
   * - ``make rev3-bench``
     - The lock, the design description and the twelve bench runs of
       revision 3's testbench on its RTL (``signoff run
       signoff/quilotoa_rtx_rev3.toml --only lock,design,bench``)
   * - ``make rev3-bench-full``
     - The same with coverage and mutants, then the random-start runs
   * - ``make rev3-cases``
     - Revision 3's fault tests on revision 2's RTL, where every case must
       fail, and on revision 3's, where they must pass
   * - ``make sweep``
     - Revision 3's random run over 480 draws of seed, core period and ring
       clock phase (80 seeds at 1.176 and 1.052 ns, 40 at eight other
       periods), outside CI (``make sweep-ci``: a few drawn ring phases at
       both signed-off periods, in CI)
   * - ``make order-cases``, ``make bench-script-cases``
     - The order cases of revision 2's bench at four ring phases, with each
       bench correction taken out, where they must fail, and the slot trace
       and the sweep on bad inputs, which they must fail
   * - ``make eco2-race-case``
     - Revision 2's bench with the status race model, which must fail on
       revision 1's RTL and pass on revision 2's
   * - ``make rev3-place``
     - Revision 3's synthesis, floorplan, power grid, scan swap, global
       placement, scan stitch, resize and detailed placement
   * - ``make rev3-equivalence``, ``make rev3-early``, ``make
       rev3-floorplan-check``
     - Equivalence of the placed netlist with the RTL, ``signoff run
       --early`` on the placed DEF, and the floorplan, pin plan and scan
       checks after bad cases that must fail
   * - ``make rev3 rev3-gds rev3-views``
     - Clock tree with the scan chains ordered by leaf, routing, ECO, fill,
       final database, GDS and the hand-off views (LEF, Liberty per corner
       and mode, netlist, SPEF, SDC) of revision 3
   * - ``make rev3-signoff``
     - The whole sign-off run of revision 3, sign-off's power and ir on the
       sustained workload (``make rev3-ir-signoff-sustained``), then ``make
       rev3-checks``
   * - ``make rev3-checks``
     - The project's checks on revision 3's database, the ``scan_en`` report
       and ``make rev3-cases`` among them, with ``check-utilization`` last,
       which fails (see Outline)
   * - ``make rev3-ports``, ``make rev3-paths``
     - The clock arrival at the port registers and the port paths, and the
       worst path of each class, of revision 3
   * - ``make grade-source``
     - The grade's sources: revision 3's, with the grade's clock period and
       constraints (``grade/``)
   * - ``make grade-bench``
     - The lock, the design description and the bench runs of revision 3 at
       the grade's clock period
   * - ``make grade-place``, ``make grade-equivalence``, ``make
       grade-early``, ``make grade-floorplan-check``
     - The grade through detailed placement, the equivalence of its placed
       netlist, its early sign-off and its floorplan checks
   * - ``make grade grade-gds grade-views``
     - The grade through routing to its final database, GDS and hand-off
       views, in ``build/quilotoa_rtx_950``
   * - ``make grade-signoff``
     - The whole sign-off run of the grade, its sustained workload and
       ``make grade-checks``
   * - ``make grade-checks``
     - The project's checks on the grade's database, with the port registers
       held to 52.6 ps of the mean arrival, and its ``scan_en`` report, with
       ``check-utilization`` last, which fails (see Outline)
   * - ``make grade-ports``, ``make grade-paths``
     - The clock arrival at the port registers and the port paths, and the
       worst path of each class, of the grade
   * - ``make signoff``
     - Revision 3 and the grade, each built to its final database, GDS and
       views, then their two whole runs side by side, each followed by its
       sustained workload and its project checks. ``SIGNOFF_OPTIONS=--release``
       makes both whole runs release runs. ``check-utilization`` fails both
       parts (see Outline), so the target ends in an error once every other
       check has run
   * - ``make handoff``
     - The hand-off package of revision 3's signed-off database, with a
       manifest of sums, refused when a view is missing or from another
       database (``make handoff-cases`` shows the refusals on revision 3's
       build); ``make handoff-950`` packages the grade in the same way
   * - ``make check-cases``
     - Each project check on its bad case, which it must fail
   * - ``make port-report``, ``make hold-report``, ``make
       scan-enable-report``
     - The worst setup (SS) and hold (FF) path of each interface, the hold
       buffers by endpoint class and inserting stage, and the ``scan_en``
       tree and its slack in ``shift``, on the build folder given as
       ``PORT_STAGES``, ``HOLD_STAGES`` or ``SCAN_ENABLE_STAGES``
   * - ``make pin-table``
     - The pin plan's table for the integration notes, generated from the plan
   * - ``make model``
     - The Murphi models of the protocol (outside CI)
   * - ``make ci``
     - Revision 3's bench with coverage and mutants, its placement,
       equivalence, early sign-off and floorplan checks, and its fault cases
   * - ``.ci/run``
     - What CI runs on every landing, which adds the status race case, the
       order cases, the bench script cases, the drawn ring phases, and the
       grade's placement, early sign-off and floorplan checks

The base (revision 0) and the metal changes of revisions 1 and 2, with their
targets in ``eco/`` and ``eco/rev2/``, are outside ``make signoff`` and CI,
and they ran last at commit 64246d7 (release 1.6). ``build/`` holds every
output and is never committed.

Documents and pictures
----------------------

- The Quilotoa-RTX specification (``doc/spec.rst``) gives the floorplan, the
  spare cells, clocking, budgets, the RTL freeze, the 950 MHz grade, how
  revision 3 is built and the procedure for a metal-only change.
- The Quilotoa-RTX interface (``doc/interface.rst``) gives the ports, record
  formats, slot rules, the ring frame, registers and counters, and what
  revisions 1 to 3 change.
- The Quilotoa-RTX design review (``doc/design_review.rst``) holds the review
  table, each finding with its fix and the test or run that covers it.
- The pin plan's tables (``doc/pin_plan.rst``) are generated from
  ``flow/pin_plan.tsv`` by ``make pin-table`` and included under Pins.
- The Quilotoa-RTX testbench (``tb/README.rst``) describes the bench,
  revision 3's tests and the known weaknesses.
- ``runs/`` holds the table of runs and a record of each run that decided
  something. The release record (``runs/releases.rst``) gives every release
  from 1.0 on with its commit, its runs, its verdicts and what changed.
- ``rev3/`` holds revision 3's RTL and testbench patches, its list of bench
  runs and its make includes. ``eco/`` and ``eco/rev2/`` hold the patches of
  revisions 1 and 2, which revision 3's sources apply first, and the scripts
  of the metal changes.
- ``grade/`` holds the 950 MHz grade's constraint patch, its source script,
  its layout settings and its make include.
- ``tools/`` names the tools, their versions and which one runs each step.

The routed layout pictures ``doc/quilotoa_rtx.png`` (revision 3) and
``doc/quilotoa_rtx_950.png`` (the grade) are drawn from the layouts by
``make rev3-picture`` and ``make grade-picture``.
