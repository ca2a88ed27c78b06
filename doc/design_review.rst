Quilotoa-RTX design review
==========================

The architecture plan was reviewed against the Quilotoa-RTX requirements
before any design work, by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each fault below was shown with
a failing case, and the plan was fixed before the specification was written.
Rows 1 to 15 come from the first review. Rows 16 to 21 come from a second
review of the fixed plan, and complete rows 2, 6, 9 and 10. Rows 22 to 27 come
from a review of the fixed pin plan and the scan chain bands of release 1.1,
which also worked the pin counts, tracks, spacing, spans and port budgets of
the plan and found them sound. Rows 28 to 33 come from a review of the
revision 1 change (REV and STATUS bit 2) before its patch was final, from the
specification and the change alone. It worked a drop and a STATUS read in one
ring cycle, a ring reset during a core reset, a drop with no access pending,
each reset alone in mid-traffic and the first access after each reset, and
found those sound once rows 28 and 29 were fixed. Rows 34 to 37 come from a
review of the revision 2 change (the status race and the snapshot in a core
reset) before its patch was final, again from the specification and the
change alone. It worked a core reset arriving on each ``ring_clk`` edge of a
write's status byte and last byte, a reset that reaches the ring node's
registers on different edges, a snapshot's acknowledge on each clearing edge
of the handshake resets, a drop beside a STATUS read, a ring reset during a
core reset, each reset alone in mid-traffic and the first access after each
reset. The outcomes of both revisions are in the interface description
(Register ring, Resets, Where requests meet). Rows 38 to 49 come from a
review of the 950 MHz grade's plan before its layout, from the requirements,
the specification and the plan alone. It worked the budgets at 1.052 ns: the
SRAM read cycle, the insert, the pending searches, the ready inputs and port
registers, the clock tree to the eight SRAMs, power and IR drop, and hold at
FF. It found the port budget arithmetic, the output paths, the insertion cap,
FF setup, IR drop, the SRAM power scaling, the goals in cycles, scan and ring
timing, reset timing, the instance count and the routing layers sound. The
grade's runs are in its run record (``runs/grade_950.rst``).
Rows 50 to 52 come from tracing every random draw of revision 2's bench that
failed in release 1.6's sweeps over seeds, core periods and ring phases, slot
by slot against the reference model in the order the lanes issued the
requests (run record ``runs/random_phase.rst``). Each failure was traced to
the bench's scoreboard; the lanes agreed with the model on every update.
Rows 53 to 55 are faults of revision 2's RTL, which the grade carried too,
shown at the ports at ``LANES = 4`` and ``LANES = 2`` after release 1.6.
Revision 3 mends each at its cause (run record ``runs/rev3.rst``). Row 56 is
a fault of revision 3's RTL, which the grade carried too, shown at the ports
at ``LANES = 4`` and ``LANES = 2`` after release 1.7. Revision 4 mends it
(run record ``runs/rev4.rst``).

The bench runs named in the last column are those of the top-level testbench
(``+test=NAME``). The self-test of the reference model is
``python3 model/qrtx_model.py --self-test``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With ``burst_ready`` registered, a burst taken at edge t is still
       offered at t + 1. It is sent twice, or valid must drop every other
       cycle, which halves both output streams.
     - Serious
     - The incoming ready is the load enable of the output register and its
       skid register (a 0.67 ns path).
     - test=sustained_workload, ready held high, one transfer a cycle and no duplicate
   * - 2
     - Drains A, B and C issued two edges apart with ``burst_ready`` low all
       find a free entry at issue. C overflows the two-entry queue, and its
       PSNs, already taken from the list, are never resent. NACKs overflow
       the window queue the same way.
     - Serious
     - Credits taken at issue and returned at pop, or at R + 2 by a drain
       that found its row empty. The window side is replaced by row 20.
     - test=stall
   * - 3
     - Alternating queue and drain gives the queue head exactly its 0.25
       operations a cycle. With random slots the queue fills in a few hundred
       cycles and the ingest falls below one event a cycle.
     - Serious
     - Queue head first, a waiting drain guaranteed one issue slot in three:
       0.33 and 0.17 per lane-cycle against 0.25 and 0.125.
     - test=sustained_workload with random slot order, test=virus at saturation
   * - 4
     - A drained row's pending bit clears three edges after issue, so the next
       drains pick the same row and find it empty, halving useful drains on
       short lists.
     - Serious
     - Rows with a drain in flight are masked in the search until the pending
       bit is written, and the pointer moves past the granted row.
     - test=sustained_workload bursts figure, test=saturate drain-in-flight mask check
       against a drain to a row with a drain in flight
   * - 5
     - ACK minus base, the serial compare and the clip sit ahead of the
       14-bit compares in the update cycle: about 48 levels, 1.5 ns at SS
       against 1.0 ns. The flipped list SRAM put the read buses 100 um apart.
     - Serious
     - The 24-bit arithmetic moves into the read cycle behind the forwarding
       mux, gaps are computed beside the compares, and the state SRAM is the
       one flipped.
     - Placed timing at SS on the trial netlist and its run record
   * - 6
     - After an odd number of ring commands both toggles are 1. A ring reset
       alone clears the request toggle and the core runs an all-zero command,
       and a core reset alone repeats the last command.
     - Serious
     - Synchronizers without reset and a copy of the far toggle on leaving
       reset, replaced by row 19.
     - test=core_reset, test=ring_reset
   * - 7
     - A command opening slot 801 about 100 cycles after a core reset is
       written, then cleared when the sweep reaches row 200, and reports
       success.
     - Serious
     - The ring sees the core as not ready until every lane's sweep ends, and
       core accesses return status 1 until then.
     - test=core_reset, with a ring command during the sweep
   * - 8
     - With ``window_ready`` low a NACK for slot 5 with ACK 1,000,000 waits
       in the queue. A close and reopen at base 0 issue first, and the old
       NACK then moves the new connection's base.
     - Serious
     - Ring commands enter the lane's operation queue behind every record
       accepted before them. A command waits until the records that sat in
       the skid registers when the ingest first saw it have left.
     - test=directed case 18, pipeline model check
   * - 9
     - With base 0 and next PSN 20,000 a go-back NACK at PSN 0 stores offsets
       0 to 16,383, and PSNs 16,384 to 19,999 are never resent. A trim to a
       go-back slot whose next PSN is older builds an empty range.
     - Serious
     - Drain runs to the 24-bit next PSN, a trim raises the next PSN to its
       last PSN plus one, and an older record never lowers it.
     - test=directed (go-back cases 6 to 10)
   * - 10
     - After the sweep leaves base 0, a first NACK with ACK 0xA00010 is judged
       older, the base stays 0 and the loss is clipped away. The same follows
       2^23 packets without a record.
     - Serious
     - An empty slot reloads base and next PSN when the ACK lies 16,384 or
       more behind the base. Completed by rows 17 and 18.
     - test=directed, at PSN wrap and after a long idle gap
   * - 11
     - A clock tree within the 80 ps skew target can still miss the 59 ps
       port-register window, and the edge registers sit about 245 um from the
       clock pin against 110 um for lane logic.
     - Serious
     - A 59 ps port-register target in the clock tree script, and balanced
       branches for the edge registers.
     - Clock tree script and the sign-off clock check on the first routed
       database
   * - 12
     - With ``LANES = 2``, steering by ``slot[1:0]`` holds only 512 slots. A
       netlist under about 4,700 um2 gives a core under 142 um tall, whose
       strip under the column is below the 14 um tap limit.
     - Serious
     - With two lanes each holds two SRAM pairs (``slot[0]`` lane,
       ``slot[1]`` pair), and a short outline places the state SRAM beside
       the list SRAM.
     - Floorplan check in CI, first synthesis record
   * - 13
     - A burst queued behind a low ``burst_ready`` can name PSNs that a later
       window update has already acknowledged.
     - Minor
     - None in the block. The interface states that the transmit scheduler
       drops burst PSNs below the newest base it received.
     - test=stall accepts such bursts
   * - 14
     - A next PSN behind the new base gave an outstanding count of 16,383
       instead of 0.
     - Minor
     - The count is clamped at 0 and 16,383, and the later next PSN is kept.
     - test=directed, model self-test
   * - 15
     - A register with a reset behind a clock gate whose enable is low during
       reset keeps its power-up value.
     - Minor
     - The clock-gate wrapper ORs the synchronized reset into the enable.
     - Four-state simulation after reset
   * - 16
     - A go-back walk longer than 16,383 packets wraps the 14-bit offset
       kept for the first lost PSN.
     - Serious
     - The go-back row keeps the resume PSN as a full 24-bit PSN.
     - test=directed (go-back cases 6 to 10), model self-test
   * - 17
     - A trim has no ACK, so on an empty row after a reset or a long idle gap
       it is placed against a base that is long out of date and clipped.
     - Serious
     - The base is set provisionally to the first trimmed PSN less 8,192 and
       the open bit cleared, so the next NACK reloads it.
     - test=directed, model self-test
   * - 18
     - After a core reset, a live connection with ACK 0xFFFFF0 lies only 16
       behind base 0, so it neither reloads nor moves the base, and its
       losses are discarded until the ACK passes 0.
     - Serious
     - Open bit 0 after a reset or close lets the first NACK load the base
       and next PSN unconditionally.
     - test=core_reset, test=directed
   * - 19
     - Resetting one domain alone creates a false transfer. In a plain reset
       the far end sees its toggles differ. In the copy-on-exit scheme a
       request already in the far synchronizer is acted on after its held
       data was cleared.
     - Serious
     - A reset of either domain clears both ends of the handshake,
       synchronizer stages included, through a synchronized copy of the
       other domain's reset.
     - test=core_reset, test=ring_reset, each reset alone in mid-traffic with
       an access in the first cycle after it ends
   * - 20
     - With ``window_ready`` low, a NACK at the queue head waits for a window
       credit, and the bursts and ring commands behind it in the in-order
       queue stop with it.
     - Serious
     - NACKs issue without a window credit. A row whose update finds no room
       is marked in a window-pending bitmap, and a search resends its current
       base once a credit returns.
     - test=stall
   * - 21
     - The empty-list reload loaded an older record's next PSN, moving it
       back and cutting a later go-back walk short.
     - Serious
     - Outside the open-bit-0 load, the long-idle reload and a trim's
       provisional base, the next PSN only moves forward.
     - test=directed (go-back cases 6 to 10), model self-test
   * - 22
     - The stitch shares spare chains by length, so the ring clock gets a
       second chain once its flops exceed the core's over 14 (600 ring flops
       against 8,000 core flops). Its flops at x = 16 to 31 um would then
       feed the pins of chain 14 at x = 187 um, against the constraints.
     - Medium
     - The pin plan check requires chains 0 to 14 on ``clk`` and 15 on
       ``ring_clk``. The stitch itself is unchanged in release 1.1, where 423
       ring flops against 11,243 core flops give the ring one chain.
     - ``check-pin-plan``, CI floorplan check, bad case ``chains_far``
   * - 23
     - The scan pairs stand where the release 1.0 bands were, but bands are
       computed again from each placement, and nothing held a chain's ends
       near its pins. Wide bands (chain 7, about 82 to 123 um) put an end
       about 20 um from its pin.
     - Medium
     - The pin plan check fails a chain end more than 60 um (Manhattan) from
       its pin. Release 1.1's worst end lies 43.6 um away. Shift at 100 MHz
       has 5.97 ns for the wire inside the block.
     - ``check-pin-plan``, CI floorplan check, bad case ``chains_far``
   * - 24
     - The drop analysis puts bumps at 25 + 50i um from the block's origin,
       but the die (208.548 x 167.400 um) is not a multiple of 50 um. A third
       instance abutted at the die pitch has its first bump row at 40.2 um.
     - Medium
     - The integration notes require each instance's origin on the top's
       50 um bump grid with a VDD bump at (25, 25), and an own analysis off it.
     - Integration notes, Power grid and bumps
   * - 25
     - The specification put the edge registers about 245 um of wire from
       the clock pin. With the pin plan the farthest port register lies
       about 185 um away and the list SRAM clock pins of lanes 0 and 3 about
       227 um.
     - Low
     - Distances corrected in the specification (Timing).
     - Specification
   * - 26
     - The specification still gave the planned 24 um south strip and a
       190 um width, where the frozen core gives 38.7 um and 206.4 um.
     - Low
     - Corrected in the specification (Floorplan).
     - Specification
   * - 27
     - The stitch removes the old nets behind the scan outputs but not those
       on the scan inputs, so a tie cell that fed only scan inputs could be
       left driving nothing.
     - Low
     - No fix needed in release 1.1: all 107 tie cells of its final netlist
       drive a load (each tie net has a second connection).
     - Final netlist of ``signoff_pins``, counted once
   * - 28
     - A CMD_EXEC or SNAP write whose status byte was 0 meets a core reset
       before its last byte. The launch is swallowed by the reset, so STATUS
       bit 1 never sets, and the first form of the change (set on a core
       reset while bit 1 is set) left bit 2 clear. Software read the lost
       command as completed.
     - Serious
     - The flag is decided from registers. An access that was due to stay
       pending after an edge (bit 1 set with no acknowledge arriving, or a
       launch at that edge) and is found clear is a drop.
     - test=core_reset of revision 1, a reset at each byte of the write
   * - 29
     - The synchronized core reset asserts at once and is used
       synchronously. Near a ``ring_clk`` edge the handshake registers and a
       flag set from the reset itself can take it on different edges, and
       the drop is missed. The status byte and the ``status`` register can
       also take different ready values on that edge, so a write is answered
       done and never launched, with bit 2 clear.
     - Serious
     - Revision 1: the flag reads no reset (row 28's form), and a STATUS
       read returns a drop found in its own cycle, so every drop is reported
       by exactly one read. Revision 2: every status decision and STATUS
       bit 0 read one register, ``core_ready_last``, so the status byte and
       the ``status`` register agree on every edge. In metal, a spare flop
       takes the base's ready net and its inverted output takes over that
       net's two loads (one flop, one inverter).
     - ``make eco2-race-case``: revision 2's bench with the race model
       (the status register's cone sees the reset one edge before the
       byte's) fails revision 1 and passes revision 2
   * - 30
     - A core reset whose clearing edge meets a snapshot's acknowledge. The
       snapshot register reloads during reset, because its clock gate opens
       in reset, so COUNT0 to COUNT7 can take counts from during the reset,
       and no drop is flagged.
     - Medium
     - Revision 2 keeps the core's snapshot gate shut in reset (its enable
       is ``snap_take`` alone), so the snapshot register keeps the counts
       taken before the reset and the copy is complete and true. The review
       found that bit 2 is not needed for this. In metal the gate's NAND2
       takes ``snap_take``'s inverted net on both inputs (no spare).
     - test=core_reset of revision 2: the reset clears 1 to 4 edges after
       the last byte of a SNAP, then COUNT0 to COUNT7 against the snapshot
       before the reset (revision 1 reads 0 in COUNT3 and COUNT7)
   * - 31
     - An access A is dropped, and access B completes before STATUS is
       read. The read shows bit 2 set, and software cannot tell which access
       was lost.
     - Low
     - The interface states that bit 2 reports any access dropped since the
       last STATUS read, so you read STATUS after each access.
     - test=core_reset of revision 1
   * - 32
     - A ring reset with a core access in flight. The access may or may not
       have taken effect, and the ring reset clears bit 2.
     - Low
     - The interface states that you repeat the access, writing CMD_BASE and
       CMD_NEXT again first, because the ring reset clears them.
     - test=ring_reset of revision 1, bit 2 clear after a ring reset
   * - 33
     - REV's value is folded into the read logic, so a later revision cannot
       change it by moving a strap.
     - Low
     - No change. A later metal revision changes a REV bit with one or two
       spare gates on data byte 0's cone (Specification, Metal-only changes).
       Eight kept tie cells would cost eight gates now for a value that
       changes once a revision.
     - test=ring of revision 1, REV read
   * - 34
     - A short core reset (``rst_n`` low for a few core cycles) that the
       ring end sees between a CMD_EXEC or SNAP write's status byte and its
       last byte, and that is released before the last byte. The write is
       answered done, launched into a core that is clearing its slots, and
       bit 2 stays clear. A SNAP then copies counts read during the sweep.
       Revision 1 has this when the reset arrives on the three edges after
       the status byte, and revision 2's registered ready adds the status
       byte's own edge.
     - Serious
     - Revision 2 launches only into a core that was ready at the last
       edge (``core_ready_last``), and the withheld launch stays expected,
       so it is flagged as a drop. In metal a spare gate takes the request
       toggle's launch term with the ready (two spare gates), and the
       ``snap_outstanding`` next state is rebuilt from taps with the ready
       (five spare gates).
     - test=core_reset of revision 2, a reset of 2 and of 40 core cycles
       seen at each edge from the status byte to the last byte
   * - 35
     - The node is idle after an odd number of core accesses, so both
       toggles are 1. A core reset reaches ``request_toggle`` one edge before
       ``acknowledge_seen``. Bit 1 then reads set for one edge, the access is
       taken as expected, and bit 2 is set with nothing in flight.
     - Low
     - Revision 2 holds the expectation only from a launch on (expected at
       the last edge as well as pending). Every real access enters through
       its launch, so a split reset still flags a real drop. Two spare gates
       on revision 1's expectation cone.
     - test=core_reset of revision 2 with the race model (``make
       eco2-race-case``), each of the three registers late by one edge
   * - 36
     - Revision 1's two registers sit on spare flops that are on no scan
       chain, and revision 2 adds a third on the ready term of every status
       decision. Scan test reaches none of them, and the status logic loses
       coverage.
     - Low
     - Revision 2 splices all three into chain 15 in metal, each between
       two neighbouring ``ring_clk`` flops of its own clock leaf, with its
       SE on the nearest ``scan_en`` net routed at or below M5.
     - ``check-scan-shift`` on revision 2 (chain 15, 426 flops),
       ``scan-enable-report`` on revision 2
   * - 37
     - The interface and the specification still said that the snapshot of
       row 30 may hold counts from the reset in both revisions, that the
       clock gate wrapper ORs the reset into every enable, and that REV
       reads 1. Ready now reaches the status decisions one ``ring_clk``
       edge later at both ends.
     - Low
     - Corrected in the interface description (Revisions, Resets, Where
       requests meet) and the specification (Register ring, Resets).
     - Documents
   * - 38
     - 950 MHz grade. The read cycle: 240 ps of SRAM clock-to-output plus
       the 857 ps that the worst read path takes at 850 MHz arrive at
       1,097 ps against 1,017 ps required, 80 ps short, and the plan has no
       measure for it.
     - Serious
     - Synthesis runs afresh at 1.052 ns, so the read cones are mapped and
       sized for the grade's period, with SLVT where it pays (11.3% of
       instances after synthesis, 35% allowed). The worst read path meets
       at +21.4 ps at sign-off. The SRAM clocks stay balanced with the
       registers, since no useful skew was needed. An RTL change was not
       needed.
     - Run ``grade_second``, func setup at SS by class; sign-off run
       ``signoff_950b``
   * - 39
     - 950 MHz grade. The read cycle rests on the SRAMs' typical view with
       a 10% derate. A macro that slowed like the cells (1.33 times from TT
       to SS) would take 290 ps and leave 50 ps less.
     - Moderate
     - No change. The derate stays as for the 850 MHz part, and every
       timing figure through the SRAMs is marked an estimate. The grade's
       margin on the read cycle (+21.4 ps) does not cover a 1.33 times
       slower macro, which the integration notes say.
     - Integration notes, Estimates and gaps
   * - 40
     - 950 MHz grade. Only the worst class was known. Every class with less
       than 124 ps of setup slack at 850 MHz (insert, pending searches,
       arbiters, reset fan-out, clock gate enables) fails at 1.052 ns unless
       implementation recovers it.
     - Moderate
     - Synthesis at the grade's period recovers them. The worst path of
       each class at 950 MHz is in the grade's run record, and none is
       below +20.0 ps at SS.
     - ``make grade-paths`` on run ``grade_second``
   * - 41
     - 950 MHz grade. A netlist synthesized for a shorter period grows, so
       52% starting utilization cannot hold exactly on the fixed outline.
     - Moderate
     - The outline wins, because the grade is a drop-in. The grade's
       scan-inserted netlist takes 9,477 um2 against the base's 9,303, and
       starts at 52.5%, inside the check's 52 +/- 0.5%.
     - ``check-utilization`` on the grade
   * - 42
     - 950 MHz grade. The drop-in needs the same mean clock arrival as the
       850 MHz part, since the partners are clocked at it. A tree that
       delays the registers to help the read cycle would move it.
     - Moderate
     - The tree is built as for the 850 MHz part, with no skew on purpose,
       and the mean arrival at each corner is reported beside the 850 MHz
       figures in the integration notes.
     - ``check-clock`` on the grade
   * - 43
     - 950 MHz grade. ``window_ready`` has 542 ps inside and drives about 50
       load enables, and a port register 52.6 ps early takes more from it.
     - Moderate
     - Port registers stay on their own branches balanced to the mean, and
       the port paths are timed by interface at SS and FF.
     - ``make grade-ports``, ``check-clock`` on the grade
   * - 44
     - 950 MHz grade. The plan's SRAM power (38.65 mW) is twice the stated
       19.2 mW, and the split decides the standard-cell power ratio.
     - Moderate
     - No fault in the design. Sign-off counts the stated access power
       (21.44 mW on the grade) and the SRAMs' Liberty power on top, which
       the IR drop record already gives. The ratio is taken from the
       standard cells' own power by ``check-power-ratio``, never by
       subtraction.
     - ``check-power-ratio`` and sign-off's power on the grade
   * - 45
     - 950 MHz grade. The period does not enter hold, but the repair does,
       and hold is required at SS as well as FF.
     - Low
     - Hold is repaired at SS and FF as for the 850 MHz part, and sign-off
       checks both.
     - Sign-off run ``signoff_950b``, hold at every corner
   * - 46
     - 950 MHz grade. The clock crossings and the reset pins keep a maximum
       delay of 1.176 ns, which is no longer one core period.
     - Low
     - The grade's constraints bound them at 1.052 ns in both modes (run
       ``grade_second``). Run ``grade_first`` still had 1.176 ns.
     - Grade constraints; sign-off's timing of the crossings
   * - 47
     - 950 MHz grade. The plan measured the port registers from the clock
       edge, which insertion delay alone breaks.
     - Low
     - The target is 52.6 ps from the mean arrival at every corner, as the
       specification says.
     - Specification, 950 MHz grade
   * - 48
     - 950 MHz grade. The partners' budgets were scaled with the period,
       although their clock-to-output and the top level's wires do not
       scale.
     - Low
     - The grade's budgets are the locked limits. The integration notes
       tell the top level that its partners must meet them.
     - Integration notes, 950 MHz grade
   * - 49
     - 950 MHz grade. REV reads 2 on the grade, so software cannot tell it
       from the 850 MHz revision 2.
     - Low
     - No RTL change, since the grade carries revision 2's logic and REV
       numbers metal revisions. The interface description says that the
       grade is known from the NIC and how later REV values are taken.
     - Interface description, Revisions
   * - 50
     - Random run, slots 1000 to 1007 (11 of 320 draws at a fixed ring
       phase). A lane drains a burst of a joined interval, a ring command
       then closes or reopens the slot, and the new connection moves the
       base far away before the stalled burst leaves. The bench had dropped
       the old connection's gap allowance at that base move and reported the
       gap's PSNs as never owed.
     - Low
     - Bench. Revision 2's bench keeps the old connection's gaps and
       stored-again PSNs apart at a command until the burst stream has been
       ready for 300 cycles after it. The specification already lets bursts
       queued before a close leave after it.
     - ``directed``, order cases 101 and 102; ``make order-cases``;
       ``make sweep``
   * - 51
     - Random run with drawn ring phases, slots 751 and 1002 at 1.2 ns. A
       burst drained before a record leaves after the port accepted it, and
       the record's fifth interval is joined across that burst's PSNs, which
       are then sent again. The bench took its join gaps from its own list,
       which still held the burst, and a base move took the PSNs' other
       allowance away.
     - Low
     - Bench. Each record keeps the losses stored just after it; a burst
       that leaves within the record's window adds the gaps of that set
       without the burst's PSNs.
     - ``directed``, order case 103; ``make order-cases``; ``make sweep``
   * - 52
     - The fault that revision 2's bench corrected in release 1.5: a drain
       that issues between a record's acceptance and its issue, overlapping
       the record's burst or not, on a slot holding four intervals, followed
       by a base move into the joined interval. No directed case covered it.
     - Low
     - Bench (release 1.5). Directed cases now put such a drain in place; the
       base and revision 1 benches keep the fault, as listed.
     - ``directed``, order cases 104 to 107 (105 to 107 fail without the
       correction); ``make order-cases``
   * - 53
     - A go-back slot owes B+20 to B+99 with drains held. An ACK to B+100
       raises the resume PSN to the next PSN B+100, so nothing is owed, and
       an ACK-only NACK 1 to 8 cycles later moves the next PSN to B+300. 13
       bursts B+100 to B+299 follow, which no record reported lost. A go-back
       loss beyond the next PSN, or a trim after the ACK, revives a range in
       the same way.
     - Serious
     - Revision 3. Every update sets the owed bit only when the resume PSN it
       leaves is behind the next PSN it leaves, compared in the update
       cycle, and a go-back NACK or trim writes its pending bit from that
       result one edge later.
     - ``directed`` (``goback_resume``, 13 cases); ``make rev3-cases``
   * - 54
     - One lane saturated with NACKs that each move a base, ``window_ready``
       high in 30% of the cycles. A window resend passed over three times
       took the next issue slot ahead of the queue head, and the lane took
       0.275 queue operations a cycle against the 0.33 of the saturation
       limit (``make rev3-cases``). ``LANES = 2`` was not run here.
     - Serious
     - Revision 3. A resend issues only in a slot that neither the queue
       head nor a drain can use, and its mark keeps it while it waits.
     - ``saturate`` (``resend_slots``, 3,000 cycles, bound 0.33);
       ``make rev3-cases``
   * - 55
     - ``rst_n`` falls 1 to 390 ps before a ``clk`` edge with a NACK or trim
       offered. The ready register, cleared only at that edge, is still
       high there while the asynchronously asserted core reset clears the
       skid register, so the record is handed over and lost.
     - Serious
     - Revision 3. The synchronized core reset clears the ready registers
       asynchronously. They are out of the scan chains, and the release at
       their clear pins is timed as recovery and removal.
     - ``core_reset`` (``reset_edge``, 6 cases); ``make rev3-cases``
   * - 56
     - A NACK or trim to an idle go-back slot, no other traffic. Row 53's
       mend writes its pending bit at R + 2, the edge at which the drain
       search samples the bitmap, so the search finds the row one issue slot
       later than any other operation's, and the first burst comes after 13
       to 14 cycles against the 11 to 12 of the table in Throughput and
       latency. A first mend that wrote the read cycle's result at R + 1
       and corrected it at R + 2 let a go-back loss beyond the next PSN,
       which stores nothing, draw an empty drain (``goback_resume``, 0.409
       NACKs a cycle against 0.45).
     - Moderate
     - Revision 4. The drain search takes the bit being written at its
       sampling edge as if it were set: the row wins the grant when it comes
       first in round-robin order from the pointer or no other row is set,
       unless its own drain is in flight.
     - ``first_burst`` (``first_burst_goback``, 32 tries; ``first_burst_busy``;
       ``drain_spacing``); ``make rev4-cases``
