Quilotoa-RTX specification
==========================

Quilotoa-RTX (``quilotoa_rtx``) is the transmit loss-repair engine of one
200 Gb/s packet pipe of an 800G NIC. It takes NACK records and
trimmed-packet notices from the receive side, keeps a sorted loss list for
each of its 1,024 connection slots, and sends retransmit bursts to the
transmit scheduler and window updates to the window controller. Configuration
and event counters are reached over a byte-wide register ring with its own
clock. The block is built flat in ASAP7 with the core clock at 850 MHz, and
holds four lanes and eight SRAMs. The plan estimated about 50,000 instances;
synthesis of the full RTL gives about 62,000.


The ports, record layouts, registers, slot rules and reset behaviour seen from
outside are given in the Quilotoa-RTX interface and are not repeated here.

Normal operation
----------------

Data flow
~~~~~~~~~

Data flows from west to east. NACK records and trim notices enter on the west
edge and land in two-entry skid registers. The ingest unit turns each record
into one lane operation and steers it by slot to a lane. Each lane keeps the
loss lists and connection state of its 256 slots in two SRAMs, updates them in
a read-modify-write pipeline, and drains the lists into bursts. The output
arbiter merges the lanes' bursts and window updates onto the two output
streams on the east edge. The ring node sits in the south strip and passes
ring commands into the lanes through the same path as the records.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ingest
     - Skid registers on both input streams, a round robin that passes one
       operation a cycle, decode, steering to per-lane output registers
   * - lane (``LANES`` of them)
     - Operation queue of eight entries, issue arbiter, read-modify-write
       pipeline, list update, drain, pending and window-pending bitmaps with
       their searches, burst and window queues of two entries with credits,
       eight event counters
   * - output arbiter
     - Round robin over the lanes' burst queues and, separately, over their
       window queues, each onto an output register with a skid register
   * - ring node
     - Ring frame handling on ``ring_clk``, ring registers, counter snapshot,
       and the toggle handshake into the core clock
   * - wrappers
     - List SRAM, state SRAM, clock gate, bit synchronizer, reset synchronizer

Ingest
~~~~~~

The ingest unit takes one operation a cycle. Each input stream lands in a
two-entry skid register, and a round robin among the NACK stream, the trim
stream and the ring command picks one head whose lane can take it. Each lane
has its own ingest output register, so a full lane holds back only the
operations for that lane. Records of one stream reach their lane in the order
in which they were accepted. Between the two streams the round robin sets the
order, which is therefore free. A ring command waits until every record that
sat in the skid registers at the edge where the ingest first saw it has left,
so it never overtakes a record accepted before it.

With ``LANES = 4`` the lane is ``slot[1:0]`` and the row is ``slot[9:2]``.
With ``LANES = 2`` the lane is ``slot[0]``, ``slot[1]`` selects one of the
lane's two SRAM pairs and ``slot[9:2]`` the row, so the block still holds
1,024 slots in eight SRAMs.

Lane operations
~~~~~~~~~~~~~~~

A lane issues at most one operation every two cycles. Four kinds of operation
come from the queue (NACK, trim, open and close), and two are raised by the
lane itself (drain and window resend).

The issue arbiter serves the queue head first. A waiting drain is guaranteed
at least one issue slot in every three, and a window resend issues only in a
slot that neither the queue head nor a drain can use. A resend can therefore
wait while its lane is saturated, but it is never lost, because the mark stays
until the update is sent.

An operation issues only when it holds the output credit it may need. A drain
takes a burst credit and a window resend a window credit at issue. A NACK takes no credit: if its base
moves and the window queue has no room at R + 2, its row is marked in the
window-pending bitmap instead.

Ring commands share the queue with records, so an open or close never
overtakes a record that the block accepted before it.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both SRAMs of a lane read on odd edges and write on even edges, so at full
load every SRAM is accessed every cycle. The table gives the edges of one
operation, counted from its read edge R.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - R - 1
     - The issue arbiter registers the row address and takes the credits the
       operation needs. A drain sets its row in the drain-in-flight mask.
   * - R
     - Both SRAMs read the row.
   * - R to R + 1
     - The read data, or the write registers of the previous operation when
       it named the same row, pass the forwarding mux. The 24-bit base
       arithmetic follows: ACK and record PSNs minus the base, the serial
       compares, the reload and clipping decisions, and the rebased 14-bit
       offsets.
   * - R + 1
     - The row, the state and the precomputed offsets are captured. The
       pending bit is written, but for a go-back NACK or trim, and the
       drain-in-flight bit cleared. A drain's burst enters its lane queue.
   * - R + 2
     - The list update result is captured in the SRAM write registers, and a
       go-back NACK or trim writes its pending bit from it. The drain search,
       which samples at this edge, takes that bit as if it were already
       written. A window update enters its lane queue, and the counters
       count.
   * - R + 3
     - Both SRAMs write the row.

The next operation reads at R + 2, one edge before this one writes, so the
write registers are forwarded into its row register when the rows match. Only
the operation directly ahead can be in flight on the same row, so one
forwarding source is enough. The SRAM pins are driven only from registers.

The forwarding mux and the 24-bit arithmetic sit in the read cycle, behind the
SRAM clock-to-output. The whole R + 1 to R + 2 cycle is then left to the
14-bit compares of the new interval against the four stored ones, the gaps
computed beside them, the shift select and the coalescing choice.

List update
~~~~~~~~~~~

The list update applies the NACK and trim rules of the Quilotoa-RTX
interface (Connection state). It trims and rebases the stored intervals for
the new base, inserts the new interval, merges it with any interval it
overlaps or touches, and joins the closest pair when a fifth interval would
result. The interface leaves the following details to this document, and the
reference model implements them.

* A PSN ``p`` is placed against the base by its signed serial offset
  ``(p - base) mod 2^24``, read as negative from 2^23 + 1 upwards. A loss
  range runs from the offset of ``first`` to that offset plus ``count - 1``,
  without wrapping, so a range that starts below the base and ends at or
  above it keeps its upper part.
* The long-idle reload of a NACK is taken when the list is empty and
  ``(base - ack) mod 2^24`` lies from 16,384 to 2^23 - 1. A distance of
  exactly 2^23 is neither ahead nor behind, so it never reloads.
* The provisional base of a trim is taken when the list is empty and either
  the open bit is 0 or ``(first - base) mod 2^24`` lies from 16,384 to
  2^24 - 16,384 inclusive, with 2^23 itself left out for the same reason.
  With the open bit at 0 the stored base means nothing, so a trim just behind
  it (at PSN 0xFFFFF0 after a core reset, say) is kept rather than discarded.
  The next PSN is then loaded with ``first + count``, because the stored value
  is as stale as the base.
* A NACK that loads the base of a slot whose open bit is 0 loads the next PSN
  only if the list is empty. Losses that trims stored under a provisional base
  keep their next PSN unless the NACK's is ahead, so an older NACK cannot
  pull the next PSN below a go-back resume PSN.
* A NACK that loads the base of a slot whose open bit is 0 rebases the list
  that trims left while the open bit was 0 to the loaded base. The distance may be negative
  here, and losses that end up beyond offset 16,383 are dropped without being
  counted as clipped.
* When a fifth interval forms, the pair with the fewest PSNs between them is
  joined. On a tie the lowest pair is joined.
* The ``clipped`` counter counts an operation once if it clipped any loss.
  The ``discarded`` counter counts a NACK with a nonzero count, or a trim,
  whose whole range lay below the base.
* A go-back slot owes the PSNs from its resume PSN up to the next PSN. It owes
  nothing when the resume PSN is not behind the next PSN in serial order, so a
  go-back loss at or beyond the next PSN is not stored. Every update sets the
  owed bit only when the resume PSN it leaves is behind the next PSN it
  leaves. The update cycle compares both resume candidates (the stored one,
  raised to the base, and the inserted first PSN) with the new next PSN, so a
  go-back NACK or trim writes its pending bit there, one edge after the other
  operations. The drain search samples at that same edge and takes the bit
  being written as if it were set (see Drain and pending search), so such a
  row is found as early as any other operation's.
* A NACK sends a window update when it leaves the base at a different value,
  and on every open-bit-0 load, because the window controller may never have
  seen the value already stored (a provisional base, say). A trim never sends
  one.
* An open command sends a window update with its new base, taking a window
  credit like a NACK, so the window controller never keeps the previous
  connection's base. An open or close command clears the slot's
  window-pending mark.

Drain and pending search
~~~~~~~~~~~~~~~~~~~~~~~~

A lane keeps a 256-bit pending bitmap with one bit for each row whose list is
not empty. The pending search picks one row a cycle in round robin, masks the
rows in the drain-in-flight mask, and moves its pointer past the row it
granted. The grant is registered and becomes a drain operation when the issue
arbiter accepts it and a burst credit is free.

A go-back NACK or trim writes its pending bit at the edge at which the search
samples, so the search takes that one bit beside the bitmap: when the update
sets it, its row is granted if it comes first in round-robin order from the
pointer or no other row is set, unless a drain of that row is in flight. The
owed bit only chooses between that row and the tree's choice at the grant
register's input, so the search tree itself still starts from registers.

A selective drain sends the first 16 PSNs at most of the lowest interval and
leaves the rest stored. A go-back drain sends up to 16 PSNs from the resume
PSN, stopping before the next PSN, and advances the resume PSN. A drain that
finds the row empty, because the operation ahead of it emptied the row, sends
nothing and returns its burst credit at R + 2.

The window-pending bitmap works the same way. Its search picks a marked row
when a window credit is free, and the resend operation reads the state row
and sends the base and outstanding count as they are then. A later NACK whose
window update finds room clears the mark too, because its update carries the
newest base.

Burst and window queues
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a two-entry burst queue and a two-entry window queue, each with
a credit count. A credit is returned when the output arbiter pops the entry,
or at R + 2 for a drain that found its row empty. Because every drain holds
its credit from issue, no burst that left the list is ever dropped.

Bursts and window updates are counted when the output arbiter takes them from
the lane's queue. A snapshot taken while an output stream is stalled can
therefore count records that have not yet reached the port. Every counter
lags its event by up to two cycles.

Output arbiter
~~~~~~~~~~~~~~

The output arbiter serves the lanes' burst queues in round robin into the
burst output register, and their window queues in round robin into the window
output register. Each output has a skid register. The output register loads
when it is empty or the incoming ``burst_ready`` or ``window_ready`` is high,
so valid never waits for ready, and a record moves on every cycle in which
valid and ready are both high and is never sent twice. The two outputs are
independent, so a stalled window stream never holds up bursts, and the
reverse.

Register ring
~~~~~~~~~~~~~

The ring node registers every byte it receives and passes it on one
``ring_clk`` cycle later. It counts the bytes of each frame from the first
byte with ``ring_in_valid`` high after an idle byte or a completed frame, and
rewrites the header, status and data bytes of a frame addressed to it as they
pass. Because the status byte leaves before the data bytes of a write arrive,
the status of a write is decided from the address and the state of the core
access handshake, and the write itself takes effect after the last data byte.

Ring registers (ID, STATUS, CMD_BASE, CMD_NEXT and the snapshot COUNT0 to
COUNT7) live in the ring domain, so reads return at once. CMD_EXEC and SNAP
start a core access over a single toggle handshake with held data. The ring
side holds the command, or the lane number of a snapshot, and flips its
request toggle. The core side sees the change through a two-stage
synchronizer, passes a command to the ingest unit and waits until it has
entered its lane queue, or copies the lane's eight counters into a held
register, and then flips its acknowledge toggle. The ring side sees that flip
through its own synchronizer, copies a snapshot into COUNT0 to COUNT7, and
clears STATUS bit 1. Core readiness (every lane's clearing sweep done) reaches
the ring through a bit synchronizer.

Revision 1, a metal-only change, adds REV at 0x02 and STATUS bit 2 (DROPPED).
DROPPED is decided from ring registers alone. A register holds whether a
core access was due to stay pending after the last edge (STATUS bit 1 set
with no acknowledge arriving, or a CMD_EXEC or SNAP launch at that edge). If
bit 1 is then clear, a reset of the core cleared the handshake and the access
was dropped. The synchronized core reset asserts at once but is used
synchronously, so near an edge it can reach the handshake's registers on
different edges, and a flag that read the reset itself could miss the drop. A
STATUS read returns the flag together with a drop found in its own cycle, and
clears the flag at the edge that takes data byte 0. A ring reset clears it.
The interface description gives the outcomes.

Revision 2, a second metal-only change on revision 1, registers the core's
ready as the ring sees it (``core_ready_last``) and takes every status
decision and STATUS bit 0 from that register, so the status byte and the
node's ``status`` register can no longer take different ready values on the
edge at which a core reset arrives. A CMD_EXEC or SNAP write launches only if
that register is set at its last byte, and a withheld launch is flagged as a
drop. An access counts as expected only from its launch on. The core's
snapshot gate stays shut in reset. REV reads 2.

Limits and error cases
----------------------

Output stalls
   With ``burst_ready`` low, drains stop issuing once the two burst credits
   are taken, and the lists keep every loss. With ``window_ready`` low, NACKs
   keep issuing and mark their rows window-pending. Each lane keeps accepting
   records until its operation queue fills, and the input streams then fall
   back on their skid registers.

Saturation
   Under saturation a lane gives at least 0.33 queue operations and 0.17
   drains a cycle, against 0.25 and 0.125 needed (see Throughput).

Repeated drains
   A drained row stays masked in the pending search from issue until its
   pending bit is written, so a short list never draws two drains in a row.

Clipping
   Selective losses beyond the 14-bit window are clipped and counted. A
   go-back range is never clipped, because the walk runs to the 24-bit next
   PSN and the resume PSN is stored in full.

Coalescing
   A fifth interval joins the closest pair, and the PSNs between them are
   resent too. The ``coalesced`` counter counts each join.

Stale bases
   After a core reset or a close the open bit is 0, and the first NACK loads
   the base and next PSN unconditionally, so a live connection just below PSN
   wrap is not locked out. An idle slot is reloaded when the ACK lies far
   behind its base, and a trim on an empty slot far from its base sets a
   provisional base that the next NACK replaces (see List update).

Next PSN
   Outside these reloads and the provisional base, the next PSN only moves
   forward, so an old record never cuts a go-back walk short.

Stale bursts
   A burst waiting behind a low ``burst_ready`` can name PSNs below a base
   that a later window update has already sent. The block does not recall it.
   The transmit scheduler drops such PSNs, as the interface states.

Ring access during a core reset
   Core accesses return status 1 until every lane's sweep ends, so a command
   can never be written into a row that the sweep later clears.

Ring access while busy
   A second core access before the first completes returns status 2 and has
   no effect.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - Everything but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring frame handling, ring registers, ring end of the handshake

The two clocks are asynchronous. The only signals that cross are the request
and acknowledge toggles, core readiness and the reset copies, each through a
two-stage synchronizer, and the held command and snapshot data. The held data
is stable for at least two destination cycles before the synchronized toggle
selects it. The constraints therefore declare no clock groups. Every path
from the registers of one clock to those of the other, in both modes, carries
a maximum delay of one core period (1.176 ns) without clock latency, so that
the held data settles in time after layout, and hold is not checked between
them. No other timing exception is planned, and there is no multicycle path
inside either clock.

In ``shift`` mode both clocks run at 100 MHz, ``test_mode`` is high and
``scan_en`` is timed as an input. ``test_mode`` holds both synchronized resets
inactive, and ``scan_en`` drives the scan enable of every scan flop and the
test enable of every clock gate. Test clocking under Scan gives how the
tester drives the clocks.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at their pins. Each domain has
two reset synchronizers of two stages each, asserting asynchronously and
releasing on its own clock: one for its own reset and one for the other
domain's reset. Registers use the synchronized resets synchronously, because
ASAP7's scan flop has no asynchronous reset. The two exceptions are the
registers of ``nack_ready`` and ``trim_ready``, which the synchronized core
reset clears asynchronously, so that neither ready is high at an edge at
which the core is in reset. They are flops with an asynchronous reset and
stay out of the scan chains, and the release at their clear pins is timed
as recovery and removal from the synchronizer.

The handshake registers of each domain are cleared while either synchronized
reset of that domain is asserted. A reset of either domain therefore clears
both ends of the handshake. Both copies assert asynchronously from the same
pin, so both ends are held before either toggle can move, and both leave reset
with their toggles at 0. The toggles' synchronizer stages have no reset. They
hold 0 before either end leaves reset, because both toggles are cleared at
once and both clocks run while a reset is held. On release the core
end follows the ring end through a core-domain synchronizer, so it leaves
reset two core clock edges after the ring end does, and ``ring_clk`` must run
for the core end to leave reset. No transfer is created
or repeated, whichever domain resets and whichever leaves reset first. A
command that has not entered its lane queue when either reset asserts is
dropped, and so is a snapshot in flight.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Slots cleared by the sweep, queues, bitmaps, pipeline and counters
       cleared, output valids low, input readies low until the sweep ends
     - CMD_BASE, CMD_NEXT and COUNT0 to COUNT7 kept, handshake end cleared,
       STATUS bit 0 low and core accesses return status 1 until the sweep ends
   * - ``ring_rst_n`` alone
     - Slots, queues and counters kept, records and bursts keep flowing,
       handshake end cleared
     - Ring registers cleared, ``ring_out_valid`` low, ring input ignored

No input port accepts a transfer while the logic behind it is in reset. The
input readies stay low from ``rst_n`` low until every lane's clearing sweep
has ended, 256 cycles after the synchronized core reset releases. The output
valids are low from the first ``clk`` edge after ``rst_n`` falls until the
sweep ends, so a burst or window update can still be taken at that edge. The
ring node ignores ring input until its synchronized reset releases. In
simulation that is after the second rising edge of ``ring_clk`` following the
rise of ``ring_rst_n``, so the first byte it takes is the one sampled at the
third edge. A ring master must allow one
edge more for the synchronizer on silicon.

Clock gates are the kit's ICG cells behind the clock-gate wrapper. The wrapper
ORs the synchronized reset into the enable, so a gated register that has a
reset still sees it. Revisions 2 to 4 keep the core's snapshot gate shut in
reset instead, because the snapshot register has no reset and must keep the
counts of a SNAP that a core reset overtakes.

Memories
--------

Each lane holds one ``fakeram_256x128`` list SRAM and one ``fakeram_256x64``
state SRAM, both of 256 rows with one read-write port and no write mask, so
every write replaces a whole row. The clearing sweep writes all-zero rows to
both, one row a cycle. Both macros come with typical Liberty only, so every
timing and power figure below that rests on them is an estimate.

List row, 128 bits. A selective row holds up to four intervals, valid entries
packed from entry 0, sorted, lowest interval in entry 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 28:0
     - Entry 0: bits 13:0 first offset, bits 27:14 last offset, bit 28 valid
   * - 57:29
     - Entry 1, same layout
   * - 86:58
     - Entry 2, same layout
   * - 115:87
     - Entry 3, same layout
   * - 116
     - Go-back flag, set in a go-back row
   * - 127:117
     - Reserved, written as 0

A go-back row keeps its resume PSN as a full 24-bit PSN in entry 0. Bits 23:0
hold the resume PSN, bit 28 is set while the slot owes PSNs, and bits 27:24
and entries 1 to 3 are written as 0.

State row, 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 23:0
     - Window base
   * - 47:24
     - Next PSN
   * - 48
     - Mode, 1 for go-back
   * - 49
     - Open bit
   * - 63:50
     - Reserved, written as 0

The pending and window-pending marks are 256-bit register bitmaps in each
lane, not SRAM bits, because their searches must see every row at once.

The SRAM wrappers use the project's own behavioural model of the macros in
simulation, because the kit's model ORs a write into the array.

Floorplan
---------

The core is sized at RTL freeze from the scan-inserted netlist, at the
starting utilization of 52% with width 1.25 times height:

.. math::

   A_{core} = \frac{A_{cells} + 8{,}427\ \mu m^2}{0.52}, \qquad
   W = 1.25\,H

The macro area is four list SRAMs of 16.72 x 84.00 um and four state SRAMs of
16.72 x 42.00 um, 5,618 + 2,809 = 8,427 um2. The plan assumed about 6,500 um2
of cells and a core of about 190 x 152 um. The scan-inserted netlist at RTL
freeze holds 9,303 um2 of cells, which gives the frozen outline below.

Each lane's two SRAMs stand in one column against the north core edge, the
state SRAM below the list SRAM and flipped, so that both read buses meet
mid-column where the read-cycle arithmetic sits. The column is about 128 um
tall, halos included, which would have left a south strip of 24 um at the
planned 152 um height. The frozen core is 165.24 um tall, so the strip below
the columns (126.54 um from the north core edge) is 38.7 um. The strip must
be at least 14 um, because rows under 14 um beside a macro get
no taps. It holds the ring node, the test logic and the clock entry. A core
under 142 um tall (a netlist under about 4,700 um2) places the state SRAM
beside the list SRAM instead.

SRAMs that would abut (the two of a column, and the back-to-back columns of
lanes 1 and 2) are placed 0.54 um apart, because their M4 pins and
obstructions reach their edges and would break the M4 spacing rule across a
shared edge.

Columns face in pairs. From west to east the core holds:

#. the ingest region,
#. lane 0's column, pins facing east,
#. the logic of lanes 0 and 1,
#. lane 1's column, pins facing west,
#. lane 2's column, pins facing east,
#. the logic of lanes 2 and 3,
#. lane 3's column, pins facing west,
#. the output arbiter region.

Both macros have all their pins on their west edge, the read data in the
lower part and the clock, address and controls at the top. A column whose
pins face west therefore holds the list SRAM at R0 and the state SRAM at MX,
and a column whose pins face east holds them at MY and R180. The clock and
address pins of the state SRAM then lie near the south strip, and those of the
list SRAM near the north edge.

Each lane's logic lies against its own column's pin edge, where the read,
write-back and hold-buffer traffic crowds. The four columns take 67 um of the
206.4 um core width. Wires between the ingest unit, the far lanes and the arbiter
cross the columns on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Count
   * - west
     - ``nack_*``, ``trim_*``
     - 148
   * - east
     - ``burst_*``, ``window_*``
     - 116
   * - south
     - ring, test, clocks and resets, ``clk`` at the centre
     - 56

Every pin has a fixed place, given by the pin plan (``flow/pin_plan.tsv``)
and placed once by the floorplan stage, so the top level can route to pins
that no later layout moves. Each bus is contiguous and in bit order with its
valid and ready beside it, at a pitch of 0.192 um on M4 (west and east) or M5
(south). The receive groups face the ingest unit's skid buffers beside lane
0's state SRAM, the output groups face the arbiter's output registers beside
lane 3's state SRAM, the ring groups, the ring clock and the resets face the
ring node in the west of the south strip, ``clk`` enters at the centre of the
south edge with the test controls beside it, and each scan pair stands below
its own chain. The integration notes give the plan as a table.

Signals route on M1 to M7. M8 and M9 carry the supply grid alone.

Spare cells
-----------

Spare cells are placed with the base layout so that a later fix can be made
by a metal change alone. They are added after global placement, in clusters
on a regular grid over the standard-cell area, and detailed placement
legalizes them. Every standard cell must have a whole cluster within 20 um,
measured from the cell's centre to the centre of the farthest spare of that
cluster.

Grid point (col, row) lies at the core's lower-left corner plus an origin of
(9, 9) um plus col and row times the pitch. A point is skipped when the
cluster box (2.16 x 1.08 um) around it would reach into a macro keep-out
(the SRAM plus its 2 um halo). In open rows the cell farthest from a square
grid of pitch p sits at the centre of a grid square, p/√2 from the nearest
point. A cluster's farthest spare lies up to about 2 um from its point once
it is legalized, so the rule allows p = √2 (20 - 2) = 25.4 um. The skipped
points along the SRAM columns leave the cells beside them farther out, so the
pitch is tightened to 21 um. At 21 um every standard cell is within 16.4 um
of a kept point. In the placed database the worst cell is 18.0 um from the
farthest spare of its nearest whole cluster.

Each cluster is named ``spare_<col>_<row>`` with two-digit indices, and its
cells ``spare_<col>_<row>_<kind>_<n>`` (for example ``spare_03_05_nand2_1``).
The layout stage writes every cluster's name and grid point in micrometres to
``spares.txt`` in the results folder, with the pitch, origin and skipped
points in its header.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 22 22

   * - Kind
     - Cell
     - Per cluster
     - Area (um2)
     - Leakage, inputs low (pW)
   * - inv
     - ``INVx1_ASAP7_75t_L``
     - 3
     - 0.0437
     - 520
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - 3
     - 0.0875
     - 378
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.0875
     - 1,042
   * - aoi21
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 0.1166
     - 1,073
   * - oai21
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.1166
     - 551
   * - xor2
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 0.1604
     - 2,161
   * - ao22
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.1312
     - 738
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 0.0729
     - 1,319
   * - delay
     - ``HB1xp67_ASAP7_75t_R``
     - 2
     - 0.0583
     - 50
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.3645
     - 290
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.0437
     - 2

The mix covers what a small fix needs and what the netlist uses most:
inverters, NAND2, NOR2, AOI21, OAI21, an XOR, an AO22 for a two-input select,
buffers, delay cells and one scan flop. The delay cells are there because a
metal change cannot add a hold buffer otherwise. The thin ``xp33`` and ``xp5``
sizes are left out, as everywhere in the flow, except the delay cell that
hold repair also uses. The logic cells are LVT, like most of the synthesized
logic, so a spare patched into a path is as fast as the cells around it. The
delay cells are RVT, as in hold repair, because they give more delay for a
tenth of the LVT leakage. The flop is the RVT scan flop that the layout uses
for nearly all registers, and the tie cell is RVT because it has no timing
role.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Grid pitch and origin
     - 21 um, (9, 9) um from the core's lower-left corner
   * - Grid points
     - 80, of which 24 lie in keep-outs
   * - Clusters
     - 56 of 18 cells, 1,008 cells
   * - Area
     - 1.764 um2 a cluster, 98.8 um2 in all
   * - Share of the standard-cell area
     - 0.96% of 10,272 um2 in the final database
   * - Leakage at TT, inputs low
     - 12.3 nW a cluster, 0.69 uW in all
   * - Farthest cell from a whole cluster
     - 18.0 um, limit 20 um

The leakage is read from the kit's TT NLDM Liberty of each cell's group and
flavour (``asap7sc7p5t_<group>_<flavour>_TT_nldm``, the SEQ files dated
220123, INVBUF 220122, the others 211120), the corner that sign-off uses for
power. These files give no ``cell_leakage_power``, so the figure is the
state-dependent ``leakage_power`` for the state with every input low, summed
over VDD and VSS, which is the state the spares are held in.

Every input of a cluster, the flop's ``CLK``, ``D``, ``SE`` and ``SI``
included, is tied to one ``TIELOx1`` through the net
``spare_<col>_<row>_tie_low``, and every output is left open. A NAND, NOR,
AOI or OAI with all inputs low has a defined output, so no spare floats. The
gates, the tie cells and the tie nets are marked dont_touch, so repair never
resizes or removes them. The flops are not, because the tree builder stops
on a dont_touch flop.

A spare flop takes no clock. Its tied ``CLK`` adds no sink to either tree and
no load to a leaf, and it never toggles. When you use a spare flop, connect
its ``CLK`` to the nearest leaf net of the clock it needs in the metal change.
The flow's constraint check accepts the 56 unclocked register pins only when
every one of them is a spare flop's ``CLK``.

Spare flops sit on no scan chain. A chain through a flop with a tied clock
would not shift, and one stitched in later would change the chain lengths
that the pattern tools were given. The scan stitch and the floorplan and
scan check skip every instance named ``spare_*``.

The floorplan check recomputes the grid from the flow settings and the
keep-outs. It fails when a kept grid point has no cluster or an incomplete
one, when a cluster stands off the grid, or when a standard cell is farther
than 20 um from a whole cluster.

RTL freeze
----------

The RTL is frozen. From here on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and coverage runs in CI beside the
bench and the mutants.

The outline was fixed at the freeze from the scan-inserted netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells with scan flops
     - 9,303 um2
   * - SRAMs
     - 8,427 um2
   * - Core (52.0% utilization, width over height 1.249)
     - 206.388 x 165.240 um, 34,104 um2
   * - Die (1.08 um margin on each side)
     - 208.548 x 167.400 um, 34,911 um2

The die area is held as a goal of the sign-off limits (``die_area_um2`` at
most 34,911 um2). The core height rounds up to whole row
pairs, so width over height comes to 1.249 rather than 1.25.

Power grid and IR drop
----------------------

Standard-cell rails run on M1 and M2 with straps on M5 and M6 as in the kit's
grid, then M7, then the block's own grid on M8 and M9. The macros are reached
by M5 straps over their M4 supply pins. Because the list SRAM pins are where
the virus draws the most current, the straps over the pin edges of the columns
are not thinned to free tracks.

The block is fed from bumps on a 50 um grid, VDD and VSS alternating in a
checkerboard, with bump centres at 25 + 50i um from the die's lower-left
corner in both directions. At about 190 x 152 um that is four columns and
three rows, twelve bumps, six of each net. Each bump is modelled as feed
points on its own net's M9 straps under a 16 um landing pad. Both nets meet in
every bump column, so the M9 straps of each net must repeat at a pitch no
larger than 16 um less one strap width, for every pad to cover at least one
strap of its own net.

The limit is a static drop of 3% per rail at 1.2 times the virus workload's
power. Static drop is linear in current, so at the virus workload's own power
the limit is 3 / 1.2 = 2.5%. The virus analysis counts 3.0 mW for each list
SRAM and 1.8 mW for each state SRAM at full access rate, 19.2 mW for the eight
(estimates). The virus workload runs all lanes inserting and draining back to
back on alternating-polarity PSNs, with every SRAM accessed each cycle and the
ring shifting. Its standard-cell power must be at least 1.25 times that of the
sustained workload. Both are measured over the window that each run prints,
from the point where its lists and queues have filled to the end of its
offered traffic.

Timing
------

The core clock closes at 1.176 ns at SS, 0.63 V, 100 C, with hold at SS and
FF. Setup uncertainty is 35 ps and hold uncertainty 8 ps.

Port budgets count from the mean clock arrival at the block's registers,
because the partners are clocked at the same insertion delay. Every output,
ready included, comes straight from a register. The partner's share applies
to both directions of an interface, the ready that runs the other way
included.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Interface
     - External
     - Internal
     - Internal path
   * - NACK records
     - 0.59 ns
     - 0.55 ns
     - Port to skid register
   * - Trim notices
     - 0.53 ns
     - 0.61 ns
     - Port to skid register
   * - Bursts
     - 0.47 ns
     - 0.67 ns
     - ``burst_ready`` to output and skid register enables
   * - Window updates
     - 0.53 ns
     - 0.61 ns
     - ``window_ready`` to output and skid register enables
   * - Register ring
     - 4.0 ns
     - 5.97 ns
     - Port to ring register, ring_clk
   * - Scan (``shift``)
     - 4.0 ns
     - 5.97 ns
     - Port to chain end
   * - Scan enable (``shift``)
     - 4.0 ns
     - 5.97 ns
     - ``scan_en`` to every scan flop and clock gate

The internal figure is the period less the external delay and the setup
uncertainty (for bursts, 1.176 - 0.470 - 0.035 = 0.67 ns). Each ready input
drives the load enables of its output register and the valid of its skid
register. Registering the ready first would either send a record twice or
halve the stream, so it is not done. On revision 4 at SS the NACK inputs
have the least setup slack of the ports (+95.9 ps) and the ready inputs keep
more than +370 ps (``make rev4-ports``).

The clock tree reaches every register and the eight SRAM clock pins with an
insertion delay of at most 350 ps and a skew of at most 80 ps at every corner.
Registers on port paths must lie within 59 ps (5% of the period) of the mean
arrival. With the pin plan, the port registers at the west and east edges
sit up to about 185 um of wire from the clock pin, and the list SRAMs of
lanes 0 and 3 have their clock pins about 227 um away. The port registers get
their own branches, balanced to the mean arrival, because their 59 ps limit
is tighter than the skew limit.

The read cycle (R to R + 1) is the tightest internal cycle. It has about
1.176 - 0.035 - 0.24 = 0.9 ns after the SRAM clock-to-output of 218 ps plus
10% (an estimate). The update cycle holds the insert of the new interval, its
14-bit compares, the shift select and the forwarding into the next row
register, and must close in one cycle. The pending search and the clock tree
to the eight macros are the other critical paths.

The SLVT share is at most 35% of instances, and LVT is unrestricted.

Throughput and latency
----------------------

A lane finishes one read-modify-write every two cycles, so ``L`` lanes give
``L / 2`` list updates a cycle. With slots spread evenly, one loss event a
cycle gives each of four lanes 0.25 queue operations a cycle, and one burst
every two cycles gives each 0.125 drains a cycle. A lane then needs 0.375
issues a cycle out of the 0.5 it can make.

Under saturation the queue head wins every issue slot but the one in three
held for a waiting drain, so a lane gives at least 2/3 x 0.5 = 0.33 queue
operations and 1/3 x 0.5 = 0.17 drains a cycle. That is a third above the
0.25 and 0.125 needed, so the queues do not drift full under random slot
order. With ``LANES = 2`` the block gives one list update a cycle, and the
sustained figures below apply to ``LANES = 4`` only.

A NACK to an idle connection must produce its first burst within 16 cycles,
counted from the edge at which ``nack_valid`` and ``nack_ready`` are both high
to the first edge at which ``burst_valid`` is high, with no other traffic.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Skid register to lane queue
     - 1
   * - Issue (R - 1)
     - 1
   * - Read and update (R to R + 2, pending bit written)
     - 3
   * - Pending search grant
     - 1
   * - Drain issue, waiting for the lane's issue slot
     - 1 to 2
   * - Drain read and update (R to R + 2, burst enters lane queue)
     - 3
   * - Output register
     - 1
   * - Total, budget 16
     - 11 to 12

The bench measures this figure in its first-burst run, on never-opened,
selective and go-back slots, and holds every first burst to the table's
total.

Scan
----

Scan uses 16 chains. The chains are stitched by location after the first
global placement. No chain mixes ``clk`` and ``ring_clk`` flops. The ring
domain's flops form their own chain (15), and the core flops are spread over
the other 15, whose lengths differ by at most one flop. Each chain takes its
share of its clock's flops as a band from west to east, climbs the west half
of the band and comes down the east half, so both of its ends lie at the
south edge below its ``scan_in`` and ``scan_out`` pair. The scan ports in the
RTL are tied off until stitching.

Once the clock tree is built, each chain is ordered again by clock-tree leaf.
It keeps its flops, its head and its tail, and takes the flops of one leaf in
a row, so that nearly every link joins two flops on the same leaf and needs no
hold buffer. The leaves follow the chain's path up the west half of its band
and down the east half.

ASAP7's scan flop has only an inverted output, so every stage inverts. A
chain of ``n`` flops delivers its input inverted when ``n`` is odd, and the
scan shift simulation and the pattern tools must account for it. SRAMs are
not on the chains.

Test clocking
~~~~~~~~~~~~~

A test runs both clocks from one tester clock at 100 MHz, with ``test_mode``
high from start to end. In shift cycles the tester pulses ``clk`` and
``ring_clk`` together, so all 16 chains shift on the same edges. In a capture
cycle it pulses exactly one of the two clocks and holds the other low, so each
pattern captures either the core (chains 0 to 14) or the ring domain (chain
15).

Capture takes one clock at a time because the two clocks are asynchronous in
function and their trees are not balanced against each other (mean insertion
215 ps for ``clk`` against 138 ps for ``ring_clk`` at SS in run
``signoff_clean_1_1``). A capture edge shared by both would turn every
crossing into a hold check between unrelated trees. With one clock per
capture, a path between the domains is launched at the last shift edge and
captured a whole period later, which its bound of one core period already
covers. No edge then captures in one domain what the other launched on it, and
at a shift edge a flop takes its scan input, so the hold check between the
clocks stays dropped in ``shift`` as in ``func``. The pattern tools must
capture each domain in patterns of its own.

Every capture path inside a clock is timed from the last shift edge to the
capture edge at 10 ns. ``scan_en`` falls after the last shift edge and must
reach every scan flop and clock gate before the capture edge, then rises after
the capture edge and must reach them before the next shift edge. It has the
scan ports' budget of 4.0 ns outside the block and 0 ns minimum, counted from
``clk`` at its mean register arrival, because 11,531 of its 11,962 loads are
on ``clk``. The ring chain shifts on the same tester edges, so ``scan_en``
reaches its 431 loads on ``ring_clk`` as an ordinary path at 10 ns and not as
a crossing. ``test_mode`` stays a constant in timing, because it is static
for a whole test.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Value
   * - Core clock
     - 1.176 ns at SS 0.63 V 100 C, hold at SS and FF
   * - Uncertainty
     - Setup 35 ps, hold 8 ps
   * - Insertion delay, skew
     - At most 350 ps and 80 ps over all register and SRAM clock pins, every
       corner
   * - Port registers
     - Within 59 ps of the mean arrival, every corner
   * - SLVT share
     - At most 35% of instances
   * - Starting utilization
     - 52% of the core, cells and macros
   * - Static IR drop
     - 2.5% per rail at the virus power (3% at 1.2 times)
   * - Virus power
     - Standard-cell power at least 1.25 times the sustained workload's
   * - Throughput
     - 1,000 loss events and 500 bursts per 1,000 cycles in the sustained
       workload at ``LANES = 4``
   * - First burst
     - At most 16 cycles
   * - Size
     - About 50,000 instances at ``LANES = 4``

950 MHz grade
-------------

The 950 MHz grade is a faster part for the same slot of the NIC floorplan.
It carries revision 4's logic, that is the base RTL with the changes of
revisions 1 to 4, so REV reads 4 on it as on revision 4. The grade is
synthesized and laid out afresh at its own period on the base's outline, pin
plan, bumps and M8/M9 grid, with the same floorplan rules, spare cells and
16 scan chains. Its sign-off configuration is ``quilotoa_rtx_950``.

Only the core clock's period and what follows from it differ from the
850 MHz part:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - 850 MHz
     - 950 MHz grade
     - Derivation
   * - ``clk`` period in ``func``
     - 1.176 ns
     - 1.052 ns
     - 1 / 950 MHz
   * - NACK records, external
     - 0.59 ns
     - 0.528 ns
     - Same share of the period (50.2%)
   * - Trim notices, external
     - 0.53 ns
     - 0.475 ns
     - Same share (45.1%)
   * - Bursts, external
     - 0.47 ns
     - 0.421 ns
     - Same share (40.0%)
   * - Window updates, external
     - 0.53 ns
     - 0.475 ns
     - Same share (45.1%)
   * - Scan ports in ``func``
     - 0.470 ns
     - 0.421 ns
     - 40% of the period
   * - Clock crossings and reset pins, maximum delay
     - 1.176 ns
     - 1.052 ns
     - One core period
   * - Port registers from the mean arrival
     - 59 ps
     - 52.6 ps
     - 5% of the period
   * - Access power of each 256x128 and 256x64 SRAM
     - 3.0 and 1.8 mW
     - 3.35 and 2.01 mW
     - Times 950 / 850 at a fixed energy an access (estimates)

The internal figures become 1.052 - 0.528 - 0.035 = 0.489 ns for NACK
records, 0.542 ns for trim notices and window updates, and 0.596 ns for
bursts. The read cycle has 1.052 - 0.035 - 0.24 = 0.777 ns after the SRAM
clock-to-output, against about 0.9 ns at 850 MHz. The ring (4.0 ns), scan
shift at 100 MHz on both clocks, the drivers and loads, the IR drop limit,
the routing layers, the instance ceiling, the throughput and first-burst
goals (counted in core cycles, so the grade moves 950 / 850 times the
traffic) and the outline are unchanged. So are the insertion delay and skew
limits of the clock tree, the SLVT cap, the starting utilization and the
power ratio.

The partners of the four core interfaces must meet the grade's external
budgets, which are 10.5% shorter than the 850 MHz ones. The top level sees
the same pins, the same LEF outline and the same clock insertion target, and
must run the grade's clock at 1.052 ns.

Metal-only changes
------------------

A change of function after tapeout is made in metal on the base's final
database, with the spare cells (see Spare cells) taking the new logic. The
base's RTL, testbench and scripts stay as they are, so that make rebuilds the
base exactly. Each change has its own folder of patches and its own sign-off
configuration, and revision 1 is built this way by ``make eco``.

The change's cones are written as a small RTL module whose inputs are nets of
the base (register outputs, the old next-state nets of the registers that
change, and buffered port nets) and whose outputs replace the next-state
nets of those registers. Synthesis builds it from the spare masters alone.
Each gate then goes to the nearest free spare of its master, placed after
the gates whose nets it shares, and each new register to a spare flop whose
clock pin joins the leaf net that clocks its neighbours. Only nets whose pins
change are unrouted. They are routed in a scratch copy of the layout in which
every other net is held as special wiring, because the router otherwise
moves neighbouring wires and clock trunks, and their routes are spliced into
the edited DEF. A tap is taken only from a net that is routed at or below
the change's top layer, so that no higher mask changes. The patched RTL,
synthesized whole, is the reference that the changed layout is proved equal
to.

Revision 1 takes 57 gates and two flops from 9 of the 56 clusters, and
reroutes 97 nets on M1 to M5. Its sign-off configuration freezes the cells,
their places, the pins, the outline and every layer from V5 up, and lets the
ring clock's tree gain the two spare flops as sinks. The change's record
(``runs/eco1.rst``) gives the mapping and the figures.

Revision 2 is a change on a change. It starts from revision 1's final
database and scan chain order, and revision 1's spares count as taken. Its
first form rebuilt the changed decisions whole from register outputs (70
gates), and the mapping had to reach clusters up to 71 um away, because
revision 1 had used the NAND2 and NOR2 spares around the ring node. The
register outputs that gained far loads and the x1 spares that drove long wires
then broke the slew limit at SS (12 pins, up to 0.50 ns against 0.32). The
change was therefore made where the old logic already forms the terms: the
base's ``core_ready_ring`` net feeds the new register, whose inverted output
takes over that net's two loads, one NAND2 gates the request toggle's launch
term, revision 1's REV term moves from data bit 0 to bit 1, and the snapshot
gate's NAND2 becomes an inverter of ``snap_take``. Revision 2 takes 12 gates
and one flop and changes 43 nets. A net routed above the top layer can be
neither tapped nor given or relieved of a load, because its reroute would
change a higher mask, so the ``snap_outstanding`` next state is rebuilt from
lower nets rather than from ``launch_snap``. Taps of this kind name nets as
synthesis named them in the frozen database, so they hold for that database
alone.

Revision 3 is not a metal change. Its go-back mend compares two 24-bit
PSNs with the new next PSN in every lane's update cycle, and its reset mend
gives the two input readies an asynchronous clear, which no spare flop has.
The spare clusters cannot take either, so revision 3 is synthesized and laid
out afresh at 1.176 ns on the base's outline, pin plan, bumps and M8/M9 grid,
with the same floorplan rules, spare cells and 16 scan chains, as the grade
is. Its sources are the base RTL and bench with the patches of revisions 1
to 3 applied in turn (``rev3/``).

Revision 4 lets the drain search take a go-back NACK's or trim's pending bit
at the edge at which the update writes it (see Drain and pending search),
so that a go-back slot's first burst meets the table in Throughput and
latency. It is laid out afresh in the same way, from the patches of
revisions 1 to 4 (``rev4/``), and its sign-off configuration is
``quilotoa_rtx_rev4``. A metal change would have been mapped onto revision
3's database, for which no spare mapping was written, while the fresh layout
repeats the procedure that revision 3 and the grade were signed off with.

The rules of the metal changes of revisions 1 and 2 stay in the tree
(``eco/metal.mk``, ``eco/rev2/metal.mk`` and ``tools/eco.mk``), but no make
file includes them, so they are outside the build and CI. They run at commit
64246d7 (release 1.6), where the Makefile includes them.

A spare flop joins a scan chain in metal between two consecutive flops of its
chain that share its clock leaf. The link's net moves from the second flop's
SI to the spare's SI, the spare's QN drives the second flop's SI, and its SE
joins the nearest ``scan_en`` net routed at or below M5. Each splice adds one
inversion, so an odd number of splices turns a chain's polarity over. Chain
15 went from 423 to 426 flops in revision 2, and its output from inverted to
true. The new links must meet hold at FF in shift. Revision 2's six links met
it by 36.6 ps or more without a delay cell.

To make the next metal-only change:

#. Write the RTL change as a patch on the frozen RTL, after those of the
   revisions it builds on (``eco/`` holds revision 1's as ``rtl.patch``,
   ``rev3/`` revision 3's and ``rev4/`` revision 4's), and the test additions as a patch on the
   testbench in the same way (``bench.patch``), applied to a copy by
   ``eco/source.py``. Have the change reviewed from the specification and
   the patch alone, and put the findings into the design review.
#. Write the changed cones as a module on the base's nets (as
   ``rev1_cones.sv``) and list where each of its ports joins the base (as
   ``rev1_taps.tsv``). Register outputs come from the flops' QN pins, so
   their ports are inverted. Keep each cone small: every gate needs a free
   spare of its master nearby, and a cluster holds three NAND2, three
   inverters and two NOR2 of the common kinds.
#. Make a new folder and configuration for the revision (as ``eco/rev2/``
   with ``eco2.mk``, ``metal.mk`` and ``signoff/quilotoa_rtx_eco2.toml``,
   with the Makefile including its rules and ``tools/eco.mk``), starting
   from the last released database of the part (revision 4's or the grade's),
   whose final DEF is the ``start`` of the frozen table. A change on a change
   starts from the final DEF and chain order of the change before it, and finds the used spares taken, because their
   inputs no longer sit on the tie net. List by name, under ``except``, each
   spare flop that joins a clock tree.
#. Prefer taps on nets where the old logic already forms a term, and move
   loads (``moveloads``, ``join``, ``rejoin`` in ``eco/rev2/taps.tsv``)
   rather than rebuilding a decision from register outputs. Count the free
   spares of each master within about 40 um before writing the cones: the
   clusters around logic that changed once run short of NAND2 and NOR2.
#. Splice each new register into the scan chain of its clock (``splice``),
   and give the chain's new length and polarity to the integration notes.
#. Run ``make eco``. The mapping stops when a master has no free spare left,
   when a tap is routed above the top layer, or when a changed net cannot be
   routed clean. Read ``spares_used.tsv`` for the distance of each spare
   from its gate's neighbours, and the change's final log for timing.
#. A hold miss on the new wires is mended with a spare delay cell or buffer
   mapped into the path in the same way, never with a new cell. Each cluster
   holds two HB1xp67 delay cells and two BUFx2.
#. Run the change's sign-off configuration and its project checks, and add
   both to ``make signoff``. The frozen check must show no cell added,
   removed, moved or resized and no change above the top layer, and the
   equivalence checks must prove the changed layout equal to the patched
   RTL.

Reference model
---------------

``model/qrtx_model.py`` is a transaction-level model of the slot rules in
plain Python. It applies NACKs, trims and ring commands to the 1,024 slots in
acceptance order, drains a slot on request, and keeps the window updates and
the eight counters of each lane. It also packs and unpacks the four records.
The model has no notion of cycles, so it cannot say when a drain happens
relative to a later record. You must apply records and drains to it in the
order the lane issued them. ``python3 model/qrtx_model.py --self-test`` runs
its directed checks, and ``--trace FILE`` applies a list of operations and
prints the records they produce.

Model checking
--------------

The replay and ordering rules of the lanes are model-checked in Murphi, and
``make model`` runs the models. The models were written from the slot rules
while the first lane RTL was being written, not after it. Both are
built at the smallest size at which requests collide on one row.

The message model exchanges records, ring commands, drains and output pops
between the ingest, one lane and the two output streams, and treats any
message that a state does not expect as an error. It checks that each slot's
list equals the result of applying its operations one by one in acceptance
order, that no lost PSN goes unsent, and that no operation waits forever.

The pipeline model follows one lane cycle by cycle through the edge table
above, with the forwarding mux, the drain-in-flight mask, the issue arbiter
and the burst and window credits, and with only the stalls and bypasses stated
in this document. It checks that one operation at a time owns a row's write
registers, that each operation reads the row its predecessor wrote, that
bursts and window updates leave in issue order, and that a stalled output
neither loses a record nor blocks the other stream.

The models run at PSN modulo 16 with a window of 4, a provisional offset of
2, bursts of 2 and one interval a row, with queues of one or two entries and
at most five records a run. The message model holds one slot, once selective
with a close and reopen (6.3 million states, 159 s) and once in go-back mode
(1.4 million states, 32 s). The pipeline model holds two rows (0.8 million
states, 119 s). They leave out the ring, resets, counters, the skid registers
and the sweep, trims and opens in the pipeline model, and slots idle for over
half the PSN space in the clean runs. ``make -C model/murphi fixes`` switches
off each fix of the design review in turn, and each gives its counterexample.

What the models found:

* A trim behind the stored base of a slot whose open bit is 0 was discarded,
  so a loss just below PSN wrap after a core reset was never resent. A trim to
  an empty slot with the open bit at 0 now always sets a provisional base.
* A NACK load to a value equal to a provisional base sent no window update,
  so the window controller kept an older base. Every open-bit-0 load now sends
  one.
* A NACK load over losses stored under a provisional base could pull the next
  PSN below the go-back resume PSN, and the drain then sent PSNs that were
  never sent before. The load now moves the next PSN only forward when losses
  are stored.
* An open command sent no window update, so an update of the previous
  connection could be the last one the window controller saw. An open now
  sends its base.
* Two cases stay open as limits of serial arithmetic. A NACK whose ACK lies
  less than 16,384 behind the base of an idle slot is taken as old, so after a
  gap just short of 2^24 packets its loss is discarded. A trim less than a
  window behind the stale base of an open, idle slot is discarded in the same
  way, because a trim carries no ACK. Neither can be told from a stale record,
  so a connection idle for that long must be reopened through the ring.

Software must start a connection only after its open command has completed,
because a record accepted before the open is wiped by it, and close a slot
only once the receive side has nothing in flight for it. Bursts queued before
a close can still leave after it.
