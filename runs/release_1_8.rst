Release 1.8
===========

Release 1.8 is commit dce12d2. It hands off revision 4 at 850 MHz and the
950 MHz grade on revision 4's logic (record ``runs/rev4.rst``).

Setup
-----

A fresh clone of commit dce12d2 with an empty build folder and an empty home
folder ran, at 4 layout threads::

   make -j 4 signoff SIGNOFF_OPTIONS=--release THREADS=4

and then, in the same clone, ``make handoff``, ``handoff-950``,
``handoff-cases``, ``rev3-cases``, ``rev4-cases``, ``check-cases``,
``eco2-race-case``, ``order-cases`` and ``bench-script-cases``. ``make
signoff`` took 61 minutes and ended with exit status 2, from
``check-utilization`` on both parts. Every other target ended with status 0.

Verdicts
--------

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS quilotoa_rtx_rev4: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS quilotoa_rtx_950: 30 passed; not applicable: frozen, antenna, levels, faults

Both reports mark a release run with nothing left unrun. The final DEFs have
sha256 6ef940b428a0 (revision 4) and cf4c6aca0be8 (grade), the same files
that runs ``signoff_rev4`` and ``signoff_950d`` judged. The sustained runs
passed power and ir on both parts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 4
     - Grade
   * - Power, virus and sustained
     - 59.29 and 52.02 mW
     - 66.83 and 58.50 mW
   * - Static drop, virus, VDD and VSS
     - 1.10% and 1.05%
     - 1.33% and 1.21%
   * - Static drop, sustained, VDD and VSS
     - 1.03% and 0.99%
     - 1.14% and 1.14%

Project checks
--------------

Every project check of ``make rev4-checks`` and ``make grade-checks``
passed but ``check-utilization``, which failed both::

   FAIL starting utilization 52.56% is outside 52.0 +/- 0.5%
   FAIL starting utilization 52.94% is outside 52.0 +/- 0.5%

The outline was fixed at RTL freeze from revision 0's cells, and revisions 3
and 4 add cells at synthesis, so this stays a listed miss. The two bare
``FAIL`` lines of the ``scan_en`` report in the log are its bad case, which
it must refuse, and each is followed by ``scan-enable-case: refused as it
must``. In the same clone::

   rev3-cases: PASS, every case of goback_resume, resend_slots and reset_edge fails revision 2 and revision 3 passes
   rev4-cases: PASS, every first_burst_goback case fails revision 3 and revision 4 passes
   check-cases: every check failed on its bad case

The hand-off packages of both parts were built from this run, with the drop
maps of revision 4 (``doc/ir_virus.png`` and ``doc/ir_sustained.png``,
drawn from run ``signoff_rev4`` on the same database), and
``handoff-cases`` refused its three bad packages.

Not checked
-----------

``LANES = 2`` was not built or laid out. The bench ran at ``LANES = 2`` once
by hand outside this run (``runs/rev4.rst``).
