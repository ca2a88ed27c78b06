Quilotoa-RTX integration
========================

Quilotoa-RTX (``quilotoa_rtx``) is a flat ASAP7 block of 73,501 placed cells
with four lanes and eight SRAMs. It runs on the 850 MHz core clock ``clk``
and on the 100 MHz register-ring clock ``ring_clk``, and it carries 16 scan
chains. It takes NACK records and trim notices on its west edge and sends
retransmit bursts and window updates from its east edge, and you reach its
registers over the ring on its south edge. The ports and the record formats
are given in the Quilotoa-RTX interface, and this guide adds what you need to
place, feed, clock and test the block in the NIC top level.

You receive release 1.1. It was built by ``make signoff`` from a clean
checkout of commit ae94bf8 (run ``signoff_clean_1_1``, SIGNOFF PASS and every
project check passed) and signed off with ``--release`` from a second clean
checkout of the same commit (run ``release_1_1``, SIGNOFF PASS). Both builds
gave the routed database (``6_final.def``, sha256 8f126327dfb1) that ``make
gds views`` built from commit d207b2c and that the recorded run
``signoff_pins`` judged, the same file in all three. The figures below were
measured on that database in run ``signoff_pins`` and its ``make checks``,
and those that the release runs repeat came out the same, unless they name
another run. Figures that rest
on the SRAMs' typical-only views are estimates and are marked so.

Release 1.1 has the RTL, outline, constraints and port budgets of release
1.0 and differs from it as follows:

- A fixed pin plan places every signal pin, with each bus in bit order (see
  Pins).
- Each scan chain is stitched in a band from west to east, with both of its
  ends at the south edge (see Scan and test).
- Sign-off measures the sustained workload with its own power and ir checks,
  beside the virus (see Power and IR drop).
- The bench raises both resets at time 0 and lowers them a quarter of a
  ``clk`` period later, so that the reset synchronizers see a falling edge in
  simulation. The bench runs of ``signoff_pins`` were those of commit
  d207b2c, which still lowered the resets at time 0. The reset figures below
  are counted from the rise of the reset pin, which the change does not move.

Release 1.0 (commit 2a4ab5f, runs ``signoff_clean`` and ``release_1_0``) can
still be rebuilt from its commit.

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
     - 238.5 ps
     - 178.4 ps
     - 145.2 ps
     - ``check-clock``
   * - Earliest sink
     - 213.7 ps
     - 157.9 ps
     - 126.4 ps
     - ``check-clock``
   * - Skew over 11,255 register and SRAM clock pins
     - 24.8 ps
     - 20.5 ps
     - 18.8 ps
     - ``check-clock``
   * - Mean arrival, all sinks
     - 224.1 ps
     - 165.9 ps
     - 133.8 ps
     - ``check-clock``
   * - Mean arrival, 414 port registers
     - 221.5 ps
     - 164.1 ps
     - 132.5 ps
     - ``make port-clock``, below
   * - Farthest port register from the mean of all sinks
     - 9.9 ps
     - 6.6 ps
     - 4.9 ps
     - ``check-clock``

The limits are 350 ps of insertion delay and 80 ps of skew at each corner, and
59 ps (5% of the period) between a port register and the mean. The
``check-clock`` figures come from ``make checks`` on the release database,
run after ``signoff_pins`` in the same build. The sign-off report of
``signoff_pins`` gives a mean clock arrival of 215.4 ps at SS, 160.2 ps at TT
and 129.8 ps at FF, and port registers at most 8.0 ps from it. The sign-off
extracts the routed database again with different settings and counts a
different set of port registers (444), so its means lie up to 8.7 ps below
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
     - 220.8 (217.8 to 230.6) ps
     - 163.2 (160.5 to 169.4) ps
     - 131.7 (129.0 to 137.0) ps
   * - Trim notices
     - 101
     - 222.4 (221.2 to 230.6) ps
     - 164.2 (163.0 to 169.4) ps
     - 132.3 (131.0 to 135.5) ps
   * - Bursts
     - 66
     - 222.9 (219.8 to 225.9) ps
     - 167.1 (164.8 to 169.2) ps
     - 136.1 (134.3 to 137.6) ps
   * - Window updates
     - 50
     - 221.0 (214.1 to 229.3) ps
     - 163.6 (159.4 to 169.3) ps
     - 131.8 (129.3 to 136.0) ps
   * - Register ring (``ring_clk``)
     - 101
     - 143.5 (141.0 to 144.2) ps
     - 103.3 (101.8 to 104.1) ps
     - 80.4 (78.8 to 81.4) ps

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
build folder of ``signoff_pins``. At each
corner the mean of the 414 port registers agrees within 0.1 ps with the
arrivals that ``check-clock`` prints for the same registers from the DEF.

The ring clock's tree is small: 427 sinks, 144.5 ps of insertion delay at SS
(105.0 ps at TT, 82.9 ps at FF) and 3.4 ps of skew at SS (3.2 ps at TT,
4.1 ps at FF), from ``check-clock``. Its mean arrival is 142.8 ps at SS,
103.1 ps at TT and 81.0 ps at FF.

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
scan pair. The lengths and inversions below were traced in the final netlist
of run ``signoff_pins`` by ``make check-scan-shift``, which then shifted a pattern
through each chain in simulation without a wrong bit.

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
     - 752
     - true
   * - 2
     - ``clk``
     - 749
     - 753
     - inverted
   * - 3
     - ``clk``
     - 750
     - 766
     - true
   * - 4
     - ``clk``
     - 749
     - 751
     - inverted
   * - 5
     - ``clk``
     - 750
     - 762
     - true
   * - 6
     - ``clk``
     - 749
     - 767
     - inverted
   * - 7
     - ``clk``
     - 750
     - 776
     - true
   * - 8
     - ``clk``
     - 749
     - 755
     - inverted
   * - 9
     - ``clk``
     - 750
     - 776
     - true
   * - 10
     - ``clk``
     - 749
     - 755
     - inverted
   * - 11
     - ``clk``
     - 750
     - 766
     - true
   * - 12
     - ``clk``
     - 749
     - 757
     - inverted
   * - 13
     - ``clk``
     - 750
     - 752
     - true
   * - 14
     - ``clk``
     - 750
     - 758
     - true
   * - 15
     - ``ring_clk``
     - 423
     - 423
     - inverted

ASAP7's scan flop has only an inverted output, so each stage inverts. A
chain delivers its input inverted when it holds an odd number of inversions,
and your pattern tools must account for it.

To shift, you hold ``scan_en`` and ``test_mode`` high and run both clocks at
100 MHz. ``scan_en`` selects the scan input of all flops and opens all clock
gates through their test enable. ``test_mode`` holds both synchronized resets
inactive, so the reset pins reach only the synchronizers' flops. Both clocks
stay asynchronous, and each chain sees a single clock. Each scan port is timed
against the clock of its chain with 4.0 ns outside the block at 10 ns.
``scan_en`` and ``test_mode`` are constants in both modes, so no path from
them is signed off. The layout built the ``scan_en`` buffer tree for a capture
edge at the core period.

Views
-----

You receive the views in ``build/quilotoa_rtx/handoff/``, which ``make
handoff`` fills from the final database, with a manifest of their SHA-256
sums. All come from the release 1.1 database that run ``signoff_pins``
judged.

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

The timing models hold the functional mode only. To time the shift mode at
the top, use the netlist and SPEF with the shift constraints.

Each model's port arcs (setup and hold at the inputs, clock to output at the
outputs) agree with flat timing of the routed database at the same corner
within 0.9 ps for each of the nine port groups at SS, TT and FF, the resets
and scan ports included (``check-timing-model`` on the release database,
limit 5 ps). The largest difference is +0.90 ps, on ``ring_out_data[2]`` at
FF. The models are written without the analysis derates, so apply
your own derates to them. A reset input's arc is a recovery check against the
model's clock pin, because a Liberty arc can't ignore clock latency as the
block's maximum delay on the reset pins does. On the release database
sign-off found +38.9 ps of setup slack in ``func`` at SS and +13.0 ps of hold
slack at FF (run ``signoff_pins``).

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
     - ``scan_en`` 1, ``test_mode`` 1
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

The inside of each budget is the period less the outside delay and the setup
uncertainty, so a burst gets 1.176 - 0.470 - 0.035 = 0.67 ns inside the block.
The ready inputs are the tightest paths at the ports, because each is the
load enable of its stream's output register. The Quilotoa-RTX specification
gives the split of each interface (Timing).

Every interface keeps its budget on the release database. The worst output
path in ``func`` at SS has +308.4 ps of slack (``window_data[12]``, run
``signoff_pins``), and the worst hold path to an output has +54.0 ps at FF
(``ring_out_valid``). The worst setup and hold slack of each interface, from
``make port-report``, are given in the record Fixed pin plan against release
1.0 (Port paths).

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
       that follows it, and hold has no meaning between unrelated edges.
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

The figures below come from the release run ``signoff_clean_1_1``: the virus
from its whole sign-off run, and the sustained workload from its ``make
ir-signoff-sustained`` run on the same database. They equal those of runs
``signoff_pins`` and ``ir_sustained_signoff`` on the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Virus
     - Sustained
   * - Power, SRAMs included
     - 59.1 mW
     - 51.9 mW
   * - SRAMs (estimate: stated access power and Liberty power)
     - 38.7 mW
     - 38.6 mW
   * - Standard cells
     - 20.3 mW (clock 4.3, registers 7.7, logic 8.3)
     - 13.2 mW (clock 4.1, registers 5.5, logic 3.6)
   * - Static drop, VDD
     - 1.13% (7.88 mV)
     - 1.05% (7.36 mV)
   * - Static drop, VSS
     - 1.03% (7.24 mV)
     - 0.97% (6.76 mV)

The project check ``check-power-ratio`` gives the standard-cell power of
both workloads from RTL activity: 25.44 mW for the virus and 16.76 mW for the
sustained workload, a ratio of 1.517 (at least 1.25), in the ``make checks``
of run ``signoff_clean_1_1``. It counts activity differently from the
sign-off power check, so its figures differ from the table's.

The limit is a static drop of 3% per rail at 1.2 times the virus power, which
is 2.5% at the virus power. At 1.2 times the release virus power the block's
own drop, from the bump pads to the cells, is 9.46 mV (1.35%) on VDD and 8.69
mV (1.24%) on VSS, 45% and 41% of the limit. That leaves 11.54 mV on VDD and
12.31 mV on VSS for the package and the grid above the bumps. Budget your own
drop against these figures, because the drops of the levels add.

The worst VDD drop of every run lies at the clock buffer of lane 1's list
SRAM (85.0, 166.1 um), under the north edge, where the strip above the top
bump row (y = 125 um) is fed from below only. On VSS every run of the
release database has its worst point at a clock buffer 2.6 um right of lane
3's state SRAM (187.1, 69.7 um), for both workloads. The sustained drop is lower than the virus drop, and per
milliwatt the two differ by about 7%. Note that sign-off counts every SRAM at
its full access power, although the sustained workload enables them on 75%
of the cycles (87.5% in lane 3), so the sustained SRAM power is counted high
by up to about 4.2 mW.

.. figure:: ir_virus.png
   :width: 400
   :alt: Static drop of the virus workload

   Static drop of the virus workload (run ``signoff_clean_1_1``).

.. figure:: ir_sustained.png
   :width: 400
   :alt: Static drop of the sustained workload

   Static drop of the sustained workload (run ``signoff_clean_1_1``).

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
  the virus figure reaches 38.7 mW in run ``signoff_pins``, so the SRAM power and the drop near the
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
- ``scan_en`` and ``test_mode`` are constants in both modes, so no path from
  them, and no capture at the core period, is signed off.
- The SPEF that you receive is the layout flow's extraction. The sign-off
  extracted the routed database again with different settings, and its slack
  and clock figures rest on that second extraction.
