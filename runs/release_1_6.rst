Release 1.6
===========

Release 1.6 changes no RTL and no layout. It traces every random draw of
revision 2's bench that failed over seeds, core periods and ring clock
phases, corrects the bench, which the 950 MHz grade also runs, and signs off
the four designs of release 1.5 again with it (traces and sweeps in
``runs/random_phase.rst``).

What changed
------------

- Revision 2's bench draws the ring clock's period (9.9 to 10.1 ns) and
  start offset from ``+seed``, prints them, and takes ``+ring_period_ns`` and
  ``+ring_offset_ns``. The sign-off random runs (seeds 1 to 3) run at three
  drawn phases.
- Two scoreboard faults were corrected in revision 2's bench (design review
  rows 50 and 51): a burst drained before a ring command and sent after the
  new connection moved its base, and a join made across a burst drained
  before a record. The directed run now also runs order cases 101 to 108
  (``tests/cases/order_stim.hex``), and ``make order-cases`` shows each
  correction's cases failing without it.
- ``make sweep`` (480 draws, outside CI), ``make sweep-ci`` and ``make
  bench-script-cases`` (in CI), and ``scripts/trace_slot.py``.
- The interface (Where requests meet) states that a burst leaves in its
  drain's order, after records and commands that came later.

Verdict of the traces: the bench, in all fourteen failing draws. The lanes
agreed with the reference model on every list update in issue order. The
NIC top level takes revision 2 at 850 MHz, or the grade at 950 MHz, as in
release 1.5; there is no revision 3.

Setup
-----

A fresh clone of commit 64246d7, with an empty ``build`` folder and an empty
home folder, ran ``make -j 4 signoff SIGNOFF_OPTIONS=--release THREADS=4``
(run ``release_1_6``, 189 minutes from 19:18 UTC, beside other runs on the
same machine). In the same clone it then ran ``make
handoff``, ``handoff-rev1``, ``handoff-base``, ``handoff-950``,
``handoff-cases``, ``eco2-race-case``, ``eco2-variant-case``,
``order-cases``, ``bench-script-cases`` and ``check-cases``. The sweep
``sweep_rev2`` (``make sweep``, 480 draws) ran in a clean clone of d03a254,
whose bench differs from 64246d7's in one comment. The commits after 64246d7
change only documents and records.

Results
-------

All four whole runs were release runs (``release: true`` in their reports)
with nothing not run, and each passed its record check against
``runs/signoff.csv`` (28 of 28 figures each)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_950: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEFs kept their sha256: 724254f0efde (base), c5a77b89bb89
(revision 1), 1f186630deb2 (revision 2) and 0b77d20538a2 (grade). The
sustained runs passed power and ir on all four, and every project check
passed on all four; the ``scan_en`` report refused its held case on revision
2 and on the grade. ``check-power-ratio`` gave, as standard-cell power at TT,
virus / sustained: base 22.65 / 13.95 mW, revision 1 22.65 / 13.95 mW,
revision 2 22.66 / 13.95 mW and grade 25.92 / 16.04 mW, as in release 1.5.
Revision 2's and the grade's sign-off bench, coverage and mutants ran the
corrected bench, with the order cases in its directed run.

In the same clone::

   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco2/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco1/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_950/handoff
   handoff-cases: stale_view refused as it should
   handoff-cases: missing_view refused as it should
   handoff-cases: missing_model refused as it should
   eco2-race-case: PASS, the race fails revision 1 and revision 2 passes it
   eco2-variant-case: variant test=ring_reset: ERROR SNAP withheld by a 2-cycle core reset first seen at R3 after a ring reset: COUNT7 reads 1 after a command, expected 0
   eco2-variant-case: PASS, the withheld SNAP case fails the variant and revision 2 passes it
   order-cases: without_command_fix_10.000_0.000: FAIL, cases failing [101, 102] (must fail exactly [101, 102] ...)
   order-cases: without_join_fix_10.000_0.000: FAIL, cases failing [103] (must fail exactly [103] ...)
   order-cases: without_overtaken_fix_10.000_0.000: FAIL, cases failing [103, 105, 106, 107] (must fail exactly [103, 105, 106, 107] ...)
   ORDER CASES PASS
   bench-script-cases: PASS, the trace and the sweep fail their bad inputs
   check-cases: every check failed on its bad case

The order cases passed at all four ring phases before the runs without the
corrections. ``make check-cases`` ran its twelve bad cases, and each
failed as it should. ``.ci/run`` on a fresh clone of 6a80e3f (the release
commit with records), run beside the release run with an empty home folder,
gave 15 passed and 0 failed in 22 minutes.

Not checked
-----------

- The failing draws of release 1.5 (7 of 320) were not named with their
  periods, so they were not rerun one by one; the sweeps here found twelve
  failing draws of the released bench at a fixed phase, all traced.
- The ring clock of a draw depends on its seed alone, so each period of the
  sweep meets the same 40 or 80 ring clocks.
- The base and revision 1 benches keep the faults that revision 2's bench
  corrects.
- The SRAM timing, power and IR drop rest on typical-only views, as before.
