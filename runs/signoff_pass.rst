Whole sign-off, first pass
==========================

The second whole sign-off run, after the fixes that the first one called
for, gave SIGNOFF PASS. It was made with ``--record``, so the main figures
stand in ``runs/signoff.csv``.

Setup
-----

``make gds views`` and then ``signoff run signoff/quilotoa_rtx.toml -j 8
--record`` on commit 3610b4a, with the outline frozen at 206.388 x 165.240 um
and the SRAMs 0.54 um apart. The run took 27 minutes.

Verdict
-------

The run's printed verdict and its logs folder were not kept, so the whole
verdict can't be given here. The lines below are the ones copied from it at
the time, in the order in which they were copied. The verdict's summary line
counts 29 checks that passed, and the lines of the other 20 (lock, rebuilt,
size, structure, design, placement, equiv, grid, rtl, electrical, parasitics,
corners, coverage, power, macros, exceptions, constrained, sdc, routing and
goals) are missing. The figures that the run recorded are in ``runs/signoff.csv`` as
it was committed with this record, and the records of the later whole runs
give every line.

::

   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS quilotoa_rtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +42.4 ps
   * - Setup slack, shift, SS
     - +955 ps
   * - Hold slack, worst (func and shift, FF)
     - +14.9 ps
   * - Clock latency and skew, clk at SS
     - 216.9 ps, 26.1 ps
   * - Port registers from the mean arrival
     - 12.6 ps
   * - Clock-pin slew at TT
     - 31.1 ps
   * - Static IR drop at the virus power
     - 1.04% (7.3 mV)
   * - Power of the virus run, SRAMs included
     - 52.3 mW (SRAMs 38.6 mW, the SRAM share an estimate)
   * - Line and branch coverage
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 100%, 100%
   * - DRC and router violations
     - 0, 0
   * - Cells after synthesis, placed cells
     - 62,013, 74,274
   * - Die area
     - 34,911 um2

Notes from the run: paths that touch the SRAMs rest on their typical-only
timing views and are estimates, one set of RC rules serves the slow and the
fast corner, the SRAMs have no layout and are checked at their LEF pins, the
kit has no LVS deck (metal and vias were traced to the cells' pins), and the
kit has no antenna rules.
