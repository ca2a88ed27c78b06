Quilotoa-RTX integration
========================

Quilotoa-RTX (``quilotoa_rtx``) is a flat ASAP7 block of 70,551 placed cells
with four lanes and eight SRAMs. It runs on the 850 MHz core clock ``clk``
and on the 100 MHz register-ring clock ``ring_clk``, and it carries 16 scan
chains. It takes NACK records and trim notices on its west edge and sends
retransmit bursts and window updates from its east edge, and you reach its
registers over the ring on its south edge. The ports and the record formats
are given in the Quilotoa-RTX interface, and this guide adds what you need to
place, feed, clock and test the block in the NIC top level.

You receive revision 4 at 850 MHz, or the 950 MHz grade, which carries the
same logic at a 1.052 ns core period (see 950 MHz grade). Revision 4 is
revision 3's logic with one more mend. Revision 3 is revision 2's logic with
three mends, which close rows 53 to 55 of the Quilotoa-RTX design review, and
revision 4 carries all three:

- A go-back slot owes PSNs only while its resume PSN is behind its next PSN
  after every update, so a record that later moves the next PSN can't make
  the slot send PSNs that no record reported lost.
- A window resend issues only in a slot that neither the queue head nor a
  drain can use, so a saturated lane keeps its queue and drain rates whatever
  ``window_ready`` does.
- ``nack_ready`` and ``trim_ready`` are cleared asynchronously by the
  synchronized core reset, so they are low at every ``clk`` edge at which the
  core is in reset.

Revision 4's own mend closes row 56:

- The drain search takes a go-back NACK's or trim's pending bit at the edge
  at which the update writes it, as if the bit were already set. That row
  wins the grant when it comes first in round-robin order from the search
  pointer, or when no other row is set, unless a drain of that row is in
  flight. An idle go-back slot therefore sends its first burst as early as a
  selective or never-opened slot, after 11 to 12 cycles.

The Quilotoa-RTX interface gives each case (Revisions, Resets). Revision 4 is
not a metal change. It is synthesized and laid out afresh at 1.176 ns on the
outline, pin plan, bumps and M8/M9 grid of the base layout, with sign-off
configuration ``signoff/quilotoa_rtx_rev4.toml`` and build folder
``build/quilotoa_rtx_rev4``. The grade is laid out afresh in the same way in
``build/quilotoa_rtx_950``. Both carry the base's 56 clusters of spare cells
(1,008 cells, 98.8 um2), all of them unused, for a later metal change.

``make signoff`` builds and signs off these two parts. Release 1.8 is commit
dce12d2, and its release run ``release_1_8`` builds both from a clean
checkout of that commit with ``make signoff SIGNOFF_OPTIONS=--release``.
The release record (``runs/releases.rst``) gives the verdicts of run
``release_1_8`` and the sha256 sums of its final DEFs. The figures below were
measured on the databases of layout run ``rev4_second``, whose final DEFs
run ``release_1_8`` rebuilt with the same sha256 sums. Sign-off's come from the whole runs
``signoff_rev4`` (revision 4) and ``signoff_950d`` (grade), which include
the bench, coverage, mutants and gate simulation, and the project's from
``make rev4-checks``, ``make grade-checks``, ``make rev4-ports``, ``make
grade-ports``, ``make rev4-paths`` and ``make grade-paths``, or from the
report that they name. Figures that rest on the SRAMs' typical-only views are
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
grid below hold for all of them. The mends of revisions 3 and 4 add cells at
synthesis, so ``check-utilization`` gives 52.56% on revision 4's floorplan
(``make rev4-checks``), and 52.94% on the grade's, which is synthesized at
the shorter period (``make grade-checks``). Both lie outside the check's
window of 52 +/- 0.5%, and the check fails both parts. The floorplan checks
in CI report the same item as waived, with that reason.

Pins
----

Signal pins lie on three edges, and the north edge has none. The pin plan
(``flow/pin_plan.tsv``) gives every signal pin its place, and the floorplan
stage places each pin there once, fixed. No later stage moves a pin, so the
positions below hold for every layout of this outline, and a change of them
is a change of the plan. The floorplan checks (``make rev4-floorplan-check``
and ``make grade-floorplan-check``, in CI) hold the placed DEF to the plan
pin by pin, and ``check-pin-plan`` in ``make rev4-checks`` and ``make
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
those of the final DEFs of revision 4 and the grade, which have the same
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
on revision 4. The grade's are given under 950 MHz grade.

.. list-table:: Clock tree of ``clk`` on revision 4
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Insertion delay, latest sink
     - 230.3 ps
     - 173.5 ps
     - 142.3 ps
     - ``check-clock``
   * - Earliest sink
     - 208.4 ps
     - 154.1 ps
     - 124.5 ps
     - ``check-clock``
   * - Skew over 11,251 register and SRAM clock pins
     - 21.9 ps
     - 19.4 ps
     - 17.8 ps
     - ``check-clock``
   * - Mean arrival, all sinks
     - 220.5 ps
     - 164.0 ps
     - 132.8 ps
     - ``check-clock``
   * - Mean arrival, 414 port registers
     - 218.2 ps
     - 162.2 ps
     - 131.5 ps
     - ``make rev4-ports``, below
   * - Farthest port register from the mean of all sinks
     - 9.2 ps
     - 7.0 ps
     - 6.0 ps
     - ``check-clock``

The limits are 350 ps of insertion delay and 80 ps of skew at each corner, and
59 ps (5% of the period) between a port register and the mean. The
``check-clock`` figures of the table come from ``make rev4-checks``. The
sign-off report of run ``signoff_rev4`` gives a mean clock arrival of
212.6 ps at SS, 158.9 ps at TT and 129.4 ps at FF, and port registers in
``func`` at most 12.6 ps from it. The sign-off extracts the routed database
again with different settings and counts a different set of port registers,
so its means lie up to 7.9 ps below the check's. The check's figures are
taken on the SPEF that you receive, and are the ones your timing at the top
will reproduce.

The port registers of each interface, and the mean of their clock arrival,
are:

.. list-table:: Clock arrival at the port registers of revision 4
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Interface
     - Registers
     - SS, mean (range)
     - TT, mean (range)
     - FF, mean (range)
   * - NACK records
     - 197
     - 218.8 (214.3 to 221.4) ps
     - 162.6 (159.1 to 165.1) ps
     - 131.8 (128.9 to 134.2) ps
   * - Trim notices
     - 101
     - 216.8 (214.8 to 221.2) ps
     - 161.7 (159.7 to 164.9) ps
     - 131.7 (129.7 to 134.1) ps
   * - Bursts
     - 66
     - 217.6 (211.9 to 224.0) ps
     - 161.7 (157.3 to 167.0) ps
     - 130.5 (126.8 to 135.1) ps
   * - Window updates
     - 50
     - 219.1 (211.2 to 223.3) ps
     - 162.4 (157.0 to 165.4) ps
     - 131.0 (127.1 to 133.5) ps
   * - Register ring (``ring_clk``)
     - 103
     - 121.9 (120.1 to 125.9) ps
     - 86.8 (84.9 to 90.4) ps
     - 67.2 (65.0 to 70.7) ps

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
``make rev4-ports`` runs it on revision 4's build folder, and ``make
grade-ports`` on the grade's, each followed by ``make port-report``.

The ring clock's tree is small: 430 sinks, 125.9 ps of insertion delay at SS
(90.4 ps at TT, 70.7 ps at FF) and 6.3 ps of skew at SS (5.5 ps at TT,
5.7 ps at FF), from ``check-clock``. Its mean arrival is 122.7 ps at SS,
87.5 ps at TT and 68.1 ps at FF.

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
     - Low from the first ``clk`` edge, and until the clearing sweep ends. A
       burst or window update can still be taken at that first edge.
     - Unaffected, records and bursts keep flowing
   * - ``burst_data``, ``window_data``
     - Not reset, and they can change while their valid is low
     - Unaffected
   * - ``nack_*``, ``trim_*``, ``burst_ready``, ``window_ready`` inputs
     - Ignored, because the readies are low and nothing is sent, except that
       ``burst_ready`` and ``window_ready`` still take a burst or window update
       offered at the first ``clk`` edge. A record offered at that edge is not
       taken.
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
       of the twelve bench runs, in runs ``signoff_rev4`` and
       ``signoff_950d``.
       The ring sees the end of the sweep as STATUS bit 0 one ``ring_clk``
       edge after its synchronizer does (see Register ring).
   * - Ring (``ring_rst_n``)
     - The node takes its first byte at the third rising edge of
       ``ring_clk`` when the pin rises a setup time ahead of an edge. Allow
       one edge more (the fourth) for the synchronizer.

The release at the clear pins of the two ready registers is timed as
recovery and removal from the core reset synchronizer. On revision 4 these
two registers hold the worst recovery slack (+868.1 ps at SS) and the worst
removal slack (+79.1 ps at FF) of the block (run ``signoff_rev4``).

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
revisions 1 to 4 answer status 0 with their number in data byte 0. Revision
4 and the grade both read 4, so the ring does not tell the grade from
revision 4 (see 950 MHz grade).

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
30.2 um of its scan pins on revision 4 and 29.8 um on the grade
(``check-pin-plan``, limit 60 um). After the clock tree is built, each chain
is ordered again so that it takes the flops of one clock-tree leaf in a row,
with its flops, head and tail unchanged.

The lengths and inversions below were traced in the final netlists by
``check-scan-shift`` (``make rev4-checks``, ``make grade-checks``), which
then shifted a pattern through each chain in simulation without a wrong bit.
A chain inverts once for each flop and twice for each pair of inverters that
the layout added on a link. Revision 4 has one such pair, on chain 12, and
the grade has none. The two parts have the same chain lengths and
polarities, but their chains hold other flops in another order.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions, revision 4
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
     - 749
     - 749
     - inverted
   * - 2
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 3
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 4
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 5
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 6
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 7
     - ``clk``
     - 750
     - 750
     - 750
     - true
   * - 8
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 9
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 10
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 11
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 12
     - ``clk``
     - 749
     - 751
     - 749
     - inverted
   * - 13
     - ``clk``
     - 749
     - 749
     - 749
     - inverted
   * - 14
     - ``clk``
     - 750
     - 750
     - 750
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

Your pattern tools must take revision 4's chain order from
``build/quilotoa_rtx_rev4/4_1_scan_chains.txt`` and the grade's from
``build/quilotoa_rtx_950/4_1_scan_chains.txt``, because each part's chains
are stitched and ordered in its own layout. A part whose REV reads 3 is
revision 3 or the grade of release 1.7, whose chain orders are rebuilt at
commit 3dde572 (release 1.7). A part whose REV reads 2 is revision 2 or the
grade of release 1.6, whose chain orders are rebuilt at commit 64246d7
(release 1.6).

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
period, with at most 64 loads a net. On revision 4 it holds 316 buffers and
386 inverters in 11 levels, and on the grade 362 buffers and 378 inverters in
10 levels.

.. list-table:: ``scan_en`` in ``shift``
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Revision 4, SS
     - Revision 4, FF
     - Grade, SS
     - Grade, FF
   * - Worst setup slack at an SE pin
     - +5,420.9 ps
     - +5,677.2 ps
     - +5,495.3 ps
     - +5,697.4 ps
   * - Worst hold slack at an SE pin
     - +41.9 ps
     - +23.5 ps
     - +44.5 ps
     - +27.3 ps
   * - Delay from the port to the SE pins, earliest to latest
     - 75.9 to 401.7 ps
     - 44.7 to 226.7 ps
     - 79.6 to 324.8 ps
     - 48.4 to 191.1 ps
   * - Latest arrival at an SE pin from the clock edge
     - 4,633.0 ps
     - 4,365.6 ps
     - 4,555.7 ps
     - 4,329.6 ps

Every figure of the table comes from ``make scan-enable-report``, which
``make rev4-checks`` and ``make grade-checks`` run on each part's build
folder and which reads the flow's own SPEF. Sign-off's slack check, in which
every timing item passed in both modes at SS, TT and FF (runs
``signoff_rev4`` and ``signoff_950d``), times the same pins. The worst
capture path at SS has +8.87 ns of setup slack on ``clk`` and +8.76 ns on
``ring_clk`` on revision 4, and +8.96 ns and +8.84 ns on the grade (the same
report). The worst hold slack in ``shift`` is +10.9 ps at FF on revision 4
and +9.7 ps on the grade (sign-off).

Views
-----

You receive the views of revision 4 in ``build/quilotoa_rtx_rev4/handoff/``,
which ``make handoff`` fills from revision 4's final database, and those of
the grade in ``build/quilotoa_rtx_950/handoff/``, which ``make handoff-950``
fills in the same way. Each package holds a manifest of the SHA-256 sums of
its files (``MANIFEST.sha256``) and the sums of the database that it comes
from (``database.sha256``), and it is refused unless every view was built
from the database that the whole sign-off run judged. For release 1.8 that
is run ``release_1_8`` at commit dce12d2. The two packages have the same pins
and abstract outline, and each has its own timing models. A part whose REV
reads 3 needs the views of revision 3 or of the release 1.7 grade, which are
rebuilt at commit 3dde572 (release 1.7). A part whose REV reads 2 needs the
views of revision 2 or of the release 1.6 grade, which are rebuilt at commit
64246d7 (release 1.6).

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
limit 5 ps). On revision 4 they agree within 0.82 ps, the largest difference
being +0.82 ps on ``ring_out_data[5]`` at FF (``make rev4-checks``), and on
the grade within 0.53 ps (``make grade-checks``). The shift models agree with
flat timing in ``shift`` within 0.82 ps for the scan ports and 0.12 ps for
``scan_en`` on revision 4, and within 0.46 ps and 0.53 ps on the grade (the
same check). The models are written without the analysis derates, so apply
your own derates to them. A reset input's arc is a recovery check against the
model's clock pin, because a Liberty arc can't ignore clock latency as the
block's maximum delay on the reset pins does. Sign-off found +54.6 ps of
setup slack in ``func`` at SS and +10.9 ps of hold slack at FF on revision 4
(run ``signoff_rev4``), and +18.4 ps and +9.7 ps on the grade (run
``signoff_950d``).

Both modes share the structure below and differ in their periods and case
analysis. The periods and budgets are revision 4's, and the grade's are given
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
``func``, from ``make rev4-ports`` and ``make grade-ports`` on the flow's own
SPEF, each against its own part's budgets. The NACK inputs have the least
setup slack on both parts.

.. list-table:: Port paths in ``func``
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Ports
     - Revision 4, setup (SS)
     - Revision 4, hold (FF)
     - Grade, setup (SS)
     - Grade, hold (FF)
   * - ``nack_valid``, ``nack_data`` in
     - +95.9 ps
     - +16.6 ps
     - +80.3 ps
     - +17.4 ps
   * - ``nack_ready`` out
     - +313.5 ps
     - +68.3 ps
     - +253.4 ps
     - +65.1 ps
   * - ``trim_valid``, ``trim_data`` in
     - +160.9 ps
     - +20.5 ps
     - +163.4 ps
     - +18.9 ps
   * - ``trim_ready`` out
     - +401.4 ps
     - +55.4 ps
     - +354.9 ps
     - +46.5 ps
   * - ``burst_ready`` in
     - +386.3 ps
     - +25.1 ps
     - +287.8 ps
     - +31.9 ps
   * - ``burst_valid``, ``burst_data`` out
     - +426.3 ps
     - +46.5 ps
     - +334.3 ps
     - +44.3 ps
   * - ``window_ready`` in
     - +376.4 ps
     - +15.9 ps
     - +221.3 ps
     - +30.4 ps
   * - ``window_valid``, ``window_data`` out
     - +320.7 ps
     - +54.6 ps
     - +293.4 ps
     - +47.3 ps
   * - ``ring_in_*`` in
     - +5,360.9 ps
     - +17.7 ps
     - +5,379.7 ps
     - +15.3 ps
   * - ``ring_out_*`` out
     - +5,786.2 ps
     - +45.6 ps
     - +5,801.1 ps
     - +49.0 ps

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
measures the virus, and ``make rev4-ir-signoff-sustained`` (``make
grade-ir-signoff-sustained`` for the grade) runs the same two checks on the
sustained workload with the same SRAM power and feed points. ``make signoff``
runs both, and the hand-off package carries their voltage files.

The virus figures below come from the whole sign-off runs ``signoff_rev4``
and ``signoff_950d``, and the sustained figures from the sustained runs that
follow them in the same ``make signoff``. The drop maps
``doc/ir_virus.png`` and ``doc/ir_sustained.png`` are drawn from revision 4's
two runs.

.. list-table:: Virus workload
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 4
     - 950 MHz grade
   * - Power, SRAMs included
     - 59.3 mW (sustained 52.0 mW)
     - 66.8 mW (sustained 58.5 mW)
   * - SRAMs (estimate: stated access power and Liberty power)
     - 38.7 mW
     - 43.1 mW
   * - Standard cells
     - 20.6 mW (clock 4.1, registers 8.1, logic 8.4)
     - 23.7 mW (clock 4.6, registers 9.1, logic 9.9)
   * - Static drop, VDD
     - 1.10% (7.69 mV)
     - 1.33% (9.33 mV)
   * - Static drop, VSS
     - 1.05% (7.35 mV)
     - 1.21% (8.50 mV)
   * - Static drop of the sustained workload, VDD and VSS
     - 1.03% and 0.99%
     - 1.14% and 1.14%

The project check ``check-power-ratio`` gives the standard-cell power of
both workloads from RTL activity: 24.61 mW for the virus and 15.04 mW for the
sustained workload on revision 4, a ratio of 1.636 (at least 1.25, ``make
rev4-checks``), and 27.70 mW, 17.12 mW and 1.618 on the grade (``make
grade-checks``). It counts activity differently from the sign-off power
check, so its figures differ from the table's.

The limit is a static drop of 3% per rail at 1.2 times the virus power, which
is 2.5% at the virus power. At 1.2 times revision 4's virus power the block's
own drop, from the bump pads to the cells, is 9.23 mV (1.32%) on VDD and
8.82 mV (1.26%) on VSS, 44% and 42% of the limit. That leaves 11.77 mV on VDD
and 12.18 mV on VSS for the package and the grid above the bumps. On the
grade the block's own drop at 1.2 times its virus power is 11.20 mV (1.60%)
on VDD and 10.20 mV (1.46%) on VSS, 53% and 49% of the limit, which leaves
9.80 mV and 10.80 mV. Budget your own drop against the figures of the part
that you place, because the drops of the levels add.

On revision 4 the virus's worst VDD drop lies at the clock buffer of lane 1's
list SRAM (85.0, 166.1 um), 57.3 um from the nearest VDD bump, and its worst
VSS drop at the clock buffer of lane 2's list SRAM (124.3, 165.8 um),
63.9 um from the nearest VSS bump. Both lie under the north edge, in the
strip above the top bump row (y = 125 um), which is fed from below only. On
the grade the worst VDD drop lies at a ``clk`` leaf buffer between the west
die edge and lane 0's state SRAM (22.2, 62.4 um), 37.5 um from the VDD bump
at (25, 25), and the worst VSS drop at the clock buffer of lane 2's list SRAM
(124.3, 165.8 um), as on revision 4. Note that sign-off counts every SRAM at
its full access power, although the sustained workload enables them on 75% of
the cycles (87.5% in lane 3), so the sustained SRAM power is counted high by
up to about 4.2 mW on revision 4 and 4.7 mW on the grade.

Targets and results
-------------------

The table gives every target of the block with the figures of revision 4 and
the grade. Sign-off's figures, the bench, coverage, mutants and gate
simulation among them, come from runs ``signoff_rev4`` and ``signoff_950d``,
and the project's from the target or check that the row names, run on the
same routed databases. Figures that rest on the SRAMs' typical-only models
(timing of paths through them, their power) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 16 21 21 18

   * - Target
     - Limit
     - Revision 4
     - 950 MHz grade
     - Source
   * - Core clock setup at SS (``func``), at 850 and 950 MHz
     - slack at least 0
     - +54.6 ps
     - +18.4 ps
     - sign-off, slack
   * - Scan shift at 100 MHz, setup at SS (``shift``)
     - slack at least 0
     - +924.6 ps
     - +801.0 ps
     - sign-off, slack
   * - Hold, both modes, all corners
     - slack at least 0
     - +10.9 ps (FF)
     - +9.7 ps (FF)
     - sign-off, slack
   * - Recovery and removal, all corners
     - slack at least 0
     - recovery +868.1 ps (SS), removal +79.1 ps (FF)
     - recovery +581.2 ps (SS), removal +176.6 ps (FF)
     - sign-off, slack
   * - ``scan_en`` to every scan flop and clock gate (``shift``)
     - slack at least 0
     - setup +5,420.9 ps (SS), hold +23.5 ps (FF)
     - setup +5,495.3 ps (SS), hold +27.3 ps (FF)
     - ``make scan-enable-report``
   * - Hold buffers
     - at most 1,760
     - 1,266
     - 1,403
     - ``make rev4-ports``, ``make grade-ports``
   * - Instances
     - about 50,000 (ceiling 100,000)
     - 63,351 after synthesis, 70,551 placed
     - 64,414 after synthesis, 72,749 placed
     - sign-off, size and placement
   * - Spare cells
     - about 1% of the standard cells, a whole cluster within 20 um of
       every cell
     - 1,008 cells, 98.8 um2 (0.97%), none used
     - 1,008 cells, 98.8 um2 (0.95%), none used
     - placement log
   * - Equal to its RTL
     - proved
     - revision 4's patched RTL
     - revision 4's patched RTL
     - sign-off, rtl and equiv
   * - Clock insertion delay, ``clk``, every corner
     - at most 350 ps
     - 230.3 (SS), 173.5 (TT), 142.3 ps (FF)
     - 233.5 (SS), 174.6 (TT), 143.2 ps (FF)
     - ``check-clock``
   * - Clock skew over register and SRAM clock pins, ``clk``
     - at most 80 ps
     - 21.9 (SS), 19.4 (TT), 17.8 ps (FF)
     - 26.7 (SS), 23.7 (TT), 23.0 ps (FF)
     - ``check-clock``
   * - Port registers from the mean clock arrival
     - at most 5% of the period (59 ps, grade 52.6 ps)
     - 9.2 (SS), 7.0 (TT), 6.0 ps (FF)
     - 12.0 (SS), 7.9 (TT), 5.4 ps (FF)
     - ``check-clock``
   * - Static IR drop at the virus power, per rail
     - at most 2.5% (3% at 1.2 times)
     - VDD 1.10% (7.7 mV), VSS 1.05% (7.3 mV)
     - VDD 1.33% (9.3 mV), VSS 1.21% (8.5 mV)
     - sign-off, ir
   * - Power of the virus run, SRAMs included
     - reported
     - 59.3 mW (SRAMs 38.7 mW, an estimate)
     - 66.8 mW (SRAMs 43.1 mW, an estimate)
     - sign-off, power
   * - SRAM accesses in the virus window
     - every SRAM each cycle
     - 100% for each of the eight
     - 100% for each of the eight
     - sign-off, bench
   * - Virus standard-cell power against the sustained run's
     - at least 1.25 times
     - 1.636 (24.61 against 15.04 mW)
     - 1.618 (27.70 against 17.12 mW)
     - ``check-power-ratio``
   * - Hand-off timing models against flat timing
     - within 5 ps
     - within 0.82 ps, both modes, SS, TT and FF
     - within 0.53 ps, both modes, SS, TT and FF
     - ``check-timing-model``
   * - SLVT share of instances
     - at most 35%
     - 9.13% (6,439 of 70,559)
     - 13.73% (9,993 of 72,757)
     - ``check-vt-share``
   * - Starting utilization
     - 52% (+/- 0.5%)
     - 52.56%, fails (see Outline)
     - 52.94%, fails (see Outline)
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
     - 12 cycles
     - 12 cycles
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
   * - Fault of revision 3 (design review, row 56)
     - every case fails on revision 3's RTL and passes
     - 32 cases of ``first_burst_goback``
     - the same RTL
     - ``make rev4-cases``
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
     - 30.2 um
     - 29.8 um
     - ``check-pin-plan --chains``

The sustained workload's power and drop (52.0 mW, 1.03% and 0.99% on
revision 4, 58.5 mW, 1.14% and 1.14% on the grade, runs ``signoff_rev4`` and
``signoff_950d``) are reported by ``make rev4-ir-signoff-sustained`` and
``make grade-ir-signoff-sustained`` (see Power and IR drop), and carried in
the hand-off package.

950 MHz grade
-------------

The 950 MHz grade is revision 4's RTL at a core period of 1.052 ns,
synthesized and laid out afresh on the outline, pin plan, bumps and power
grid of revision 4, which are the base's (configuration
``signoff/quilotoa_rtx_950.toml``). The sections Outline, Pins, and Power
grid and bumps therefore hold for it as they stand. Its resets, register ring
and scan protocol behave as revision 4's, but its cells, clock trees, scan
chains and port timing are its own, and the other sections give its measured
figures beside revision 4's. REV reads 4 on the grade, as on revision 4, so
the NIC must know from its own build which part it carries.

The grade's constraints differ from revision 4's in the core period, in
the four core interfaces' budgets, which keep their share of the period, and
in the maximum delay of the clock crossings and the reset pins, which stays
one core period (1.052 ns). The ring, the scan ports in ``shift`` and
``scan_en`` keep their 4.0 ns at 10 ns. The functional ports keep their
``func`` budgets in ``shift``.

.. list-table:: What differs in the grade
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Revision 4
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
its port registers, which lies within 0.5 ps of revision 4's at every
corner, and clock the ring's partner at the grade's ring arrival, which is
about 10 ps later than revision 4's at every corner. Balance the top level's
trees with the grade's own views. The figures below come from ``make
grade-checks`` and ``make grade-ports`` on the grade's database, and are
measured from the clock pin without the analysis derates.

.. list-table:: What the top level sees on the grade
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, latest sink
     - 233.5 ps
     - 174.6 ps
     - 143.2 ps
   * - ``clk`` skew
     - 26.7 ps
     - 23.7 ps
     - 23.0 ps
   * - ``clk`` mean arrival, all sinks (revision 4)
     - 220.0 ps (220.5)
     - 163.2 ps (164.0)
     - 131.8 ps (132.8)
   * - ``clk`` mean arrival, 414 port registers (revision 4)
     - 217.8 ps (218.2)
     - 162.3 ps (162.2)
     - 131.4 ps (131.5)
   * - Farthest port register from the mean of all sinks
     - 12.0 ps
     - 7.9 ps
     - 5.4 ps
   * - ``ring_clk`` mean arrival, 103 port registers (revision 4)
     - 132.0 ps (121.9)
     - 96.9 ps (86.8)
     - 76.7 ps (67.2)
   * - ``ring_clk`` insertion delay and skew
     - 133.6 and 7.6 ps
     - 98.9 and 6.2 ps
     - 79.3 and 5.5 ps

The port paths of the grade are given with revision 4's under Views. The
grade's hold buffers number 1,403 (revision 4: 1,266).

The SRAM access power is scaled by 950/850 in both workloads. ``make
handoff-950`` fills ``build/quilotoa_rtx_950/handoff/`` with the grade's
views, in the same files and with the same manifest as revision 4's package.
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
  top of it, which is why the SRAMs reach 38.7 mW at the virus in run
  ``signoff_rev4`` (43.1 mW in run ``signoff_950d``), so the SRAM power and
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
- The status race that revision 2 closed, and revisions 3 and 4 keep closed
  (Quilotoa-RTX design review, row 29), can't be shown in zero-delay
  simulation, and the sign-off bench may not reach inside the design. A race
  model outside sign-off (``make eco2-race-case``, in CI) forces the
  synchronized reset and deposits the status register. It covers one timing
  of the race, in which the status register sees the core reset one edge
  before the status byte, on revision 2's ring node, which revisions 3 and 4
  keep but for their REV value. Revision 1 fails it and revision 2 passes.
- The reset edge cases, which revision 3 added to the bench and revision 4's
  bench keeps, run in zero-delay simulation. A reset that falls within the
  recovery or removal time of ``clk`` is not simulated, and only sign-off's
  recovery and removal checks cover it.
- The busy-lane and drain spacing cases of revision 4's first-burst run
  (``first_burst_busy``, ``drain_spacing``) exercise lane 0 only.

Building and checking
---------------------

The commands below build and check both parts of the release. The sign-off
command and the tools that they need are listed in Quilotoa-RTX, Building
and testing.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make rev4-source``
     - Revision 4's sources in ``build/quilotoa_rtx_rev4/src``: the base RTL
       and testbench with the patches of revisions 1 to 4 applied in turn
       (``eco/``, ``eco/rev2/``, ``rev3/``, ``rev4/``)
   * - ``make rev4-bench``
     - The lock, the design description and the twelve bench runs of
       revision 4's testbench on its RTL (``signoff run
       signoff/quilotoa_rtx_rev4.toml --only lock,design,bench``)
   * - ``make rev4-bench-full``
     - The same with coverage and mutants, then the random-start runs
   * - ``make rev3-cases``
     - Revision 3's fault tests on revision 2's RTL, where every case must
       fail, and on revision 3's, where they must pass
   * - ``make rev4-cases``
     - Revision 4's first-burst run on revision 3's RTL, where every
       ``first_burst_goback`` case must fail, and on revision 4's, where the
       run must pass
   * - ``make sweep``
     - Revision 4's random run over 480 draws of seed, core period and ring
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
   * - ``make rev4-place``
     - Revision 4's synthesis, floorplan, power grid, scan swap, global
       placement, scan stitch, resize and detailed placement
   * - ``make rev4-equivalence``, ``make rev4-early``, ``make
       rev4-floorplan-check``
     - Equivalence of the placed netlist with the RTL, ``signoff run
       --early`` on the placed DEF, and the floorplan, pin plan and scan
       checks after bad cases that must fail
   * - ``make rev4 rev4-gds rev4-views``
     - Clock tree with the scan chains ordered by leaf, routing, ECO, fill,
       final database, GDS and the hand-off views (LEF, Liberty per corner
       and mode, netlist, SPEF, SDC) of revision 4. ``make rev4-build`` runs
       the three in one make.
   * - ``make rev4-signoff``
     - The whole sign-off run of revision 4, sign-off's power and ir on the
       sustained workload (``make rev4-ir-signoff-sustained``), then ``make
       rev4-checks``
   * - ``make rev4-checks``
     - The project's checks on revision 4's database, the ``scan_en``
       report, ``make rev3-cases`` and ``make rev4-cases`` among them, with
       ``check-utilization`` last, which fails (see Outline)
   * - ``make rev4-ports``, ``make rev4-paths``
     - The clock arrival at the port registers and the port paths, and the
       worst path of each class, of revision 4
   * - ``make grade-source``
     - The grade's sources: revision 4's, with the grade's clock period and
       constraints (``grade/``)
   * - ``make grade-bench``
     - The lock, the design description and the bench runs of revision 4 at
       the grade's clock period
   * - ``make grade-place``, ``make grade-equivalence``, ``make
       grade-early``, ``make grade-floorplan-check``
     - The grade through detailed placement, the equivalence of its placed
       netlist, its early sign-off and its floorplan checks
   * - ``make grade grade-gds grade-views``
     - The grade through routing to its final database, GDS and hand-off
       views, in ``build/quilotoa_rtx_950``. ``make grade-build`` runs the
       three in one make.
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
     - Revision 4 and the grade, each built to its final database, GDS and
       views, then their two whole runs side by side, each followed by its
       sustained workload and its project checks. ``SIGNOFF_OPTIONS=--release``
       makes both whole runs release runs. ``check-utilization`` fails both
       parts (see Outline), so the target ends in an error once every other
       check has run
   * - ``make handoff``
     - The hand-off package of revision 4's signed-off database in
       ``build/quilotoa_rtx_rev4/handoff/`` (``make handoff-rev4``), with a
       manifest of sums, refused when a view is missing or from another
       database (``make handoff-cases`` shows the refusals on revision 4's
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
     - Revision 4's bench with coverage and mutants, its placement,
       equivalence, early sign-off and floorplan checks, and the fault cases
       of revisions 3 and 4
   * - ``.ci/run``
     - What CI runs on every landing, which adds the status race case, the
       order cases, the bench script cases, the drawn ring phases, and the
       grade's placement, early sign-off and floorplan checks

The base (revision 0) and the metal changes of revisions 1 and 2 are outside
``make signoff`` and CI. The rules of the two metal changes
(``eco/metal.mk``, ``eco/rev2/metal.mk`` and ``tools/eco.mk``) are included
by no make file, and the base and revisions 1 and 2 rebuild at commit 64246d7
(release 1.6), where the Makefile includes them. Revision 3's layout,
sign-off and hand-off rebuild at commit 3dde572 (release 1.7). The tree keeps
revision 3's patched sources (``make rev3-source``), on which revision 4 and
``make rev3-cases`` are written. ``build/`` holds every output and is never
committed.

Documents and pictures
----------------------

- The Quilotoa-RTX specification (``doc/spec.rst``) gives the floorplan, the
  spare cells, clocking, budgets, the RTL freeze, the 950 MHz grade, how
  revisions 3 and 4 are built and the procedure for a metal-only change.
- The Quilotoa-RTX interface (``doc/interface.rst``) gives the ports, record
  formats, slot rules, the ring frame, registers and counters, and what
  revisions 1 to 4 change.
- The Quilotoa-RTX design review (``doc/design_review.rst``) holds the review
  table, each finding with its fix and the test or run that covers it.
- The pin plan's tables (``doc/pin_plan.rst``) are generated from
  ``flow/pin_plan.tsv`` by ``make pin-table`` and included under Pins.
- The Quilotoa-RTX testbench (``tb/README.rst``) describes the bench,
  revision 4's tests and the known weaknesses.
- ``runs/`` holds the table of runs and a record of each run that decided
  something. The release record (``runs/releases.rst``) gives every release
  from 1.0 on with its commit, its runs, its verdicts and what changed.
- ``rev4/`` holds revision 4's RTL and testbench patches and its make
  includes. ``rev3/`` holds revision 3's patches, the list of bench runs that
  both revisions use and revision 3's make includes. ``eco/`` and
  ``eco/rev2/`` hold the patches of revisions 1 and 2, which the sources of
  revisions 3 and 4 apply first, and the scripts of the metal changes.
- ``grade/`` holds the 950 MHz grade's constraint patch, its source script,
  its layout settings and its make include.
- ``tools/`` names the tools, their versions and which one runs each step.

The routed layout pictures ``doc/quilotoa_rtx.png`` (revision 4) and
``doc/quilotoa_rtx_950.png`` (the grade) are drawn from the layouts by
``make rev4-picture`` and ``make grade-picture``.
