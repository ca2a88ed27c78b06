Quilotoa-RTX interface
======================

This page gives what you see at the ports and registers of ``quilotoa_rtx``.
It is meant to be complete enough to verify the block from. The internal
pipeline that produces this behaviour is described in the specification.

Ports
-----

Every output, ready included, comes straight from a register. Every input
stream lands in a two-entry skid register, so ``nack_ready`` and
``trim_ready`` are registered not-full flags. On the two output streams the
output register loads when it is empty or the incoming ready is high, so valid
never waits for ready, and a record moves on every cycle in which valid and
ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south, centre
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low, asynchronous at the pin
   * - ``nack_valid``
     - in
     - 1
     - clk
     - west
     - NACK record valid
   * - ``nack_data``
     - in
     - 96
     - clk
     - west
     - NACK record
   * - ``nack_ready``
     - out
     - 1
     - clk
     - west
     - NACK skid register not full
   * - ``trim_valid``
     - in
     - 1
     - clk
     - west
     - Trim notice valid
   * - ``trim_data``
     - in
     - 48
     - clk
     - west
     - Trim notice
   * - ``trim_ready``
     - out
     - 1
     - clk
     - west
     - Trim skid register not full
   * - ``burst_valid``
     - out
     - 1
     - clk
     - east
     - Retransmit burst valid
   * - ``burst_data``
     - out
     - 64
     - clk
     - east
     - Retransmit burst
   * - ``burst_ready``
     - in
     - 1
     - clk
     - east
     - Transmit scheduler takes the burst
   * - ``window_valid``
     - out
     - 1
     - clk
     - east
     - Window update valid
   * - ``window_data``
     - out
     - 48
     - clk
     - east
     - Window update
   * - ``window_ready``
     - in
     - 1
     - clk
     - east
     - Window controller takes the update
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - south
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - Ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - south
     - Ring byte, to the next node
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - south
     - Scan shift enable, also the clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode, holds both synchronized resets inactive
   * - ``scan_in``
     - in
     - 16
     - clk, ring_clk
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, ring_clk
     - south
     - Scan chain outputs

The scan ports are present in the RTL with ``scan_out`` tied low. The chains
are stitched into the netlist after the first global placement.

Record formats
--------------

Fields are listed from bit 0. PSNs are 24-bit sequence numbers compared in
serial arithmetic: ``a`` is ahead of ``b`` when ``(a - b) mod 2^24`` lies in
1 to 2^23 - 1.

NACK record, 96 bits:

============  ======  =====================================================
Bits          Field   Meaning
============  ======  =====================================================
9:0           slot    Connection slot
33:10         ack     Cumulative ACK, the lowest PSN not yet received
57:34         first   First lost PSN
71:58         count   Lost PSNs from ``first``; 0 means an ACK only
95:72         next    Next PSN the sender will use, as seen by the receiver
============  ======  =====================================================

Trim notice, 48 bits:

============  ======  =====================================================
Bits          Field   Meaning
============  ======  =====================================================
9:0           slot    Connection slot
33:10         first   First trimmed PSN
47:34         count   Trimmed PSNs from ``first``, at least 1
============  ======  =====================================================

A trim with count 0 is taken as count 1.

Burst, 64 bits:

============  ========  ===================================================
Bits          Field     Meaning
============  ========  ===================================================
9:0           slot      Connection slot
33:10         first     First PSN to resend
57:34         last      Last PSN to resend, ``first`` plus 0 to 15
61:58         count_m1  Number of PSNs minus one
62            goback    The slot is in go-back mode
63            empty     The slot has no loss left after this burst
============  ========  ===================================================

Window update, 48 bits:

============  ============  ===============================================
Bits          Field         Meaning
============  ============  ===============================================
9:0           slot          Connection slot
33:10         base          New window base
47:34         outstanding   Next PSN minus base, clamped to 0 to 16,383,
                            and 0 when the next PSN is not ahead of the base
                            (a distance of 2^23 included)
============  ============  ===============================================

Connection state
----------------

Each of the 1,024 slots keeps a window base, a next PSN, a mode (selective
or go-back), an open bit and a loss list. Lane ``slot[1:0]`` and row
``slot[9:2]`` hold slot ``slot``. With ``LANES = 2`` the lane is ``slot[0]``
and ``slot[1]`` selects one of the lane's two memory pairs.

A core reset clears every slot to base 0, next PSN 0, selective mode, open
bit 0 and an empty list. The clearing sweep takes 256 cycles after the
synchronized reset ends. ``nack_ready`` and ``trim_ready`` stay low, and the
ring sees the core as not ready, until every lane has finished it.

Selective mode keeps up to four disjoint loss intervals, sorted by PSN. Loss
positions are stored as 14-bit offsets from the base, so a slot can hold
losses from ``base`` to ``base + 16,383``. Go-back mode keeps only a resume
PSN, the lowest PSN still to be resent, as a full 24-bit PSN.

Processing a NACK
~~~~~~~~~~~~~~~~~

Records of one stream take effect in the order in which the block accepted
them. A record is accepted at the edge that loads it into its skid register
(``valid`` and ``ready`` both high). Between the NACK stream and the trim
stream the order is set by the ingest's round robin, so it is free. A ring
command takes effect after every record that the block had accepted by the
edge at which the core side first sees the command. A NACK is applied in these
steps.

1. Base. If the open bit is 0, the base is loaded with ``ack`` and the open
   bit is set. The next PSN is loaded with ``next`` if the list is empty, and
   otherwise (losses that trims stored under a provisional base) moves to
   ``next`` only if ``next`` is ahead of it. If the open bit is 1, the list is
   empty and ``ack`` lies 16,384 or more behind the base in serial order (so
   the slot was idle for over half the PSN space), the base and the next PSN
   are loaded from the record. Otherwise the base moves to ``ack`` if ``ack``
   is ahead of it, and never moves back.
2. Next PSN. Apart from the reloads of step 1, the next PSN moves to ``next``
   only if ``next`` is ahead of it, and never moves back.
3. Trim. Every stored loss below the new base is removed, and a go-back resume
   PSN below the new base is raised to the base.
4. Insert. Lost PSNs ``first`` to ``first + count - 1`` that lie below the
   base are discarded. Those more than 16,383 ahead of the base are clipped
   (selective mode only). What remains is inserted. Overlapping or adjacent
   intervals merge. If a fifth interval would result, the two neighbouring
   intervals with the smallest gap between them are joined into one, and the
   PSNs in the gap are resent too. In go-back mode the resume PSN becomes the
   lower of itself and ``first``.
5. Window update. If the base now holds a different value, or was loaded
   because the open bit was 0, a window update with the new base and the
   outstanding count is sent. A long-idle reload to the value already stored
   sends none, and trims never send one. An open command sends one with its
   new base, and a close sends none. An open or close cancels a window update
   still pending on that slot, so the update of an open follows every update
   of the slot's previous connection.

Processing a trim
~~~~~~~~~~~~~~~~~

A trim raises the next PSN to at least ``first + count``. A trim carries no
ACK, so on a slot whose list is empty it may find a base that is long out of
date. If the list is empty and the open bit is 0, or ``first`` lies more than
16,383 ahead of the base or 16,384 or more behind it, the base is set
provisionally to
``first - 8,192``, the next PSN to ``first + count``, and the open bit is
cleared, so that the next NACK reloads the base from its ``ack``. No window
update is sent for a provisional base. A window update still pending on the
slot is dropped, and the NACK that loads the base sends one.
The trimmed PSNs are then inserted as in step 4 of a NACK. A trim never moves
the base of a slot that has losses stored.

Draining
~~~~~~~~

A lane drains slots that have losses pending, in round-robin order over its
rows. In selective mode a drain takes the lowest interval and sends its first
16 PSNs at most as one burst, leaving the rest of the interval stored. In
go-back mode a drain sends from the resume PSN up to 16 PSNs, stopping before
the next PSN, and advances the resume PSN. The slot's list is empty when the
resume PSN reaches the next PSN. A burst's ``empty`` bit is set when it took
the slot's last loss.

No burst names a PSN below the slot's base at the time of the drain. Because
the burst and window streams are independent, a burst waiting behind a low
``burst_ready`` can name PSNs below a base that a later window update has
already sent. The transmit scheduler must drop burst PSNs below the newest
window base it has received for that slot.

A NACK to an idle connection produces its first burst at ``burst_valid``
within 16 cycles of ``nack_valid`` and ``nack_ready`` both high, when no other
traffic is present.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. Each node registers the
bytes it receives and passes them to the next node one cycle later. A frame is
seven bytes with ``ring_in_valid`` high on every byte. Frames may follow each
other with no idle cycle. A byte that arrives with valid low is ignored and is
passed on with valid low and data 0.

====  =============  ====================================================
Byte  Name           Contents
====  =============  ====================================================
0     header         ``op[7:6]``, ``hop[5:0]``
1     address        Register address
2     status         0 on the way to the target, filled in by the target
3     data 0         Data bits 7:0
4     data 1         Data bits 15:8
5     data 2         Data bits 23:16
6     data 3         Data bits 31:24
====  =============  ====================================================

The header's op is 1 for a read, 2 for a write, 3 for a completed frame and 0
for an empty frame. A node that receives a read or write frame with ``hop``
above 0 passes it on with ``hop`` decreased by one. The node that receives it
with ``hop`` equal to 0 is the target: it passes the frame on with op 3, the
status of the access, and for a read the register's value in the data bytes.
Completed and empty frames pass unchanged.

====  =================================================================
Code  Status
====  =================================================================
0     Done
1     Core not ready: the core is in reset or clearing its slots
2     Busy: the previous core access has not completed
3     No such register, or a write to a read-only register
====  =================================================================

An access answered 1, 2 or 3 passes its data bytes on unchanged.

Registers
~~~~~~~~~

====  ==========  ====  ======================================================
Addr  Name        Type  Contents
====  ==========  ====  ======================================================
0x00  ID          RO    0x51525458
0x01  STATUS      RO    bit 0 core ready, bit 1 core access pending,
                        bit 2 core access dropped (revisions 1 to 4)
0x02  REV         RO    bits 7:0 revision (revisions 1 to 4)
0x04  CMD_BASE    RW    bits 23:0 base for an open command
0x05  CMD_NEXT    RW    bits 23:0 next PSN for an open command
0x06  CMD_EXEC    WO    bits 9:0 slot, bit 16 go-back, bits 25:24 op
                        (1 open, 2 close); a write starts the command
0x08  SNAP        WO    bits 1:0 lane; a write takes a snapshot of the
                        lane's counters
0x10  COUNT0..7   RO    Counters of the last snapshot, at 0x10 to 0x17
====  ==========  ====  ======================================================

Bits outside the listed fields are ignored on a write and read as 0. A read
of CMD_EXEC or SNAP returns status 0 and data 0. A CMD_EXEC write with op 0
or 3 is answered like any CMD_EXEC write and has no effect. With
``LANES = 2``, SNAP takes the lane from bit 0.

An open command sets the slot's base and next PSN from CMD_BASE and CMD_NEXT
as they were at its CMD_EXEC write, its mode from bit 16, sets the open bit,
empties its list and sends a window update with the new base. A close command
clears the slot as a core reset does. Writes to CMD_EXEC and
SNAP, and reads of COUNT0 to COUNT7, are core accesses. Each returns status 1
while the core is not ready and status 2 while the previous core access is
pending, and then has no effect. CMD_BASE and CMD_NEXT are ring registers and
can be written at any time.

A command is complete, and STATUS bit 1 clears, once it has entered its lane's
operation queue behind every record that the block accepted before it. A
snapshot is complete once the counters have been copied into COUNT0 to COUNT7.

Revisions
~~~~~~~~~

Revision 0 is the base layout. Revision 1 is a metal-only change of it that
adds REV and STATUS bit 2. Revision 2 is a second metal-only change, laid on
revision 1, that closes a race in the status decision and keeps snapshots
taken in a core reset out of COUNT0 to COUNT7. Revision 3 is revision 2's
logic with three mends in the lanes and the input streams, laid out afresh.
Revision 4 is revision 3's logic with the first burst of a go-back slot as
early as that of any other slot, laid out afresh. Read REV to tell them
apart: revision 0 answers status 3, and revisions 1 to 4 answer status 0
with their number in bits 7:0 and 0 above.
A write to REV returns status 3 and has no effect. The revisions differ only
where this section and Resets say so.

The 950 MHz grade carries revision 4's logic, so REV reads 4 on it too and
the block behaves exactly as revision 4 does. REV numbers the revisions of
the logic, which both parts share, so it cannot tell the grade from the
850 MHz revision 4. The NIC knows which part it was built
with, and software must take the grade from there. A later change of
either part takes the next REV value that neither part has used, so that a
REV value never names two different logics.

In revision 1, STATUS bit 2 (DROPPED) tells you that a reset of the core
dropped a core access. The node sets it when an access that was due to stay
pending is found cleared: bit 1 was set with no acknowledge arriving, or a
write to CMD_EXEC or SNAP launched at its last byte, and at the next
``ring_clk`` edge bit 1 is clear. This also covers a write whose status byte
was 0 but whose last byte met the reset, which never set bit 1. The flag is
set at the edge after the one at which the handshake was cleared, and a
STATUS read whose data byte 0 is taken at that edge already returns it. A read
of STATUS returns the flag and clears it at the edge that takes data byte 0,
so every drop is reported by exactly one read. A ring reset clears it.

Bit 2 reports any core access dropped since the last STATUS read, not only
the last one. Poll STATUS until bit 1 is clear after each core access, and
read bit 2 in that same read: clear means the access completed, set means it
was dropped and must be repeated once the core is ready again.

Revision 2 changes three things. First, the node registers the core's ready
as the ring sees it, and every status decision and STATUS bit 0 read that
register, so ready reaches them one ``ring_clk`` edge later than in
revisions 0 and 1, at both ends of a reset. In the earlier revisions the
synchronized core reset entered the decision directly, so on the edge at
which it arrived the status byte could say done while the node's own copy of
the status said not ready: the write was then never launched and bit 2 stayed
clear. Second, a CMD_EXEC or SNAP write launches at its last byte only if the
core was ready at the edge before. A write whose status byte was 0 but whose
core went out of ready before the last byte (a short core reset that ended in
between, for example) is not launched, and bit 2 is set as for a drop, so
software never reads such a write as complete. Third, an access counts as
expected to stay pending only from its launch on, so a core reset that
reaches the two toggles of an idle handshake on different edges sets no bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 1
     - Revisions 2 to 4
   * - Core reset arrives on the status byte's edge
     - Byte 0 and never launched, bit 2 clear (the race)
     - Byte and launch agree: not ready, or done and bit 2 set
   * - Short core reset between the status byte and the last byte, ended
       before the last byte
     - Launched into the clearing core, bit 2 clear
     - Not launched, bit 2 set
   * - Idle node, a core reset reaches the two toggles on different edges
     - Bit 2 set with nothing lost
     - Bit 2 clear
   * - First access after a core reset ends
     - Status 0 from the edge after ready returns
     - Status 1 for one edge longer

Revision 3 keeps these and mends three faults of the earlier revisions. A
go-back slot owes only while its resume PSN is behind its next PSN after
every update, as Draining says. A window resend issues only in a slot that
neither the queue head nor a drain can use, so a saturated lane gives the
queue and drain rates of the Quilotoa-RTX specification (Throughput and
latency) whatever ``window_ready`` does. ``nack_ready`` and ``trim_ready`` are
low at every ``clk`` edge at which the core is in reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Case
     - Revisions 0 to 2
     - Revision 3
   * - A go-back record leaves the resume PSN at or past the next PSN, and a
       later record moves the next PSN before a drain runs
     - The slot owes again from the resume PSN to the new next PSN
     - The slot owes nothing
   * - A go-back loss at or beyond the next PSN, then a record that moves the
       next PSN before a drain runs
     - The PSNs from the loss to the new next PSN are sent
     - Nothing is stored or sent
   * - One lane saturated with NACKs that each move a base, ``window_ready``
       high in 30% of the cycles (``make rev3-cases``)
     - 0.275 queue operations a cycle
     - 0.333 queue operations a cycle
   * - A record offered with ready high at the first ``clk`` edge after
       ``rst_n`` falls
     - Taken and dropped with the queues
     - Not taken, because ready is low

Revision 4 keeps revision 3's behaviour and gives a NACK or trim to an idle
go-back slot its first burst as early as for any other slot. In revision 3
the lane found such a slot's pending bit one issue slot late, so its first
burst came up to two cycles later.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 3
     - Revision 4
   * - A NACK or trim to an idle go-back slot, no other traffic
       (``make rev4-cases``)
     - First burst after 13 to 14 cycles
     - First burst after 11 to 12 cycles

Counters
~~~~~~~~

Each lane counts these events in 32-bit counters that wrap. A counter lags
its event by up to two cycles, and bursts and window updates are counted when
they leave the lane's queue for the output stage, so read the counters with
the block idle for exact figures.

=====  ===============  ==================================================
Index  Name             Event
=====  ===============  ==================================================
0      nacks            NACK records applied
1      trims            Trim notices applied
2      bursts           Bursts sent
3      windows          Window updates sent
4      clipped          Loss ranges clipped to the window
5      coalesced        Interval pairs joined to make room
6      discarded        Records whose whole loss lay below the base
7      commands         Ring commands applied
=====  ===============  ==================================================

Resets
------

Each reset is asynchronous at its pin and synchronized into its own domain.
The synchronized reset asserts at once, but most registers behind it use it
synchronously, so both clocks must run while a reset is asserted. The
synchronized core reset clears ``nack_ready`` and ``trim_ready`` as it
asserts, so they are low at every rising edge of ``clk`` at which the core is
in reset, and no record is taken there. They stay low until the clearing
sweep ends. ``burst_valid`` and ``window_valid`` are low from the first rising
edge of ``clk`` after ``rst_n`` falls until the sweep ends. That first edge can
still carry a transfer: a burst or window update offered with its ready high
there is taken, because the output registers take the synchronized reset at
that edge. From the first rising edge of ``ring_clk`` after ``ring_rst_n``
falls until it rises, ``ring_out_valid`` is low and ring input is ignored.
``burst_data`` and ``window_data`` are not reset, so they are unknown until
their first record and carry meaning only while their valid is high.
Each reset pin must stay low for at least two cycles of its own clock. The
first ring byte taken after a ring reset is the one present at the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or the third if the pin
rises a setup time before an edge. A frame cut by a ring reset is lost.

A reset of either domain also clears the handshake between them at both ends,
so a core access in flight is dropped and neither side acts on it after the
reset. A reset of the ring alone leaves the core's slots, queues and counters
as they are, and clears the ring's own registers. A reset of the core alone
leaves CMD_BASE, CMD_NEXT and the last snapshot in the ring, and core
accesses return status 1 until the core's sweep ends.

In revisions 1 to 4 a reset of the core alone sets STATUS bit 2 when it
drops an access, and a reset of the core with no access pending leaves the
bit as it is (in revision 1, only if the reset reaches both toggles on one
edge). A ring reset clears the bit, also when it meets a drop or a reset of the
core, and does not report the access that it cuts. That access may or may not
have taken effect in the core, so repeat it after a ring reset, writing
CMD_BASE and CMD_NEXT again first.

A snapshot whose acknowledge reaches the ring on the edge at which a core
reset clears the handshake is taken as complete. In revisions 0 and 1 its
counters may have been read during the reset, because the core's snapshot
register reloads while the core is in reset, so take the snapshot again after
a core reset. Revisions 2 to 4 keep that register shut in reset, so the copy
holds the counts taken at the SNAP, before the reset. In revisions 2 to 4 the
snapshot register is unknown after power-up until the first SNAP completes,
and COUNT0 to COUNT7 read 0 until then, as the ring reset leaves them.

Where requests meet
-------------------

The order of outcomes where two requests meet on one resource:

- A drop and a STATUS read in the same ``ring_clk`` cycle (revisions 1 to 4):
  the read returns bit 2 set and clears it, so the drop is reported once. A
  drop found one cycle after the read's data byte 0 sets the bit for the next
  read.
- A ring reset and a drop (revisions 1 to 4): the ring reset wins, and bit 2
  is clear after it, whichever reset is released first.
- A core reset and a write's status byte on one ``ring_clk`` edge (revisions
  2 to 4): the byte and the launch take the registered ready, so the write is
  answered 1, or answered 0 and then either completes or sets bit 2.
- A snapshot's acknowledge and a core reset's clearing edge (revisions 2 to
  4): the copy is taken and holds the counts from before the reset.
- Back-to-back records of one stream on one slot are applied in acceptance
  order. The second sees the first's result.
- A drain and a record on one slot are applied in the order they were issued.
  A drain that finds the list emptied by the record before it sends nothing.
- A burst leaves in the order of its drain, not of the records and commands
  around it, so a burst drained before a record or a ring command can leave
  after the port accepted the record or after the command completed. A fifth
  interval that such a record forms may be joined across the burst's PSNs,
  which are then sent again. The bursts that the old connection queued
  before an open or close still leave after it.
- A ring command is applied after every record accepted by the edge at which
  the core side first sees it, and before every record accepted later.
- A NACK and a trim for one slot: the ingest's round robin decides, so the
  order is free. The ingest passes one operation a cycle, and a full lane holds
  back only the operations for that lane.
- With both output streams stalled, each lane keeps accepting records until
  its queues fill. A stalled window stream never stops bursts, and a stalled
  burst stream never stops window updates. A window update that finds no room
  is marked pending on its slot and sent, with the slot's base at that time,
  once room returns. Several base moves of one slot during a stall therefore
  give one window update, and the windows counter counts updates sent to the
  lane's queue, not base moves. A slot's window update can repeat the base of
  the one before it.
