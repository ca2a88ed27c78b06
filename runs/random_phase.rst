Random draws, ring phase and their traces (release 1.6)
=======================================================

Release 1.5 left 7 of 320 random draws of revision 2's bench failing on the
command slots 1000 to 1007, with the cause unknown, and the bench ran
``ring_clk`` at exactly 10 ns from time 0. This record gives the sweeps that
found the failing draws again and with drawn ring phases, the trace of each
failing draw, its verdict, and the directed cases.

Method
------

- ``scripts/sweep_random.py`` (``make sweep``) runs ``+test=random`` over
  seeds and core periods, each run at the ring phase drawn from its seed.
- ``scripts/trace_slot.py`` reruns one draw with ``tb/qrtx_issue_trace.sv``
  beside the bench, which prints every operation that a lane issues on the
  failing slot with the row and state that its read cycle sees and that its
  update writes. The script replays the operations in the reference model
  in the order the lane issued them and compares the lane's row, base, next
  PSN, mode and open bit with the model's slot before and after every
  update, and every drained burst with the model's. It then lists the
  slot's records (the cycles at which the port accepted them and the lane
  issued them), the ring commands (issued by the lane, completed in the
  bench) and the bursts (drained, sent).
- Cycles are core cycles of the run.

Sweeps
------

.. list-table::
   :header-rows: 1
   :widths: 18 34 18 30

   * - Run
     - Bench, draws
     - Failing draws
     - Where
   * - ``sweep_fixed_phase``
     - revision 2's bench as released in 1.5 (``ring_clk`` 10 ns from time
       0); seeds 1 to 40 at 1.04, 1.07, 1.10, 1.13, 1.15, 1.20, 1.25 and
       1.30 ns, and at 1.052 and 1.176 ns (400 draws)
     - 12 of 320 at the eight other periods; 0 of 80 at 1.052 and 1.176 ns
     - all on slots 1000 to 1007, all ``PSNs neither reported, in a go-back
       range nor in a gap, or sent twice``
   * - ``sweep_command_fix``
     - revision 2's bench with the command correction only, drawn ring
       phases; 80 seeds at 1.176 and 1.052 ns, 40 at the eight other
       periods (480 draws)
     - 2 of 480 (1.20 ns, seeds 15 and 22)
     - slot 751 and slot 1002, the same message
   * - ``sweep_rev2``
     - revision 2's bench of commit d03a254 (both corrections; release
       commit 64246d7 changes one comment of it), drawn ring phases, the
       same 480 draws, ``make sweep`` in a clean clone
     - 0 of 480 (``SWEEP PASS``)
     - ring periods 9.900 to 10.100 ns and offsets 0.153 to 9.615 ns

The ring clock of a draw depends on its seed alone, so each period sees the
same 40 (or 80) ring clocks, against a different core clock. The release 1.5
count of 7 of 320 came from periods that were not recorded
with it, so its draws are not named one by one here; the failures above have
the same slots and the same message. ``sweep_fixed_phase`` ran 1.30 ns seeds
13 to 40 and both signed-off periods in a second pass after the first was
cut short. Before the corrections the base bench fails such draws the same
way; it keeps the fault (testbench guide, Known weaknesses).

Traces of the fixed-phase failures
----------------------------------

Each failing draw of ``sweep_fixed_phase`` was traced on its failing slot.
In all twelve the lane and the reference model agree on every list update
(4,029 updates in all), and every drained burst is the model's. In each, a
burst of a joined interval was drained, then a ring command closed or
reopened the slot, the bench completed the command, a record of the new
connection moved the base far away, and only then did the stalled burst
leave.

.. list-table::
   :header-rows: 1
   :widths: 7 5 6 17 8 11 8 8 20 8

   * - Period (ns)
     - Seed
     - Slot
     - Burst
     - Drained
     - Command
     - Issued
     - Completed in bench
     - First record after it (accepted -> issued)
     - Burst sent
   * - 1.10
     - 33
     - 1007
     - 24796b..24797a
     - 29427
     - close
     - 29451
     - 29541
     - 29599 -> 29605, NACK ack 932f3d
     - 29619
   * - 1.13
     - 16
     - 1002
     - ce3b81..ce3b90
     - 13524
     - open, go-back
     - 13544
     - 13633
     - 13656 -> 13662, NACK ack 3629d7
     - 13746
   * - 1.13
     - 20
     - 1007
     - 288576..288585
     - 20646
     - close
     - 20730
     - 20819
     - 20973 -> 20978, NACK ack 854236
     - 21024
   * - 1.15
     - 3
     - 1006
     - 67f3a7..67f3b6
     - 19287
     - open
     - 19301
     - 19387
     - 19407 -> 19413, trim first e2bd57
     - 19435
   * - 1.15
     - 14
     - 1004
     - c8fd8f..c8fd9e
     - 27935
     - close
     - 27951
     - 28039
     - 28090 -> 28097, NACK ack 0936d7
     - 28263
   * - 1.15
     - 17
     - 1007
     - 8db043..8db052
     - 28285
     - close
     - 28325
     - 28413
     - 28421 -> 28427, NACK ack 0c2a25
     - 28451
   * - 1.15
     - 20
     - 1007
     - 833918..833927
     - 24953
     - close
     - 24957
     - 25039
     - 25102 -> 25107, NACK ack f7010e
     - 25121
   * - 1.20
     - 1
     - 1005
     - b05866..b05875
     - 24949
     - close
     - 24973
     - 25054
     - 25071 -> 25077, NACK ack da98b5
     - 25140
   * - 1.20
     - 35
     - 1005
     - 375604..375613
     - 18047
     - open
     - 18073
     - 18154
     - 18171 -> 18177, NACK ack 663913
     - 18234
   * - 1.25
     - 31
     - 1007
     - fc809e..fc80ad
     - 18289
     - open, go-back
     - 18319
     - 18396
     - 18416 -> 18421, NACK ack 0ed937
     - 18508
   * - 1.25
     - 40
     - 1000
     - 7878cd..7878dc
     - 14749
     - close
     - 14765
     - 14844
     - 14853 -> 14859, NACK ack e53307
     - 14856
   * - 1.30
     - 16
     - 1003
     - bb3196..bb31a5
     - 23335
     - open, go-back
     - 23391
     - 23465
     - 23479 -> 23485, NACK ack ecffb2
     - 23558

What the RTL did: it drained the burst from a joined interval, so part of it
lay in the gap between two stored intervals, and sent it after the command
once the burst stream ran again. What the model and the interface say: the
model gives the same list and the same burst in that order. The
specification (Model checking) says that bursts queued before a close can
still leave after it, and the interface (Where requests meet) now says that a
burst leaves in its drain's order. What the bench did: it kept the old
connection's gaps across the command, but the new connection's base move
dropped every gap more than a window below the new base, so the burst's gap
PSNs counted as never owed (the error names between 2 and 16 such PSNs).

**Verdict: the bench.** The ring command is not what orders the failure, so
the ring phase only moves which draws meet it. Revision 2's bench now keeps
the old connection's gaps and stored-again PSNs apart at a command until the
burst stream has been ready for 300 cycles after it (design review row 50).
All twelve draws pass with it at their own fixed phase.

Traces of the drawn-phase failures
----------------------------------

Both failures of ``sweep_command_fix`` were traced the same way; the lane and
the model agree on all 491 updates of slot 751 (seed 15) and all 397 of slot
1002 (seed 22).

Slot 1002, 1.20 ns, seed 22, ring 9.916 ns with offset 9.449 ns: the lane
drained 4557f3..4557f7 at 25954 and sent it at 26085. A trim (4557e4, accepted
26002, issued 26008) stored an interval below it, and a NACK (ack 4557e8, loss
455850..45585b, accepted 26014, issued 26020) made a fifth interval, so the
lane joined 4557e8..4557eb with 4557fc..455801 across the drained PSNs. A NACK
moved the base to 4557ed (accepted 26075, issued 26082), and a NACK accepted
at 26170 moved it to 455802 but issued at 26176, after the drain of
4557ed..4557fc at 26172. That burst sent 4557f3..4557f7 a second time. The
model gives the same. The bench had taken the join's gaps from its own list,
which still held 4557f3..4557f7 when the NACK came, and the stored-again
allowance of those PSNs went with the base move at 26170.

Slot 751, 1.20 ns, seed 15, ring 10.086 ns with offset 6.948 ns: bursts
240073..240082 (sent at 5765) and 240077..240086 (sent at 5853) share
240077..240082, of which 240077..24007a had no allowance. It has the same
shape: a join made by a record after the first burst's drain, then base
moves. This one was read from the bench's slot trace and the lane trace's
agreement with the model; its join was not followed cycle by cycle.

**Verdict: the bench.** Each record now keeps the losses stored just after
its loss went in, and a burst that leaves within the record's window adds the
gaps of that set without the burst's PSNs (design review row 51). Both draws
pass with it.

Directed cases
--------------

``make order-cases`` (commit d03a254) runs the order cases of
``tests/cases/order_stim.hex`` at four ring phases and then with each
correction taken out again by a patch from ``tests/cases/``::

   order-cases: fixed_10.000_0.000: PASS (as it must)
   order-cases: fixed_9.900_2.468: PASS (as it must)
   order-cases: fixed_10.100_5.050: PASS (as it must)
   order-cases: fixed_9.950_7.731: PASS (as it must)
   order-cases: without_command_fix_10.000_0.000: FAIL, cases failing [101, 102]
   order-cases:   case 101: ERROR burst slot 1003 psn 300070..300072 count 3: 2 PSNs neither reported, ...
   order-cases:   case 102: ERROR burst slot 1002 psn 500070..500072 count 3: 2 PSNs neither reported, ...
   order-cases: without_join_fix_10.000_0.000: FAIL, cases failing [103]
   order-cases:   case 103: ERROR burst slot 1001 psn 60001c..60002b count 16: 12 PSNs neither reported, ...
   order-cases: without_overtaken_fix_10.000_0.000: FAIL, cases failing [103, 105, 106, 107]
   ORDER CASES PASS

Cases 101 and 102 are the command cause (a close, and a go-back open, with a
joined interval's burst drained and not sent, then a far base move). Case 103
is the join across a burst drained before a record, with base moves before
and after the burst leaves. Cases 104 to 107 are the release 1.5 fault: a
drain between a record's acceptance and its issue, overlapping the record's
burst (104, 105) or below it (106, 107), on a slot holding four intervals,
then a base move into the joined interval. The issue trace of slot 1001 shows
that drain in 105, 106 and 107; in 104 the drain issues before the record is
accepted. Without the release 1.5 correction, 105 to 107 fail, and 103 too
because its allowance is made in the same step. Case 108 is an open command
with a NACK handed to the port 0 to 11 core cycles after the edge at which
the bench drives the command's last byte: at all four ring phases the NACK
goes first at delays 0 to 2 and the open from delay 3 on, and each delay gave
one of the two orders that the interface allows.

Checks of the scripts on bad inputs
-----------------------------------

``make bench-script-cases`` (in CI) feeds the trace a hand-written issue log
whose written row holds one PSN too many (``tests/cases/trace_slot_bad_row.log``;
it reports ``DIFFER`` and exits 1, and accepts the right row), and runs the
sweep on the draw 1.10 ns, seed 33, at the fixed phase with the bench's
command correction taken out::

   sweep: 1 runs, 0 passed, 1 failed (table build/sweep_bad/sweep/summary.tsv)
   random      1.10    33       10.000        0.000  ERROR burst slot 1007 psn 24796b..24797a count 16: 5 PSNs ...
   SWEEP FAIL

What is not covered
-------------------

- The traces name the first failing slot of each draw; later errors of the
  same draw (if any) were not traced one by one. Each draw passes with the
  corrections.
- The bench does not see the core edge at which a ring command arrives, so
  case 108 checks the two allowed orders and that they switch once, not the
  edge.
- The base and revision 1 benches keep both faults.
