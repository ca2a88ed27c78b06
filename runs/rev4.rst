Revision 4
==========

Revision 4 mends a fault of revision 3's RTL, which the 950 MHz grade
carried too (design review, row 56). A NACK or trim to an idle go-back slot
gave its first burst after 13 to 14 cycles, against the 11 to 12 of the
table in the specification's Throughput and latency, because the lane found
its pending bit one issue slot late. The mend changes the laid-out logic of
both parts, so both were synthesized and laid out afresh on the base's
outline, pin plan, bumps and grid, as revision 3 was. Every layout run below
used 4 threads, as the release run does.

Fault and mend
--------------

Revision 3 decides whether a go-back slot owes from the update cycle, so a
go-back NACK or trim clears its pending bit at R + 1 and writes it from the
update's result at R + 2. The drain search registers its grant from the
bitmap at that same R + 2 edge, so it saw the bit at the next sampling edge,
one issue slot after the bit of any other operation, and the drain issued 2
cycles later.

A first form of the mend wrote the read cycle's result at R + 1, as
revision 2 did, and kept the write from the update at R + 2. It gave 11 to 12
cycles, but the read cycle's result is set for a go-back loss at or beyond
the next PSN, which stores nothing, so each such NACK drew a drain that found
nothing and returned its credit. Revision 3's ``goback_resume`` case of 400
such losses then took 0.409 NACKs a cycle against its bound of 0.45, and the
directed run failed::

   ERROR goback_resume, 400 go-back losses beyond the next PSN on four slots: taken at 0.409 a cycle and 0 bursts sent, expected 0.45 or more and none

The mend keeps revision 3's writes and gives the search the bit being
written. ``qrtx_pending_search`` takes a late row beside the bitmap. When the
update sets the owed bit, that row wins the grant if it comes first in
round-robin order from the pointer (its distance above the pointer, modulo
256, below that of the tree's choice) or if no other row is set, unless a
drain of that row is in flight. The owed bit only selects the row at the
grant register's input, so the tree still starts from registers. The window
search ties the late inputs off. REV reads 4.

Tests
-----

Revision 4's bench (``rev4/bench.patch``) rewrites the first-burst run. Its
go-back tries count in ``FIGURE first_burst_cycles``, and every first burst
is held to the table's 12 cycles as well as to the budget of 16. It adds a
busy-lane case and a drain spacing case, written after three hand variants
of the search change passed every run (testbench guide, Revision 4). ``make
rev4-cases`` runs the first-burst run on revision 3's RTL and on revision 4's:

::

   rev4-cases: rev3: ERROR first_burst_goback, slot 160, NACK first B+0 count 1: first burst after 14 cycles, table total 12
   rev4-cases: rev3: FIGURE first_burst_cycles 14
   rev4-cases: rev4: FIGURE first_burst_cycles 12
   rev4-cases: first_burst_goback: revision 3 fails all 32 cases
   rev4-cases: first_burst_goback: revision 4's +test=first_burst passes

.. list-table:: First bursts at 1.176 ns, ``LANES = 4`` (``make rev4-cases``)
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Revision 3's RTL
     - Revision 4's RTL
   * - NACKs and trims to idle go-back slots, 32 tries
     - 13 cycles (17), 14 cycles (15)
     - 11 cycles (15), 12 cycles (17)
   * - NACKs to never-opened and selective slots, 24 tries
     - 11 or 12 cycles
     - 11 or 12 cycles
   * - Go-back against selective, busy lane, 8 offsets
     - 4 cycles later at 4 offsets
     - equal at every offset

A copy of the bench and both RTLs with ``LANES`` set to 2 in the bench
package and in the block was run once by hand with ``+test=first_burst``.
Revision 3 failed all 16 go-back tries (13 or 14 cycles) and revision 4
passed the whole run (11 or 12 cycles, 33,396 cycles). That copy is not part
of any target.

Layouts
-------

``rev4_first`` laid out the first form of the mend on both parts. Its
sign-off was stopped before the bench, when the bench's own runs failed
``goback_resume`` as above. ``rev4_second`` laid out the mend as it stands,
and gives the databases of the release. Synthesis gave 63,351 cells at
1.176 ns (revision 3: 63,169) and 64,414 for the grade (64,142). Both
layouts routed with no overflow and no violation:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 4, setup / hold WNS (ps)
     - Grade, setup / hold WNS (ps)
   * - Clock tree
     - +37.4 / +10.6
     - +28.0 / +10.7
   * - Global route, after repair
     - +30.6 / +11.3
     - +15.7 / +11.1
   * - Final (router extraction)
     - +42.4 / +10.9
     - +12.3 / +10.7

Sign-off
--------

Runs ``signoff_rev4`` and ``signoff_950d`` are whole sign-off runs of both
databases with ``--record``, which wrote revision 4's rows of
``runs/signoff.csv`` and renewed the grade's::

   SIGNOFF PASS quilotoa_rtx_rev4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS quilotoa_rtx_950: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 (``release_1_7``)
     - Revision 4
     - Grade, revision 3
     - Grade, revision 4
   * - Setup, ``func``, SS / FF (ps)
     - +45.5 / +332.7
     - +54.6 / +320.5
     - +30.7 / +264.9
     - +18.4 / +273.8
   * - Hold, ``func``, SS / FF (ps)
     - +23.1 / +6.7
     - +28.6 / +10.9
     - +28.1 / +10.6
     - +27.2 / +9.7
   * - Setup, ``shift``, SS / FF (ps)
     - +944.8 / +1,070.7
     - +924.6 / +1,059.6
     - +802.5 / +936.6
     - +801.0 / +936.1
   * - Cells after synthesis
     - 63,169
     - 63,351
     - 64,142
     - 64,414
   * - Power, virus (mW)
     - 59.36
     - 59.29
     - 66.73
     - 66.83

Sign-off drew 51 mutants on revision 4, caught 50 and judged one
equivalent. None lay in the search change, whose hand variants are in the
testbench guide.

The worst setup path of revision 4 at SS is now the drain search's own:
``u_drain_search.pointer[5]`` to ``row[1]`` of lane 1, +54.6 ps, through the
tree and the late row's round-robin compare. On the grade the SRAM read
cycle into the list update stays the worst (+18.4 ps, lane 1's state SRAM
to ``u_list.first_lower_q[3]``), and the router's own timing puts lane 1's
``iss_row[0]`` to ``u_drain_search.row[0]``, the in-flight compare, third
at +20.0 ps (``make grade-paths``).

Project checks
--------------

``make rev4-checks`` and ``make grade-checks`` were run on the same
databases, each alone. Every check passed but ``check-utilization``, which
fails both parts as a listed miss::

   FAIL starting utilization 52.56% is outside 52.0 +/- 0.5%
   FAIL starting utilization 52.94% is outside 52.0 +/- 0.5%

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 4
     - Grade
   * - Scan shift, chains and lengths
     - 16 of 16, 426 to 750 flops
     - 16 of 16, 426 to 750 flops
   * - ``clk`` insertion and skew, SS / FF (ps)
     - 230.3 / 142.3 and 21.9 / 17.8
     - 233.5 / 143.2 and 26.7 / 23.0
   * - Port registers from the mean arrival, SS / FF (ps)
     - 9.2 / 6.0
     - 12.0 / 5.4
   * - SLVT share
     - 9.13%
     - 13.73%
   * - Standard-cell power, virus over sustained
     - 24.61 / 15.04 mW = 1.636
     - 27.70 / 17.12 mW = 1.618
   * - Timing models against flat timing, largest
     - 0.82 ps
     - 0.53 ps
   * - Hold buffers (``make hold-report``)
     - 1,266
     - 1,403
   * - Starting utilization
     - 52.56% (fail)
     - 52.94% (fail)

``make rev3-cases`` and ``make rev4-cases`` passed inside ``make
rev4-checks``. The ``scan_en`` tree reaches the same 11,531 loads on ``clk``
and 431 on ``ring_clk`` as revision 3's.

Not checked
-----------

The bench at ``LANES = 2`` was run by hand once and not built or laid out.
``first_burst_busy`` and ``drain_spacing`` run on lane 0 only.
