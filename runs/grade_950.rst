950 MHz grade
=============

The grade is revision 2's logic synthesized and laid out afresh at a core
period of 1.052 ns, on the base's outline, pin plan, bumps and grid
(specification, 950 MHz grade). ``make grade`` writes its sources (revision
2's patched RTL and bench, and the project's SDC with ``grade/constraints.patch``
applied) and runs the base's synthesis and layout rules on them in
``build/quilotoa_rtx_950``. The layout settings differ only in the port
register limit of the clock tree stage (``grade/settings.tcl``). Every run
below used 4 threads, as the release run does.

First run
---------

Run ``grade_first`` took the 850 MHz flow with the grade's period and port
budgets, but with the crossing and reset pin bounds still at 1.176 ns, which
the design review's row 46 then found. Synthesis reached a worst slack of
-161 ps on its own estimate (the base's was -211 ps at 1.176 ns), with 63,966
instances and 12.8% SLVT. The flow closed at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Detailed placement
     - +19.5
     - not timed
   * - Clock tree
     - +28.1
     - +10.3
   * - Global route
     - +13.2
     - +11.1
   * - Final (router extraction)
     - +29.6
     - +10.5

The worst class was the one of the 850 MHz part: the list SRAM's read data
into the list update. Synthesis at the grade's period had already mapped the
read cones for it, so no other idea was needed at placement.

Second run
----------

Run ``grade_second`` bounds the crossings and the reset pins at one core
period, 1.052 ns, in both modes. The synthesis constraints changed, so the
netlist did too: 63,726 instances with 11.3% SLVT, -280 ps on synthesis's
own estimate. The flow again closed at every stage, with no overflow left
after global routing and no violation after detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Detailed placement
     - +11.1
     - not timed
   * - Clock tree
     - +22.0
     - +10.2
   * - Global route
     - +13.6
     - +11.1
   * - Final (router extraction)
     - +20.0
     - +9.9

Its final DEF has sha256 0b77d20538a2. It is the grade's database, and no
further run changed it. The worst path of each class, from ``make
grade-paths`` on it (the router's timing of the routed database with its
own extraction, one path an endpoint, 400 endpoints a group), is in
``runs/grade_950_paths.rst``. Setup at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - 950 MHz grade (ps)
     - Revision 2, 850 MHz (ps)
   * - List SRAM to list update
     - +20.0
     - +40.9
   * - State SRAM to list update
     - +23.2
     - +55.0
   * - Operation queue to lane top level
     - +25.7
     - +67.3
   * - Lane top level to list update
     - +25.9
     - +63.6
   * - Drain search
     - +31.0
     - not in the 400 worst
   * - State SRAM to burst queue
     - +37.5
     - +58.8

The revision 2 column comes from ``make eco2-paths`` on the database of run
``release_1_4``. The worst hold paths at FF, in both modes, lie in the
ingest's skid registers and the ring node (+10.7 and +10.8 ps), on scan
links as in the 850 MHz part.

Sign-off
--------

The first whole sign-off run of the grade, ``signoff_950``, passed every
timing, power, IR, layout and equivalence check, and failed the bench, its
coverage, the mutants and the gate simulations on one cause: the random run
failed at 1.052 ns with seeds 1 and 2::

   ERROR burst slot 640 psn 21018f..21019e count 16 : 2 PSNs neither reported, in a go-back range nor in a gap, or sent twice

The base RTL fails the same way at 1.052 ns, and both pass at 1.04, 1.05,
1.06, 1.1, 1.176, 1.2 and 1.3 ns with those seeds. A trace of slot 640
showed the lanes right and the bench wrong. A trim accepted at cycle 10509
issued after a drain that had waited twice (cycle 10517), read the drained
row through the forwarding path, formed a fifth interval 10 PSNs below the
next one and was joined to it, so the next drain sent the join's gap
(210195 and 210196) again. The interface (Where requests meet) orders a
record and a drain by issue, and the reference model gives the same list.
The scoreboard had applied the trim at acceptance. Revision 2's bench, which
the grade runs, now lets the sent part of such a record be sent once more
(testbench guide, Revision 2), and its random run passes at 1.052 and
1.176 ns. The base and revision 1 benches keep the fault, and 7 of 320 random
draws at other periods still fail on the command slots. Both are listed
weaknesses.

The second whole run, ``signoff_950b``, on the same database with the
corrected bench, is the grade's recorded run (``--record``, 26 figures)::

   SIGNOFF PASS quilotoa_rtx_950: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``signoff_950b``)
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - +21.4 ps
     - +231.4 ps
     - +299.0 ps
   * - Setup slack, ``shift``
     - +860.6 ps
     - +927.9 ps
     - +961.7 ps
   * - Hold slack, ``func`` and ``shift``
     - +26.9 ps
     - +16.9 ps
     - +10.3 ps

Power at the virus is 65.85 mW (SRAMs 43.18 mW, an estimate, of which
21.44 mW is the stated access power), against 58.31 mW for revision 2 at
850 MHz. The worst static drop is 1.22% on VDD (8.51 mV, at the clock
buffer of lane 1's list SRAM) and 1.10% on VSS, against 1.12% and 1.02% on
revision 2, with 2.5% allowed.

Checks
------

The project's checks ran on the grade's database in the development build:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``check-clock``, ``clk`` insertion SS / TT / FF
     - 237.5 / 177.4 / 144.6 ps
     - 350 ps
   * - ``check-clock``, ``clk`` skew SS / TT / FF
     - 24.6 / 18.5 / 16.6 ps
     - 80 ps
   * - ``check-clock``, port registers from the mean, SS / TT / FF
     - 8.5 / 6.2 / 5.0 ps
     - 52.6 ps
   * - ``check-vt-share``
     - 12.34% SLVT (8,852 of 71,726)
     - 35%
   * - ``check-utilization``, start
     - 52.5% (9,477 um2 of cells)
     - 52 +/- 0.5%
   * - ``check-scan-shift``
     - 16 chains, chain 15 of 426 flops
     - every chain
   * - ``check-pin-plan``
     - 320 of 320 pins, chain ends within 39.2 um
     - 60 um
   * - ``check-timing-model``
     - models within 0.8 ps of flat timing
     - as for the 850 MHz part
   * - ``check-fourstate``
     - pass
     -
   * - ``scan-enable-report``
     - every SE pin timed in ``shift``, hold at least +67.5 ps at FF
     -
   * - Hold buffers (``make grade-ports``)
     - 1,500 (base 1,606)
     -

The grade's mean ``clk`` arrival is 225.5 ps at SS, 15.6 ps earlier than
revision 2's (241.1 ps), and 135.9 ps at FF against 146.5 ps. The integration
notes give what that means at the top level.

Not checked
-----------

- Timing through the SRAMs rests on their typical view with a 10% derate,
  and the read cycle's +20.0 ps would not cover a macro 1.33 times slower at
  SS (design review, row 39).
- No useful skew, SLVT push or placement change was tried, because the
  first run met every target.
