Release 1.7
===========

Release 1.7 is commit 3dde572. It hands off revision 3 at 850 MHz and the
950 MHz grade on revision 3's logic (record ``runs/rev3.rst``).

Setup
-----

A fresh clone of commit 3dde572 with an empty build folder and an empty home
folder ran, at 4 layout threads::

   make -j 4 signoff SIGNOFF_OPTIONS=--release THREADS=4

and then, in the same clone, ``make handoff``, ``handoff-950``,
``handoff-cases``, ``rev3-cases``, ``check-cases``, ``eco2-race-case``,
``order-cases`` and ``bench-script-cases``. ``make signoff`` took 57 minutes
and ended with exit status 2, from ``check-utilization`` on both parts.
Every other target ended with status 0.

Verdicts
--------

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS quilotoa_rtx_rev3: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS quilotoa_rtx_950: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEFs have sha256 d352985b3545 (revision 3) and c35dfebd46a5
(grade), the same files that runs ``signoff_rev3`` and ``signoff_950c``
judged. The sustained runs passed power and ir on both parts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3
     - Grade
   * - Power, virus and sustained
     - 59.36 and 52.02 mW
     - 66.73 and 58.50 mW
   * - Static drop, virus, VDD and VSS
     - 1.16% and 1.06%
     - 1.24% and 1.10%
   * - Static drop, sustained, VDD and VSS
     - 0.95% and 0.98%
     - 1.16% and 1.04%

Project checks
--------------

Every project check of ``make rev3-checks`` and ``make grade-checks``
passed but ``check-utilization``, which failed both::

   FAIL starting utilization 52.50% is outside 52.0 +/- 0.5%
   FAIL starting utilization 52.79% is outside 52.0 +/- 0.5%

The outline was fixed at RTL freeze from revision 0's cells, and revision
3's mends add 119 um2 of cells at synthesis, so this stays a listed miss.
``make rev3-cases`` in the same clone passed: every case of
``goback_resume``, ``resend_slots`` and ``reset_edge`` failed on revision 2's
RTL and revision 3 passed. ``make check-cases`` saw every check fail its bad
case.

Not checked
-----------

The two hand-off packages were built before the drop maps of revision 3
were drawn, so they carry the maps of release 1.6 (``doc/ir_virus.png`` and
``doc/ir_sustained.png``, now redrawn from this run's revision 3 voltages
by ``scripts/reports/ir_map.py``). Rebuild the packages from a checkout that
holds the new maps. ``LANES = 2`` was not built.
