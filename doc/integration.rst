Quilotoa-RTX integration
========================

Quilotoa-RTX (``quilotoa_rtx``) is a flat ASAP7 block of 70,129 placed cells
with four lanes and eight SRAMs. It runs on the 850 MHz core clock ``clk``
and on the 100 MHz register-ring clock ``ring_clk``, and it carries 16 scan
chains. It takes NACK records and trim notices on its west edge and sends
retransmit bursts and window updates from its east edge, and you reach its
registers over the ring on its south edge. The ports and the record formats
are given in the Quilotoa-RTX interface, and this guide adds what you need to
place, feed, clock and test the block in the NIC top level.

You receive release 1.2. It was built by ``make signoff`` from a clean
checkout of commit f6eb9a0 (run ``signoff_clean_1_2``, SIGNOFF PASS and every
project check passed) and signed off with ``--release`` from a second clean
checkout of the same commit (run ``release_1_2``, SIGNOFF PASS). A third
clean checkout of that commit built the layout for the recorded run
``signoff_hold``. All three gave the same routed database (``6_final.def``,
sha256 b0f98275e089). The figures below were
measured on that database in run ``signoff_clean_1_2`` and its ``make
checks``, unless they name another run. Figures that rest on the SRAMs'
typical-only views are estimates and are marked so.

Release 1.2 has the RTL, outline, pin plan, port budgets and functional
constraints of release 1.1 and differs from it as follows:

- Each scan chain is ordered by clock-tree leaf once the tree is built, with
  its flops, head and tail unchanged (see Scan and test). The hold repair
  works to margins derived from the measured gap to sign-off and may use the
  kit's delay cells. The block now holds 1,594 hold buffers instead of 5,433.
- The shift mode times ``scan_en`` within the scan ports' budget, and the
  package holds a timing model of the shift mode for each corner (see Scan
  and test, and Views).

Releases 1.0 (commit 2a4ab5f) and 1.1 (commit ae94bf8) can still be rebuilt
from their commits. The pins, the bumps and the grid of release 1.1 are
unchanged.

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
     - 238.3 ps
     - 177.9 ps
     - 144.8 ps
     - ``check-clock``
   * - Earliest sink
     - 214.0 ps
     - 158.2 ps
     - 126.5 ps
     - ``check-clock``
   * - Skew over 11,255 register and SRAM clock pins
     - 24.3 ps
     - 19.7 ps
     - 18.3 ps
     - ``check-clock``
   * - Mean arrival, all sinks
     - 224.7 ps
     - 166.3 ps
     - 134.1 ps
     - ``check-clock``
   * - Mean arrival, 414 port registers
     - 222.2 ps
     - 164.6 ps
     - 132.9 ps
     - ``make port-clock``, below
   * - Farthest port register from the mean of all sinks
     - 10.3 ps
     - 6.9 ps
     - 4.9 ps
     - ``check-clock``

The limits are 350 ps of insertion delay and 80 ps of skew at each corner, and
59 ps (5% of the period) between a port register and the mean. The
``check-clock`` figures come from ``make checks`` on the release database,
run after ``signoff_clean_1_2`` in the same build. The sign-off report of
``signoff_clean_1_2`` gives a mean clock arrival of 216.6 ps at SS, 161.1 ps at TT
and 130.5 ps at FF, and port registers in ``func`` at most 8.8 ps from it. The sign-off
extracts the routed database again with different settings and counts a
different set of port registers (444), so its means lie up to 8.1 ps below
the check's. The check's figures are taken on the SPEF that you receive, and
are the ones your timing at the top will reproduce.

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
     - 221.6 (218.9 to 232.1) ps
     - 163.8 (161.4 to 170.5) ps
     - 132.2 (129.8 to 137.0) ps
   * - Trim notices
     - 101
     - 223.3 (221.5 to 232.0) ps
     - 165.0 (163.4 to 170.4) ps
     - 132.9 (131.6 to 136.3) ps
   * - Bursts
     - 66
     - 222.8 (219.5 to 226.1) ps
     - 167.0 (164.5 to 169.6) ps
     - 136.0 (133.9 to 137.9) ps
   * - Window updates
     - 50
     - 221.3 (214.2 to 229.6) ps
     - 163.8 (159.4 to 169.5) ps
     - 132.0 (129.3 to 136.2) ps
   * - Register ring (``ring_clk``)
     - 101
     - 144.3 (141.9 to 144.8) ps
     - 103.8 (102.4 to 104.4) ps
     - 80.8 (79.4 to 81.6) ps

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
The table comes from ``make port-clock`` with ``PORT_STAGES`` set to the
build folder of ``signoff_hold``, whose final DEF is the release database. At each
corner the mean of the 414 port registers agrees within 0.1 ps with the
arrivals that ``check-clock`` prints for the same registers from the DEF.

The ring clock's tree is small: 427 sinks, 145.5 ps of insertion delay at SS
(105.7 ps at TT, 83.3 ps at FF) and 3.5 ps of skew at SS (3.3 ps at TT,
3.9 ps at FF), from ``check-clock``. Its mean arrival is 143.8 ps at SS,
103.8 ps at TT and 81.5 ps at FF.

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
     - Not reset, so they hold their last value (unknown after power-up)
       while their valid is low
     - Unaffected
   * - ``nack_*``, ``trim_*``, ``burst_ready``, ``window_ready`` inputs
     - Ignored, because the readies are low and nothing is sent
     - Taken as usual
   * - ``ring_out_valid``, ``ring_out_data``
     - Frames keep passing, and core accesses return status 1 (core not
       ready) until the sweep ends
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
       of the twelve bench runs of ``signoff_pins``. The ring sees the end of the sweep as
       STATUS bit 0.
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
tail unchanged. The lengths and inversions below were traced in the final
netlist of run ``signoff_clean_1_2`` by ``make check-scan-shift``, which then
shifted a pattern through each chain in simulation without a wrong bit. No link
passes through an inverter, so each chain inverts once for each flop, and
each chain keeps the polarity that it had in release 1.1.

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
     - 750
     - true
   * - 2
     - ``clk``
     - 749
     - 749
     - inverted
   * - 3
     - ``clk``
     - 750
     - 750
     - true
   * - 4
     - ``clk``
     - 749
     - 749
     - inverted
   * - 5
     - ``clk``
     - 750
     - 750
     - true
   * - 6
     - ``clk``
     - 749
     - 749
     - inverted
   * - 7
     - ``clk``
     - 750
     - 750
     - true
   * - 8
     - ``clk``
     - 749
     - 749
     - inverted
   * - 9
     - ``clk``
     - 750
     - 750
     - true
   * - 10
     - ``clk``
     - 749
     - 749
     - inverted
   * - 11
     - ``clk``
     - 750
     - 750
     - true
   * - 12
     - ``clk``
     - 749
     - 749
     - inverted
   * - 13
     - ``clk``
     - 750
     - 750
     - true
   * - 14
     - ``clk``
     - 750
     - 750
     - true
   * - 15
     - ``ring_clk``
     - 423
     - 423
     - inverted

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
ahead of it. It is timed in ``shift`` to all 11,980 of its loads, the scan
enables of 11,666 scan flops and the test enables of 314 clock gates, and
reaches the 428 loads on ``ring_clk`` as an ordinary path at 10 ns, because
both clocks come from the same tester edge. ``test_mode`` is a constant in
both modes. The layout built the ``scan_en`` tree for a capture edge at the
core period, with 290 buffers and 373 inverters in 11 levels and at most 64
loads a net.

.. list-table:: ``scan_en`` in ``shift`` on the release database
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - Worst setup slack at an SE pin (sign-off)
     - +5,453 ps
     - +5,663 ps
   * - Worst hold slack at an SE pin (sign-off)
     - +37.7 ps
     - +26.2 ps
   * - Delay from the port to the SE pins, earliest to latest
     - 67 to 353 ps
     - 41 to 221 ps
   * - Latest arrival at an SE pin from the clock edge
     - 4,589 ps
     - 4,361 ps

The slack comes from run ``signoff_clean_1_2``, where every timing item
passed in both modes at SS, TT and FF. The delays and arrivals through the
tree come from ``make scan-enable-report`` on the same database, which reads
the flow's own SPEF. The worst capture path inside a clock has +8.87 ns of
setup slack at SS (the same report), and the worst hold slack in ``shift`` is
+10.1 ps at FF, on the same scan link of the ring chain as in ``func``
(sign-off).

Views
-----

You receive the views in ``build/quilotoa_rtx/handoff/``, which ``make
handoff`` fills from the final database, with a manifest of their SHA-256
sums. All come from the release database that runs ``signoff_hold``,
``signoff_clean_1_2`` and ``release_1_2`` judged.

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
       rules, so the three files are the same (sha256 1b21eeecc8ac).
   * - ``6_final.gds``
     - Layout merged from the final DEF and the standard cells' layouts.
       The SRAMs have no layout in the kit and stay empty cells, which you
       must replace with the memory layouts.
   * - ``views/quilotoa_rtx_func.sdc``, ``views/quilotoa_rtx_shift.sdc``
     - Constraints of the two modes, written with the tree built and the
       clocks propagated, so that the port delays refer to a register pin at
       the mean clock arrival

You time the functional mode with the functional models and the shift mode
with the shift models. Each model's port arcs (setup and hold at the inputs,
clock to output at the outputs) agree with flat timing of the routed database
at the same corner within 0.93 ps for each of the nine port groups of the
functional models at SS, TT and FF, the resets and scan ports included
(``check-timing-model`` on the release database in run
``signoff_clean_1_2``, limit 5 ps). The largest difference is +0.93 ps, on
``scan_out[15]`` at SS. The shift models agree with flat timing in ``shift``
within 0.93 ps for the scan ports and ``scan_en`` at SS, TT and FF, the
largest difference being +0.93 ps on ``scan_out[15]`` at SS and at most
0.21 ps on ``scan_en`` (the same run). The models are written without the analysis
derates, so apply your own derates to them. A reset input's arc is a recovery
check against the model's clock pin, because a Liberty arc can't ignore clock
latency as the block's maximum delay on the reset pins does. On the release
database sign-off found +48.3 ps of setup slack in ``func`` at SS and +10.1 ps
of hold slack at FF (run ``signoff_clean_1_2``).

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
The ready inputs are the tightest paths at the ports, because each is the
load enable of its stream's output register. The Quilotoa-RTX specification
gives the split of each interface (Timing).

Every interface keeps its budget on the release database. The worst output
path in ``func`` at SS has +305.9 ps of slack (``window_data[41]``, run
``signoff_clean_1_2``), and the worst hold path to an output has +53.0 ps at
FF (``ring_out_valid``). The worst setup and hold slack of each interface on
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

The figures below come from the release run ``signoff_clean_1_2``: the virus
from its whole sign-off run, and the sustained workload from its ``make
ir-signoff-sustained`` run on the same database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Virus
     - Sustained
   * - Power, SRAMs included
     - 58.8 mW
     - 51.9 mW
   * - SRAMs (estimate: stated access power and Liberty power)
     - 38.7 mW
     - 38.6 mW
   * - Standard cells
     - 20.1 mW (clock 4.3, registers 7.8, logic 8.0)
     - 13.2 mW (clock 4.1, registers 5.5, logic 3.6)
   * - Static drop, VDD
     - 1.13% (7.88 mV)
     - 1.05% (7.37 mV)
   * - Static drop, VSS
     - 0.99% (6.95 mV)
     - 0.95% (6.63 mV)

The project check ``check-power-ratio`` gives the standard-cell power of
both workloads from RTL activity: 25.14 mW for the virus and 16.61 mW for the
sustained workload, a ratio of 1.513 (at least 1.25), in the ``make checks``
of run ``signoff_clean_1_2``. It counts activity differently from the
sign-off power check, so its figures differ from the table's.

The limit is a static drop of 3% per rail at 1.2 times the virus power, which
is 2.5% at the virus power. At 1.2 times the release virus power the block's
own drop, from the bump pads to the cells, is 9.46 mV (1.35%) on VDD and 8.34
mV (1.19%) on VSS, 45% and 40% of the limit. That leaves 11.54 mV on VDD and
12.66 mV on VSS for the package and the grid above the bumps. Budget your own
drop against these figures, because the drops of the levels add.

The worst drop of both rails and both workloads lies at the clock buffer of
lane 1's list SRAM (85.0, 166.1 um), under the north edge, where the strip
above the top bump row (y = 125 um) is fed from below only. The sustained
drop is lower than the virus drop, and per milliwatt the two differ by about
6%. Note that sign-off counts every SRAM at
its full access power, although the sustained workload enables them on 75%
of the cycles (87.5% in lane 3), so the sustained SRAM power is counted high
by up to about 4.2 mW.

.. figure:: ir_virus.png
   :width: 400
   :alt: Static drop of the virus workload

   Static drop of the virus workload (run ``signoff_clean_1_2``).

.. figure:: ir_sustained.png
   :width: 400
   :alt: Static drop of the sustained workload

   Static drop of the sustained workload (run ``signoff_clean_1_2``).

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
  the virus figure reaches 38.7 mW in run ``signoff_clean_1_2``, so the SRAM power and the drop near the
  SRAMs are likely counted high.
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
